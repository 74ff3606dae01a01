# Top outline, lanes and pins
#
# The lanes stand in two rows, one column for every two lanes, with plain
# channels between the lanes of a row. The north row is mirrored about the x
# axis, so that every lane's pin edge faces the spine between the rows, which
# holds all the top's logic. The channels get no rows, so they stay plain. The spine's height follows from the top's cell
# area, and the outline must come out about twice as wide as it is tall. The
# spine logic is not fenced: the pins and the lanes' pin edges draw the input
# path west, the merger to the middle and the register file east.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$db getLibs] 0] findSite asap7sc7p5t]
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]

# Lanes by master, in index order
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $block_master} {
    regexp {\[(\d+)\\?\]} [$inst getName] -> index
    lappend lanes [list $index $inst]
  }
}
set lanes [lmap entry [lsort -integer -index 0 $lanes] {lindex $entry 1}]
set lane_count [llength $lanes]
if {$lane_count < 2} {
  error "top floorplan: found $lane_count instances of $block_master"
}
set columns [expr {($lane_count + 1) / 2}]
set lane_master [[lindex $lanes 0] getMaster]
set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]

# Cell area, counting each flop as its scan twin
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}

# Outline
set row_width [expr {$columns * $lane_width + ($columns - 1) * $lane_channel}]
set die_width [expr {2 * $die_margin + ceil($row_width / $site_width) * $site_width}]
set spine_height [expr {ceil($cell_area / $spine_utilization / $row_width / $row_height) * $row_height}]
set die_height [expr {2 * $die_margin + ceil((2 * $lane_height + $spine_height) / $row_height) * $row_height}]
# A level that keeps another level's outline gives its die height (um)
if {[info exists keep_die_height]} {
  set die_height $keep_die_height
}
set spine_height [expr {$die_height - 2 * $lane_height - 2 * $die_margin}]
set aspect [expr {$die_width / $die_height}]
puts [format "top die %.2f x %.2f um (aspect %.2f), spine %.2f um, %d lanes of %.2f x %.2f um, cells %.0f um2" \
  $die_width $die_height $aspect $spine_height $lane_count $lane_width $lane_height $cell_area]
if {abs($aspect - $aspect_target) > $aspect_tolerance * $aspect_target} {
  error "top floorplan: aspect ratio $aspect is not within [expr {100 * $aspect_tolerance}]% of $aspect_target"
}

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin $die_margin [expr {$die_width - $die_margin}] [expr {$die_height - $die_margin}]]
source $platform/openRoad/make_tracks.tcl

# Lanes: lane i in column i % columns, the first half in the north row
set south_y $die_margin
set north_y [expr {$die_height - $die_margin - $lane_height}]
set index 0
foreach lane $lanes {
  set column [expr {$index % $columns}]
  set x [expr {$die_margin + $column * ($lane_width + $lane_channel)}]
  if {$index < $columns} {
    place_macro -macro_name [$lane getName] -location [list $x $north_y] -orientation MX
  } else {
    place_macro -macro_name [$lane getName] -location [list $x $south_y] -orientation R0
  }
  $lane setPlacementStatus FIRM
  incr index
}

# A south-row place that no lane takes (seven lanes in four columns) gets no
# rows, so it holds no cells and the top's logic stays in the spine as planned
# (a level may keep a pocket of rows in the first such place's south-west
# corner, beside the output stream's pins: output_pocket, width and height in um)
set block [ord::get_db_block]
for {set column [expr {$lane_count - $columns}]} {$column < $columns} {incr column} {
  set slot_left [expr {round(($die_margin + $column * ($lane_width + $lane_channel)) * $dbu)}]
  set slot_right [expr {$slot_left + round($lane_width * $dbu)}]
  set slot_top [expr {round(($south_y + $lane_height) * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > $slot_top || [$box xMax] <= $slot_left || [$box xMin] >= $slot_right} {
      continue
    }
    set site [$row getSite]
    set step [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set left [$box xMin]
    set right [$box xMax]
    set y [$box yMin]
    set keep_right $slot_left
    if {[info exists output_pocket] && $column == $lane_count - $columns
        && [$box yMax] <= round(($south_y + [lindex $output_pocket 1]) * $dbu)} {
      set keep_right [expr {$slot_left + round([lindex $output_pocket 0] * $dbu)}]
    }
    odb::dbRow_destroy $row
    if {$keep_right > $left} {
      odb::dbRow_create $block ${name}_west $site $left $y $orient HORIZONTAL [expr {($keep_right - $left) / $step}] $step
    }
    if {$right > $slot_right} {
      set start [expr {$left + (($slot_right - $left + $step - 1) / $step) * $step}]
      odb::dbRow_create $block ${name}_east $site $start $y $orient HORIZONTAL [expr {($right - $start) / $step}] $step
    }
  }
}

# Pins: the input stream above the west lane, the clocks at the middle of the
# north edge, the output stream at the middle of the south edge, and the
# register bus, interrupt, scan and resets on the east edge beside the spine.
set middle [expr {$die_width / 2.0}]
set spine_low [expr {$south_y + $lane_height}]
set spine_high $north_y
set_io_pin_constraint -pin_names [get_ports {s_axis_*}] \
  -region top:$die_margin-[expr {$die_margin + $lane_width}]
set_io_pin_constraint -pin_names [get_ports {clk axil_clk}] \
  -region top:[expr {$middle - 2}]-[expr {$middle + 2}]
# The output stream's pins stand under the one south-row channel that has
# rows down to the edge, beside the empty lane place, where the skid buffer
# is placed. Spread over the middle lane's width, the pins went under that
# lane, 80 um from the skid buffer, and its outputs missed by 40 ps. With
# every lane place taken, no channel has rows unless the level names one as
# its logic channel (logic_channel: the row and the channel's index from the
# west), and the pins stand under that one, where the same place leaves them.
if {$lane_count < 2 * $columns} {
  set output_x [expr {$die_margin + ($lane_count - $columns) * ($lane_width + $lane_channel) - $lane_channel / 2}]
} elseif {[info exists logic_channel] && [lindex $logic_channel 0] eq "south"} {
  set output_x [expr {$die_margin + ([lindex $logic_channel 1] + 1) * ($lane_width + $lane_channel) - $lane_channel / 2}]
} else {
  error "top floorplan: every lane place is taken, and no south-row logic channel is named for the output stream"
}
set_io_pin_constraint -pin_names [get_ports {m_axis_*}] \
  -region bottom:[expr {$output_x - $output_pin_span / 2}]-[expr {$output_x + $output_pin_span / 2}]
set_io_pin_constraint -pin_names [get_ports {s_axil_* irq scan_* rst_n axil_rst_n}] \
  -region right:[expr {$spine_low - 2 * $die_margin}]-[expr {$spine_high + 2 * $die_margin}]
