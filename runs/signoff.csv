name,figure,value
dpd,bench_latency_cycles,169
dpd,bench_samples_per_cycle,0.75
dpd,cell_area_um2,8172.79
dpd,core_area_um2,20256.2
dpd,die_area_um2,21530.8
dpd,excepted_endpoints,0
dpd,exceptions,1
dpd,hold_slack_ns,0.003277
dpd,latency_spread_cycles,0
dpd,period_ns,1
dpd,power_mw,70.3936
dpd,setup_slack_ns,0.01403
dpd,synth_cells,56708
dpd,timed_endpoints,34337
dpd,wire_length_um,231422
