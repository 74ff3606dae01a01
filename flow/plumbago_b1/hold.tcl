# Hold of the change's new paths in one mode, at the slow and fast corners
#
# The new paths start at B0's flops and ports with none of the hold cells
# that B0's own paths got, so a spare buffer (or an inverter pair) goes in
# front of each register input that holds less than the margin, nearest
# first, a round at a time with the wires extracted again, until every path
# holds it or no spare is left within reach. Nothing else changes.

source $::env(FLOW_DIR)/common.tcl
set mode $::env(MODE)

load_design $::env(STAGE_IN)
set ::clock_tree_built 1
load_constraints $mode
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_layer-$max_layer -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set net_prefix eco_b1_hold_${mode}_
source $flow_dir/plumbago_b1/spare_gates.tcl
set eco_log [open $build/reports/7_hold_${mode}_spares.txt w]

set delays 0
for {set round 1} {$round <= $hold_rounds} {incr round} {
  # Extraction reaches the timer through a SPEF
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/7_hold_${mode}.spef
  read_spef $build/7_hold_${mode}.spef
  set short {}
  set short_pins {}
  foreach corner $corners {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $hold_margin \
                    -group_path_count 1000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      set slack [get_property $path slack]
      set name [get_full_name $pin]
      if {![dict exists $short $name] || $slack < [dict get $short $name]} {
        dict set short $name $slack
        dict set short_pins $name $pin
      }
    }
  }
  puts "hold $mode round $round: [dict size $short] register inputs below $hold_margin ps"
  if {[dict size $short] == 0} {
    break
  }
  global_route -start_incremental
  dict for {name slack} $short {
    set iterm [sta::sta_to_db_pin [dict get $short_pins $name]]
    if {$iterm eq "NULL" || $iterm eq ""} {
      error "hold: $name is not a register input of the database"
    }
    puts $eco_log [format "round %d %s %.1f" $round $name $slack]
    set count [expr {min(3, int(ceil(($hold_margin - $slack) / $buffer_delay)))}]
    for {set step 0} {$step < $count} {incr step} {
      delay_before $iterm [centre [$iterm getInst]]
      incr delays
    }
  }
  route_touched $build/reports/7_hold_${mode}_drc.rpt
}
close $eco_log
puts "hold $mode: $delays delays in [expr {min($round, $hold_rounds)}] rounds"
if {[dict size $short]} {
  puts "hold $mode: [dict size $short] register inputs still below $hold_margin ps"
}

# The last session gives the final stage, its checks and parasitics
set stage_out $::env(STAGE_OUT)
if {$stage_out ne "7_final"} {
  save_stage $stage_out
} else {
  check_placement -report_file_name $build/reports/7_final_placement.rpt
  detailed_route -check_only -output_drc $build/reports/7_final_drc.rpt
  set wiring_faults [check_wiring]
  save_stage 7_final
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/7_final.spef
  source $flow_dir/layout_checks.tcl
}
