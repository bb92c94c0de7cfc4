set_units -time ps -capacitance fF

# CLOCK
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# MODE
# Scan enable low: every flop captures its D input and the training engine's clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set sram_cells [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64 */fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports dac_*]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# NORTH
set north_inputs [get_ports {rst_n blk_strobe inst_id[*] smp_valid smp_i[*] smp_q[*] scan_en scan_in[*]}]
set_input_delay {*}$outside -max 500 $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max 500 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]

# WEST AND EAST
# 600 ps outside on the chain, tighter than its 400 ps budget. The east pin of one
# instance is the west pin of the next, so each instance must keep its side of a
# hop within 370 ps (1000 - 600 - 30) for an abutted hop to fit one period.
set_input_delay {*}$outside -max 600 [get_ports cfg_in_*]
set_input_delay {*}$outside -min 0 [get_ports cfg_in_*]
set_output_delay {*}$outside -max 600 [get_ports cfg_out_*]
set_output_delay {*}$outside -min 0 [get_ports cfg_out_*]

# SOUTH
set_output_delay {*}$outside -max 650 [get_ports dac_*]
set_output_delay {*}$outside -min 0 [get_ports dac_*]
set_input_delay {*}$outside -max 650 [get_ports fb_*]
set_input_delay {*}$outside -min 0 [get_ports fb_*]
