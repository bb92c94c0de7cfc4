# SCAN ENABLE TREE
# Loads on a leaf buffer, buffers on each buffer above, and the worst slew at SS
# that a buffer is sized for, against Liberty's 320 ps
set scan_enable_leaf_loads 32
set scan_enable_fanout 8
set scan_enable_slew_ps 100
set scan_enable_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L
  BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
