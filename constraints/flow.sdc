source [file join [file dirname [info script]] func.sdc]

# MODE
# Scan enable free during placement and repair, so that the shift paths (scan out
# to scan in) are timed beside the functional ones and get their hold repaired
unset_case_analysis [get_ports scan_en]

# Scan enable keeps the north budget of func.sdc (500 ps outside, 0 minimum), so
# its tree to the scan flops and the clock gate is repaired here. Against sign-off's
# shift mode (4 ns outside in 10 ns) its setup is tighter and its hold the same check.
