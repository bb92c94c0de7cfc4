source [file join [file dirname [info script]] common.tcl]
set mode $::env(MODE)
set views_dir $::env(VIEWS_DIR)

# ROUTED DATABASE
# Read at the flow's two corners, as its final report reads it, so that the port
# budgets' reference register is the one nearest the mean arrival at both
read_db $::env(FINAL_ODB)
read_spef -corner slow $views_dir/dpd_ss.spef
read_spef -corner fast $views_dir/dpd_ff.spef

# CONSTRAINTS
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc -as_written
write_sdc -no_timestamp $views_dir/dpd_$mode.sdc
