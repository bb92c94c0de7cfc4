# OUTLINE
set target_utilization 0.53
set core_aspect 1.5
# Only reported once the core is frozen: cells grew 12% from synthesis to global route in route-01
set routed_growth 1.12
set core_margin 2.16
set macro_halo 2.16
set chain_band_height 10.0
# Core width and height in um, fixed at RTL freeze; empty sizes it from the netlist
set frozen_core {115.776 174.960}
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

# Clock entry buffer, the root of the tree
set clock_entry_buffer BUFx12_ASAP7_75t_SL

# Taps and scan chains
set tap_distance 25
set scan_chain_count 8
