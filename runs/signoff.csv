name,figure,value
srch_slice,bench_ctl_release_ack_edges_test_mode_0,8
srch_slice,bench_ctl_release_ack_edges_test_mode_1,6
srch_slice,bench_cycles,114387
srch_slice,bench_main_release_first_edge_test_mode_0,3
srch_slice,bench_main_release_first_edge_test_mode_1,1
srch_slice,bench_msps,7.682
srch_slice,cell_area_um2,4796.54
srch_slice,core_area_um2,26831.3
srch_slice,die_area_um2,27475.4
srch_slice,excepted_endpoints,0
srch_slice,exceptions,4
srch_slice,hold_slack_ns,0.004334
srch_slice,period_ns,0.904
srch_slice,power_mw,38.1284
srch_slice,setup_slack_ns,0.01324
srch_slice,synth_cells,25253
srch_slice,timed_endpoints,25274
srch_slice,wire_length_um,315473
srch_slice_1229,bench_ctl_release_ack_edges_test_mode_0,8
srch_slice_1229,bench_ctl_release_ack_edges_test_mode_1,6
srch_slice_1229,bench_cycles,114972
srch_slice_1229,bench_main_release_first_edge_test_mode_0,3
srch_slice_1229,bench_main_release_first_edge_test_mode_1,1
srch_slice_1229,bench_msps,8.531
srch_slice_1229,cell_area_um2,4861.57
srch_slice_1229,core_area_um2,26831.3
srch_slice_1229,die_area_um2,27475.4
srch_slice_1229,excepted_endpoints,0
srch_slice_1229,exceptions,4
srch_slice_1229,hold_slack_ns,0.007667
srch_slice_1229,period_ns,0.8138
srch_slice_1229,power_mw,41.4132
srch_slice_1229,setup_slack_ns,0.007256
srch_slice_1229,synth_cells,25375
srch_slice_1229,timed_endpoints,25274
srch_slice_1229,wire_length_um,322086
srch_top,bench_ctl_release_ack_edges_test_mode_0,8
srch_top,bench_ctl_release_ack_edges_test_mode_1,6
srch_top,bench_cycles,114387
srch_top,bench_main_release_first_edge_test_mode_0,3
srch_top,bench_main_release_first_edge_test_mode_1,1
srch_top,bench_msps,7.682
srch_top,cell_area_um2,4360.64
srch_top,core_area_um2,252771
srch_top,die_area_um2,254765
srch_top,excepted_endpoints,1818
srch_top,exceptions,12
srch_top,hold_slack_ns,0.006862
srch_top,max_delays_ns,0.904
srch_top,period_ns,0.904
srch_top,power_mw,307.804
srch_top,setup_slack_ns,0.095255
srch_top,synth_cells,18018
srch_top,timed_endpoints,27388
srch_top,wire_length_um,236907
srch_top_1229,bench_ctl_release_ack_edges_test_mode_0,8
srch_top_1229,bench_ctl_release_ack_edges_test_mode_1,6
srch_top_1229,bench_cycles,114972
srch_top_1229,bench_main_release_first_edge_test_mode_0,3
srch_top_1229,bench_main_release_first_edge_test_mode_1,1
srch_top_1229,bench_msps,8.531
srch_top_1229,cell_area_um2,4325.55
srch_top_1229,core_area_um2,252771
srch_top_1229,die_area_um2,254765
srch_top_1229,excepted_endpoints,1824
srch_top_1229,exceptions,12
srch_top_1229,hold_slack_ns,0.004147
srch_top_1229,max_delays_ns,0.8138
srch_top_1229,period_ns,0.8138
srch_top_1229,power_mw,334.309
srch_top_1229,setup_slack_ns,0.020904
srch_top_1229,synth_cells,18755
srch_top_1229,timed_endpoints,27754
srch_top_1229,wire_length_um,274959
srch_top_eco,bench_ctl_release_ack_edges_test_mode_0,8
srch_top_eco,bench_ctl_release_ack_edges_test_mode_1,6
srch_top_eco,bench_cycles,114387
srch_top_eco,bench_main_release_first_edge_test_mode_0,3
srch_top_eco,bench_main_release_first_edge_test_mode_1,1
srch_top_eco,bench_msps,7.682
srch_top_eco,cell_area_um2,4360.64
srch_top_eco,core_area_um2,252771
srch_top_eco,die_area_um2,254765
srch_top_eco,excepted_endpoints,1824
srch_top_eco,exceptions,12
srch_top_eco,hold_slack_ns,0.006862
srch_top_eco,max_delays_ns,0.904
srch_top_eco,period_ns,0.904
srch_top_eco,power_mw,307.804
srch_top_eco,setup_slack_ns,0.095243
srch_top_eco,synth_cells,17999
srch_top_eco,timed_endpoints,27392
srch_top_eco,wire_length_um,237183
