source [file join [file dirname [info script]] common.tcl]
use_settings floorplan
open_netlist $build_dir/1_synth.v

# CORE SIZE
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set routed_area [expr {$routed_growth * $cell_area + $macro_area}]
set core_area [expr {$routed_area / $target_utilization}]
# Width in steps of 0.432 um (sites and M5 tracks), height in steps of 2.16 um
# (rows and M4 tracks), so that macros flush with either edge sit on the pin grid.
set core_width [expr {0.432 * round(sqrt($core_area / $core_aspect) / 0.432)}]
set core_height [expr {2.16 * round($core_width * $core_aspect / 2.16)}]
puts [format "Core sizing: %.1f um2 cells x %.2f + %.1f um2 macros = %.1f um2 routed" \
  $cell_area $routed_growth $macro_area $routed_area]
puts [format "Core sizing: %.1f um2 / %.2f = %.1f um2, %.3f x %.3f um (aspect %.3f, %.1f%% at synthesis)" \
  $routed_area $target_utilization $core_area $core_width $core_height \
  [expr {$core_height / $core_width}] [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
if {[llength $frozen_core]} {
  lassign $frozen_core core_width core_height
  puts [format "Core sizing: frozen at %.3f x %.3f um (%.1f%% at synthesis)" $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
}

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]

# MACRO ROLES
set gain_tables {}
foreach inst [macro_instances] {
  set master_name [[$inst getMaster] getName]
  set matched {}
  dict for {role rule} $macro_roles {
    lassign $rule master pattern
    if {$master_name eq $master && [string match $pattern [$inst getName]]} {
      lappend matched $role
    }
  }
  if {[llength $matched] != 1} {
    error "macro [$inst getName] ($master_name) matches roles {$matched}, needs exactly one"
  }
  if {$matched eq "gain"} {
    if {![regexp {\[(\d+)\\?\]} [$inst getName] -> tap]} {
      error "gain table [$inst getName] carries no tap index"
    }
    lappend gain_tables [list $tap $inst]
  } else {
    if {[info exists macro_of($matched)]} {
      error "role $matched matches [$macro_of($matched) getName] and [$inst getName]"
    }
    set macro_of($matched) $inst
  }
}
if {$mem_taps eq ""} {
  set mem_taps [llength $gain_tables]
}
if {[llength $gain_tables] != $mem_taps || $mem_taps < 2 || $mem_taps > 4} {
  error "found [llength $gain_tables] gain tables for MEM_TAPS = $mem_taps (2 to 4)"
}
puts "Macros: [llength [macro_instances]], of which $mem_taps gain tables"
foreach entry [lsort -integer -index 0 $gain_tables] {
  lassign $entry tap inst
  set macro_of(gain$tap) $inst
}
foreach role {framer coefficient output capture result} {
  if {![info exists macro_of($role)]} {
    error "no macro for role $role"
  }
}

# MACRO COLUMNS
# Stacks start flush with the top and bottom core edges and are closed up to the
# halo. The chain band lies in the channel that both columns leave open.
proc stack_height {roles} {
  global macro_of macro_halo
  set height 0.0
  set count 0
  foreach role $roles {
    if {[info exists macro_of($role)]} {
      set height [expr {$height + [ord::dbu_to_microns [[$macro_of($role) getMaster] getHeight]]}]
      incr count
    }
  }
  if {$count > 1} {
    set height [expr {$height + ($count - 1) * $macro_halo}]
  }
  return $height
}

set band_low $core_bottom
set band_high $core_top
foreach side {west east} {
  set top_height [stack_height [set ${side}_top]]
  set bottom_height [stack_height [set ${side}_bottom]]
  set channel [expr {$core_height - $top_height - $bottom_height - 2 * $macro_halo}]
  puts [format "Column %s: top stack %.2f um, bottom stack %.2f um, channel %.2f um of %.2f um" \
    $side $top_height $bottom_height $channel $core_height]
  if {$channel < $min_channel || $channel < $chain_band_height} {
    error [format "column %s does not fit: channel %.2f um, needs %.2f um" \
      $side $channel [expr {max($min_channel, $chain_band_height)}]]
  }
  set band_low [expr {max($band_low, $core_bottom + $bottom_height + $macro_halo)}]
  set band_high [expr {min($band_high, $core_top - $top_height - $macro_halo)}]
}
if {$band_high - $band_low < $chain_band_height} {
  error [format "the columns leave %.2f um for the chain band, needs %.2f um" \
    [expr {$band_high - $band_low}] $chain_band_height]
}
set band_centre [expr {0.048 * round(($band_low + $band_high) / 2.0 / 0.048)}]
puts [format "Chain band: common channel %.2f to %.2f um, band centred at %.2f um (core middle %.2f um)" \
  $band_low $band_high $band_centre [expr {($core_bottom + $core_top) / 2.0}]]

# Pins of every macro face the centre: the west column is mirrored about its y axis.
proc place_stack {roles side from} {
  global macro_of macro_halo core_left core_right core_top core_bottom
  set y [expr {$from eq "top" ? $core_top : $core_bottom}]
  if {$from eq "bottom"} {
    set roles [lreverse $roles]
  }
  foreach role $roles {
    if {![info exists macro_of($role)]} {
      continue
    }
    set inst $macro_of($role)
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    if {$from eq "top"} {
      set y [expr {$y - $height}]
      set location_y [expr {0.048 * floor($y / 0.048 + 1e-6)}]
    } else {
      set location_y [expr {0.048 * ceil($y / 0.048 - 1e-6)}]
    }
    if {$side eq "west"} {
      place_macro -macro_name [$inst getName] -location [list $core_left $location_y] -orientation MY
    } else {
      place_macro -macro_name [$inst getName] -location [list [expr {$core_right - $width}] $location_y] -orientation R0
    }
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "Macro %-12s %-40s %s at (%.3f, %.3f) to (%.3f, %.3f)" $role [$inst getName] [$inst getOrient] \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    if {$from eq "top"} {
      set y [expr {[ord::dbu_to_microns [$box yMin]] - $macro_halo}]
    } else {
      set y [expr {[ord::dbu_to_microns [$box yMax]] + $macro_halo}]
    }
  }
}
place_stack $west_top west top
place_stack $west_bottom west bottom
place_stack $east_top east top
place_stack $east_bottom east bottom

# TAPS
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# North and south on M5 tracks (x = 0.012 + 0.048 k), west and east on M4 tracks
# (y = 0.012 + 0.048 k).
proc track_x {x} {
  return [expr {0.012 + 0.048 * round(($x - 0.012) / 0.048)}]
}
proc track_y {y} {
  return [expr {0.012 + 0.048 * round(($y - 0.012) / 0.048)}]
}
proc port_bits {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}
proc place_edge_pin {name side position} {
  global die_width die_height pin_layer_vertical pin_layer_horizontal
  global pin_width_vertical pin_width_horizontal pin_length
  set half [expr {$pin_length / 2.0}]
  switch $side {
    north {place_pin -pin_name $name -layer $pin_layer_vertical -pin_size [list $pin_width_vertical $pin_length] \
             -location [list [track_x $position] [expr {$die_height - $half}]] -placed_status}
    south {place_pin -pin_name $name -layer $pin_layer_vertical -pin_size [list $pin_width_vertical $pin_length] \
             -location [list [track_x $position] $half] -placed_status}
    west  {place_pin -pin_name $name -layer $pin_layer_horizontal -pin_size [list $pin_length $pin_width_horizontal] \
             -location [list $half [track_y $position]] -placed_status}
    east  {place_pin -pin_name $name -layer $pin_layer_horizontal -pin_size [list $pin_length $pin_width_horizontal] \
             -location [list [expr {$die_width - $half}] [track_y $position]] -placed_status}
  }
}

# North: the clock at the centre, samples to its west (the framer side), control
# to its east, and each scan pair above the strip of flops that its chain takes.
set centre [expr {$die_width / 2.0}]
place_edge_pin core_clk north $centre
set x $centre
foreach name [concat [port_bits smp_valid] [port_bits smp_i*] [port_bits smp_q*]] {
  set x [expr {$x - $pin_pitch_north}]
  place_edge_pin $name north $x
}
set x $centre
foreach name [concat rst_n blk_strobe [port_bits inst_id*] scan_en] {
  set x [expr {$x + $pin_pitch_north}]
  place_edge_pin $name north $x
}

# A scan pin takes the free track nearest its strip that keeps a pitch from every other pin.
set north_taken {}
foreach bterm [[ord::get_db_block] getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[ord::dbu_to_microns [$box yMax]] > $die_height - 0.001} {
      lappend north_taken [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
}
proc free_north_track {x} {
  global north_taken pin_pitch_north
  for {set step 0} {$step < 2000} {incr step} {
    foreach candidate [list [track_x [expr {$x + 0.048 * $step}]] [track_x [expr {$x - 0.048 * $step}]]] {
      set clear 1
      foreach taken $north_taken {
        if {abs($candidate - $taken) < $pin_pitch_north - 1e-6} {
          set clear 0
          break
        }
      }
      if {$clear} {
        lappend north_taken $candidate
        return $candidate
      }
    }
  }
  error "no free north track near $x"
}
set logic_left [expr {$core_left + 16.72}]
set logic_right [expr {$core_right - 16.72}]
set strip_width [expr {($logic_right - $logic_left) / $scan_chain_count}]
for {set k 0} {$k < $scan_chain_count} {incr k} {
  set x [expr {$logic_left + ($k + 0.5) * $strip_width}]
  place_edge_pin scan_in\[$k\] north [free_north_track [expr {$x - $pin_pitch_north / 2.0}]]
  place_edge_pin scan_out\[$k\] north [free_north_track [expr {$x + $pin_pitch_north / 2.0}]]
}

# South: DAC outputs west of the centre, feedback inputs east
set x $centre
foreach name [concat [port_bits dac_valid] [port_bits dac_i*] [port_bits dac_q*]] {
  set x [expr {$x - $pin_pitch_south}]
  place_edge_pin $name south $x
}
set x $centre
foreach name [concat [port_bits fb_valid] [port_bits fb_i*] [port_bits fb_q*]] {
  place_edge_pin $name south $x
  set x [expr {$x + $pin_pitch_south}]
}

# West and east: the chain at the band, each east pin at its west twin's offset
set west_pins [concat cfg_in_valid cfg_in_sop [port_bits cfg_in_data*]]
set span [expr {([llength $west_pins] - 1) * $pin_pitch_chain}]
set y [expr {$band_centre + $span / 2.0}]
foreach name $west_pins {
  place_edge_pin $name west $y
  place_edge_pin [string map {cfg_in_ cfg_out_} $name] east $y
  set y [expr {$y - $pin_pitch_chain}]
}

foreach bterm [[ord::get_db_block] getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin"
  }
}

# CLOCK ENTRY
# The clock pin drives one buffer, fixed in the top row under the pin, and the tree
# is built from that buffer's output. Without it the pin drove 154 um of wire to the
# tree's root buffers.
set block [ord::get_db_block]
set clock_port [$block findBTerm core_clk]
set clock_net [$clock_port getNet]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set entry_master [[ord::get_db] findMaster $clock_entry_buffer]
set entry_width [$entry_master getWidth]

set top_row ""
foreach row [$block getRows] {
  if {$top_row eq "" || [[$row getBBox] yMin] > [[$top_row getBBox] yMin]} {
    set top_row $row
  }
}
set row_box [$top_row getBBox]
set site [$top_row getSpacing]
set taken {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isPlaced] && [$box yMax] > [$row_box yMin] && [$box yMin] < [$row_box yMax]} {
    lappend taken [list [$box xMin] [$box xMax]]
  }
}
proc row_site_free {x0 x1} {
  global taken row_box
  if {$x0 < [$row_box xMin] || $x1 > [$row_box xMax]} {
    return 0
  }
  foreach span $taken {
    if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
      return 0
    }
  }
  return 1
}
set ideal [expr {([$pin_box xMin] + [$pin_box xMax] - $entry_width) / 2 - [$row_box xMin]}]
set entry_x ""
for {set step 0} {$step < 100 && $entry_x eq ""} {incr step} {
  foreach offset [list $step [expr {-$step}]] {
    set x [expr {[$row_box xMin] + $site * (round(double($ideal) / $site) + $offset)}]
    if {[row_site_free $x [expr {$x + $entry_width}]]} {
      set entry_x $x
      break
    }
  }
}
if {$entry_x eq ""} {
  error "no free site for the clock entry buffer under the clock pin"
}

set entry [odb::dbInst_create $block $entry_master clkbuf_entry]
set tree_net [odb::dbNet_create $block core_clk_tree]
$tree_net setSigType CLOCK
$clock_net setSigType CLOCK
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
  $iterm connect $tree_net
}
[$entry findITerm A] connect $clock_net
[$entry findITerm Y] connect $tree_net
$entry setOrient [$top_row getOrient]
$entry setLocation $entry_x [$row_box yMin]
$entry setPlacementStatus FIRM
puts [format "Clock entry: %s at (%.3f, %.3f), %.3f um from the clock pin" $clock_entry_buffer \
  [ord::dbu_to_microns $entry_x] [ord::dbu_to_microns [$row_box yMin]] \
  [ord::dbu_to_microns [expr {abs($entry_x + $entry_width / 2 - ([$pin_box xMin] + [$pin_box xMax]) / 2) \
    + [$pin_box yMin] - [$row_box yMax]}]]]

# CHECKPOINT
write_checkpoint 2_1_floorplan.odb
