# ECO revision of the top: the input stream's pins on the west edge

source $::env(FLOW_DIR)/common.tcl
set base $::env(BASE_BUILD)

read_db $base/7_final.odb
set ::clock_tree_built 1
load_constraints func
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_layer-$max_layer -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL* ICGx*DC*}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Start figures, from the base's parasitics
read_spef $base/7_final.spef
report_stage 7_base func

# Filler goes first, so that the port buffers find room at the spine's west
# end. Every other cell of the base stays where it is: the clock tree's cells
# and the lanes are fixed for good, and the rest is unlocked again once the
# moved cells are legal.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
file delete -force $build/reports/6_route_congestion.rpt
global_route -start_incremental -congestion_report_file $build/reports/6_route_congestion.rpt

# Stream pins in the base's order along the north edge, from west to east,
# which becomes south to north on the west edge, centred on the spine
set stream_pins {}
foreach term [$block getBTerms] {
  if {[string match $stream_pattern [$term getName]]} {
    lappend stream_pins [list [[$term getBBox] xCenter] [$term getName]]
  }
}
set stream_pins [lmap entry [lsort -integer -index 0 $stream_pins] {lindex $entry 1}]
if {[llength $stream_pins] != $stream_pin_count} {
  error "ECO: found [llength $stream_pins] stream pins, expected $stream_pin_count"
}

set lane_height [expr {[[[ord::get_db] findMaster $block_master] getHeight] / double($dbu)}]
set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]
set spine_middle [expr {$die_height / 2.0}]
set first_y [expr {$spine_middle - ($stream_pin_count - 1) * $stream_pin_pitch / 2.0}]
puts [format "ECO: %d stream pins on %s from y %.3f to %.3f um, spine %.2f to %.2f um" \
  $stream_pin_count $stream_pin_layer $first_y [expr {$first_y + ($stream_pin_count - 1) * $stream_pin_pitch}] \
  [expr {$die_margin + $lane_height}] [expr {$die_height - $die_margin - $lane_height}]]

set touched_nets {}
set index 0
foreach name $stream_pins {
  set y [expr {$first_y + $index * $stream_pin_pitch}]
  place_pin -pin_name $name -layer $stream_pin_layer -location [list 0 $y] -force_to_die_boundary
  incr index

  # The port's one buffer goes beside its new pin
  set net [[$block findBTerm $name] getNet]
  lappend touched_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set x [expr {round(($die_margin + $port_buffer_offset) * $dbu)}]
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {round($y * $dbu)}]
    foreach other [$inst getITerms] {
      set other_net [$other getNet]
      if {$other_net ne "NULL" && ![$other_net isSpecial]} {
        lappend touched_nets $other_net
      }
    }
  }
}

detailed_placement

# Each port buffer must end beside its pin
foreach name $stream_pins {
  set term [$block findBTerm $name]
  set pin_y [expr {[[$term getBBox] yCenter] / double($dbu)}]
  foreach iterm [[$term getNet] getITerms] {
    set box [[$iterm getInst] getBBox]
    set distance [expr {abs([$box xMin] / double($dbu) - $die_margin) + abs([$box yCenter] / double($dbu) - $pin_y)}]
    if {$distance > $port_buffer_reach} {
      error [format "ECO: the buffer of %s stands %.1f um from its pin" $name $distance]
    }
  }
}

foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement

# New wires for every net whose pins moved
foreach net [lsort -unique $touched_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
  -output_drc $build/reports/7_eco_drc.rpt -droute_end_iter 64

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage 7_eco_routed func

# Repair of the paths that the move made late, on extracted wires. Registers
# and clock nets are kept out of it, since a resized flop changes its clock
# net's load and wires.
set_dont_touch [all_registers]
set_dont_touch [get_cells -quiet clkbuf_*]
set_dont_touch [get_nets -quiet -of_objects [get_pins -of_objects [all_registers] -filter "is_clock"]]
run_hook eco

# Filler, then the supply pins of every new cell
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL}
global_connect
check_placement -report_file_name $build/reports/7_final_placement.rpt
detailed_route -check_only -output_drc $build/reports/7_final_drc.rpt
set wiring_faults [check_wiring]

save_stage 7_final
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_final.spef

source $flow_dir/layout_checks.tcl
