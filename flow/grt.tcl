source [file join [file dirname [info script]] common.tcl]
use_settings repair route
open_checkpoint 4_2_repaired.odb
set ::clock_tree_built 1
read_constraints constraints/flow.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set prefix $build_dir/reports/5_1_grt

# GLOBAL ROUTE
# Congestion is allowed here so that its map can be read; detailed routing
# refuses a checkpoint with overflow.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $grt_adjustment
pin_access
tee -variable route_log [list global_route -congestion_report_file ${prefix}_congestion.rpt -allow_congestion -verbose]
if {![regexp -line {^Total\s.*\s(\d+)\s*$} $route_log -> overflow]} {
  error "no overflow total in the global route's report"
}
puts "Global route: overflow $overflow"
estimate_parasitics -global_routing
report_stage_summary 5_1_grt_before_repair

# REPAIR
# Two rounds: legalising the first round's buffers and rerouting their nets cost
# up to 22 ps on the nets they touched.
for {set round 1} {$round <= 2} {incr round} {
  restrict_cells {L SL}
  if {$round == 1} {
    repair_design
  }
  repair_timing -setup -repair_tns 100 -verbose
  restrict_cells {L}
  repair_timing -hold -hold_margin $hold_margin -verbose
  global_route -start_incremental
  detailed_placement
  tee -variable route_log [list global_route -end_incremental -congestion_report_file ${prefix}_congestion_repaired.rpt -verbose]
  if {[regexp -line {^Total\s.*\s(\d+)\s*$} $route_log -> repaired_overflow]} {
    set overflow $repaired_overflow
  }
  estimate_parasitics -global_routing
  puts [format "Global route: round %d, overflow %d, setup %.1f ps" $round $overflow [sta::worst_slack -max]]
}
check_placement -verbose
connect_supplies
report_clock_figures 5_1_grt
report_stage_summary 5_1_grt
set file [open ${prefix}_summary.txt a]
puts $file "overflow $overflow"
close $file

# CHECKPOINT
write_checkpoint 5_1_grt.odb
