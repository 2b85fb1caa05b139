name,figure,value
attn_norm,bench_lanes,16
attn_norm,bench_row_cycles,275
attn_norm,cell_area_um2,3753.04
attn_norm,core_area_um2,5128.3
attn_norm,die_area_um2,5466.55
attn_norm,excepted_endpoints,0
attn_norm,exceptions,2
attn_norm,hold_slack_ns,0.00921
attn_norm,period_ns,1.176
attn_norm,power_mw,3.68175
attn_norm,setup_slack_ns,0.046101
attn_norm,synth_cells,18432
attn_norm,timed_endpoints,19970
attn_norm,wire_length_um,106331
attn_norm-1g,bench_lanes,16
attn_norm-1g,bench_row_cycles,275
attn_norm-1g,cell_area_um2,3810.82
attn_norm-1g,core_area_um2,5128.3
attn_norm-1g,die_area_um2,5466.55
attn_norm-1g,excepted_endpoints,0
attn_norm-1g,exceptions,2
attn_norm-1g,hold_slack_ns,0.009495
attn_norm-1g,period_ns,1
attn_norm-1g,power_mw,4.34351
attn_norm-1g,setup_slack_ns,0.028742
attn_norm-1g,synth_cells,18432
attn_norm-1g,timed_endpoints,19970
attn_norm-1g,wire_length_um,108676
attn_tile,bench_lanes,16
attn_tile,bench_row_cycles,275
attn_tile,cell_area_um2,4442.41
attn_tile,core_area_um2,10625.5
attn_tile,die_area_um2,11075.8
attn_tile,excepted_endpoints,0
attn_tile,exceptions,2
attn_tile,hold_slack_ns,0.008188
attn_tile,period_ns,1.176
attn_tile,power_mw,23.7419
attn_tile,setup_slack_ns,0.040012
attn_tile,synth_cells,23888
attn_tile,timed_endpoints,24058
attn_tile,wire_length_um,170288
attn_tile-1g,bench_lanes,16
attn_tile-1g,bench_row_cycles,275
attn_tile-1g,cell_area_um2,4448.01
attn_tile-1g,core_area_um2,10625.5
attn_tile-1g,die_area_um2,11075.8
attn_tile-1g,excepted_endpoints,0
attn_tile-1g,exceptions,2
attn_tile-1g,hold_slack_ns,0.008785
attn_tile-1g,period_ns,1
attn_tile-1g,power_mw,26.2786
attn_tile-1g,setup_slack_ns,0.030457
attn_tile-1g,synth_cells,23888
attn_tile-1g,timed_endpoints,24058
attn_tile-1g,wire_length_um,171078
sosnar_attn,bench_lanes,16
sosnar_attn,bench_row_cycles,275
sosnar_attn,cell_area_um2,2749.95
sosnar_attn,core_area_um2,75491.5
sosnar_attn,die_area_um2,76762.8
sosnar_attn,excepted_endpoints,746
sosnar_attn,exceptions,14
sosnar_attn,hold_slack_ns,0.009028
sosnar_attn,max_delays_ns,20.176
sosnar_attn,period_ns,1.176
sosnar_attn,power_mw,101.593
sosnar_attn,row_fill_cycles,19
sosnar_attn,setup_slack_ns,0.105214
sosnar_attn,synth_cells,8631
sosnar_attn,timed_endpoints,19064
sosnar_attn,wire_length_um,379502
sosnar_attn-1g,bench_lanes,16
sosnar_attn-1g,bench_row_cycles,275
sosnar_attn-1g,cell_area_um2,2734
sosnar_attn-1g,core_area_um2,75491.5
sosnar_attn-1g,die_area_um2,76762.8
sosnar_attn-1g,excepted_endpoints,770
sosnar_attn-1g,exceptions,15
sosnar_attn-1g,hold_slack_ns,0.009238
sosnar_attn-1g,max_delays_ns,20
sosnar_attn-1g,period_ns,1
sosnar_attn-1g,power_mw,112.835
sosnar_attn-1g,row_fill_cycles,19
sosnar_attn-1g,setup_slack_ns,0.076162
sosnar_attn-1g,synth_cells,8634
sosnar_attn-1g,timed_endpoints,19040
sosnar_attn-1g,wire_length_um,378510
