name,figure,value
cottontail_tr,bench_loop_latency_cycles,16
cottontail_tr,bench_samples_per_cycle,128
cottontail_tr,cell_area_um2,3302.09
cottontail_tr,core_area_um2,173756
cottontail_tr,die_area_um2,185049
cottontail_tr,excepted_endpoints,206
cottontail_tr,exceptions,21
cottontail_tr,hold_slack_ns,0.002355
cottontail_tr,max_delays_ns,1
cottontail_tr,period_ns,1
cottontail_tr,power_mw,240.681
cottontail_tr,setup_slack_ns,0.035853
cottontail_tr,synth_cells,10844
cottontail_tr,timed_endpoints,36116
cottontail_tr,wire_length_um,1.38875e+06
cottontail_tr_eco,bench_loop_latency_cycles,16
cottontail_tr_eco,bench_samples_per_cycle,128
cottontail_tr_eco,cell_area_um2,3294.34
cottontail_tr_eco,core_area_um2,173756
cottontail_tr_eco,die_area_um2,185049
cottontail_tr_eco,excepted_endpoints,206
cottontail_tr_eco,exceptions,21
cottontail_tr_eco,hold_slack_ns,0.002915
cottontail_tr_eco,max_delays_ns,1
cottontail_tr_eco,period_ns,1
cottontail_tr_eco,power_mw,240.808
cottontail_tr_eco,setup_slack_ns,0.027493
cottontail_tr_eco,synth_cells,10827
cottontail_tr_eco,timed_endpoints,36218
cottontail_tr_eco,wire_length_um,1.39484e+06
tr_lane,cell_area_um2,4724.98
tr_lane,core_area_um2,7914.02
tr_lane,die_area_um2,8305.35
tr_lane,excepted_endpoints,204
tr_lane,exceptions,12
tr_lane,hold_slack_ns,0.009266
tr_lane,max_delays_ns,1
tr_lane,period_ns,1
tr_lane,power_mw,20.5923
tr_lane,setup_slack_ns,0.013386
tr_lane,synth_cells,26886
tr_lane,timed_endpoints,31565
tr_lane,wire_length_um,115550
