source [file join [file dirname [info script]] .. flow settings common.tcl]

# ACTIVITY
# Sign-off's activity file sets one array entry per pin or port and ends with the
# loop that applies them. The loop is taken only in exactly this form, since the
# activities below are applied the way it applies them.
set applier {
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
}
set applier_lines [lmap line [split [string trim $applier] \n] {string trim $line}]
set activity [dict create]
set file [open $activity_path]
set number 0
set tail {}
while {[gets $file line] >= 0} {
  incr number
  if {[llength $tail] == 0 && [regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> key density duty]
      && [string is double -strict $density] && [string is double -strict $duty]} {
    dict set activity [subst -nocommands -novariables $key] [list $density $duty]
    continue
  }
  if {[string trim $line] eq ""} {
    continue
  }
  if {[string trim $line] ne [lindex $applier_lines [llength $tail]]} {
    close $file
    error "activity file $activity_path line $number cannot be parsed: $line"
  }
  lappend tail $line
}
close $file
if {[llength $tail] != [llength $applier_lines]} {
  error "activity file $activity_path ends before its applying loop is complete"
}
if {[dict size $activity] == 0} {
  error "activity file $activity_path sets no activity"
}

# LIBRARIES
# The macros have a typical view only, so the same file serves both corners.
suppress_message STA 1212
define_corners SS TT
foreach corner {SS TT} {
  foreach vt {R L SL} {
    foreach group $lib_groups {
      set path $lib_dir/asap7sc7p5t_${group}_[dict get $vt_names $vt]_${corner}_nldm_[dict get $lib_dates $group].lib
      if {[file exists $path.gz]} {
        append path .gz
      }
      if {![file exists $path]} {
        error "Liberty $path does not exist"
      }
      read_liberty -corner $corner $path
    }
  }
  foreach path $macro_libs {
    read_liberty -corner $corner $path
  }
}

# DATABASE AND PARASITICS
read_db $odb_path
foreach corner {SS TT} {
  read_spef -corner $corner [dict get $spef_paths $corner]
}

# PORTS
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $ports_path

# ACTIVITY APPLIED
set used 0
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
  foreach object $objects {
    set name [string map {\\ {} / .} [get_full_name $object]]
    if {[dict exists $activity $name]} {
      $setter $object {*}[dict get $activity $name]
      incr used
    }
  }
}
if {$used != [dict size $activity]} {
  error "[expr {[dict size $activity] - $used}] of [dict size $activity] activities name no pin or port of $odb_path"
}

# Every signal pin of a cell with a Liberty model must carry an activity from the file
set pins 0
set missing {}
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    if {[lindex [get_property $pin activity] 2] ne "user"} {
      lappend missing [get_full_name $pin]
    }
  }
}
if {[llength $missing]} {
  error "[llength $missing] of $pins pins have no activity from $activity_path, first [lrange $missing 0 4]"
}
puts "power_breakdown: $used activities applied, $pins cell pins annotated"

# INSTANCE POWER
foreach corner {SS TT} {
  set scene [sta::find_scene $corner]
  set table [open $out_dir/instances_$corner.tsv w]
  puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w"
  foreach inst [sta::network_leaf_instances] {
    lassign [sta::instance_power $inst $scene] internal switching leakage
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
      $internal $switching $leakage] \t]
  }
  close $table
}

# CLOCK PIN POWER
# A clock pin's own internal power is its density times the energy per edge, and
# every arc out of these cells has the clock as its only related pin, so no other
# term moves with that density. Halving the density of a set of clock pins and
# doubling the fall in each cell's power therefore gives those pins' power. The
# rclk and wclk of a register file are halved in separate passes.
set scene [sta::find_scene TT]
set passes [dict create CLK first clk first rclk first wclk second]
set clock_pins [dict create first {} second {}]
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    set port [get_property $pin lib_pin_name]
    if {[dict exists $passes $port] && [$pin net] ne "NULL"} {
      dict lappend clock_pins [dict get $passes $port] $inst $pin
    }
  }
}

set table [open $out_dir/clock_pins_TT.tsv w]
puts $table "pin\tdensity\tduty\tpower_w"
dict for {pass members} $clock_pins {
  set before [dict create]
  foreach {inst pin} $members {
    dict set before $pin [lindex [sta::instance_power $inst $scene] 0]
  }
  foreach {inst pin} $members {
    lassign [dict get $activity [string map {\\ {} / .} [get_full_name $pin]]] density duty
    sta::set_power_pin_activity $pin [expr {$density / 2.0}] $duty
  }
  foreach {inst pin} $members {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    lassign [dict get $activity $name] density duty
    set halved [lindex [sta::instance_power $inst $scene] 0]
    puts $table [join [list $name $density $duty [expr {2.0 * ([dict get $before $pin] - $halved)}]] \t]
  }
  foreach {inst pin} $members {
    sta::set_power_pin_activity $pin {*}[dict get $activity [string map {\\ {} / .} [get_full_name $pin]]]
  }
}
close $table
