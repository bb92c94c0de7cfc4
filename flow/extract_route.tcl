source [file join [file dirname [info script]] common.tcl]
use_settings repair
# The routed database, or with CHECKPOINT=5_3_eco the ECO's, whose figures after
# the reroute are then reported here
set checkpoint [expr {[info exists ::env(CHECKPOINT)] ? $::env(CHECKPOINT) : "5_2_route"}]
open_checkpoint $checkpoint.odb

# PARASITICS
# In a session of its own: extraction drops the router's patches from the
# database in memory, so the session that edits and writes it reads this SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$checkpoint.spef

# ECO FIGURES AFTER THE REROUTE
# Once after the ECO's repair pass and again if its hold pass changed the
# database (ECO_PASS=hold)
if {$checkpoint eq "5_3_eco"} {
  set pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : "repair"}]
  # Parasitics read twice around the constraints, as in report_final.tcl
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/5_3_eco.spef
  }
  set ::clock_tree_built 1
  read_constraints constraints/flow.sdc
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/5_3_eco.spef
  }
  report_clock_figures 5_3_eco
  report_stage_summary 5_3_eco

  set setup_slow [sta::worst_slack -scene slow -max]
  set setup_fast [sta::worst_slack -scene fast -max]
  set hold_fast [sta::worst_slack -scene fast -min]
  set hold_slow [sta::worst_slack -scene slow -min]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set electrical [regexp -all -line {\(VIOLATED\)} [sta::redirect_string_end]]
  set file [open $build_dir/reports/5_3_eco_report.txt a]
  puts $file [format "[expr {$pass eq "repair" ? "" : "hold_"}]after setup_slow_wns_ps %.1f setup_fast_wns_ps %.1f hold_fast_wns_ps %.1f hold_slow_wns_ps %.1f electrical_violations %d" \
    $setup_slow $setup_fast $hold_fast $hold_slow $electrical]
  close $file
  puts [format "ECO after extraction: setup %.1f ps at SS, hold %.1f ps at FF, %d electrical violations" \
    $setup_slow $hold_fast $electrical]

  # A slack that is still negative stops the flow here; one between zero and the
  # margin passes, since the margins only allow for the abutted pair. Hold after
  # the repair pass is left to the hold pass, which reads this extraction.
  set hold [expr {min($hold_fast, $hold_slow)}]
  if {min($setup_slow, $setup_fast) < 0 || $electrical > 0 || ($pass eq "hold" && $hold < 0)} {
    error "ECO: violation left after the reroute (report $build_dir/reports/5_3_eco_report.txt)"
  }
  if {min($setup_slow, $setup_fast) < $eco_setup_margin || ($pass eq "hold" && $hold < $eco_hold_margin)} {
    puts "ECO: a slack is under its ECO margin after the reroute, not violated"
  }
}
