name,figure,value
tr_lane,bench_loop_latency_cycles,16
tr_lane,bench_samples_per_cycle,128
tr_lane,cell_area_um2,4899.49
tr_lane,core_area_um2,7914.02
tr_lane,die_area_um2,8305.35
tr_lane,excepted_endpoints,204
tr_lane,exceptions,9
tr_lane,hold_slack_ns,0.012529
tr_lane,max_delays_ns,1
tr_lane,period_ns,1
tr_lane,power_mw,16.5906
tr_lane,setup_slack_ns,0.01796
tr_lane,synth_cells,26886
tr_lane,timed_endpoints,21042
tr_lane,wire_length_um,118314
