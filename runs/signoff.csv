name,figure,value
lane,bench_block_bytes_per_kcycle,2402
lane,bench_cycles,113797
lane,bench_incompressible_bytes_per_kcycle,1458.1
lane,bench_lanes,7
lane,cell_area_um2,7955.29
lane,core_area_um2,21494.5
lane,die_area_um2,22132.5
lane,excepted_endpoints,0
lane,exceptions,1
lane,hold_slack_ns,0.00367
lane,period_ns,0.952
lane,power_mw,109.744
lane,setup_slack_ns,0.046634
lane,synth_cells,41904
lane,timed_endpoints,67123
lane,wire_length_um,327607
lane_b0,bench_block_bytes_per_kcycle,2402
lane_b0,bench_cycles,113797
lane_b0,bench_incompressible_bytes_per_kcycle,1458.1
lane_b0,bench_lanes,7
lane_b0,cell_area_um2,8077.84
lane_b0,core_area_um2,21494.5
lane_b0,die_area_um2,22132.5
lane_b0,excepted_endpoints,0
lane_b0,exceptions,1
lane_b0,hold_slack_ns,0.00648
lane_b0,period_ns,0.952
lane_b0,power_mw,109.954
lane_b0,setup_slack_ns,0.030419
lane_b0,synth_cells,41904
lane_b0,timed_endpoints,67264
lane_b0,wire_length_um,329702
lane_fast,bench_block_bytes_per_kcycle,2402
lane_fast,bench_cycles,113797
lane_fast,bench_incompressible_bytes_per_kcycle,1458.1
lane_fast,bench_lanes,7
lane_fast,cell_area_um2,8026.71
lane_fast,core_area_um2,21494.5
lane_fast,die_area_um2,22132.5
lane_fast,excepted_endpoints,0
lane_fast,exceptions,1
lane_fast,hold_slack_ns,0.005861
lane_fast,period_ns,0.869
lane_fast,power_mw,120.402
lane_fast,setup_slack_ns,0.030719
lane_fast,synth_cells,41904
lane_fast,timed_endpoints,67123
lane_fast,wire_length_um,329145
plumbago,bench_block_bytes_per_kcycle,2402
plumbago,bench_cycles,113797
plumbago,bench_incompressible_bytes_per_kcycle,1458.1
plumbago,bench_lanes,7
plumbago,cell_area_um2,4246.25
plumbago,core_area_um2,103132
plumbago,die_area_um2,202280
plumbago,excepted_endpoints,0
plumbago,exceptions,5
plumbago,hold_slack_ns,0.009312
plumbago,lane_block_bytes_per_kcycle,343.143
plumbago,period_ns,0.952
plumbago,power_mw,781.407
plumbago,setup_slack_ns,0.03846
plumbago,synth_cells,22472
plumbago,timed_endpoints,32897
plumbago,wire_length_um,319269
plumbago8,bench_block_bytes_per_kcycle,2687.4
plumbago8,bench_cycles,101712
plumbago8,bench_incompressible_bytes_per_kcycle,1457.4
plumbago8,bench_lanes,8
plumbago8,cell_area_um2,4459.72
plumbago8,core_area_um2,103463
plumbago8,die_area_um2,202280
plumbago8,excepted_endpoints,0
plumbago8,exceptions,5
plumbago8,hold_slack_ns,0.004278
plumbago8,lane_block_bytes_per_kcycle,335.925
plumbago8,period_ns,0.952
plumbago8,power_mw,893.512
plumbago8,setup_slack_ns,0.028764
plumbago8,synth_cells,22718
plumbago8,timed_endpoints,34143
plumbago8,wire_length_um,339115
plumbago_b0,bench_block_bytes_per_kcycle,2402
plumbago_b0,bench_cycles,113797
plumbago_b0,bench_incompressible_bytes_per_kcycle,1458.1
plumbago_b0,bench_lanes,7
plumbago_b0,cell_area_um2,4350.63
plumbago_b0,core_area_um2,103132
plumbago_b0,die_area_um2,202280
plumbago_b0,excepted_endpoints,0
plumbago_b0,exceptions,5
plumbago_b0,hold_slack_ns,0.009147
plumbago_b0,lane_block_bytes_per_kcycle,343.143
plumbago_b0,period_ns,0.952
plumbago_b0,power_mw,782.936
plumbago_b0,setup_slack_ns,0.033371
plumbago_b0,synth_cells,22472
plumbago_b0,timed_endpoints,33050
plumbago_b0,wire_length_um,324152
plumbago_b1,b1_cells_added,0
plumbago_b1,b1_cells_moved,0
plumbago_b1,b1_cells_removed,0
plumbago_b1,b1_cells_resized,0
plumbago_b1,bench_block_bytes_per_kcycle,2402
plumbago_b1,bench_cycles,113797
plumbago_b1,bench_incompressible_bytes_per_kcycle,1458.1
plumbago_b1,bench_lanes,7
plumbago_b1,cell_area_um2,4350.63
plumbago_b1,core_area_um2,103132
plumbago_b1,die_area_um2,202280
plumbago_b1,excepted_endpoints,0
plumbago_b1,exceptions,5
plumbago_b1,hold_slack_ns,0.002286
plumbago_b1,lane_block_bytes_per_kcycle,343.143
plumbago_b1,period_ns,0.952
plumbago_b1,power_mw,782.941
plumbago_b1,setup_slack_ns,0.033371
plumbago_b1,synth_cells,22492
plumbago_b1,timed_endpoints,33078
plumbago_b1,wire_length_um,326845
plumbago_eco,bench_block_bytes_per_kcycle,2402
plumbago_eco,bench_cycles,113797
plumbago_eco,bench_incompressible_bytes_per_kcycle,1458.1
plumbago_eco,bench_lanes,7
plumbago_eco,cell_area_um2,4246.77
plumbago_eco,core_area_um2,103132
plumbago_eco,die_area_um2,202280
plumbago_eco,eco_cells_added_or_moved,82
plumbago_eco,excepted_endpoints,0
plumbago_eco,exceptions,5
plumbago_eco,hold_slack_ns,0.009312
plumbago_eco,lane_block_bytes_per_kcycle,343.143
plumbago_eco,period_ns,0.952
plumbago_eco,power_mw,781.437
plumbago_eco,setup_slack_ns,0.038566
plumbago_eco,synth_cells,22472
plumbago_eco,timed_endpoints,32897
plumbago_eco,wire_length_um,318040
plumbago_fast,bench_block_bytes_per_kcycle,2402
plumbago_fast,bench_cycles,113797
plumbago_fast,bench_incompressible_bytes_per_kcycle,1458.1
plumbago_fast,bench_lanes,7
plumbago_fast,cell_area_um2,4248.28
plumbago_fast,core_area_um2,103132
plumbago_fast,die_area_um2,202280
plumbago_fast,excepted_endpoints,0
plumbago_fast,exceptions,5
plumbago_fast,hold_slack_ns,0.005326
plumbago_fast,lane_block_bytes_per_kcycle,343.143
plumbago_fast,period_ns,0.869
plumbago_fast,power_mw,857.13
plumbago_fast,setup_slack_ns,0.004401
plumbago_fast,synth_cells,22354
plumbago_fast,timed_endpoints,32887
plumbago_fast,wire_length_um,319695
