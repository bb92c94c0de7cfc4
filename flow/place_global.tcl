source [file join [file dirname [info script]] common.tcl]
use_settings floorplan place
open_checkpoint 2_2_pdn.odb
read_constraints constraints/flow.sdc
restrict_cells {L}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# PORT BUFFERS
# Synthesis buffers go; repair buffers the nets again once cells are placed. The
# clock entry buffer is dont_touch from here on, so that neither this nor any
# repair takes it. Supplies are connected first, since global_connect skips it then.
set entry [[ord::get_db_block] findInst clkbuf_entry]
if {$entry eq "NULL"} {
  error "the floorplan has no clock entry buffer"
}
$entry setDoNotTouch 1
remove_buffers
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
if {[[ord::get_db_block] findInst clkbuf_entry] eq "NULL"} {
  error "the clock entry buffer did not survive the removal of buffers"
}

# PORT REGISTERS
# The DAC and feedback registers sit against the south edge, because the south
# budget leaves 350 ps inside the macro, and the chain registers against the west
# edge at the band. Each is placed next to its own pin, held while the rest is
# placed, and released for legalisation after scan insertion.
set block [ord::get_db_block]
set site_dbu [ord::microns_to_dbu $site_width]
set row_dbu [ord::microns_to_dbu $row_height]
set core [$block getCoreArea]

set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}

set occupied {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    set halo [expr {[[$inst getMaster] isBlock] ? [ord::microns_to_dbu $macro_halo] : 0}]
    lappend occupied [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc is_free {x0 y0 x1 y1} {
  global occupied core
  if {$x0 < [$core xMin] || $x1 > [$core xMax] || $y0 < [$core yMin] || $y1 > [$core yMax]} {
    return 0
  }
  foreach box $occupied {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 0
    }
  }
  return 1
}

# Searches rows inward from the pin (every second row, leaving room for buffers)
# and sites along the edge, nearest first.
proc place_next_to_pin {inst bterm side} {
  global block site_dbu row_dbu core occupied row_orient
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set master [$inst getMaster]
  regsub {^DFFHQNx(\d)} [$master getName] {SDFHx\1} twin
  set width [[[ord::get_db] findMaster $twin] getWidth]
  set height [$master getHeight]
  for {set inward 0} {$inward < 40} {incr inward} {
    for {set along 0} {$along < 60} {incr along} {
      foreach sign {1 -1} {
        switch $side {
          south {
            set row [expr {1 + 2 * $inward}]
            set x [expr {$pin_x - $width / 2 + $sign * $along * $site_dbu}]
            set y [expr {[$core yMin] + $row * $row_dbu}]
          }
          west {
            set row [expr {($pin_y - [$core yMin]) / $row_dbu + $sign * $along}]
            set x [expr {[$core xMin] + 4 * $site_dbu + $inward * ($width + 2 * $site_dbu)}]
            set y [expr {[$core yMin] + $row * $row_dbu}]
          }
        }
        set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_dbu) * $site_dbu}]
        if {[is_free $x $y [expr {$x + $width}] [expr {$y + $height}]]} {
          $inst setOrient [dict get $row_orient $y]
          $inst setLocation $x $y
          $inst setPlacementStatus FIRM
          lappend occupied [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
          return
        }
      }
    }
  }
  error "no free site for [$inst getName] near [$bterm getName]"
}

proc registers_of {objects} {
  set found {}
  foreach object $objects {
    set cell [get_cells -quiet -of_objects $object]
    if {$cell eq ""} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL" && [string match DFFHQN* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -unique $found]
}

# Each port gets one register: among those it reaches, the port with the fewest
# left takes its pick first. The chain registers are the ones that drive cfg_out_*,
# so registers that only decode cfg_in_* are left to the placer.
set chain_registers [registers_of [get_fanin -to [get_ports cfg_out_*] -flat -startpoints_only]]
set held {}
foreach {pattern side direction} {dac_* south out fb_* south in cfg_in_* west in} {
  set candidates {}
  foreach port [get_ports $pattern] {
    if {$direction eq "out"} {
      set registers [registers_of [get_fanin -to $port -flat -startpoints_only]]
    } else {
      set registers [registers_of [get_fanout -from $port -flat -endpoints_only]]
    }
    if {$pattern eq "cfg_in_*"} {
      set registers [lmap inst $registers {expr {$inst in $chain_registers ? $inst : [continue]}}]
    }
    dict set candidates [get_full_name $port] $registers
  }
  while {[dict size $candidates]} {
    set best ""
    dict for {name registers} $candidates {
      set free [lmap inst $registers {expr {$inst in $held ? [continue] : $inst}}]
      if {![llength $free]} {
        error "port $name reaches no register of its own"
      }
      if {$best eq "" || [llength $free] < [llength $best_free]} {
        set best $name
        set best_free $free
      }
    }
    place_next_to_pin [lindex $best_free 0] [sta::sta_to_db_port [get_ports $best]] $side
    lappend held [lindex $best_free 0]
    dict unset candidates $best
  }
  puts "Port registers: [llength [get_ports $pattern]] for $pattern held at the $side edge"
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# CHECKPOINT
write_checkpoint 3_1_global.odb
