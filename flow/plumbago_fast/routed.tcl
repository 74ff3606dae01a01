# ECO on the routed top: the cone of m_axis_tready
#
# That input reaches the 75 output buffer registers with about 140 ps left at
# SS once the clock tree's variation is taken, and needs about 56 ps at FF for
# hold, so only about 20 ps separate the two. The port buffer comes out of the
# tree stage small, and the hold repairs pad the cone on estimated wires and
# in two rounds. Here the port buffer is sized up, every hold cell in the cone
# comes out, and the repair on extracted wires puts back only what hold needs.

set ready_port [get_ports m_axis_tready]
set port_net [get_nets -of_objects $ready_port]
set port_buffer [get_cells -of_objects [get_pins -of_objects $port_net -filter "direction == input"]]
if {[llength $port_buffer] != 1} {
  error "ready cone: m_axis_tready drives [llength $port_buffer] cells, not one port buffer"
}

# Hold cells of the cone, up to the registers
set cone {}
set hold_cells {}
set frontier [list [get_full_name $port_buffer]]
while {[llength $frontier]} {
  set next {}
  foreach name $frontier {
    set cell [get_cells $name]
    if {[get_property [get_lib_cells -of_objects $cell] is_sequential]} {
      continue
    }
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
      foreach load [get_pins -quiet -of_objects [get_nets -of_objects $out] -filter "direction == input"] {
        set load_cell [get_full_name [get_cells -of_objects $load]]
        if {[dict exists $cone $load_cell]} {
          continue
        }
        dict set cone $load_cell 1
        lappend next $load_cell
        if {[string match hold* $load_cell]} {
          lappend hold_cells $load_cell
        }
      }
    }
  }
  set frontier $next
}
puts "ready cone: [dict size $cone] cells, [llength $hold_cells] hold cells: $hold_cells"

global_route -start_incremental
replace_cell $port_buffer BUFx12f_ASAP7_75t_SL
if {[llength $hold_cells]} {
  remove_buffers {*}$hold_cells
}
detailed_placement

# Nets of the cone lose their wires, so that the router routes them again
foreach name [dict keys $cone] {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set port_wire [[[ord::get_db_block] findNet [get_full_name $port_net]] getWire]
if {$port_wire ne "NULL"} {
  odb::dbWire_destroy $port_wire
}
global_route -end_incremental
detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
  -output_drc $build/reports/6_route_eco_drc.rpt -droute_end_iter 64

# Hold back on extracted wires, and setup with 5 ps in hand
run_hook routed_margin

# The repair leaves the registers whose short path comes through the ready's
# inverted branch (RSZ-0064), since their long path, through the other input
# of the same gate, has no setup to give. A delay cell goes on that branch's
# load pin alone, one a round, until hold holds the margin at FF: 6 ps here,
# since sign-off reads these registers' hold 2 to 3 ps below this flow (with
# a 3 ps margin, out_data[27] came out +0.5 ps at sign-off), and whatever a
# level that sources this script sets as ready_hold_margin. The cell
# takes about 30 ps at SS, so a load pin whose own setup at SS, through that
# pin, is below 35 ps keeps its hold as it is; that bound also covers a long
# path that runs through the same pin. Extraction in this session annotates
# one corner, so each round reads the extracted parasitics back for both
# corners, as sign-off times them.
set hold_margin [expr {[info exists ready_hold_margin] ? $ready_hold_margin : 6.0}]
set delay_cell BUFx2_ASAP7_75t_L
set delay_cell_setup 35.0
set inserted 0
for {set round 0} {$round < 4} {incr round} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/6_route_eco.spef
  foreach corner $corners {
    read_spef -corner $corner $build/6_route_eco.spef
  }
  set load_pins {}
  foreach path [find_timing_paths -path_delay min -corner ff -from $ready_port -group_path_count 500 \
      -endpoint_path_count 1 -slack_max $hold_margin] {
    set pins [lmap point [get_property $path points] {get_full_name [get_property $point pin]}]
    set load_pin [lindex $pins end-2]
    set endpoint [lindex $pins end]
    set through [lindex [find_timing_paths -path_delay max -corner ss -through [get_pins $load_pin]] 0]
    if {[get_property $through slack] < $delay_cell_setup} {
      puts [format "ready cone: %s has %.1f ps of hold, and %.1f ps of setup through %s" $endpoint \
        [get_property $path slack] [get_property $through slack] $load_pin]
      continue
    }
    lappend load_pins $load_pin
  }
  if {![llength $load_pins]} {
    break
  }
  global_route -start_incremental
  foreach load_pin [lsort -unique $load_pins] {
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $load_pin] \
      -buffer_name ready_hold$inserted -net_name ready_hold_net$inserted
    incr inserted
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
    -output_drc $build/reports/6_route_eco_drc.rpt -droute_end_iter 64
}
puts "ready cone: $inserted delay cells on the inverted branch"

# Registers of the cone still short of the margin, where no delay cell fits:
# the scan flop's other drive strengths and thresholds move its hold time,
# setup time and clock-to-output by several ps, and not all the same way
# (out_data[10] of the faster top, SDFHx1 L to SDFHx2 SL: +2.5 ps of hold at
# FF and +3.3 ps of setup at SS, on the parasitics of the routed database).
# Each register takes the variant with the largest least slack over its own
# checks and the paths that it launches: hold at FF less the margin, setup at
# SS less the repair's 5 ps, on parasitics extracted after the last delay
# cell. The router then mends the moved pins.
set setup_margin 5.0
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_route_eco.spef
foreach corner $corners {
  read_spef -corner $corner $build/6_route_eco.spef
}
proc flop_score {cell hold_margin setup_margin} {
  set score 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == input && !is_register_clock"] {
    foreach {delay corner margin} [list min ff $hold_margin max ss $setup_margin] {
      set path [lindex [find_timing_paths -path_delay $delay -corner $corner -to $pin] 0]
      if {$path ne ""} {
        set score [expr {min($score, [get_property $path slack] - $margin)}]
      }
    }
  }
  foreach {delay corner margin} [list min ff $hold_margin max ss $setup_margin] {
    set path [lindex [find_timing_paths -path_delay $delay -corner $corner -from $cell] 0]
    if {$path ne ""} {
      set score [expr {min($score, [get_property $path slack] - $margin)}]
    }
  }
  return $score
}
set flop_variants [lsort -unique [lmap lib_cell [get_lib_cells {SDFHx*_ASAP7_75t_L SDFHx*_ASAP7_75t_SL}] {get_name $lib_cell}]]
set short [find_timing_paths -path_delay min -corner ff -from $ready_port -group_path_count 500 \
  -endpoint_path_count 1 -slack_max $hold_margin]
set seen {}
set swapped 0
global_route -start_incremental
foreach path $short {
  set cell [get_cells -of_objects [get_property $path endpoint]]
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {[dict exists $seen $name] || $master ni $flop_variants} {
    continue
  }
  dict set seen $name 1
  set best $master
  set best_score [flop_score $cell $hold_margin $setup_margin]
  set first_score $best_score
  foreach variant $flop_variants {
    if {$variant eq $master} {
      continue
    }
    replace_cell $cell $variant
    set score [flop_score $cell $hold_margin $setup_margin]
    if {$score > $best_score + 0.1} {
      set best $variant
      set best_score $score
    }
  }
  replace_cell $cell $best
  if {$best ne $master} {
    incr swapped
  }
  puts [format "ready cone: %s %s -> %s, least slack over the margins %.1f -> %.1f ps" $name $master $best \
    $first_score $best_score]
}
if {$swapped} {
  detailed_placement
}
global_route -end_incremental
if {$swapped} {
  detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
    -output_drc $build/reports/6_route_eco_drc.rpt -droute_end_iter 64
}
puts "ready cone: $swapped registers take another flop variant"
