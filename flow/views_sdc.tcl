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
set path $views_dir/dpd_$mode.sdc
write_sdc -no_timestamp $path

# DERATE ORDER
# write_sdc gives the macros' derates once for each corner's copy of their
# library, in an order that changes from run to run. Those lines are sorted in
# place, so that two builds write the same file.
set file [open $path]
set lines [split [read -nonewline $file] \n]
close $file
set pattern {set_timing_derate *get_lib_cells*}
set derates [lsort [lsearch -all -inline -glob $lines $pattern]]
set index 0
set file [open $path w]
foreach line $lines {
  if {[string match $pattern $line]} {
    set line [lindex $derates $index]
    incr index
  }
  puts $file $line
}
close $file
