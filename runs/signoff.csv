name,figure,value
attn_norm,bench_lanes,16
attn_norm,bench_row_cycles,275
attn_norm,cell_area_um2,3768.8
attn_norm,core_area_um2,5128.3
attn_norm,die_area_um2,5466.55
attn_norm,excepted_endpoints,0
attn_norm,exceptions,2
attn_norm,hold_slack_ns,0.009046
attn_norm,period_ns,1.176
attn_norm,power_mw,1.63959
attn_norm,setup_slack_ns,0.039701
attn_norm,synth_cells,18829
attn_norm,timed_endpoints,19994
attn_norm,wire_length_um,105126
attn_norm-1g,bench_lanes,16
attn_norm-1g,bench_row_cycles,275
attn_norm-1g,cell_area_um2,3813.68
attn_norm-1g,core_area_um2,5128.3
attn_norm-1g,die_area_um2,5466.55
attn_norm-1g,excepted_endpoints,0
attn_norm-1g,exceptions,2
attn_norm-1g,hold_slack_ns,0.008424
attn_norm-1g,period_ns,1
attn_norm-1g,power_mw,1.92386
attn_norm-1g,setup_slack_ns,0.037059
attn_norm-1g,synth_cells,18829
attn_norm-1g,timed_endpoints,19994
attn_norm-1g,wire_length_um,106583
attn_tile,bench_lanes,16
attn_tile,bench_row_cycles,275
attn_tile,cell_area_um2,4480.83
attn_tile,core_area_um2,10625.5
attn_tile,die_area_um2,11075.8
attn_tile,excepted_endpoints,0
attn_tile,exceptions,2
attn_tile,hold_slack_ns,0.007604
attn_tile,period_ns,1.176
attn_tile,power_mw,18.5023
attn_tile,setup_slack_ns,0.056554
attn_tile,synth_cells,24485
attn_tile,timed_endpoints,24318
attn_tile,wire_length_um,171296
attn_tile-1g,bench_lanes,16
attn_tile-1g,bench_row_cycles,275
attn_tile-1g,cell_area_um2,4493.56
attn_tile-1g,core_area_um2,10625.5
attn_tile-1g,die_area_um2,11075.8
attn_tile-1g,excepted_endpoints,0
attn_tile-1g,exceptions,2
attn_tile-1g,hold_slack_ns,0.006831
attn_tile-1g,period_ns,1
attn_tile-1g,power_mw,20.1623
attn_tile-1g,setup_slack_ns,0.025179
attn_tile-1g,synth_cells,24485
attn_tile-1g,timed_endpoints,24318
attn_tile-1g,wire_length_um,173073
sosnar_attn,bench_lanes,16
sosnar_attn,bench_row_cycles,275
sosnar_attn,cell_area_um2,2819.42
sosnar_attn,core_area_um2,75491.5
sosnar_attn,die_area_um2,76762.8
sosnar_attn,excepted_endpoints,746
sosnar_attn,exceptions,14
sosnar_attn,hold_slack_ns,0.00938
sosnar_attn,max_delays_ns,20.176
sosnar_attn,period_ns,1.176
sosnar_attn,power_mw,78.5479
sosnar_attn,row_fill_cycles,19
sosnar_attn,setup_slack_ns,0.103221
sosnar_attn,synth_cells,8651
sosnar_attn,timed_endpoints,19064
sosnar_attn,wire_length_um,382742
sosnar_attn-1g,bench_lanes,16
sosnar_attn-1g,bench_row_cycles,275
sosnar_attn-1g,cell_area_um2,2804.48
sosnar_attn-1g,core_area_um2,75491.5
sosnar_attn-1g,die_area_um2,76762.8
sosnar_attn-1g,excepted_endpoints,770
sosnar_attn-1g,exceptions,15
sosnar_attn-1g,hold_slack_ns,0.008409
sosnar_attn-1g,max_delays_ns,20
sosnar_attn-1g,period_ns,1
sosnar_attn-1g,power_mw,85.8984
sosnar_attn-1g,row_fill_cycles,19
sosnar_attn-1g,setup_slack_ns,0.077009
sosnar_attn-1g,synth_cells,8624
sosnar_attn-1g,timed_endpoints,19040
sosnar_attn-1g,wire_length_um,382087
