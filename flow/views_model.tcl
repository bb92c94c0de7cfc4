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

# CLOCK TO OUTPUT AT EACH LOAD
# Measure each output's latest and earliest arrival and slew on the routed macro at
# every load of the table, without derates as the model is, for views_liberty.py to
# write in. write_timing_model builds the table from the output's driver cell alone
# and leaves out what the load adds across the wire to the pin, which is 91 um long on
# cfg_out_data[14] (4.6 ps in its table for 4 fF, 13.4 ps on the macro at FF).
unset_timing_derate
set output_loads {1.44 2.88 5.76 11.52 23.04 46.08 92.16}
set table [open $views_dir/work/dpd_${corner}_outputs.txt w]
foreach load $output_loads {
  set_load $load [all_outputs]
  # A port load set after the parasitics counts only once they are read again
  read_spef $views_dir/dpd_$corner.spef
  foreach port [all_outputs] {
    foreach rf {rise fall} {
      foreach min_max {max min} {
        set path [lindex [find_timing_paths -${rf}_to $port -path_delay $min_max] 0]
        if {$path eq ""} {
          error "no $min_max path to [get_full_name $port] ($rf)"
        }
        set arrival [get_property [lindex [get_property $path points] end] arrival]
        puts $table [format "%s %s %s %.2f %.3f %.3f" [get_full_name $port] $rf $min_max $load $arrival \
          [get_property $port slew_${min_max}_$rf]]
      }
    }
  }
}
close $table
