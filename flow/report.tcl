# Timing of a saved stage in one mode
source $::env(FLOW_DIR)/common.tcl

load_design $::env(STAGE)
load_constraints $::env(MODE)
set_routing_layers -signal $min_layer-$max_layer -clock $clock_layers
estimate_parasitics -placement
report_stage $::env(STAGE) $::env(MODE)
