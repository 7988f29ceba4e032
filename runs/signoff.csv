name,figure,value
xeng_part,bench_idle_end_ns,280213
xeng_part,bench_idle_start_ns,246173
xeng_part,bench_lanes,6
xeng_part,bench_length1_blockset_cycles,1728
xeng_part,bench_load_end_ns,191207
xeng_part,bench_load_start_ns,34350.6
xeng_part,bench_vector_cycles,24
xeng_part,cell_area_um2,588147
xeng_part,core_area_um2,1.84207e+06
xeng_part,die_area_um2,1.92526e+06
xeng_part,excepted_endpoints,176
xeng_part,exceptions,4
xeng_part,hold_slack_ns,0.026665
xeng_part,max_delays_ns,8
xeng_part,period_ns,8.51
xeng_part,power_mw,53.4224
xeng_part,setup_slack_ns,0.166431
xeng_part,synth_cells,32700
xeng_part,timed_endpoints,16727
xeng_part,wire_length_um,1.57777e+06
xeng_part_kit_update,bench_idle_end_ns,280213
xeng_part_kit_update,bench_idle_start_ns,246173
xeng_part_kit_update,bench_lanes,6
xeng_part_kit_update,bench_length1_blockset_cycles,1728
xeng_part_kit_update,bench_load_end_ns,191207
xeng_part_kit_update,bench_load_start_ns,34350.6
xeng_part_kit_update,bench_vector_cycles,24
xeng_part_kit_update,cell_area_um2,598489
xeng_part_kit_update,core_area_um2,1.84207e+06
xeng_part_kit_update,die_area_um2,1.92526e+06
xeng_part_kit_update,excepted_endpoints,176
xeng_part_kit_update,exceptions,4
xeng_part_kit_update,hold_slack_ns,0.05614
xeng_part_kit_update,max_delays_ns,8
xeng_part_kit_update,period_ns,8.51
xeng_part_kit_update,power_mw,54.6571
xeng_part_kit_update,setup_slack_ns,0.051566
xeng_part_kit_update,synth_cells,32700
xeng_part_kit_update,timed_endpoints,16727
xeng_part_kit_update,wire_length_um,1.58352e+06
xeng_top,bench_idle_end_ns,280213
xeng_top,bench_idle_start_ns,246173
xeng_top,bench_lanes,6
xeng_top,bench_length1_blockset_cycles,1728
xeng_top,bench_load_end_ns,191207
xeng_top,bench_load_start_ns,34350.6
xeng_top,bench_vector_cycles,24
xeng_top,cell_area_um2,435175
xeng_top,core_area_um2,1.17647e+07
xeng_top,die_area_um2,1.19197e+07
xeng_top,excepted_endpoints,908
xeng_top,exceptions,9
xeng_top,hold_slack_ns,0.048152
xeng_top,lane_cycles_per_vector,144
xeng_top,max_delays_ns,8
xeng_top,period_ns,8.51
xeng_top,power_mw,255.826
xeng_top,setup_slack_ns,0.057515
xeng_top,synth_cells,13900
xeng_top,timed_endpoints,14756
xeng_top,wire_length_um,2.21906e+06
xeng_top_bypass,bench_idle_end_ns,280213
xeng_top_bypass,bench_idle_start_ns,246173
xeng_top_bypass,bench_lanes,6
xeng_top_bypass,bench_length1_blockset_cycles,1728
xeng_top_bypass,bench_load_end_ns,191207
xeng_top_bypass,bench_load_start_ns,34350.6
xeng_top_bypass,bench_vector_cycles,24
xeng_top_bypass,cell_area_um2,440941
xeng_top_bypass,core_area_um2,1.17647e+07
xeng_top_bypass,die_area_um2,1.19197e+07
xeng_top_bypass,excepted_endpoints,918
xeng_top_bypass,exceptions,9
xeng_top_bypass,hold_slack_ns,0.042227
xeng_top_bypass,lane_cycles_per_vector,144
xeng_top_bypass,max_delays_ns,8
xeng_top_bypass,period_ns,8.51
xeng_top_bypass,power_mw,261.743
xeng_top_bypass,setup_slack_ns,0.351407
xeng_top_bypass,synth_cells,13968
xeng_top_bypass,timed_endpoints,14786
xeng_top_bypass,wire_length_um,2.23966e+06
xeng_top_kit_update,bench_idle_end_ns,280213
xeng_top_kit_update,bench_idle_start_ns,246173
xeng_top_kit_update,bench_lanes,6
xeng_top_kit_update,bench_length1_blockset_cycles,1728
xeng_top_kit_update,bench_load_end_ns,191207
xeng_top_kit_update,bench_load_start_ns,34350.6
xeng_top_kit_update,bench_vector_cycles,24
xeng_top_kit_update,cell_area_um2,440043
xeng_top_kit_update,core_area_um2,1.17647e+07
xeng_top_kit_update,die_area_um2,1.19197e+07
xeng_top_kit_update,excepted_endpoints,908
xeng_top_kit_update,exceptions,9
xeng_top_kit_update,hold_slack_ns,0.041942
xeng_top_kit_update,lane_cycles_per_vector,144
xeng_top_kit_update,max_delays_ns,8
xeng_top_kit_update,period_ns,8.51
xeng_top_kit_update,power_mw,261.7
xeng_top_kit_update,setup_slack_ns,0.352272
xeng_top_kit_update,synth_cells,13900
xeng_top_kit_update,timed_endpoints,14756
xeng_top_kit_update,wire_length_um,2.22326e+06
