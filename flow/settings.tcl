# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set build_dir $::env(BUILD_DIR)
set design_top dpd
set mem_taps [expr {[info exists ::env(MEM_TAPS)] ? $::env(MEM_TAPS) : ""}]
set thread_count $::env(THREADS)

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set macro_masters {fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64 fakeram7_128x64}

# Cell flavours: LVT first, SLVT only for timing repair after the tree. The RVT
# buffers are read for the port driver that the constraints name, and never placed.
set vt_tags {L SL}
set vt_names {L LVT SL SLVT R RVT}
set lib_groups {AO INVBUF OA SEQ SIMPLE}
set lib_dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}

# SYNTHESIS
set synth_vt L
set synth_corner SS
set synth_clock_ps 1000
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*}
set synth_lcu_map +/choices/kogge-stone.v

# FLOORPLAN
# Core sized from the routed area: synthesized cells grew by 12% to global route
# (scan, repair, hold buffers, the tree and taps) in run route-01.
set routed_growth 1.12
set target_utilization 0.53
set core_aspect 1.5
set core_margin 2.16
set site_name asap7sc7p5t
set row_height 0.270
set site_width 0.054
set macro_halo 2.16
set chain_band_height 10.0
# Width and height in um once the outline is frozen; empty sizes it from the netlist
set frozen_core {}
set min_channel 14.0

# Macro roles: master and instance pattern; gain tables are ordered by tap index
set macro_roles {
  framer      {fakeregfile_64x64  *framer*}
  coefficient {fakeregfile_64x64  *equaliz*}
  output      {fakeregfile_64x64  *outbuf*}
  gain        {fakeregfile_128x64 *}
  capture     {fakeram_256x64     *}
  result      {fakeram7_128x64    *}
}

# Column stacks, each listed from top to bottom; gain N is tap N
set west_top {framer coefficient}
set west_bottom {gain0 capture}
set east_top {gain3 output}
set east_bottom {gain1 gain2 result}

# Pins
set pin_layer_vertical M5
set pin_layer_horizontal M4
set pin_width_vertical 0.024
set pin_width_horizontal 0.024
set pin_length 0.240
set pin_pitch_north 0.960
set pin_pitch_south 0.960
set pin_pitch_chain 0.384

# POWER GRID
# Dense M5 and M6: at the stock 5.4 um pitch the placed estimate dropped 5.3%
set pdn_rail_width 0.018
set pdn_m5_width 0.216
set pdn_m5_pitch 1.800
set pdn_m6_width 0.288
set pdn_m6_pitch 2.700
set pdn_m7_width 0.544
set pdn_m7_pitch 5.400
set pdn_m7_offset 2.700
# The deck wants 45 nm between V6 cuts; pdngen puts them 34 nm apart by default
set pdn_v6_cut_pitch {0.078 0.078}
set sram_power_mw 1.5
set slow_supply 0.63

# PLACEMENT
# Repair may size scan flops, so SDF* is free here
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*}
set place_density 0.62
set tap_distance 25
set scan_chain_count 8

# CLOCK TREE
# The platform estimates clock wires at 51 ohm/um, M5 has 19. SLVT buffers keep
# the insertion delay under 350 ps at the slow corner.
set clock_wire_layer M5
set clock_buffer BUFx12_ASAP7_75t_SL
set setup_margin 20
set hold_margin 10
# SLVT share of all cells that any stage may reach
set slvt_limit_pct 28

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
# Share of each layer's tracks that global routing leaves free (the platform's)
set grt_adjustment 0.25
set droute_iterations 64

# FINISHING
# One set for each flavour: the placer fills beside a cell with its own implant
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
