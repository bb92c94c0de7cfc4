source [file join [file dirname [info script]] func.sdc]

# MODE
# Scan enable free during placement and repair, so that the shift paths (scan out
# to scan in) are timed beside the functional ones and get their hold repaired
unset_case_analysis [get_ports scan_en]

# Scan enable itself is a constant in both sign-off modes (0 in func, 1 in shift),
# so no sign-off path starts at it. Freed here, it would ask for a 1 GHz tree to
# every scan flop, so its paths are left to the slew and fanout repair.
set_false_path -from [get_ports scan_en]
