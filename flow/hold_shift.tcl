# Hold repair of the scan paths, in the shift mode, after the tree. The
# routed repair works in the functional mode only, so the margin here is the
# level's own (settings.tcl).
source $::env(FLOW_DIR)/common.tcl

load_design $::env(STAGE)
set ::clock_tree_built 1
load_constraints shift
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_layer-$max_layer -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL* ICGx*DC*}
set_wire_rc -clock -layer M5

estimate_parasitics -placement
repair_timing -hold -hold_margin $shift_hold_margin
detailed_placement
check_placement
report_stage $::env(STAGE) shift
save_stage $::env(STAGE)
