source [file join [file dirname [info script]] common.tcl]
use_settings repair route

# ROUTED ECO
# Timing repair on the routed database with its extracted parasitics: setup at
# the slow corner, hold at the fast one, slew, capacitance and fanout. New and
# resized cells are legalised with every other cell locked, the touched nets get
# new guides, and only they are routed again, around the wires of the others.
# The stage always runs: with every slack within its margins it says so and
# passes the database on. Its figures after the reroute come from
# extract_route.tcl, which the Makefile runs on 5_3_eco.odb.
#
# Hold repair reads the extracted parasitics only until it edits a net: a net
# whose trial buffer it takes back is estimated from its global route from then
# on (9.2 ps against 3.3 ps extracted on tap 0's gain RAM write enable in
# route-15), so it can stop with a load still short. A second pass
# (ECO_PASS=hold) therefore reads the extraction of this stage's own database,
# puts delay buffers in front of the loads still under the hold margin, and
# routes those nets. With nothing to do it leaves the database as it is.
set pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : "repair"}]
if {$pass eq "repair"} {
  set start 5_2_route
  set prefix $build_dir/reports/5_3_eco
} else {
  set start 5_3_eco
  set prefix $build_dir/reports/5_3_eco_hold
}
open_checkpoint $start.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]

# PARASITICS
# The reference register is chosen on extracted delays, and the parasitics are
# read again so that the constraints' port loads apply (as in report_final.tcl).
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/$start.spef
}
set ::clock_tree_built 1
read_constraints constraints/flow.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/$start.spef
}
report_stage_summary [file tail $prefix]_before

# TRIGGER
# Any slack under the ECO margins, at either corner, or any electrical violation
set setup_before [sta::worst_slack -scene slow -max]
set hold_before [sta::worst_slack -scene fast -min]
set setup_fast [sta::worst_slack -scene fast -max]
set hold_slow [sta::worst_slack -scene slow -min]
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set electrical_before [regexp -all -line {\(VIOLATED\)} [sta::redirect_string_end]]
set reasons {}
if {$pass eq "repair"} {
  if {min($setup_before, $setup_fast) < $eco_setup_margin} {
    lappend reasons [format "setup %.1f ps, under the %s ps margin" [expr {min($setup_before, $setup_fast)}] $eco_setup_margin]
  }
  if {min($hold_before, $hold_slow) < $eco_hold_margin} {
    lappend reasons [format "hold %.1f ps, under the %s ps margin" [expr {min($hold_before, $hold_slow)}] $eco_hold_margin]
  }
  if {$electrical_before > 0} {
    lappend reasons "$electrical_before slew, capacitance or fanout violations"
  }
} else {
  # Loads under the hold margin at either corner, by net
  set short_loads {}
  set ports {}
  foreach scene {fast slow} {
    foreach end [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000 -endpoint_path_count 1 \
                   -slack_max $eco_hold_margin] {
      set pin [$end pin]
      set name [get_full_name $pin]
      if {[$pin is_top_level_port]} {
        dict set ports $name [get_property $pin slack_min]
      } else {
        set net_name [get_full_name [get_nets -of_objects $pin]]
        if {![dict exists $short_loads $net_name] || $pin ni [dict get $short_loads $net_name]} {
          dict lappend short_loads $net_name $pin
        }
      }
    }
  }
  dict for {name slack} $ports {
    puts [format "ECO: output %s has %.1f ps of hold and gets no delay buffer" $name $slack]
    if {$slack < 0} {
      error "ECO: hold violated at output $name"
    }
  }
  if {[dict size $short_loads]} {
    lappend reasons [format "hold %.1f ps on the extracted ECO, under the %s ps margin on the loads of %d nets" \
      [expr {min($hold_before, $hold_slow)}] $eco_hold_margin [dict size $short_loads]]
  }
}

set counts {added 0 removed 0 resized 0 moved 0 nets_touched 0 nets_off_access 0 nets_rerouted 0 markers 0}
if {![llength $reasons]} {
  if {$pass eq "repair"} {
    puts [format "ECO: setup %.1f ps at SS, hold %.1f ps at FF, no electrical violation: the routed database passes unchanged" \
      $setup_before $hold_before]
    set action "none: every slack within the ECO margins"
  } else {
    puts [format "ECO: hold %.1f ps at FF on the extracted ECO, within the margin: 5_3_eco.odb stays as it is" $hold_before]
    set action "none: hold within the ECO margin"
  }
} else {
  set action "repair: [join $reasons {; }]"
  puts "ECO: $action"

  # STATE BEFORE
  set before_insts {}
  foreach inst [$block getInsts] {
    dict set before_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set before_nets {}
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set before_nets [$net getName] [lsort $pins]
  }

  # REPAIR
  # Global routing is loaded incrementally from the routed guides, so that the
  # nets touched below get new guides and the others keep theirs.
  global_route -start_incremental
  if {$pass eq "repair"} {
    restrict_cells {L SL}
    if {$electrical_before > 0} {
      repair_design
    }
    # Sizes only for setup. Buffering and buffer removal rebuild a net from its
    # global route, which a routed database does not hold in full (RSZ-0074 on a
    # 79-pin net in route-15).
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffering -skip_gate_cloning \
      -skip_buffer_removal -verbose
    restrict_cells {L}
    repair_timing -hold -hold_margin $eco_hold_margin -verbose
  } else {
    # DELAY BUFFERS
    # One buffer at a time in front of a net's short loads, up to three, while
    # they stay under the hold margin. A buffer that takes the loads under the
    # setup margin is taken out again. insert_buffer appends a number to the names.
    restrict_cells {L}
    set hold_buffer BUFx2_ASAP7_75t_L
    dict for {net_name loads} $short_loads {
      for {set count 0} {$count < 3} {incr count} {
        set hold [tcl::mathfunc::min {*}[lmap pin $loads {get_property $pin slack_min}]]
        if {$hold >= $eco_hold_margin} {
          break
        }
        set buffer [insert_buffer -load_pins $loads -buffer_cell $hold_buffer -buffer_name eco_hold \
          -net_name eco_hold_net]
        set setup [tcl::mathfunc::min {*}[lmap pin $loads {get_property $pin slack_max}]]
        puts [format "ECO: %s before %d loads of %s: hold %.1f ps, now %.1f ps, setup %.1f ps" [get_full_name $buffer] \
          [llength $loads] $net_name $hold [tcl::mathfunc::min {*}[lmap pin $loads {get_property $pin slack_min}]] $setup]
        if {$setup < $eco_setup_margin} {
          puts "ECO: [get_full_name $buffer] takes setup under the margin and is taken out"
          remove_buffers $buffer
          break
        }
      }
      set hold [tcl::mathfunc::min {*}[lmap pin $loads {get_property $pin slack_min}]]
      if {$hold < 0} {
        error [format "ECO: hold %.1f ps left on the loads of %s" $hold $net_name]
      }
    }
  }

  # LEGALISATION
  # Cells that the repair did not add or resize are locked, so only those move.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_insts $name] && [lindex [dict get $before_insts $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  connect_supplies

  # COUNTS AND TOUCHED NETS
  set touched_insts {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_insts $name]} {
      dict incr counts added
      dict set touched_insts $name 1
      continue
    }
    lassign [dict get $before_insts $name] master location orient
    if {$master ne [[$inst getMaster] getName]} {
      dict incr counts resized
      dict set touched_insts $name 1
    } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      dict incr counts moved
      dict set touched_insts $name 1
    }
  }
  set now_insts {}
  foreach inst [$block getInsts] {
    dict set now_insts [$inst getName] 1
  }
  dict for {name state} $before_insts {
    if {![dict exists $now_insts $name]} {
      dict incr counts removed
    }
  }

  # The nets whose pins changed or moved get new guides from the incremental
  # global route.
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    set touched 0
    foreach iterm [$net getITerms] {
      set inst_name [[$iterm getInst] getName]
      lappend pins $inst_name/[[$iterm getMTerm] getName]
      if {[dict exists $touched_insts $inst_name]} {
        set touched 1
      }
    }
    if {!$touched && (![dict exists $before_nets [$net getName]] ||
                      [dict get $before_nets [$net getName]] ne [lsort $pins])} {
      set touched 1
    }
    if {$touched} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr rerouted
    }
  }
  dict set counts nets_touched $rerouted
  puts "ECO: [dict get $counts added] cells added, [dict get $counts removed] removed,\
    [dict get $counts resized] resized, [dict get $counts moved] moved; $rerouted nets touched"

  # ROUTING
  # tee runs its command as a list, without substitution, so the command is built here
  tee -variable route_log [list global_route -end_incremental -congestion_report_file ${prefix}_congestion.rpt -verbose]
  if {[regexp -line {^Total\s.*\s(\d+)\s*$} $route_log -> overflow] && $overflow > 0} {
    error "ECO: global route overflow $overflow after the repair"
  }

  # DETAILED ROUTE
  # A wire of the first route can end, cut square, on the M2 strap of a scan
  # flop's D, SI or SE pin a few nanometres short of the access point, on the edge
  # of a router worker's box. A worker whose box begins at that edge takes the end
  # for the pin, finds none of the pin's access points inside, and stops with
  # DRT-1231. Every net whose wires meet a pin away from all of its access points
  # therefore loses them as well.
  set access {}
  foreach point [$block getAccessPoints] {
    set pin [$point getMPin]
    if {$pin ne "NULL"} {
      dict set access [[$pin getMaster] getName]/[[$pin getMTerm] getName] [$point getPoint] 1
    }
  }
  set decoder [odb::dbWireDecoder]
  set stray {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }

    # Square wire ends and via bottoms, by layer
    set ends {}
    set layer ""
    set point {}
    $decoder begin [$net getWire]
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
        set layer [[$decoder getLayer] getName]
      } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint_ext] x y extension
        set point [list $x $y]
        if {$extension == 0} {
          lappend ends $layer $x $y
        }
      } elseif {$op == $odb::dbWireDecoder_POINT} {
        set point [$decoder getPoint]
      } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
        set via [$decoder getTechVia]
        set bottom_layer [[$via getBottomLayer] getName]
        lappend ends $bottom_layer {*}$point
        set layer [expr {$layer eq $bottom_layer ? [[$via getTopLayer] getName] : $bottom_layer}]
      }
    }

    # Ends on a pin that are not at one of its access points
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set key [[$inst getMaster] getName]/[[$iterm getMTerm] getName]
      lassign [$inst getLocation] left bottom
      foreach shape [$iterm getGeometries] {
        lassign $shape shape_layer rect
        set shape_layer [$shape_layer getName]
        foreach {end_layer x y} $ends {
          if {$end_layer eq $shape_layer && $x >= [$rect xMin] && $x <= [$rect xMax]
              && $y >= [$rect yMin] && $y <= [$rect yMax]
              && ![dict exists $access $key [list [expr {$x - $left}] [expr {$y - $bottom}]]]} {
            dict set stray [$net getName] [$inst getName]/[[$iterm getMTerm] getName]
          }
        }
      }
    }
  }
  dict for {name pin} $stray {
    puts "ECO: $name meets $pin away from its access points and is routed again"
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  dict set counts nets_off_access [dict size $stray]
  dict set counts nets_rerouted [expr {[dict get $counts nets_touched] + [dict size $stray]}]

  tee -file $build_dir/logs/[file tail $prefix]_droute.log [list detailed_route -output_drc ${prefix}_drc.rpt \
    -droute_end_iter $droute_iterations -verbose 1]
  set markers 0
  if {[file exists ${prefix}_drc.rpt]} {
    set file [open ${prefix}_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
  }
  dict set counts markers $markers
  puts "ECO: detailed route left $markers markers"
}

# CHECKPOINT
if {$pass eq "repair" || [llength $reasons]} {
  write_checkpoint 5_3_eco.odb
}

# REPORT
# The figures after the reroute are added by the extraction of 5_3_eco.odb, and
# the hold pass's lines begin with hold_.
set label [expr {$pass eq "repair" ? "" : "hold_"}]
set file [open $build_dir/reports/5_3_eco_report.txt [expr {$pass eq "repair" ? "w" : "a"}]]
puts $file "${label}action $action"
puts $file [format "${label}before setup_slow_wns_ps %.1f setup_fast_wns_ps %.1f hold_fast_wns_ps %.1f hold_slow_wns_ps %.1f electrical_violations %d" \
  $setup_before $setup_fast $hold_before $hold_slow $electrical_before]
dict for {key value} $counts {
  puts $file "$label$key $value"
}
close $file
puts "ECO report: $build_dir/reports/5_3_eco_report.txt"
if {[dict get $counts markers] > 0} {
  error "ECO: [dict get $counts markers] router markers after the ECO's detailed route"
}
