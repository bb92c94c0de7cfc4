# The platform estimates clock wires at 51 ohm/um, M5 has 19. SLVT buffers keep
# the insertion delay under 350 ps at the slow corner.
set clock_wire_layer M5
set clock_buffer BUFx12_ASAP7_75t_SL

# LEAF BUFFERS
# Tried from the smallest. BUFx8 came within 3 ps of the tree buffer's delay on
# nearly every leaf, and BUFx6f was 4 ps faster.
set clock_leaf_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_leaf_slew_ps 40
set clock_leaf_delay_ps 3

# TRUNK DELAY BUFFERS
set clock_delay_buffers {BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
  BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_skew_tolerance_ps 2
