name,figure,value
dpd,bench_latency_cycles,169
dpd,bench_samples_per_cycle,0.75
dpd,cell_area_um2,7957.65
dpd,core_area_um2,20256.2
dpd,die_area_um2,21530.8
dpd,excepted_endpoints,0
dpd,exceptions,1
dpd,hold_slack_ns,0.00924
dpd,latency_spread_cycles,0
dpd,period_ns,1
dpd,power_mw,59.2958
dpd,setup_slack_ns,0.018803
dpd,synth_cells,56650
dpd,timed_endpoints,34636
dpd,wire_length_um,233504
