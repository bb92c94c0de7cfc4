foreach {name default} {BUILD_DIR build/dpd THREADS 4} {
  if {![info exists ::env($name)]} {
    set ::env($name) $default
  }
}
foreach name {SIDE CORNER SDC TABLE STEPS} {
  if {![info exists ::env($name)]} {
    puts "MODEL MEASUREMENT FAILED: $name is not set"
    exit 1
  }
}
source [file join [file dirname [info script]] .. flow settings common.tcl]
source [file join [file dirname [info script]] .. flow views_libraries.tcl]
# The platform's Liberty warns of timing groups on output ports (STA-1212)
suppress_msg 1212
sta::set_thread_count $::env(THREADS)
set side $::env(SIDE)
set steps $::env(STEPS)
set tag [dict get {ss SS tt TT ff FF} $::env(CORNER)]

# DESIGN
# The macro side reads the cells and SRAMs of its corner; the model side reads only
# the model and the buffers that hold the port driver named by the constraints.
if {$side eq "macro"} {
  foreach path [corner_liberty_files $tag] {
    read_liberty $path
  }
  read_verilog $::env(NETLIST)
  link_design $design_top
  read_spef $::env(SPEF)

  # OpenSTA passes no rising edge through a clock gate whose ENA is tied high, and
  # the macro pins behind it would drop out of the latency. Such a pin is set to an
  # unknown value, as the flow and sign-off time it.
  foreach cell [get_cells *] {
    if {[string match ICG* [get_property $cell ref_name]]} {
      set enable [get_pins -of_objects $cell -filter "lib_pin_name == ENA"]
      if {[sta::pin_sim_logic_value $enable] eq "1"} {
        set_logic_dc $enable
      }
    }
  }
} else {
  read_liberty $::env(MODEL)
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_[dict get $lib_dates INVBUF].lib.gz
  read_verilog $::env(WRAPPER)
  link_design ${design_top}_model
}

# PORT DRIVERS AND LOADS
# Taken from the mode's own constraints, so that both sides see the same driver and load
set units_set 0
set drivers {}
set loads_set 0
set sdc [open $::env(SDC)]
foreach line [split [read $sdc] \n] {
  switch -glob -- $line {
    "set_units *" {
      eval $line
      incr units_set
    }
    "set_driving_cell *" {
      if {![regexp {^(set_driving_cell .*) (\[.*\])\s*$} $line -> command objects]} {
        puts "MODEL MEASUREMENT FAILED: cannot read the ports of '$line'"
        exit 1
      }
      lappend drivers $command $objects
    }
    "set_load *" {
      eval $line
      incr loads_set
    }
  }
}
close $sdc
if {!$units_set || ![llength $drivers] || !$loads_set} {
  puts "MODEL MEASUREMENT FAILED: $::env(SDC) gives no set_units, set_driving_cell or set_load line"
  exit 1
}

# MEASUREMENT CONSTRAINTS
# Every arc is measured from an input arrival at the clock edge and to an output
# required at the next edge, with no uncertainty and no derate, as the model is written.
set period 1000.0
create_clock -name core_clk -period $period [get_ports core_clk]
set_propagated_clock [get_clocks core_clk]
set_input_delay 0 -clock core_clk [all_inputs -no_clocks]
set_output_delay 0 -clock core_clk [all_outputs]

# The constraints' drivers on the data inputs or on the clock port alone
proc drive {which} {
  foreach {command objects} $::drivers {
    set ports {}
    foreach port [uplevel #0 [list subst $objects]] {
      if {([get_full_name $port] eq "core_clk") == ($which eq "clock")} {
        lappend ports $port
      }
    }
    if {[llength $ports]} {
      eval $command [list $ports]
    }
  }
}
drive data
# Port loads set after the SPEF count only once it is read again
if {$side eq "macro"} {
  read_spef $::env(SPEF)
}

set sram_masters $macro_masters
proc on_sram {pins} {
  foreach pin $pins {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne "" && [get_property [get_lib_cells -of_objects $cell] name] in $::sram_masters} {
      return 1
    }
  }
  return 0
}

proc path_pins {end} {
  set pins {}
  foreach point [get_property $end points] {
    lappend pins [get_property $point pin]
  }
  return $pins
}

set table [open $::env(TABLE) w]
proc record {mode kind port rf value estimate where} {
  puts $::table [format "%s %s %s %s %.3f %d %s" $mode $kind $port $rf $value $estimate $where]
}

# CLOCK AT THE PIN
# Port arcs are timed from core_clk at the pin, as a ramp with the slew that the port
# driver gives there on the routed macro, which is how the model is written. Through
# the driver, every arc would also carry the driver's delay into the pin, which is
# longer into the model's lumped pin load than into the macro's own net and shifts
# every clocked arc alike. That difference is measured once, as clock latency.
if {"arcs" in $steps} {
  if {![info exists ::env(CLOCK_SLEWS)] || [llength $::env(CLOCK_SLEWS)] != 4} {
    puts "MODEL MEASUREMENT FAILED: CLOCK_SLEWS gives no rise and fall slews, min and max"
    exit 1
  }
  foreach {rf min_max} {rise min rise max fall min fall max} slew $::env(CLOCK_SLEWS) {
    set_input_transition -$rf -$min_max $slew [get_ports core_clk]
  }

  # PORT ARCS
  # Setup and hold at each input, any path from an input through to an output, and the
  # earliest and latest clock-to-output at each output, for both transitions and in
  # both modes. Mode func holds scan_en at 0, and mode shift times it like any input.
  foreach {mode scan_enable} {func 0 shift free} {
    if {$scan_enable eq "free"} {
      unset_case_analysis [get_ports scan_en]
    } else {
      set_case_analysis $scan_enable [get_ports scan_en]
    }
    foreach port [all_inputs -no_clocks] {
      set name [get_full_name $port]
      foreach rf {rise fall} {
        foreach {kind delay} {setup max hold min} {
          set worst ""
          foreach end [find_timing_paths -${rf}_from $port -path_delay $delay -group_path_count 1] {
            # Top-level pins, the outputs, have no hierarchy in their names
            if {[string first / [get_full_name [get_property $end endpoint]]] < 0} {
              continue
            }
            if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
              set worst $end
            }
          }
          if {$worst eq ""} {
            continue
          }
          set slack [get_property $worst slack]
          set value [expr {$kind eq "setup" ? $period - $slack : -$slack}]
          record $mode $kind $name $rf $value [on_sram [path_pins $worst]] [get_full_name [get_property $worst endpoint]]
        }
        foreach {kind delay} {through_max max through_min min} {
          set ends [find_timing_paths -${rf}_from $port -to [all_outputs] -path_delay $delay]
          if {![llength $ends]} {
            continue
          }
          set end [lindex $ends 0]
          set slack [get_property $end slack]
          set value [expr {$kind eq "through_max" ? $period - $slack : $slack}]
          record $mode $kind $name $rf $value [on_sram [path_pins $end]] [get_full_name [get_property $end endpoint]]
        }
      }
    }
    foreach port [all_outputs] {
      set name [get_full_name $port]
      foreach rf {rise fall} {
        foreach {kind delay} {output_max max output_min min} {
          set ends [find_timing_paths -${rf}_to $port -path_delay $delay]
          if {![llength $ends]} {
            continue
          }
          set end [lindex $ends 0]
          set slack [get_property $end slack]
          set value [expr {$kind eq "output_max" ? $period - $slack : $slack}]
          record $mode $kind $name $rf $value [on_sram [path_pins $end]] [get_full_name [get_property $end startpoint]]
        }
      }
    }
  }
}

# CLOCK LATENCY
# From the clock source through the port driver, in mode func. The driver's slew at
# the pin is kept for the port arcs.
if {"latency" in $steps} {
  drive clock
  if {$side eq "macro"} {
    read_spef $::env(SPEF)
  }
  set_case_analysis 0 [get_ports scan_en]
  sta::worst_slack_cmd max
  foreach rf {rise fall} {
    foreach min_max {min max} {
      record func slew_$min_max core_clk $rf [get_property [get_ports core_clk] slew_${min_max}_$rf] 0 core_clk
    }
  }
  if {$side eq "macro"} {
    set sinks [all_registers -edge_triggered -clock_pins]
    foreach cell [get_cells *] {
      if {[get_property [get_lib_cells -of_objects $cell] name] in $sram_masters} {
        foreach pin [get_pins -of_objects $cell] {
          if {[get_property $pin is_clock]} {
            lappend sinks $pin
          }
        }
      }
    }
    foreach rf {rise fall} {
      set low ""
      set high ""
      foreach pin $sinks {
        set vertex [lindex [$pin vertices] 0]
        set early [sta::vertex_worst_arrival_path_rf $vertex $rf min]
        set late [sta::vertex_worst_arrival_path_rf $vertex $rf max]
        if {$early eq "NULL" || $late eq "NULL"} {
          continue
        }
        set early [expr {[sta::time_sta_ui [$early arrival]] - ($rf eq "fall" ? $period / 2 : 0)}]
        set late [expr {[sta::time_sta_ui [$late arrival]] - ($rf eq "fall" ? $period / 2 : 0)}]
        if {$low eq "" || $early < [lindex $low 0]} {
          set low [list $early $pin]
        }
        if {$high eq "" || $late > [lindex $high 0]} {
          set high [list $late $pin]
        }
      }
      if {$low eq ""} {
        puts "MODEL MEASUREMENT FAILED: no clock arrival at any register or SRAM clock pin"
        exit 1
      }
      record func latency_min core_clk $rf [lindex $low 0] [on_sram [lindex $low 1]] [get_full_name [lindex $low 1]]
      record func latency_max core_clk $rf [lindex $high 0] [on_sram [lindex $high 1]] [get_full_name [lindex $high 1]]
    }
  } else {
    # The model's latency: the top's arrival at its clock pin plus its clock tree paths
    sta::redirect_string_begin
    report_clock_latency -clocks core_clk -include_internal_latency -digits 4
    set text [sta::redirect_string_end]
    foreach rf {rise fall} {
      if {![regexp "$rf -> $rf\n.*?\n *(\[-0-9.\]+) +(\[-0-9.\]+) latency\n" $text -> low high]} {
        puts $text
        puts "MODEL MEASUREMENT FAILED: report_clock_latency gives no $rf latency"
        exit 1
      }
      record func latency_min core_clk $rf $low 0 clock_tree_path
      record func latency_max core_clk $rf $high 0 clock_tree_path
    }
  }
}
close $table
puts "MODEL MEASUREMENT DONE: $::env(TABLE)"
