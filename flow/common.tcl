set ::flow_dir [file dirname [info script]]
source [file join $::flow_dir settings common.tcl]

# Each stage names the settings files it reads (flow/settings/NAME.tcl); the
# Makefile reads the same line into the stage's key.
proc use_settings {args} {
  foreach name $args {
    uplevel #0 [list source [file join $::flow_dir settings $name.tcl]]
  }
}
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

# Stops the session on an SDC line whose object list matches nothing. With
# -as_written the held clock gates stay as the SDC leaves them, for a session
# that writes the constraints out.
proc read_constraints {path args} {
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
  if {"-as_written" ni $args} {
    time_held_clock_gates
  }
}

# OpenSTA passes no rising edge through an ICG whose ENA or SE is held at 1: the
# Liberty's rising arc has no condition, and a true condition on the falling arc
# disables it. Such a pin is set to an unknown value, so that the gate's loads are
# timed as sign-off times them. The framer's and the equalizer's read enables are
# tied high.
proc time_held_clock_gates {} {
  foreach gate [clock_gates] {
    foreach name {ENA SE} {
      set pin [get_pins [$gate getName]/$name]
      if {[sta::pin_sim_logic_value $pin] eq "1"} {
        set_logic_dc $pin
      }
    }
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

# Clock gates, found by master. A macro clock gate is one whose output clocks
# macro pins and nothing else.
proc clock_gates {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc macro_clock_gates {} {
  set found {}
  foreach gate [clock_gates] {
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads 0
    set macro_loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
        if {[[[$iterm getInst] getMaster] isBlock]} {
          incr macro_loads
        }
      }
    }
    if {$loads && $loads == $macro_loads} {
      lappend found $gate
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

# REPORTS
# Clock arrival (midway between early and late) at every register and macro clock
# pin, at each corner; ports' registers against the registers' mean.
proc report_clock_figures {name} {
  global build_dir
  set macro_pins {}
  foreach inst [macro_instances] {
    foreach iterm [$inst getITerms] {
      if {[string match *clk [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend macro_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  set port_registers {}
  set inputs [lmap port [all_inputs -no_clocks] {expr {[get_name $port] eq "scan_en" ? [continue] : $port}}]
  foreach pin [concat [get_fanin -to [all_outputs] -flat -startpoints_only] \
                 [get_fanout -from $inputs -flat -endpoints_only]] {
    if {![catch {get_cells -of_objects $pin} cell] && $cell ne ""} {
      set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
      if {$clock_pin ne ""} {
        dict set port_registers [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  sta::worst_slack_cmd max
  set lines {}
  foreach corner {slow fast} {
    foreach group {registers macros} {
      set times {}
      set pins [expr {$group eq "registers" ? [sta::all_registers -clock_pins] : $macro_pins}]
      foreach pin $pins {
        set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {[dict exists $arrivals core_clk $corner]} {
          lappend times [expr {[dict get $arrivals core_clk $corner] * 1e12}]
        }
      }
      if {![llength $times]} {
        error "no clock arrival at the $group"
      }
      set count($group) [llength $times]
      set low($group) [tcl::mathfunc::min {*}$times]
      set high($group) [tcl::mathfunc::max {*}$times]
      set mean($group) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    set port_offset 0.0
    dict for {label pin} $port_registers {
      set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {[dict exists $arrivals core_clk $corner]} {
        set offset [expr {[dict get $arrivals core_clk $corner] * 1e12 - $mean(registers)}]
        if {abs($offset) > abs($port_offset)} {
          set port_offset $offset
        }
      }
    }
    set all_low [expr {min($low(registers), $low(macros))}]
    set all_high [expr {max($high(registers), $high(macros))}]
    lappend lines [format "clock_%s_insertion_ps %.1f" $corner $all_high]
    lappend lines [format "clock_%s_skew_ps %.1f" $corner [expr {$all_high - $all_low}]]
    lappend lines [format "clock_%s_registers_ps %.1f %.1f %.1f (%d pins, min mean max)" $corner \
      $low(registers) $mean(registers) $high(registers) $count(registers)]
    lappend lines [format "clock_%s_macros_ps %.1f %.1f %.1f (%d pins, min mean max)" $corner \
      $low(macros) $mean(macros) $high(macros) $count(macros)]
    lappend lines [format "clock_%s_port_offset_ps %.1f (%d port registers, worst from the mean)" $corner \
      $port_offset [dict size $port_registers]]
  }
  set worst_slew 0.0
  foreach pin [concat [sta::all_registers -clock_pins] $macro_pins] {
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
  }
  lappend lines [format "clock_slow_slew_ps %.1f (worst clock pin)" $worst_slew]
  set file [open $build_dir/reports/${name}_clock.txt w]
  foreach line $lines {
    puts $line
    puts $file $line
  }
  close $file
}

# Setup at the slow corner and hold at the fast one, with paths, and the size.
proc report_stage_summary {name} {
  global build_dir
  set prefix $build_dir/reports/$name
  report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > ${prefix}_setup_paths.txt
  report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > ${prefix}_hold_paths.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.txt

  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      if {[$master getType] eq "CORE_WELLTAP"} {
        set cell_area [expr {$cell_area + $area}]
      }
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  set core [[ord::get_db_block] getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set figures [list \
    setup_slow_wns_ps [format %.1f [sta::worst_slack -scene slow -max]] \
    setup_slow_tns_ps [format %.1f [sta::total_negative_slack -scene slow -max]] \
    setup_fast_wns_ps [format %.1f [sta::worst_slack -scene fast -max]] \
    hold_fast_wns_ps [format %.1f [sta::worst_slack -scene fast -min]] \
    hold_fast_tns_ps [format %.1f [sta::total_negative_slack -scene fast -min]] \
    hold_slow_wns_ps [format %.1f [sta::worst_slack -scene slow -min]] \
    cells $cells \
    cell_area_um2 [format %.1f $cell_area] \
    macro_area_um2 [format %.1f $macro_area] \
    core_um [format "%.3fx%.3f" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]] \
    utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]] \
    slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]]
  set file [open ${prefix}_summary.txt w]
  foreach {key value} $figures {
    puts [format "%-18s %s" $key $value]
    puts $file "$key $value"
  }
  close $file
  if {100.0 * $slvt / $cells > $::slvt_limit_pct} {
    error [format "SLVT cells are %.1f%% of all cells, over the limit of %s%%" [expr {100.0 * $slvt / $cells}] $::slvt_limit_pct]
  }
}
