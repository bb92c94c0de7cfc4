name,figure,value
dpd,bench_latency_cycles,169
dpd,bench_samples_per_cycle,0.75
dpd,cell_area_um2,7982.46
dpd,core_area_um2,22525.5
dpd,die_area_um2,23867.3
dpd,excepted_endpoints,0
dpd,exceptions,2
dpd,hold_slack_ns,0.003128
dpd,latency_spread_cycles,0
dpd,period_ns,1
dpd,power_mw,70.2936
dpd,setup_slack_ns,0.006875
dpd,synth_cells,55868
dpd,timed_endpoints,27814
dpd,wire_length_um,229243
