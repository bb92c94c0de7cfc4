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
# Clock arrival (midway between early and late) at each corner over the sinks:
# every register and macro clock pin, gated ones included, and ports' registers
# against the registers' mean. A clock gate's own clock pin is no sink, so each
# gate is reported on its own, by its delay and output slew at the slow corner and
# its clock-gating setup and hold.
proc rise_arrival_ps {pin corner} {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrivals core_clk $corner]} {
    return ""
  }
  return [expr {[dict get $arrivals core_clk $corner] * 1e12}]
}

proc worst_slack_ps {pins delay corner} {
  set paths [find_timing_paths -path_delay $delay -to $pins -scenes $corner -group_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# Clock pins of the registers among the pins given
proc register_clock_pins {pins} {
  set found {}
  foreach pin $pins {
    set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
    if {$clock_pin ne ""} {
      dict set found [get_full_name $clock_pin] $clock_pin
    }
  }
  return [dict values $found]
}

# A time against the mean arrival at the pins given
proc offset_ps {time pins corner} {
  set times {}
  foreach pin $pins {
    set arrival [rise_arrival_ps $pin $corner]
    if {$arrival ne ""} {
      lappend times $arrival
    }
  }
  if {$time eq "" || ![llength $times]} {
    return ""
  }
  return [expr {$time - [tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc figure {value} {
  return [expr {$value eq "" ? "none" : [format %.1f $value]}]
}

# Register clock pins, and macro clock pins with the macros' other inputs
proc clock_sinks {} {
  global macro_masters
  set sinks [dict create registers {} macros {} macro_inputs {}]
  foreach inst [macro_instances] {
    set cell [get_cells [$inst getName]]
    set inputs {}
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      if {[get_property $pin is_clock]} {
        dict lappend sinks macros $pin
      } else {
        lappend inputs $pin
      }
    }
    dict set sinks macro_inputs [get_full_name $cell] $inputs
  }
  foreach pin [sta::all_registers -clock_pins] {
    set master [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
    if {$master ni $macro_masters && ![string match ICG* $master]} {
      dict lappend sinks registers $pin
    }
  }
  return $sinks
}

# Earliest and latest arrival over the sinks at one corner
proc sink_spread_ps {corner} {
  sta::worst_slack_cmd max
  set sinks [clock_sinks]
  set times {}
  foreach pin [concat [dict get $sinks registers] [dict get $sinks macros]] {
    set time [rise_arrival_ps $pin $corner]
    if {$time eq ""} {
      error "no clock arrival at [get_full_name $pin]"
    }
    lappend times $time
  }
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

proc report_clock_figures {name} {
  global build_dir
  sta::worst_slack_cmd max

  # SINKS
  set sinks [clock_sinks]
  set pins(registers) [dict get $sinks registers]
  set pins(macros) [dict get $sinks macros]
  set macro_inputs [dict get $sinks macro_inputs]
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

  set lines {}
  foreach corner {slow fast} {
    foreach group {registers macros} {
      set times {}
      foreach pin $pins($group) {
        set time [rise_arrival_ps $pin $corner]
        if {$time eq ""} {
          error "no clock arrival at [get_full_name $pin]"
        }
        lappend times $time
      }
      if {![llength $times]} {
        error "no clock arrival at the $group"
      }
      set low($group) [tcl::mathfunc::min {*}$times]
      set high($group) [tcl::mathfunc::max {*}$times]
      set mean($group) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    set port_offset 0.0
    dict for {label pin} $port_registers {
      set time [rise_arrival_ps $pin $corner]
      if {$time ne "" && abs($time - $mean(registers)) > abs($port_offset)} {
        set port_offset [expr {$time - $mean(registers)}]
      }
    }
    set all_low [expr {min($low(registers), $low(macros))}]
    set all_high [expr {max($high(registers), $high(macros))}]
    lappend lines [format "clock_%s_insertion_ps %.1f" $corner $all_high]
    lappend lines [format "clock_%s_skew_ps %.1f" $corner [expr {$all_high - $all_low}]]
    foreach group {registers macros} {
      lappend lines [format "clock_%s_%s_ps %.1f %.1f %.1f (%d pins, min mean max)" $corner $group \
        $low($group) $mean($group) $high($group) [llength $pins($group)]]
    }
    lappend lines [format "clock_%s_port_offset_ps %.1f (%d port registers, worst from the mean)" $corner \
      $port_offset [dict size $port_registers]]
  }
  set worst_slew 0.0
  foreach pin [concat $pins(registers) $pins(macros)] {
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
  }
  lappend lines [format "clock_slow_slew_ps %.1f (worst clock pin)" $worst_slew]

  # MACRO CLOCK PINS
  # Arrival at each corner and against the mean of the registers that launch into
  # the macro and capture from it, and the worst hold at its inputs at the fast corner
  foreach pin $pins(macros) {
    set macro [get_cells -of_objects $pin]
    set outputs [lmap output [get_pins -of_objects $macro] {
      expr {[get_property $output direction] eq "output" ? $output : [continue]}}]
    set launch [register_clock_pins [get_fanin -to [dict get $macro_inputs [get_full_name $macro]] \
      -flat -startpoints_only]]
    set capture [register_clock_pins [get_fanout -from $outputs -flat -endpoints_only]]
    set line "clock_macro [get_full_name $pin]"
    foreach corner {slow fast} {
      set time [rise_arrival_ps $pin $corner]
      append line [format " %s %s (launch %s, capture %s)," $corner [figure $time] \
        [figure [offset_ps $time $launch $corner]] [figure [offset_ps $time $capture $corner]]]
    }
    lappend lines "$line input hold at fast [figure [worst_slack_ps [dict get $macro_inputs [get_full_name $macro]] min fast]]"
  }

  # CLOCK GATES
  set macro_gates [lmap gate [macro_clock_gates] {$gate getName}]
  set gate_setup {}
  set gate_hold {}
  foreach gate [clock_gates] {
    set gate_name [$gate getName]
    set clock_time [rise_arrival_ps [get_pins $gate_name/CLK] slow]
    set gated_time [rise_arrival_ps [get_pins $gate_name/GCLK] slow]
    set delay [expr {$clock_time eq "" || $gated_time eq "" ? "" : $gated_time - $clock_time}]
    set enable [get_pins $gate_name/ENA]
    set setup [worst_slack_ps $enable max slow]
    set hold [worst_slack_ps $enable min fast]
    if {$setup ne ""} {
      lappend gate_setup $setup
      lappend gate_hold $hold
    }
    lappend lines [format "clock_gate %s (%s) delay %s slew %s at slow, gating setup %s at slow, hold %s at fast" \
      $gate_name [expr {$gate_name in $macro_gates ? "macro" : "registers"}] [figure $delay] \
      [figure [get_property [get_pins $gate_name/GCLK] slew_max]] [figure $setup] [figure $hold]]
  }
  if {[llength $gate_setup]} {
    lappend lines [format "clock_gates_ps %d gates, worst gating setup %.1f at slow, hold %.1f at fast" \
      [llength [clock_gates]] [tcl::mathfunc::min {*}$gate_setup] [tcl::mathfunc::min {*}$gate_hold]]
  }

  # CLOCK BUFFERS
  # Buffers and inverters reached from the clock port through the tree and the gates
  set counts {}
  set pending [list [[[ord::get_db_block] findBTerm core_clk] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} {
        continue
      }
      if {![string match ICG* $master]} {
        dict incr counts $master
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  set sizes [lmap {master count} [lsort -stride 2 -index 0 $counts] {expr {"$count $master"}}]
  lappend lines [format "clock_buffers %d (%s)" [tcl::mathop::+ 0 {*}[dict values $counts]] [join $sizes ", "]]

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
