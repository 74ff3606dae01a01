name,figure,value
lane,bench_block_bytes_per_kcycle,2402
lane,bench_cycles,113797
lane,bench_incompressible_bytes_per_kcycle,1458.1
lane,bench_lanes,7
lane,cell_area_um2,7951.65
lane,core_area_um2,21494.5
lane,die_area_um2,22132.5
lane,excepted_endpoints,0
lane,exceptions,1
lane,hold_slack_ns,0.004945
lane,period_ns,0.952
lane,power_mw,110.32
lane,setup_slack_ns,0.033207
lane,synth_cells,41255
lane,timed_endpoints,67128
lane,wire_length_um,322839
lane_b0,bench_block_bytes_per_kcycle,2402
lane_b0,bench_cycles,113797
lane_b0,bench_incompressible_bytes_per_kcycle,1458.1
lane_b0,bench_lanes,7
lane_b0,cell_area_um2,8106.04
lane_b0,core_area_um2,21494.5
lane_b0,die_area_um2,22132.5
lane_b0,excepted_endpoints,0
lane_b0,exceptions,1
lane_b0,hold_slack_ns,0.005543
lane_b0,period_ns,0.952
lane_b0,power_mw,110.654
lane_b0,setup_slack_ns,0.025248
lane_b0,synth_cells,41255
lane_b0,timed_endpoints,67269
lane_b0,wire_length_um,327826
lane_fast,bench_block_bytes_per_kcycle,2402
lane_fast,bench_cycles,113797
lane_fast,bench_incompressible_bytes_per_kcycle,1458.1
lane_fast,bench_lanes,7
lane_fast,cell_area_um2,7950.71
lane_fast,core_area_um2,21494.5
lane_fast,die_area_um2,22132.5
lane_fast,excepted_endpoints,0
lane_fast,exceptions,1
lane_fast,hold_slack_ns,0.006324
lane_fast,period_ns,0.869
lane_fast,power_mw,120.209
lane_fast,setup_slack_ns,0.033124
lane_fast,synth_cells,41255
lane_fast,timed_endpoints,67128
lane_fast,wire_length_um,326424
plumbago,bench_block_bytes_per_kcycle,2402
plumbago,bench_cycles,113797
plumbago,bench_incompressible_bytes_per_kcycle,1458.1
plumbago,bench_lanes,7
plumbago,cell_area_um2,4240.17
plumbago,core_area_um2,103132
plumbago,die_area_um2,202280
plumbago,excepted_endpoints,0
plumbago,exceptions,5
plumbago,hold_slack_ns,0.008463
plumbago,lane_block_bytes_per_kcycle,343.143
plumbago,period_ns,0.952
plumbago,power_mw,782.956
plumbago,setup_slack_ns,0.045528
plumbago,synth_cells,22239
plumbago,timed_endpoints,32897
plumbago,wire_length_um,323264
plumbago8,bench_block_bytes_per_kcycle,2687.4
plumbago8,bench_cycles,101710
plumbago8,bench_incompressible_bytes_per_kcycle,1457.4
plumbago8,bench_lanes,8
plumbago8,cell_area_um2,4478.47
plumbago8,core_area_um2,103463
plumbago8,die_area_um2,202280
plumbago8,excepted_endpoints,0
plumbago8,exceptions,5
plumbago8,hold_slack_ns,0.004097
plumbago8,lane_block_bytes_per_kcycle,335.925
plumbago8,period_ns,0.952
plumbago8,power_mw,894.292
plumbago8,setup_slack_ns,0.0401
plumbago8,synth_cells,22927
plumbago8,timed_endpoints,34146
plumbago8,wire_length_um,344467
plumbago_b0,bench_block_bytes_per_kcycle,2402
plumbago_b0,bench_cycles,113797
plumbago_b0,bench_incompressible_bytes_per_kcycle,1458.1
plumbago_b0,bench_lanes,7
plumbago_b0,cell_area_um2,4388.78
plumbago_b0,core_area_um2,103132
plumbago_b0,die_area_um2,202280
plumbago_b0,excepted_endpoints,0
plumbago_b0,exceptions,5
plumbago_b0,hold_slack_ns,0.007651
plumbago_b0,lane_block_bytes_per_kcycle,343.143
plumbago_b0,period_ns,0.952
plumbago_b0,power_mw,783.765
plumbago_b0,setup_slack_ns,0.044686
plumbago_b0,synth_cells,22239
plumbago_b0,timed_endpoints,33044
plumbago_b0,wire_length_um,326638
plumbago_b1,b1_cells_added,0
plumbago_b1,b1_cells_moved,0
plumbago_b1,b1_cells_removed,0
plumbago_b1,b1_cells_resized,0
plumbago_b1,bench_block_bytes_per_kcycle,2402
plumbago_b1,bench_cycles,113797
plumbago_b1,bench_incompressible_bytes_per_kcycle,1458.1
plumbago_b1,bench_lanes,7
plumbago_b1,cell_area_um2,4388.78
plumbago_b1,core_area_um2,103132
plumbago_b1,die_area_um2,202280
plumbago_b1,excepted_endpoints,0
plumbago_b1,exceptions,5
plumbago_b1,hold_slack_ns,0.007523
plumbago_b1,lane_block_bytes_per_kcycle,343.143
plumbago_b1,period_ns,0.952
plumbago_b1,power_mw,783.769
plumbago_b1,setup_slack_ns,0.044961
plumbago_b1,synth_cells,22483
plumbago_b1,timed_endpoints,33072
plumbago_b1,wire_length_um,329257
plumbago_eco,bench_block_bytes_per_kcycle,2402
plumbago_eco,bench_cycles,113797
plumbago_eco,bench_incompressible_bytes_per_kcycle,1458.1
plumbago_eco,bench_lanes,7
plumbago_eco,cell_area_um2,4240.42
plumbago_eco,core_area_um2,103132
plumbago_eco,die_area_um2,202280
plumbago_eco,eco_cells_added_or_moved,77
plumbago_eco,excepted_endpoints,0
plumbago_eco,exceptions,5
plumbago_eco,hold_slack_ns,0.008463
plumbago_eco,lane_block_bytes_per_kcycle,343.143
plumbago_eco,period_ns,0.952
plumbago_eco,power_mw,782.986
plumbago_eco,setup_slack_ns,0.0256
plumbago_eco,synth_cells,22239
plumbago_eco,timed_endpoints,32897
plumbago_eco,wire_length_um,321808
plumbago_fast,bench_block_bytes_per_kcycle,2402
plumbago_fast,bench_cycles,113797
plumbago_fast,bench_incompressible_bytes_per_kcycle,1458.1
plumbago_fast,bench_lanes,7
plumbago_fast,cell_area_um2,4262.08
plumbago_fast,core_area_um2,103132
plumbago_fast,die_area_um2,202280
plumbago_fast,excepted_endpoints,0
plumbago_fast,exceptions,5
plumbago_fast,hold_slack_ns,0.00334
plumbago_fast,lane_block_bytes_per_kcycle,343.143
plumbago_fast,period_ns,0.869
plumbago_fast,power_mw,857.307
plumbago_fast,setup_slack_ns,0.008908
plumbago_fast,synth_cells,22606
plumbago_fast,timed_endpoints,32887
plumbago_fast,wire_length_um,321562
