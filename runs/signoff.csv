name,figure,value
xeng_part,bench_idle_end_ns,280213
xeng_part,bench_idle_start_ns,246173
xeng_part,bench_lanes,6
xeng_part,bench_length1_blockset_cycles,1728
xeng_part,bench_load_end_ns,191207
xeng_part,bench_load_start_ns,34350.6
xeng_part,bench_vector_cycles,24
xeng_part,cell_area_um2,587773
xeng_part,core_area_um2,1.84207e+06
xeng_part,die_area_um2,1.92526e+06
xeng_part,excepted_endpoints,160
xeng_part,exceptions,4
xeng_part,hold_slack_ns,0.018784
xeng_part,max_delays_ns,8
xeng_part,period_ns,8.51
xeng_part,power_mw,53.5261
xeng_part,setup_slack_ns,0.151577
xeng_part,synth_cells,32700
xeng_part,timed_endpoints,16719
xeng_part,wire_length_um,1.5754e+06
xeng_part_kit_update,bench_idle_end_ns,280213
xeng_part_kit_update,bench_idle_start_ns,246173
xeng_part_kit_update,bench_lanes,6
xeng_part_kit_update,bench_length1_blockset_cycles,1728
xeng_part_kit_update,bench_load_end_ns,191207
xeng_part_kit_update,bench_load_start_ns,34350.6
xeng_part_kit_update,bench_vector_cycles,24
xeng_part_kit_update,cell_area_um2,594212
xeng_part_kit_update,core_area_um2,1.84207e+06
xeng_part_kit_update,die_area_um2,1.92526e+06
xeng_part_kit_update,excepted_endpoints,160
xeng_part_kit_update,exceptions,4
xeng_part_kit_update,hold_slack_ns,0.03182
xeng_part_kit_update,max_delays_ns,8
xeng_part_kit_update,period_ns,8.51
xeng_part_kit_update,power_mw,54.6684
xeng_part_kit_update,setup_slack_ns,0.057651
xeng_part_kit_update,synth_cells,32700
xeng_part_kit_update,timed_endpoints,16719
xeng_part_kit_update,wire_length_um,1.58035e+06
xeng_top,bench_idle_end_ns,280213
xeng_top,bench_idle_start_ns,246173
xeng_top,bench_lanes,6
xeng_top,bench_length1_blockset_cycles,1728
xeng_top,bench_load_end_ns,191207
xeng_top,bench_load_start_ns,34350.6
xeng_top,bench_vector_cycles,24
xeng_top,cell_area_um2,438007
xeng_top,core_area_um2,1.17647e+07
xeng_top,die_area_um2,1.19197e+07
xeng_top,excepted_endpoints,858
xeng_top,exceptions,9
xeng_top,hold_slack_ns,0.048244
xeng_top,lane_cycles_per_vector,144
xeng_top,max_delays_ns,8
xeng_top,period_ns,8.51
xeng_top,power_mw,257.544
xeng_top,setup_slack_ns,0.062198
xeng_top,synth_cells,13871
xeng_top,timed_endpoints,14746
xeng_top,wire_length_um,2.32495e+06
xeng_top_kit_update,bench_idle_end_ns,280213
xeng_top_kit_update,bench_idle_start_ns,246173
xeng_top_kit_update,bench_lanes,6
xeng_top_kit_update,bench_length1_blockset_cycles,1728
xeng_top_kit_update,bench_load_end_ns,191207
xeng_top_kit_update,bench_load_start_ns,34350.6
xeng_top_kit_update,bench_vector_cycles,24
xeng_top_kit_update,cell_area_um2,437993
xeng_top_kit_update,core_area_um2,1.17647e+07
xeng_top_kit_update,die_area_um2,1.19197e+07
xeng_top_kit_update,excepted_endpoints,858
xeng_top_kit_update,exceptions,9
xeng_top_kit_update,hold_slack_ns,0.034613
xeng_top_kit_update,lane_cycles_per_vector,144
xeng_top_kit_update,max_delays_ns,8
xeng_top_kit_update,period_ns,8.51
xeng_top_kit_update,power_mw,263.085
xeng_top_kit_update,setup_slack_ns,0.026875
xeng_top_kit_update,synth_cells,13871
xeng_top_kit_update,timed_endpoints,14752
xeng_top_kit_update,wire_length_um,2.32588e+06
