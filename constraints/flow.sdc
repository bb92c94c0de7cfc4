source [file join [file dirname [info script]] func.sdc]

# MODE
# Scan enable free during placement and repair, so that the shift paths (scan out
# to scan in) are timed beside the functional ones and get their hold repaired
unset_case_analysis [get_ports scan_en]

# Scan enable changes only in shift mode, which sign-off times at 100 MHz with 4 ns
# outside. Here it keeps the north budget of func.sdc (500 ps outside, 0 minimum)
# and has six cycles for setup, 5,500 ps inside against shift's 6,000 ps, so the flow
# is the stricter of the two. The hold check goes back to the launch edge, the same
# check as in shift, so that the flow repairs the scan-enable tree's hold.
set_multicycle_path -setup 6 -from [get_ports scan_en]
set_multicycle_path -hold 5 -from [get_ports scan_en]
