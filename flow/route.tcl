source $::env(FLOW_DIR)/common.tcl

load_design 5_cts
set ::clock_tree_built 1
load_constraints func
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_layer-$max_layer -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL* ICGx*DC*}
run_hook route

global_route -congestion_report_file $build/reports/6_route_congestion.rpt
estimate_parasitics -global_routing
report_stage 6_groute func

detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
  -output_drc $build/reports/6_route_drc.rpt -droute_end_iter 64
# A second call goes on from the first one's wires and clears the last knots
detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
  -output_drc $build/reports/6_route_drc.rpt -droute_end_iter 64
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL}
global_connect
check_placement

save_stage 6_route
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_route.spef
report_stage 6_route func
