# Abstract and timing view of a block at one corner, for the level above.
# One corner a session: with several loaded, every view takes the slow
# clock-to-output. The SDC has no driving cell, which would be counted into
# every arc of the view.
source $::env(FLOW_DIR)/common.tcl
set ::timing_views 1
set stage $::env(STAGE)

load_design $stage
set ::clock_tree_built 1
load_constraints func
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_layer-$max_layer -clock $clock_layers
if {[file exists $build/$stage.spef]} {
  read_spef $build/$stage.spef
} else {
  estimate_parasitics -placement
}

file mkdir $build/views
if {$corners eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
}
write_timing_model -library_name ${design}_$corners $build/views/${design}_$corners.lib
