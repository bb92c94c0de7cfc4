source [file join [file dirname [info script]] common.tcl]
use_settings floorplan scan
open_checkpoint 3_1_global.odb
set block [ord::get_db_block]
set db [ord::get_db]

# The scan enable net is the one behind the port buffer
set scan_enable [[$block findBTerm scan_en] getNet]
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set scan_enable [[[$iterm getInst] findITerm Y] getNet]
  }
}

# SCAN FLOPS
# DFFHQN has no scan pins, so each is rebuilt as its SDFH twin under the same name,
# place and nets. SDFH has only QN as well: data passes with the same polarity in
# capture, and a chain inverts at every flop in shift.
set replaced 0
foreach inst [$block getInsts] {
  set old_master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)(_ASAP7_75t_\w+)$} [$old_master getName] -> drive flavour]} {
    continue
  }
  set new_master [$db findMaster SDFHx$drive$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $new_master $name]
  $scan_flop setOrient $orient
  $scan_flop setLocation {*}$location
  $scan_flop setPlacementStatus [expr {$status eq "FIRM" ? "PLACED" : $status}]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr replaced
}
puts "Scan: $replaced flops replaced by their scan twins"
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    error "flop [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
  }
}

# CLOCK GATE TEST ENABLE
# Each clock gate's SE must be driven from scan_en, through buffers at most.
proc net_root {net} {
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}
set scan_port_net [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set enable [$inst findITerm SE]
    if {[$enable getNet] eq "NULL" || [net_root [$enable getNet]] ne $scan_port_net} {
      puts "Scan: [$inst getName]/SE moved to scan_en"
      $enable disconnect
      $enable connect $scan_enable
    }
  }
}

# CHAINS
# Flops are split by x into equal strips, one chain each, west to east. A chain
# runs down the west half of its strip and back up the east half, so that both
# ends lie at the north edge next to its scan_in and scan_out pins.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
}
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]

proc create_buffer {name location} {
  global block db
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] $name]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc pin_location {bterm} {
  global block
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {min([$box yMin], [$core yMax] - [ord::microns_to_dbu 1.0])}]
  return [list $x $y]
}

set report [open $build_dir/reports/3_scan_chains.txt w]
set first 0
for {set k 0} {$k < $scan_chain_count} {incr k} {
  set count [expr {$total / $scan_chain_count + ($k < $total % $scan_chain_count ? 1 : 0)}]
  set strip [lrange $flops $first [expr {$first + $count - 1}]]
  incr first $count
  set half [expr {$count / 2}]
  set down [lsort -integer -decreasing -index 1 [lrange $strip 0 [expr {$half - 1}]]]
  set up [lsort -integer -increasing -index 1 [lrange $strip $half end]]
  set chain {}
  foreach entry [concat $down $up] {
    lappend chain [lindex $entry 2]
  }

  # scan_in[k] -> buffer -> first SI
  set in_port [$block findBTerm scan_in\[$k\]]
  set in_buffer [create_buffer scan_in_${k}_buffer [pin_location $in_port]]
  [$in_buffer findITerm A] connect [$in_port getNet]
  set net [odb::dbNet_create $block scan_in_${k}_chain]
  [$in_buffer findITerm Y] connect $net

  foreach flop $chain {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$flop getName]_scan_out]
      [$flop findITerm QN] connect $net
    }
  }

  # last QN -> buffer -> scan_out[k]; the tie that held the port low goes dead
  set out_port [$block findBTerm scan_out\[$k\]]
  $out_port disconnect
  set out_buffer [create_buffer scan_out_${k}_buffer [pin_location $out_port]]
  [$out_buffer findITerm A] connect $net
  set port_net [odb::dbNet_create $block scan_out_${k}_port]
  [$out_buffer findITerm Y] connect $port_net
  $out_port connect $port_net

  puts "Scan: chain $k with [llength $chain] flops"
  puts $report "chain $k scan_in\[$k\] scan_out\[$k\] [llength $chain]"
  foreach flop $chain {
    puts $report "  [$flop getName]"
  }
}
close $report

# SCAN ENABLE TREE
# Repair alone strings scan_en through a chain of large buffers built for slew, so
# the net gets a tree here. The loads are halved across the longer side of their
# box until a group is small enough, each group gets a buffer, and the buffers are
# grouped the same way, level by level, up to one buffer behind the port buffer.
# A buffer stands on its group's member nearest the group's centre, which is
# always in a row, never on a macro.
proc split_group {points limit} {
  if {[llength $points] <= $limit} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set points [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set half [expr {[llength $points] / 2}]
  return [concat [split_group [lrange $points 0 [expr {$half - 1}]] $limit] \
    [split_group [lrange $points $half end] $limit]]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set points {}
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal]} {
    lappend points [list {*}[inst_centre [$iterm getInst]] $iterm]
  }
}
set smallest [$db findMaster [lindex $scan_enable_buffers 0]]
set levels {}
set level 0
while {[llength $points] > 1} {
  incr level
  set limit [expr {$level == 1 ? $scan_enable_leaf_loads : $scan_enable_fanout}]
  set buffers {}
  set index 0
  foreach group [split_group $points $limit] {
    set x [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group]}]
    set spot [lindex [lsort -integer -index 3 [lmap point $group {
      list {*}$point [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    }]] 0]

    set name scan_enable_${level}_$index
    set buffer [odb::dbInst_create $block $smallest ${name}_buffer]
    $buffer setLocation [expr {[lindex $spot 0] - [$smallest getWidth] / 2}] \
      [expr {[lindex $spot 1] - [$smallest getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    [$buffer findITerm Y] connect $net
    foreach point $group {
      set load [lindex $point 2]
      if {$level == 1} {
        $load disconnect
        $load connect $net
      } else {
        [$load findITerm A] connect $net
      }
    }
    lappend buffers [list {*}[inst_centre $buffer] $buffer]
    incr index
  }
  dict set levels $level [lmap point $buffers {lindex $point 2}]
  set points $buffers
}
[[lindex $points 0 2] findITerm A] connect $scan_enable

# Each buffer, from the leaves up, and then the port buffer, grows to the smallest
# size whose worst slew at SS on its net stays within the target. Resizing a
# buffer drops the parasitics of the net at its input, so they are estimated again.
proc size_for_slew {name} {
  global scan_enable_buffers scan_enable_slew_ps
  set pins [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]]]
  set input [get_nets -of_objects [get_pins $name/A]]
  set current [lsearch $scan_enable_buffers [get_property [get_cells $name] ref_name]]
  foreach master [lrange $scan_enable_buffers [expr {max($current, 0)}] end] {
    replace_cell $name $master
    est::estimate_parasitic_net $input
    set worst [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
    if {$worst <= $scan_enable_slew_ps} {
      break
    }
  }
  return $master
}

# A buffer sized up sharpens the slew into the level below, which was sized
# before it, so the sizing is repeated until the whole tree meets the target.
# Buffers only grow, so that the passes settle.
set port_buffer [[[lindex [lmap iterm [$scan_enable getITerms] {
  expr {[$iterm isOutputSignal] ? $iterm : [continue]}
}] 0] getInst] getName]
set tree_nets [concat [list [$scan_enable getName]] [lmap buffer [concat {*}[dict values $levels]] {
  [[$buffer findITerm Y] getNet] getName
}]]
for {set pass 1} {$pass <= 3} {incr pass} {
  set sizes {}
  dict for {level buffers} $levels {
    estimate_parasitics -placement
    foreach buffer $buffers {
      dict incr sizes "$level [regsub {_ASAP7_75t_\w+$} [size_for_slew [$buffer getName]] {}]"
    }
  }
  estimate_parasitics -placement
  set port_master [size_for_slew $port_buffer]

  estimate_parasitics -placement
  set worst 0.0
  foreach net $tree_nets {
    foreach pin [get_pins -of_objects [get_nets $net]] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  puts [format "Scan enable: sizing pass %d, worst slew %.1f ps at SS" $pass $worst]
  if {$worst <= $scan_enable_slew_ps} {
    break
  }
}
if {$worst > $scan_enable_slew_ps} {
  error "the scan enable tree misses its slew target of $scan_enable_slew_ps ps"
}
dict for {level buffers} $levels {
  set counts [lmap {key count} [dict filter $sizes key "$level *"] {string cat "$count [lindex $key 1]"}]
  puts "Scan enable: level $level, [llength $buffers] buffers ([join $counts {, }])"
}
puts "Scan enable: port buffer $port_buffer is $port_master"

eliminate_dead_logic
connect_supplies

# CHECKPOINT
write_checkpoint 3_2_scan.odb
