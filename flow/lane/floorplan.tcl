# Lane outline, memories and pins
#
# The outline follows the pointer banks. Two stacks of four banks face each
# other across the chase logic, so the lane is one stack tall plus a band for
# the port registers under the north pin edge. The input side (input buffer,
# symbol tables, decoder) lies west of the stacks and the output side (block
# store, counts, drain, output buffer) east of them, under their halves of
# the pin edge. The width is fixed, and the cell area must fit it at the
# target utilization.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$db getLibs] 0] findSite asap7sc7p5t]
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]

# Memories by master and role
proc memories_of {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found]
}

set pointer_banks [memories_of fakeregfile_128x64 *pointer_bank*]
set counts_bank [memories_of fakeregfile_128x64 *counts_bank*]
set input_buffer [memories_of fakeregfile_64x64 *input_buffer*]
set output_buffer [memories_of fakeregfile_64x64 *output_buffer*]
set block_stores [memories_of fakeram_256x64 *]
set table_store [memories_of fakeram_256x128 *]
if {[llength $pointer_banks] != 8 || [llength $counts_bank] != 1 || [llength $block_stores] != 2
    || [llength $table_store] != 1 || [llength $input_buffer] != 1 || [llength $output_buffer] != 1} {
  error "lane floorplan: expected 8 pointer banks, a counts bank, 2 block stores, a table store and 2 link buffers"
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}
lassign [size_of [lindex $pointer_banks 0]] bank_width bank_height
lassign [size_of $table_store] table_width table_height
lassign [size_of [lindex $block_stores 0]] store_width store_height
lassign [size_of $input_buffer] buffer_width buffer_height

# Area, counting each flop as its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  }
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline
set stack_height [expr {4 * $bank_height}]
set core_height [expr {ceil(($stack_height + $macro_halo + $north_band) / $row_height) * $row_height}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set needed_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
set core_width [expr {$lane_width - 2 * $core_margin}]
if {$needed_width > $core_width + 0.001} {
  error "lane floorplan: the cells need a core $needed_width um wide at $utilization, above the outline's $core_width um"
}

# A memory's pins sit on one M4 edge. The pin edges of the stacks and the
# block store are moved to the middle between two M5 straps, because a strap
# along a pin edge left hundreds of spacing faults at the router. The columns
# on the core's edges stay flush with it.
proc clear_of_straps {edge_x} {
  global core_margin strap_offset strap_pitch site_width
  set phase [expr {fmod($edge_x - $core_margin - $strap_offset, $strap_pitch)}]
  set shift [expr {fmod(1.5 * $strap_pitch - $phase, $strap_pitch)}]
  if {$shift > $strap_pitch / 2} {
    set shift [expr {$shift - $strap_pitch}]
  }
  return [expr {round($shift / $site_width) * $site_width}]
}

set macro_columns [expr {$table_width + 2 * $bank_width + $store_width + $buffer_width}]
set logic_width [expr {$core_width - $macro_columns - 6 * $macro_halo}]
if {$logic_width < 40} {
  error "lane floorplan: $core_width um leaves only $logic_width um between the memory columns"
}
puts [format "lane core %.2f x %.2f um, cells %.0f um2, macros %.0f um2" $core_width $core_height $cell_area $macro_area]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Column positions, west to east
set front_width [expr {0.42 * $logic_width}]
set chase_width [expr {0.25 * $logic_width}]
set west_edge $core_margin
set south_edge $core_margin
set north_edge [expr {$core_margin + $core_height}]
set east_edge [expr {$core_margin + $core_width}]
set west_stack_x [expr {$west_edge + $table_width + 2 * $macro_halo + $front_width}]
set west_stack_x [expr {$west_stack_x + [clear_of_straps [expr {$west_stack_x + $bank_width}]]}]
set east_stack_x [expr {$west_stack_x + $bank_width + 2 * $macro_halo + $chase_width}]
set east_stack_x [expr {$east_stack_x + [clear_of_straps $east_stack_x]}]
set store_x [expr {$east_stack_x + $bank_width}]
set store_x [expr {$store_x + [clear_of_straps [expr {$store_x + $store_width}]]}]
set buffer_top [expr {$north_edge - $north_band}]
set east_column_x [expr {$east_edge - $buffer_width}]

# A memory's pins are 24 nm squares on its edge on M4, reached by a short M4
# stub and a via up to M5 just outside the memory. That via needs an M5 track
# 18 nm outside the pin edge. Nearer, its M4 landing crowds the memory's own
# supply bars (hundreds of spacing faults with the pin centred on a track);
# on the edge itself, as for the mirrored west stack at a site position, the
# router stacked the vias of neighbouring pins on one track (cut spacing and
# end-of-line faults). Every memory is therefore moved up and right, by less
# than a pitch, to put an M5 track there and its pin centres on M4 tracks.
set pin_clearance 0.018

proc track_shift {layer_name axis position} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
  lassign [expr {$axis eq "x" ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}] origin count step
  return [expr {($origin - $position) % $step}]
}

proc place_on_tracks {inst orient x y} {
  global pin_clearance
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [$inst getMaster]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
      break
    }
  }
  set clearance [expr {round($pin_clearance * $dbu)}]
  if {$orient in {MY R180}} {
    set via_x [expr {[$master getWidth] - [$shape xMin] + $clearance}]
  } else {
    set via_x [expr {[$shape xMin] - $clearance}]
  }
  set pin_y [expr {([$shape yMin] + [$shape yMax]) / 2}]
  if {$orient in {MX R180}} {
    set pin_y [expr {[$master getHeight] - $pin_y}]
  }
  set x_dbu [expr {round($x * $dbu)}]
  set y_dbu [expr {round($y * $dbu)}]
  set dx [track_shift M5 x [expr {$x_dbu + $via_x}]]
  set dy [track_shift M4 y [expr {$y_dbu + $pin_y}]]

  # Stay inside the core: take the track on the other side where needed
  set core [$block getCoreArea]
  set tech [[ord::get_db] getTech]
  set pitch_x [lindex [[$block findTrackGrid [$tech findLayer M5]] getGridPatternX 0] 2]
  set pitch_y [lindex [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] 2]
  if {$x_dbu + $dx + [$master getWidth] > [$core xMax]} { incr dx -$pitch_x }
  if {$y_dbu + $dy + [$master getHeight] > [$core yMax]} { incr dy -$pitch_y }
  place_macro -macro_name [$inst getName] -orientation $orient -exact \
    -location [list [expr {double($x_dbu + $dx) / $dbu}] [expr {double($y_dbu + $dy) / $dbu}]]
}

# Input side: pins face east into the decoder
place_on_tracks $input_buffer MY $west_edge [expr {$buffer_top - $buffer_height}]
place_on_tracks $table_store MY $west_edge $south_edge

# Pointer banks: banks 0 to 3 west, 4 to 7 east, both pin edges toward the chase logic
foreach bank $pointer_banks index {0 1 2 3 4 5 6 7} {
  set row [expr {$index % 4}]
  set y [expr {$south_edge + $row * $bank_height}]
  if {$index < 4} {
    place_on_tracks $bank MY $west_stack_x $y
  } else {
    place_on_tracks $bank R0 $east_stack_x $y
  }
}

# Block store against the east stack, pins east toward the middle logic. The
# two halves stand one halo apart: abutting, the M4 stub of the upper one's
# first pin ran into the lower one's obstruction at their common corner.
foreach store $block_stores index {0 1} {
  place_on_tracks $store MY $store_x [expr {$south_edge + $index * ($store_height + $macro_halo)}]
}

# Output side: pins face west into the drain and counting logic
place_on_tracks $output_buffer R0 $east_column_x [expr {$buffer_top - $buffer_height}]
place_on_tracks $counts_bank R0 $east_column_x [expr {$buffer_top - $buffer_height - $macro_halo - $bank_height}]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Pins: north edge, input link on the west half, output link and status on the
# east half, clock, reset and scan in the middle
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set third [expr {$die_width / 3.0}]
set input_pins [get_ports {in_*}]
set middle_pins [get_ports {clk rst_n scan_*}]
set output_pins [get_ports {out_* status_*}]
set_io_pin_constraint -pin_names $input_pins -region top:0-[expr {1.4 * $third}]
set_io_pin_constraint -pin_names $middle_pins -region top:[expr {1.4 * $third}]-[expr {1.6 * $third}]
set_io_pin_constraint -pin_names $output_pins -region top:[expr {1.6 * $third}]-$die_width

# Pins as released, so that every top keeps its routes to them
source $flow_dir/copy_pins.tcl
