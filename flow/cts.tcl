source $::env(FLOW_DIR)/common.tcl

load_design 4_place
load_constraints func
set_routing_layers -signal $min_layer-$max_layer -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL* ICGx*DC*}
run_hook cts

# The kit prices clock wires at 51 ohm/um, while the tree is routed on M5 with 19
set_wire_rc -clock -layer M5
# The tree builder stops at a clock mux built from gates and leaves the net
# behind it unbuffered. Where the constraints name such a mux (the top's
# register bus clock), every tree is listed: the clock ports, the mux output
# and the outputs of the clock gates, whose nets are built only if listed.
if {[info exists register_clock_mux]} {
  set roots [lmap clock [all_clocks] {get_full_name [get_nets -of_objects [get_property $clock sources]]}]
  lappend roots [get_full_name [get_nets -of_objects [get_pins -of_objects $register_clock_mux -filter "direction == output"]]]
  foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" *] {
    lappend roots [get_full_name [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]]
  }
  clock_tree_synthesis {*}$cts_options -clk_nets [lsort -unique $roots]
} else {
  clock_tree_synthesis {*}$cts_options
}
set_propagated_clock [all_clocks]

# The register bus tree is short and reaches the register file ahead of the
# core tree, so delay cells go in at its root until the two meet there. In
# shift the register bus flops take clk through the mux, whose clk input the
# tree builder hangs on a leaf: the flops then lag the core's by the whole
# register tree (160 ps at FF), and every register bus input took a chain of
# hold cells that the functional mode then pays for in setup. The mux's clk
# input moves to the nearby core tree net whose arrival puts the register bus
# flops level with the core's mean.
if {[info exists register_clock_mux]} {
  source $flow_dir/register_clock.tcl
}

# Port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
load_constraints func
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

estimate_parasitics -placement
source $flow_dir/scan_reorder.tcl

# Estimated wires read hold 10 to 25 ps worse than extraction, so the tree
# stage fixes only misses beyond 5 ps (or the level's tree_hold_margin) and
# the routed repair does the rest
if {![info exists tree_hold_margin]} {
  set tree_hold_margin -5
}
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $tree_hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 5_cts func
report_clock_skew > $build/reports/5_cts_skew.rpt
save_stage 5_cts
