source [file join [file dirname [info script]] common.tcl]
use_settings clock repair
open_checkpoint 4_1_scan.odb
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# The port budgets count from the registers' mean clock arrival once the tree exists
set ::clock_tree_built 1
read_constraints constraints/flow.sdc
estimate_parasitics -placement
report_clock_figures 4_cts_before_repair

# SETUP
# Both corners are loaded and repaired together: LVT first, then SLVT where LVT
# falls short. The margin covers the step to global-route parasitics, where
# repair is slow (route-01 lost 30 ps there).
restrict_cells {L}
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
restrict_cells {L SL}
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose

# HOLD
# Hold buffers are LVT; SLVT would only add buffers. Hold repair buffers the
# first driver along a path whose loads miss hold, so without a setup margin of
# its own it puts the buffers on logic that a tight setup path shares (route-12:
# three on the chain decode from cfg_in_sop, 63 ps at SS).
restrict_cells {L}
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose

# LEGALISATION
# No optimize_mirroring here: it flipped a few of its 16,000 cells differently
# from run to run, so that no two runs gave the same layout.
detailed_placement
check_placement -verbose
connect_supplies

estimate_parasitics -placement
report_clock_figures 4_cts
report_stage_summary 4_cts

# CHECKPOINT
write_checkpoint 4_2_repaired.odb
