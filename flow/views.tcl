# Abstract and slow-corner timing view of the lane, for the top.
# One corner a session: with several loaded, every view takes the slow
# clock-to-output. The SDC has no driving cell, which would be counted into
# every arc of the view.
source $::env(FLOW_DIR)/common.tcl
set ::timing_views 1

load_design $::env(STAGE)
load_constraints func
set_routing_layers -signal $min_layer-$max_layer -clock $clock_layers
if {![string match 4_* $::env(STAGE)]} {
  set ::clock_tree_built 1
  load_constraints func
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement
file mkdir $build/views
write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
write_timing_model -library_name ${design}_ss $build/views/${design}_ss.lib
