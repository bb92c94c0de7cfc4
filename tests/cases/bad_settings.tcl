set target_utilization 0.53
set core_aspect 1.5
set macro_halo 2.16
set pin_layer_vertical M5
set pin_layer_horizontal M4
set scan_chain_count 6
set max_routing_layer M8
