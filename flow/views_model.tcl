source [file join [file dirname [info script]] settings common.tcl]
source [file join [file dirname [info script]] views_libraries.tcl]
source $platform_dir/liberty_suppressions.tcl
set_thread_count $thread_count
set corner $::env(CORNER)
set mode $::env(MODE)
set views_dir $::env(VIEWS_DIR)

# LIBRARIES
foreach path [corner_liberty_files [string toupper $corner]] {
  read_liberty $path
}
read_db $::env(FINAL_ODB)
read_spef $views_dir/dpd_$corner.spef

# VIEW CONSTRAINTS
# The mode's constraints without port drivers and loads, and with each driver's
# slew as an input transition. write_timing_model counts a port's driving cell into
# every arc from that port, so the top would add its own driver a second time (on
# core_clk, to every clock-to-output arc and to the clock latency). The port loads,
# which it sets aside itself, would stay in the reduced parasitics and count twice in
# the output tables. The model is written in mode func, where scan_en is held at 0.
# Mode shift times scan_en, and only its arcs are taken from that mode's model
# (scripts/views_liberty.py). Each scan flop's checks on D and SI include an
# unconditional one, which OpenSTA times whatever scan_en holds, so the other ports'
# arcs are the same in both modes.
set mode_sdc [open constraints/$mode.sdc]
set kept {}
set dropped 0
foreach line [split [read $mode_sdc] \n] {
  if {![regexp {^set_(driving_cell|load) } $line]} {
    lappend kept $line
  } elseif {[incr dropped] == 1} {
    lappend kept "# Port drivers and loads left out for write_timing_model (flow/views_model.tcl); their slews follow at the end"
  }
}
close $mode_sdc
if {!$dropped} {
  error "constraints/$mode.sdc sets no port driver or load, so the input slews have no source"
}
set view_sdc $views_dir/work/dpd_${corner}_${mode}_view.sdc
set view [open $view_sdc w]
puts $view [join $kept \n]
puts $view "source $views_dir/work/dpd_${corner}_input_slews.sdc"
close $view
set ::clock_tree_built 1
read_sdc $view_sdc

# MODEL
write_timing_model -library_name dpd_$corner -cell_name dpd $views_dir/work/dpd_${corner}_${mode}_model.lib
if {$mode ne "func"} {
  exit
}

# EARLIEST CLOCK TO OUTPUT
# write_timing_model keeps only the latest clock-to-output. The earliest, measured
# here without derates as the model is, is added beside it by scripts/views_liberty.py.
unset_timing_derate
set table [open $views_dir/work/dpd_${corner}_outputs.txt w]
foreach port [all_outputs] {
  foreach rf {rise fall} {
    set arrivals {}
    foreach min_max {max min} {
      set path [lindex [find_timing_paths -${rf}_to $port -path_delay $min_max] 0]
      if {$path eq ""} {
        error "no $min_max path to [get_full_name $port] ($rf)"
      }
      lappend arrivals [get_property [lindex [get_property $path points] end] arrival]
    }
    puts $table [format "%s %s %.3f %.3f" [get_full_name $port] $rf {*}$arrivals]
  }
}
close $table
