source [file join [file dirname [info script]] common.tcl]
use_settings clock
open_checkpoint 3_3_placed.odb
read_constraints constraints/flow.sdc
restrict_cells {L}
unset_dont_use [lsort -unique [concat $clock_buffer $clock_leaf_buffers $clock_delay_buffers]]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Clock wires estimated as M5 (19 ohm/um), not at the platform's 51 ohm/um
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]

# MACRO CLOCK GATES
# A clock gate whose output clocks only macro pins takes the place of the macro's
# leaf buffer. Its clock pin leaves the net now, so that the tree builder sees
# neither the gate nor the macro, and is hung on the register tree once it is built.
set macro_gates {}
set gated_nets {}
foreach gate [macro_clock_gates] {
  set clock_pin [$gate findITerm CLK]
  lappend macro_gates [list $gate [[$clock_pin getNet] getName]]
  lappend gated_nets [[$gate findITerm GCLK] getNet]
  $clock_pin disconnect
}
puts "Clock tree: [llength $macro_gates] macro clock gates set aside"

# MACRO CLOCK PINS
# The tree builder gives the macros a tree of their own and clocks them well
# before the registers. Clock pins that no gate drives leave the net now and get
# a leaf buffer of their own once the tree is built.
set macro_clock_pins {}
foreach inst [macro_instances] {
  foreach iterm [$inst getITerms] {
    if {![string match *clk [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {$net ni $gated_nets} {
      lappend macro_clock_pins [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}
puts "Clock tree: [llength $macro_clock_pins] ungated macro clock pins set aside"

# TREE
# No dummy loads: they balanced the leaf nets' loads at the cost of 525 inverters
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# MACROS ON THE REGISTER TREE
# Each macro is clocked from the parent net of the leaf buffer nearest its clock
# pins, halfway to them, so that it is clocked with the registers around it. An
# ungated macro gets a leaf buffer of its own there. A gated macro has its gates
# placed there side by side, where the gate delay stands in for that buffer's.
proc leaf_buffers {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      set has_sink 0
      foreach load [$output getITerms] {
        if {[$load isInputSignal] && [[$load getMTerm] getSigType] eq "CLOCK"} {
          set has_sink 1
        }
      }
      if {$has_sink} {
        lappend leaves $inst
      } else {
        lappend pending $output
      }
    }
  }
  return $leaves
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock pins and gates of each macro, with the net that they hung on
set clock_of {}
foreach entry $macro_clock_pins {
  lassign $entry iterm net_name
  dict lappend clock_of [$iterm getInst] [list pin $iterm $net_name]
}
foreach entry $macro_gates {
  lassign $entry gate net_name
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set macro [$iterm getInst]
    }
  }
  dict lappend clock_of $macro [list gate $gate $net_name]
}

set clock_master [[ord::get_db] findMaster $clock_buffer]
dict for {macro entries} $clock_of {
  # Centre of the macro's clock pins
  set xs {}
  set ys {}
  foreach iterm [$macro getITerms] {
    if {[string match *clk [[$iterm getMTerm] getName]]} {
      lassign [centre [$iterm getBBox]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set pin_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set pin_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]

  set net_name [lindex $entries 0 2]
  set best NULL
  set best_distance 0
  foreach leaf [leaf_buffers [$block findNet $net_name]] {
    lassign [centre [$leaf getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no leaf buffer under $net_name for [$macro getName]"
  }
  set parent [[$best findITerm A] getNet]
  lassign [centre [$best getBBox]] x y
  set x [expr {($x + $pin_x) / 2}]
  set y [expr {($y + $pin_y) / 2}]

  set buffer_pins {}
  set placed {}
  foreach entry $entries {
    lassign $entry kind object
    if {$kind eq "pin"} {
      lappend buffer_pins $object
      continue
    }
    $object setLocation $x $y
    $object setPlacementStatus PLACED
    [$object findITerm CLK] connect $parent
    set x [expr {$x + [[$object getMaster] getWidth]}]
    lappend placed [$object getName]
  }
  if {[llength $buffer_pins]} {
    set name clkbuf_macro_[regsub -all {[^A-Za-z0-9]+} [$macro getName] _]
    set buffer [odb::dbInst_create $block $clock_master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach iterm $buffer_pins {
      $iterm connect $net
    }
    lappend placed $name
  }
  puts [format "Clock tree: %s on %s, %.1f um from its clock pins, on the parent net of %s" [$macro getName] \
    [join $placed ", "] [ord::dbu_to_microns [expr {$best_distance / 2}]] [$best getName]]
}

# LEAF BUFFERS
# The tree builder puts its own buffer at every leaf. Each leaf that clocks
# registers takes instead the smallest buffer whose slew at the slow corner stays
# within clock_leaf_slew_ps and whose delay to its registers stays within
# clock_leaf_delay_ps of the tree buffer's. The registers then keep their arrival
# against the gated macros, which a faster leaf would clock late by comparison.
estimate_parasitics -placement
set db [ord::get_db]
set tree_master [$db findMaster $clock_buffer]

proc leaf_stage {name sinks} {
  set delay [get_property [get_timing_edges -from [get_pins $name/A] -to [get_pins $name/Y]] delay_max_rise]
  set wire 0.0
  foreach sink $sinks {
    set wire [expr {max($wire, [get_property [get_timing_edges -from [get_pins $name/Y] -to $sink] delay_max_rise])}]
  }
  return [list [expr {$delay + $wire}] [get_property [get_pins $name/Y] slew_max]]
}

set leaf_sizes {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tree_master || [[$inst findITerm Y] getNet] eq "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    set load_master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK" && ![$load_master isBlock]
        && ![string match ICG* [$load_master getName]]} {
      lappend sinks [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {![llength $sinks]} {
    continue
  }
  set name [$inst getName]
  lassign [leaf_stage $name $sinks] tree_delay
  foreach size $clock_leaf_buffers {
    $inst swapMaster [$db findMaster $size]
    lassign [leaf_stage $name $sinks] delay slew
    if {$slew <= $clock_leaf_slew_ps && abs($delay - $tree_delay) <= $clock_leaf_delay_ps} {
      break
    }
  }
  dict incr leaf_sizes [[$inst getMaster] getName]
}
puts "Clock tree: leaf buffers [join [lmap {size count} $leaf_sizes {expr {"$count $size"}}] {, }]"

# TRUNK DELAY BUFFERS
# The tree builder delays the register tree's trunk (delaybuf_*) to balance it
# against the gated branches, from its own estimate of a tree with dummy loads and
# one buffer size. The delay is derived again from the tree as it now stands: each
# size in clock_delay_buffers is timed on both buffers, and the size with the least
# skew over the sinks wins, or within clock_skew_tolerance_ps of it the one whose
# latest sink is earliest.
set delay_buffers {}
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]]} {
    lappend delay_buffers $inst
  }
}
set trials {}
foreach size [expr {[llength $delay_buffers] ? $clock_delay_buffers : {}}] {
  foreach inst $delay_buffers {
    $inst swapMaster [$db findMaster $size]
  }
  # The timer kept stale arrivals below a swapped trunk buffer until the
  # parasitics were estimated again
  estimate_parasitics -placement
  lassign [sink_spread_ps slow] earliest latest
  lappend trials [list $size [expr {$latest - $earliest}] $latest]
  puts [format "Clock tree: delay buffers %s, skew %.1f ps, insertion %.1f ps at the slow corner" $size \
    [expr {$latest - $earliest}] $latest]
}
if {[llength $trials]} {
  set least_skew [tcl::mathfunc::min {*}[lmap trial $trials {lindex $trial 1}]]
  set chosen [lindex [lsort -real -index 2 [lmap trial $trials {
    expr {[lindex $trial 1] <= $least_skew + $clock_skew_tolerance_ps ? $trial : [continue]}}]] 0 0]
  foreach inst $delay_buffers {
    $inst swapMaster [$db findMaster $chosen]
  }
  puts "Clock tree: [llength $delay_buffers] delay buffers on the trunk, $chosen"
}

# LEGALISATION
estimate_parasitics -placement
detailed_placement
check_placement -verbose
connect_supplies

# CHECKPOINT
write_checkpoint 4_1_cts.odb
