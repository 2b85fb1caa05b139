name,figure,value
attn_norm,bench_lanes,16
attn_norm,bench_row_cycles,275
attn_norm,cell_area_um2,3741.51
attn_norm,core_area_um2,5128.3
attn_norm,die_area_um2,5466.55
attn_norm,excepted_endpoints,0
attn_norm,exceptions,2
attn_norm,hold_slack_ns,0.009704
attn_norm,period_ns,1.176
attn_norm,power_mw,3.61949
attn_norm,setup_slack_ns,0.043564
attn_norm,synth_cells,18432
attn_norm,timed_endpoints,19970
attn_norm,wire_length_um,106004
attn_norm-1g,bench_lanes,16
attn_norm-1g,bench_row_cycles,275
attn_norm-1g,cell_area_um2,3779.11
attn_norm-1g,core_area_um2,5128.3
attn_norm-1g,die_area_um2,5466.55
attn_norm-1g,excepted_endpoints,0
attn_norm-1g,exceptions,2
attn_norm-1g,hold_slack_ns,0.009729
attn_norm-1g,period_ns,1
attn_norm-1g,power_mw,4.23349
attn_norm-1g,setup_slack_ns,0.033989
attn_norm-1g,synth_cells,18432
attn_norm-1g,timed_endpoints,19970
attn_norm-1g,wire_length_um,106358
attn_tile,bench_lanes,16
attn_tile,bench_row_cycles,275
attn_tile,cell_area_um2,4468.48
attn_tile,core_area_um2,10625.5
attn_tile,die_area_um2,11075.8
attn_tile,excepted_endpoints,0
attn_tile,exceptions,2
attn_tile,hold_slack_ns,0.011153
attn_tile,period_ns,1.176
attn_tile,power_mw,23.7044
attn_tile,setup_slack_ns,0.042587
attn_tile,synth_cells,23888
attn_tile,timed_endpoints,24058
attn_tile,wire_length_um,171112
attn_tile-1g,bench_lanes,16
attn_tile-1g,bench_row_cycles,275
attn_tile-1g,cell_area_um2,4489.5
attn_tile-1g,core_area_um2,10625.5
attn_tile-1g,die_area_um2,11075.8
attn_tile-1g,excepted_endpoints,0
attn_tile-1g,exceptions,2
attn_tile-1g,hold_slack_ns,0.01154
attn_tile-1g,period_ns,1
attn_tile-1g,power_mw,26.3551
attn_tile-1g,setup_slack_ns,0.039238
attn_tile-1g,synth_cells,23888
attn_tile-1g,timed_endpoints,24058
attn_tile-1g,wire_length_um,171709
sosnar_attn,bench_lanes,16
sosnar_attn,bench_row_cycles,275
sosnar_attn,cell_area_um2,2859.36
sosnar_attn,core_area_um2,75491.5
sosnar_attn,die_area_um2,76762.8
sosnar_attn,excepted_endpoints,680
sosnar_attn,exceptions,14
sosnar_attn,hold_slack_ns,0.011008
sosnar_attn,max_delays_ns,20.176
sosnar_attn,period_ns,1.176
sosnar_attn,power_mw,101.29
sosnar_attn,row_fill_cycles,19
sosnar_attn,setup_slack_ns,0.076312
sosnar_attn,synth_cells,8594
sosnar_attn,timed_endpoints,19008
sosnar_attn,wire_length_um,382311
sosnar_attn-1g,bench_lanes,16
sosnar_attn-1g,bench_row_cycles,275
sosnar_attn-1g,cell_area_um2,2802.84
sosnar_attn-1g,core_area_um2,75491.5
sosnar_attn-1g,die_area_um2,76762.8
sosnar_attn-1g,excepted_endpoints,704
sosnar_attn-1g,exceptions,15
sosnar_attn-1g,hold_slack_ns,0.010848
sosnar_attn-1g,max_delays_ns,20
sosnar_attn-1g,period_ns,1
sosnar_attn-1g,power_mw,112.975
sosnar_attn-1g,row_fill_cycles,19
sosnar_attn-1g,setup_slack_ns,0.081576
sosnar_attn-1g,synth_cells,8592
sosnar_attn-1g,timed_endpoints,18984
sosnar_attn-1g,wire_length_um,378957
sosnar_attn-eco,bench_lanes,16
sosnar_attn-eco,bench_row_cycles,275
sosnar_attn-eco,cell_area_um2,2875.18
sosnar_attn-eco,core_area_um2,75491.5
sosnar_attn-eco,die_area_um2,76762.8
sosnar_attn-eco,excepted_endpoints,750
sosnar_attn-eco,exceptions,14
sosnar_attn-eco,hold_slack_ns,0.010845
sosnar_attn-eco,max_delays_ns,20.176
sosnar_attn-eco,period_ns,1.176
sosnar_attn-eco,power_mw,101.317
sosnar_attn-eco,row_fill_cycles,19
sosnar_attn-eco,setup_slack_ns,0.075692
sosnar_attn-eco,synth_cells,8635
sosnar_attn-eco,timed_endpoints,19066
sosnar_attn-eco,wire_length_um,386742
sosnar_attn-eco-1g,bench_lanes,16
sosnar_attn-eco-1g,bench_row_cycles,275
sosnar_attn-eco-1g,cell_area_um2,2818.66
sosnar_attn-eco-1g,core_area_um2,75491.5
sosnar_attn-eco-1g,die_area_um2,76762.8
sosnar_attn-eco-1g,excepted_endpoints,774
sosnar_attn-eco-1g,exceptions,15
sosnar_attn-eco-1g,hold_slack_ns,0.006637
sosnar_attn-eco-1g,max_delays_ns,20
sosnar_attn-eco-1g,period_ns,1
sosnar_attn-eco-1g,power_mw,113.008
sosnar_attn-eco-1g,row_fill_cycles,19
sosnar_attn-eco-1g,setup_slack_ns,0.081394
sosnar_attn-eco-1g,synth_cells,8635
sosnar_attn-eco-1g,timed_endpoints,19042
sosnar_attn-eco-1g,wire_length_um,383112
