source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
file mkdir $build_dir/reports

# LIBRARIES
source $platform_dir/liberty_suppressions.tcl
# Macros have a typical view only, so the same file serves both corners.
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt $vt_tags {
    foreach group $lib_groups {
      set path $lib_dir/asap7sc7p5t_${group}_[dict get $vt_names $vt]_${tag}_nldm_[dict get $lib_dates $group].lib
      if {[file exists $path.gz]} {
        append path .gz
      }
      read_liberty -corner $corner $path
    }
  }
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_[dict get $lib_dates INVBUF].lib.gz
  foreach master $macro_masters {
    read_liberty -corner $corner $lib_dir/$master.lib
  }
}

# Stops the session on an SDC line whose object list matches nothing.
proc read_constraints {path} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $path} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} {
    error "reading $path: $message"
  }
  if {[regexp {STA-(0366|0367|0368|0369|0373|0374|0375)[^\n]*} $log unmatched]} {
    error "$path names an object that does not exist: $unmatched"
  }
}

proc open_netlist {path} {
  global tech_lef lef_dir macro_masters design_top
  read_lef $tech_lef
  foreach vt {L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $lef_dir/$master.lef
  }
  read_verilog $path
  link_design $design_top
}

proc open_checkpoint {name} {
  global build_dir platform_dir
  read_db $build_dir/$name
  source $platform_dir/setRC.tcl
}

proc write_checkpoint {name} {
  global build_dir
  write_db $build_dir/$name
}

# Cells that repair may choose: the platform's list, flops without a scan twin,
# RVT, and SLVT until timing repair after the tree.
proc restrict_cells {vt_allowed} {
  global repair_dont_use
  set_dont_use $repair_dont_use
  foreach vt {R SL} {
    if {$vt ni $vt_allowed} {
      set_dont_use *_ASAP7_75t_$vt
    }
  }
}

proc macro_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# Every power and ground pin on its net, and each net clean in check_power_grid.
proc connect_supplies {} {
  global_connect
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins unconnected, first [lrange $open 0 4]"
  }
}
