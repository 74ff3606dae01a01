# Eight-lane derivative, at the end of the floorplan: the one logic channel
# and the output buffer's fence.
#
# The taps cut the rows with the lane macro's own halo, so every channel
# between two lanes of a row still has rows. The logic channel
# (logic_channel) keeps its rows and taps; in every other channel both are
# taken out again, so that it stays plain. The output buffer (the skid
# buffer's flops, output_buffer_flops, and the logic between them and the
# m_axis ports) is then fenced in the logic channel's lowest
# output_fence_height um. The fence is exclusive. The placement joins the
# m_axis port buffers to it, and the resizer's new cells for its members join
# it too; clock buffers join no group and stand in the rows above it.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Lanes by row, west to east
set die [$block getDieArea]
set die_middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set lane_rows {north {} south {}}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $block_master} continue
  set box [$inst getBBox]
  set row [expr {[$box yMin] > $die_middle_y ? "north" : "south"}]
  dict lappend lane_rows $row [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Channels: name, x0, y0, x1, y1 (database units), between neighbouring lanes
set channels {}
dict for {row boxes} $lane_rows {
  set boxes [lsort -integer -index 0 $boxes]
  for {set i 1} {$i < [llength $boxes]} {incr i} {
    lassign [lindex $boxes [expr {$i - 1}]] wx0 wy0 wx1 wy1
    lassign [lindex $boxes $i] ex0 ey0 ex1 ey1
    lappend channels [list "$row [expr {$i - 1}]" $wx1 [expr {max($wy0, $ey0)}] $ex0 [expr {min($wy1, $ey1)}]]
  }
}
if {[llength $channels] != 6} {
  error "channels: found [llength $channels] channels between lanes, not 6"
}

proc channels_inside {box x0 y0 x1 y1} {
  expr {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1}
}

set logic_box {}
foreach channel $channels {
  lassign $channel name x0 y0 x1 y1
  if {$name eq $logic_channel} {
    set logic_box [list $x0 $y0 $x1 $y1]
    continue
  }
  set rows 0
  foreach row [$block getRows] {
    if {[channels_inside [$row getBBox] $x0 $y0 $x1 $y1]} {
      odb::dbRow_destroy $row
      incr rows
    }
  }
  set taps 0
  foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]] && [channels_inside [$inst getBBox] $x0 $y0 $x1 $y1]} {
      odb::dbInst_destroy $inst
      incr taps
    }
  }
  puts [format "channels: %s, %.2f um wide, plain (%d rows and %d tap cells taken out)" \
    $name [expr {($x1 - $x0) / double($dbu)}] $rows $taps]
}
if {$logic_box eq ""} {
  error "channels: no channel $logic_channel"
}

# The logic channel keeps its rows in its lowest logic_channel_height um. With
# rows along its whole length, global placement spread 1,277 cells of the
# merger above it down the channel.
lassign $logic_box x0 y0 x1 y1
set rows_top [expr {$y0 + round($logic_channel_height * $dbu)}]
set row_left $x1
set row_right $x0
set row_count 0
set taken_out 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {![channels_inside $box $x0 $y0 $x1 $y1]} continue
  if {[$box yMax] > $rows_top} {
    odb::dbRow_destroy $row
    incr taken_out
    continue
  }
  set row_left [expr {min($row_left, [$box xMin])}]
  set row_right [expr {max($row_right, [$box xMax])}]
  incr row_count
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[string match TAPCELL* [[$inst getMaster] getName]] && [channels_inside $box $x0 $y0 $x1 $y1] && [$box yMax] > $rows_top} {
    odb::dbInst_destroy $inst
  }
}
if {$row_count == 0} {
  error "channels: the logic channel $logic_channel has no rows"
}
puts [format "channels: %s, %.2f um wide, logic channel with %d rows from x = %.3f to %.3f um" \
  $logic_channel [expr {($x1 - $x0) / double($dbu)}] $row_count [expr {$row_left / double($dbu)}] [expr {$row_right / double($dbu)}]]

# The output buffer: the skid buffer's flops and the logic between them and
# the stream's output ports, or behind m_axis_tready up to the next flops
set members {}
foreach inst [$block getInsts] {
  if {[string match $output_buffer_flops [$inst getName]]} {
    dict set members [$inst getName] $inst
  }
}
set flop_count [dict size $members]
if {$flop_count == 0} {
  error "channels: no flop matches $output_buffer_flops"
}
proc channels_cone {net direction} {
  global members
  set next {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [dict exists $members [$inst getName]]} continue
    if {($direction eq "in" && [$iterm isOutputSignal]) || ($direction eq "out" && [$iterm isInputSignal])} {
      dict set members [$inst getName] $inst
      foreach other [$inst getITerms] {
        set other_net [$other getNet]
        if {$other_net eq "NULL" || [$other_net getSigType] ne "SIGNAL"} continue
        if {($direction eq "in" && [$other isInputSignal]) || ($direction eq "out" && [$other isOutputSignal])} {
          lappend next $other_net
        }
      }
    }
  }
  foreach other_net $next {
    channels_cone $other_net $direction
  }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  if {[string match m_axis_t* $name] && $name ne "m_axis_tready"} {
    channels_cone $net in
  } elseif {$name eq "m_axis_tready"} {
    channels_cone $net out
  }
}
# The gates that load the skid buffer's flops (the enable muxes) drive only
# these flops, and join them. Left out, 127 of them stood in the rows above
# the fence, each flop's output crossed the fence's top twice, and detailed
# routing stalled there at 17 violations.
set flop_loaders 0
dict for {name inst} $members {
  if {![[$inst getMaster] isSequential]} continue
  set d_pin [$inst findITerm D]
  if {$d_pin eq "NULL" || [$d_pin getNet] eq "NULL"} continue
  foreach iterm [[$d_pin getNet] getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[[$driver getMaster] isSequential] || [dict exists $members [$driver getName]]} continue
    set only_members 1
    foreach out [$driver getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
      foreach load [[$out getNet] getITerms] {
        if {[$load isInputSignal] && ![dict exists $members [[$load getInst] getName]]} {
          set only_members 0
        }
      }
    }
    if {$only_members} {
      dict set members [$driver getName] $driver
      incr flop_loaders
    }
  }
}

# The ready's cone and the flops that it loads (the read pointer and the
# count) take the fence's lowest rows, beside the m_axis_tready pin, in a
# region of their own. Placed freely inside the fence, the count stood at its
# top, and the ready was the level's worst path: +12.9 ps at SS in the top
# alone, and -8.7 ps in flat timing.
set ready {}
proc channels_ready {net} {
  global ready members
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[dict exists $ready $name] || ![dict exists $members $name]} continue
    dict set ready $name $inst
    if {[[$inst getMaster] isSequential]} continue
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        channels_ready [$out getNet]
      }
    }
  }
}
channels_ready [[$block findBTerm m_axis_tready] getNet]

proc channels_area {cells} {
  global dbu
  set area 0.0
  dict for {name inst} $cells {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  }
  return $area
}
set area [channels_area $members]
set ready_area [channels_area $ready]

set ready_top [expr {$y0 + round($output_ready_height * $dbu)}]
set fence_top [expr {$y0 + round($output_fence_height * $dbu)}]
set region [odb::dbRegion_create $block output_ready]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $row_left $y0 $row_right $ready_top
set ready_group [odb::dbGroup_create $region output_ready]
set region [odb::dbRegion_create $block output_buffer]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $row_left $ready_top $row_right $fence_top
set group [odb::dbGroup_create $region output_buffer]
dict for {name inst} $members {
  if {[dict exists $ready $name]} {
    $ready_group addInst $inst
  } else {
    $group addInst $inst
  }
}
set ready_rows_area [expr {($row_right - $row_left) * double($ready_top - $y0) / ($dbu * $dbu)}]
puts [format "channels: the ready's cone of %d cells (%d flops), %.1f um2, in the lowest %.2f um (%.0f%%)" \
  [dict size $ready] [llength [lmap inst [dict values $ready] {expr {[[$inst getMaster] isSequential] ? 1 : [continue]}}]] \
  $ready_area $output_ready_height [expr {100.0 * $ready_area / $ready_rows_area}]]
if {$ready_area > 0.6 * $ready_rows_area} {
  error "channels: the ready's cone fills more than 60% of its rows"
}
# The rows above the fence are kept for the clock, hold and repair buffers
# of the later stages, under a soft blockage that keeps global placement's
# logic out
set blockage [odb::dbBlockage_create $block $row_left $fence_top $row_right $rows_top]
$blockage setSoft

set fence_area [expr {($row_right - $row_left) * double($fence_top - $y0) / ($dbu * $dbu)}]
puts [format "channels: output buffer of %d cells (%d flops, %d gates loading them), %.1f um2, fenced in %.2f x %.2f um (%.1f um2, %.0f%%)" \
  [dict size $members] $flop_count $flop_loaders $area [expr {($row_right - $row_left) / double($dbu)}] $output_fence_height \
  $fence_area [expr {100.0 * $area / $fence_area}]]
