source $::env(FLOW_DIR)/common.tcl

load_design 5_cts
set ::clock_tree_built 1
load_constraints func
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_layer-$max_layer -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL* ICGx*DC*}
run_hook route

# Global route; the congestion report is written only where gcells overflow
file delete -force $build/reports/6_route_congestion.rpt
global_route -congestion_report_file $build/reports/6_route_congestion.rpt
estimate_parasitics -global_routing
report_stage 6_groute func
write_guides $build/6_route.guide

# Detailed route. A second call goes on from the first one's wires and clears the last knots.
detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
  -output_drc $build/reports/6_route_drc.rpt -droute_end_iter 64
detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
  -output_drc $build/reports/6_route_drc.rpt -droute_end_iter 64

# Repair on extracted wires, where the router offers it
run_hook routed

# The level's own scripted ECO on the routed database, where it has one
if {[file exists $flow_dir/$level/routed.tcl]} {
  source $flow_dir/$level/routed.tcl
}

save_stage 6_route
