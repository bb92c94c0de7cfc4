source [file join [file dirname [info script]] .. flow common.tcl]
use_settings clock
read_db $::env(HOPS_ODB)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
read_constraints constraints/flow.sdc
estimate_parasitics -placement
set block [ord::get_db_block]
sta::worst_slack_cmd max

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc arrival_ps {pin corner} {
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
  return [expr {[dict get $arrivals core_clk $corner] * 1e12}]
}

proc leaf_of {inst} {
  set driver [driver_of [[$inst findITerm CLK] getNet]]
  return [expr {$driver eq "NULL" ? "none" : [[$driver getInst] getName]}]
}

proc clock_path {inst} {
  set path {}
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return $path
    }
    set path [linsert $path 0 [[$driver getInst] getName]]
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      set input [[$driver getInst] findITerm CLK]
    }
    set net [$input getNet]
  }
}

# Clock cells on the capture flop's path below the last one that the launch flop shares
proc split_depth {capture launch} {
  set capture_path [clock_path $capture]
  set launch_path [clock_path $launch]
  set common 0
  while {$common < [llength $capture_path] && $common < [llength $launch_path]
         && [lindex $capture_path $common] eq [lindex $launch_path $common]} {
    incr common
  }
  return [expr {[llength $capture_path] - $common}]
}

proc gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return core
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      return engine
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# HOPS
# From each scan input back through buffers and inverters to the flop or port
# that drives it, collecting the hold buffers on the way
set shift_holds {}
set port_holds {}
set hops 0
set same_leaf 0
set report [open $::env(HOPS_OUT) w]
puts $report "capture launch capture_leaf launch_leaf capture_gate launch_gate skew_fast_ps skew_slow_ps hold_buffers hold_slack_fast_ps distance_um split"
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  set holds {}
  set source NULL
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      set source port
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match SDFH* $master]} {
      set source $cell
      break
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      set source logic
      break
    }
    if {[regexp {^hold\d+$} [$cell getName]]} {
      lappend holds [$cell getName]
    }
    set net [[$cell findITerm A] getNet]
  }
  if {$source in {port logic}} {
    foreach hold $holds {
      dict set port_holds $hold 1
    }
    continue
  }
  foreach hold $holds {
    dict set shift_holds $hold 1
  }
  set si [$inst getName]/SI
  set launch [$source getName]
  set skew_fast [expr {[arrival_ps [$inst getName]/CLK fast] - [arrival_ps $launch/CLK fast]}]
  set skew_slow [expr {[arrival_ps [$inst getName]/CLK slow] - [arrival_ps $launch/CLK slow]}]
  set slack [get_property [get_pins $si] slack_min]
  lassign [$inst getLocation] capture_x capture_y
  lassign [$source getLocation] launch_x launch_y
  set distance [ord::dbu_to_microns [expr {abs($capture_x - $launch_x) + abs($capture_y - $launch_y)}]]
  incr hops
  if {[leaf_of $inst] eq [leaf_of $source]} {
    incr same_leaf
  }
  puts $report [format "%s %s %s %s %s %s %.1f %.1f %d %.1f %.2f %d" [$inst getName] $launch [leaf_of $inst] \
    [leaf_of $source] [gate_of $inst] [gate_of $source] $skew_fast $skew_slow [llength $holds] $slack $distance [split_depth $inst $source]]
}
close $report

# HOLD BUFFERS
set total 0
foreach inst [$block getInsts] {
  if {[regexp {^hold\d+$} [$inst getName]]} {
    incr total
  }
}
puts [format "scan_hops %d" $hops]
puts [format "scan_hops_one_leaf %d" $same_leaf]
puts [format "hold_buffers %d" $total]
puts [format "hold_buffers_shift %d" [dict size $shift_holds]]
puts [format "hold_buffers_scan_in %d" [dict size $port_holds]]
