name,figure,value
srch_slice,bench_cycles,114387
srch_slice,bench_msps,7.682
srch_slice,cell_area_um2,4713.07
srch_slice,core_area_um2,26831.3
srch_slice,die_area_um2,27475.4
srch_slice,excepted_endpoints,0
srch_slice,exceptions,4
srch_slice,hold_slack_ns,0.001944
srch_slice,period_ns,0.904
srch_slice,power_mw,67.4243
srch_slice,setup_slack_ns,0.002338
srch_slice,synth_cells,25057
srch_slice,timed_endpoints,25252
srch_slice,wire_length_um,323278
