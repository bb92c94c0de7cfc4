source [file join [file dirname [info script]] common.tcl]
use_settings floorplan
open_checkpoint 4_1_cts.odb
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc driver_of_cell {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc leaf_of {flop} {
  return [[driver_of [[$flop findITerm CLK] getNet]] getInst]
}

# CHAINS AS STITCHED
# Each scan input must hang straight on the previous flop's QN or on its chain's
# scan_in buffer: a repair buffer between them would be left without a load.
set old_hops 0
set old_same_leaf 0
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set source [driver_of [[$inst findITerm SI] getNet]]
  set source_cell [$source getInst]
  if {[is_scan_flop $source_cell]} {
    incr old_hops
    if {[leaf_of $source_cell] eq [leaf_of $inst]} {
      incr old_same_leaf
    }
  } elseif {![string match scan_in_*_buffer [$source_cell getName]]} {
    error "[$inst getName]/SI is driven by [$source_cell getName], not by a scan flop or a scan_in buffer"
  }
}
puts "Scan order: as stitched, $old_same_leaf of $old_hops hops stay on one clock leaf"

# CLOCK TREE
# Scan flops and clock cells under each clock cell, and the centre of its flops
proc walk_tree {net owner} {
  global below flop_count flop_x flop_y
  set cells {}
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_scan_flop $inst]} {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend flops $inst
      }
      continue
    }
    if {![regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [driver_of_cell $inst]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    walk_tree [$output getNet] $inst
    if {$flop_count($inst)} {
      lappend cells $inst
    }
  }
  set below($owner) [list $cells $flops]
  set count [llength $flops]
  set x 0.0
  set y 0.0
  foreach flop $flops {
    lassign [centre $flop] centre_x centre_y
    set x [expr {$x + $centre_x}]
    set y [expr {$y + $centre_y}]
  }
  foreach cell $cells {
    set x [expr {$x + $flop_x($cell) * $flop_count($cell)}]
    set y [expr {$y + $flop_y($cell) * $flop_count($cell)}]
    incr count $flop_count($cell)
  }
  set flop_count($owner) $count
  if {$count} {
    set flop_x($owner) [expr {$x / $count}]
    set flop_y($owner) [expr {$y / $count}]
  }
}

# WALK
# Flops follow the tree: a leaf's flops one after another, then its sibling
# leaves, nearest first, so that a hop leaves its leaf only where a leaf is done.
proc order_below {cell} {
  global below flop_x flop_y here order
  lassign $below($cell) cells flops
  set items {}
  foreach flop $flops {
    lappend items [list flop $flop {*}[centre $flop]]
  }
  foreach child $cells {
    lappend items [list cell $child $flop_x($child) $flop_y($child)]
  }
  while {[llength $items]} {
    lassign $here x y
    set best 0
    set best_distance {}
    for {set i 0} {$i < [llength $items]} {incr i} {
      lassign [lindex $items $i] kind item item_x item_y
      set distance [expr {abs($item_x - $x) + abs($item_y - $y)}]
      if {$best_distance eq {} || $distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    lassign [lindex $items $best] kind item item_x item_y
    set items [lreplace $items $best $best]
    if {$kind eq "flop"} {
      lappend order $item
      set here [list $item_x $item_y]
    } else {
      order_below $item
    }
  }
}

walk_tree [[$block findBTerm core_clk] getNet] core_clk
set core [$block getCoreArea]
set here [list [$core xMin] [$core yMax]]
set order {}
order_below core_clk

set total 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr total
  }
}
if {[llength $order] != $total} {
  error "the clock tree reaches [llength $order] of $total scan flops"
}

# CHAINS
# The walk is cut into balanced chains. They go to the scan ports west to east by
# the centre of their flops, and each runs from the end nearer its scan_in pin.
proc pin_centre {name} {
  global block
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set segments {}
set first 0
for {set k 0} {$k < $scan_chain_count} {incr k} {
  set count [expr {$total / $scan_chain_count + ($k < $total % $scan_chain_count ? 1 : 0)}]
  set segment [lrange $order $first [expr {$first + $count - 1}]]
  incr first $count
  set x 0.0
  foreach flop $segment {
    set x [expr {$x + [lindex [centre $flop] 0]}]
  }
  lappend segments [list [expr {$x / $count}] $segment]
}
set segments [lsort -real -index 0 $segments]
set ports {}
for {set k 0} {$k < $scan_chain_count} {incr k} {
  lappend ports [list [lindex [pin_centre scan_in\[$k\]] 0] $k]
}
set ports [lsort -real -index 0 $ports]

foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    [$inst findITerm SI] disconnect
  }
}

set report [open $build_dir/reports/4_scan_chains.txt w]
set hops 0
set same_leaf 0
foreach entry $segments port $ports {
  set chain [lindex $entry 1]
  set k [lindex $port 1]
  set in_pin [pin_centre scan_in\[$k\]]
  set out_pin [pin_centre scan_out\[$k\]]
  set head [centre [lindex $chain 0]]
  set tail [centre [lindex $chain end]]
  if {[distance $tail $in_pin] + [distance $head $out_pin] < [distance $head $in_pin] + [distance $tail $out_pin]} {
    set chain [lreverse $chain]
  }

  set net [[[$block findInst scan_in_${k}_buffer] findITerm Y] getNet]
  set previous NULL
  set leaves 0
  foreach flop $chain {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if {$previous ne "NULL"} {
      incr hops
      if {[leaf_of $previous] eq [leaf_of $flop]} {
        incr same_leaf
      } else {
        incr leaves
      }
    }
    set previous $flop
  }
  set out_input [[$block findInst scan_out_${k}_buffer] findITerm A]
  $out_input disconnect
  $out_input connect $net

  puts "Scan order: chain $k with [llength $chain] flops on [expr {$leaves + 1}] leaf runs"
  puts $report "chain $k scan_in\[$k\] scan_out\[$k\] [llength $chain]"
  foreach flop $chain {
    puts $report "  [$flop getName]"
  }
}
close $report
puts "Scan order: $same_leaf of $hops hops stay on one clock leaf"

# CHECKPOINT
write_checkpoint 4_1_scan.odb
write_verilog $build_dir/4_1_scan.v
