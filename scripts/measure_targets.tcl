# Floorplan, cell and clock targets that sign-off does not judge, for one level and stage

source $::env(FLOW_DIR)/common.tcl

set stage $::env(STAGE)
set out_dir $::env(CHECKS_BUILD)
file mkdir $out_dir
# The stage's database, or a DEF given in TARGETS_DEF
set layout $build/$stage.odb
if {[info exists ::env(TARGETS_DEF)] && $::env(TARGETS_DEF) ne ""} {
  set layout $::env(TARGETS_DEF)
}
if {![file exists $layout]} {
  puts "TARGETS FAIL $level: $layout is missing"
  exit 1
}
if {[file extension $layout] eq ".def"} {
  read_def $layout
} else {
  read_db $layout
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set figures {}
set misses {}

proc figure {name value {format %s}} {
  global figures
  set text [format $format $value]
  lappend figures "FIGURE $name $text"
  puts "FIGURE $name $text"
}

proc miss {message} {
  global misses
  lappend misses $message
}

proc area_of {master} {
  global dbu
  expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}
}

proc box_um {box} {
  global dbu
  list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]
}

# Cells, macros and thresholds. Spare cells (revision B) are counted apart
# from the function's, but in the SLVT share.
set spare_levels {lane_b0 plumbago_b0 plumbago_b1 plumbago8}
set cell_count 0
set slvt_count 0
set cell_area 0.0
set spare_count 0
set spare_flops 0
set spare_area 0.0
set macro_area 0.0
set macros {}
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    if {[$master getName] eq "lane"} {
      lappend blocks $inst
    } else {
      lappend macros $inst
      set macro_area [expr {$macro_area + [area_of $master]}]
    }
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt_count
  }
  if {[string match spare_* [$inst getName]]} {
    incr spare_count
    if {[string match SDFH* $name]} {
      incr spare_flops
    }
    set spare_area [expr {$spare_area + [area_of $master]}]
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + [area_of $master]}]
}
set placed_count [expr {$cell_count + $spare_count}]
figure ${level}_cells $cell_count
figure ${level}_macros [llength $macros]
figure ${level}_slvt_pct [expr {$placed_count ? 100.0 * $slvt_count / $placed_count : 0}] %.1f
if {$cell_count == 0} {
  miss "no placed cells in $layout"
}
if {$level in $spare_levels} {
  figure ${level}_spare_cells $spare_count
  figure ${level}_spare_flops $spare_flops
  figure ${level}_spare_pct [expr {$cell_count ? 100.0 * $spare_count / $cell_count : 0}] %.2f
  figure ${level}_slvt_cells $slvt_count
  if {$spare_count == 0} {
    miss "spares: no spare_* cells in $layout"
  }
}

# B1's change takes spares off their ties: a spare gate or flop counts as used
# once one of its inputs is on another net
if {$level eq "plumbago_b1"} {
  set used 0
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [string match spare_*_tie* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] ni {CLK SE SI}
          && ($net eq "NULL" || ![string match spare_*_low [$net getName]])} {
        incr used
        break
      }
    }
  }
  figure plumbago_b1_spares_used $used
}

# Outline
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set aspect [expr {$die_width / $die_height}]
figure ${level}_die_um [format "%.2f x %.2f" $die_width $die_height]
figure ${level}_aspect $aspect %.3f

# Pin edges
proc pin_edge {bterm} {
  global die_x0 die_y0 die_x1 die_y1
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    return none
  }
  lassign [box_um [[lindex $pins 0] getBBox]] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set gaps [list [expr {$die_y1 - $y}] north [expr {$y - $die_y0}] south [expr {$die_x1 - $x}] east [expr {$x - $die_x0}] west]
  lindex [lsort -real -stride 2 -index 0 $gaps] 1
}

proc pin_x {bterm} {
  lassign [box_um [[lindex [$bterm getBPins] 0] getBBox]] x0 y0 x1 y1
  expr {($x0 + $x1) / 2}
}

# Each group: name, port patterns, edge, and the span along that edge in um
proc check_pin_group {group patterns edge low high} {
  global block level
  set total 0
  set placed 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set hit 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set hit 1
      }
    }
    if {!$hit} continue
    incr total
    set side [pin_edge $bterm]
    if {$side eq $edge} {
      if {$edge in {north south}} {
        set along [pin_x $bterm]
      } else {
        lassign [box_um [[lindex [$bterm getBPins] 0] getBBox]] x0 y0 x1 y1
        set along [expr {($y0 + $y1) / 2}]
      }
      if {$along >= $low - 0.01 && $along <= $high + 0.01} {
        incr placed
      }
    }
  }
  figure ${level}_pins_${group} "$placed/$total $edge"
  if {$total == 0} {
    miss "pins: no port matches group $group"
  } elseif {$placed != $total} {
    miss "pins: [expr {$total - $placed}] of $total $group pins are off the $edge edge span [format %.1f-%.1f $low $high]"
  }
}

if {$level in {lane lane_fast lane_b0}} {
  # Utilization of the lane core, fillers and taps left out
  set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
  if {$core_area <= 0} {
    set core_area [expr {$die_width * $die_height}]
  }
  set utilization [expr {100.0 * ($cell_area + $spare_area + $macro_area) / $core_area}]
  figure lane_utilization_pct $utilization %.1f
  if {$level in $spare_levels} {
    figure lane_utilization_no_spares_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}] %.1f
  }
  if {$utilization > 100.0 * $place_density} {
    miss [format "lane utilization %.1f%% is above the placement density of %.0f%%" $utilization [expr {100.0 * $place_density}]]
  }
  if {[llength $macros] != 14} {
    miss "lane holds [llength $macros] macros, not 14"
  }

  # Pin edges: the north edge only, the input link west of the output link
  set third [expr {$die_width / 3.0}]
  check_pin_group input {in_*} north $die_x0 [expr {$die_x0 + 1.4 * $third}]
  check_pin_group middle {clk rst_n scan_*} north [expr {$die_x0 + 1.4 * $third}] [expr {$die_x0 + 1.6 * $third}]
  check_pin_group output {out_* status_*} north [expr {$die_x0 + 1.6 * $third}] $die_x1
} else {
  # Lanes and the channels between the lanes of a row
  set rows {}
  foreach lane $blocks {
    lassign [box_um [$lane getBBox]] x0 y0 x1 y1
    dict lappend rows [format %.2f $y0] [list $x0 $x1 $y1]
  }
  figure plumbago_lanes [llength $blocks]
  set widest 0.0
  set narrowest 1e9
  dict for {y spans} $rows {
    set spans [lsort -real -index 0 $spans]
    for {set k 1} {$k < [llength $spans]} {incr k} {
      set gap [expr {[lindex $spans $k 0] - [lindex $spans [expr {$k - 1}] 1]}]
      set widest [expr {max($widest, $gap)}]
      set narrowest [expr {min($narrowest, $gap)}]
    }
  }
  if {$narrowest > $widest} {
    miss "channels: no two lanes share a row"
  } else {
    figure plumbago_channel_min_um $narrowest %.2f
    figure plumbago_channel_max_um $widest %.2f
    if {$widest > 12.0} {
      miss [format "channels: %.2f um between lanes, above 12 um" $widest]
    }
    if {$narrowest < 0.0} {
      miss [format "channels: lanes overlap by %.2f um" [expr {-$narrowest}]]
    }
  }
  if {abs($aspect - 2.0) > 0.2} {
    miss [format "aspect ratio %.3f is not within 10%% of 2:1" $aspect]
  }

  # With every lane place taken, the logic channel is the one channel between
  # lanes that has rows, and every other channel is plain
  set north_count 0
  set south_count 0
  foreach lane $blocks {
    lassign [box_um [$lane getBBox]] x0 y0 x1 y1
    if {$y0 < ($die_y0 + $die_y1) / 2} {
      incr south_count
    } else {
      incr north_count
    }
  }
  set full_rows [expr {$south_count > 1 && $south_count == $north_count}]
  set logic_box {}
  if {$full_rows} {
    set with_rows {}
    dict for {y spans} $rows {
      set spans [lsort -real -index 0 $spans]
      set row_name [expr {$y < ($die_y0 + $die_y1) / 2 ? "south" : "north"}]
      for {set k 1} {$k < [llength $spans]} {incr k} {
        set cx0 [lindex $spans [expr {$k - 1}] 1]
        set cx1 [lindex $spans $k 0]
        set cy0 $y
        set cy1 [expr {min([lindex $spans [expr {$k - 1}] 2], [lindex $spans $k 2])}]
        set count 0
        foreach row [$block getRows] {
          lassign [box_um [$row getBBox]] x0 y0 x1 y1
          if {$x1 > $cx0 + 0.01 && $x0 < $cx1 - 0.01 && $y1 > $cy0 + 0.01 && $y0 < $cy1 - 0.01} {
            incr count
          }
        }
        if {$count} {
          lappend with_rows [list "$row_name [expr {$k - 1}]" $cx0 $cy0 $cx1 $cy1]
        }
      }
    }
    set channel_count [expr {$south_count + $north_count - 2}]
    if {[llength $with_rows] == 1} {
      lassign [lindex $with_rows 0] name cx0 cy0 cx1 cy1
      set logic_box [list $cx0 $cy0 $cx1 $cy1]
      figure ${level}_logic_channel [format "%s, %.2f um wide" $name [expr {$cx1 - $cx0}]]
      figure ${level}_plain_channels [expr {$channel_count - 1}]
      if {$cx1 - $cx0 > 12.0} {
        miss [format "channels: the logic channel %s is %.2f um wide, above 12 um" $name [expr {$cx1 - $cx0}]]
      }
    } elseif {[llength $with_rows] == 0} {
      miss "channels: every lane place is taken and no channel has rows, so there is no logic channel"
    } else {
      miss "channels: [llength $with_rows] channels have rows ([join [lmap channel $with_rows {lindex $channel 0}] {, }]), where only the logic channel may"
    }
  }

  # Utilization of the spine: the top's cells over its rows, which stand in
  # the spine alone (and the output pocket of a level that has one). The
  # logic channel's cells and rows are counted apart.
  if {$level in $spare_levels} {
    set row_area 0.0
    set channel_row_area 0.0
    foreach row [$block getRows] {
      lassign [box_um [$row getBBox]] x0 y0 x1 y1
      set area [expr {($x1 - $x0) * ($y1 - $y0)}]
      if {[llength $logic_box] && $x0 >= [lindex $logic_box 0] - 0.01 && $x1 <= [lindex $logic_box 2] + 0.01
          && $y0 >= [lindex $logic_box 1] - 0.01 && $y1 <= [lindex $logic_box 3] + 0.01} {
        set channel_row_area [expr {$channel_row_area + $area}]
      } else {
        set row_area [expr {$row_area + $area}]
      }
    }
    set spine_cell_area $cell_area
    set spine_spare_area $spare_area
    if {[llength $logic_box]} {
      lassign $logic_box cx0 cy0 cx1 cy1
      set channel_cell_area 0.0
      set channel_spare_area 0.0
      foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
        if {$x < $cx0 || $x > $cx1 || $y < $cy0 || $y > $cy1} continue
        if {[string match spare_* [$inst getName]]} {
          set channel_spare_area [expr {$channel_spare_area + [area_of $master]}]
        } else {
          set channel_cell_area [expr {$channel_cell_area + [area_of $master]}]
        }
      }
      set spine_cell_area [expr {$cell_area - $channel_cell_area}]
      set spine_spare_area [expr {$spare_area - $channel_spare_area}]
      if {$channel_row_area <= 0} {
        miss "channels: the logic channel has no rows"
      } else {
        # The channel gets no limit, since the fence packs the output buffer on
        # purpose and the placement density is a target for the whole core
        figure ${level}_logic_channel_utilization_pct [expr {100.0 * ($channel_cell_area + $channel_spare_area) / $channel_row_area}] %.1f
        figure ${level}_logic_channel_cells_um2 [format "%.1f on %.1f of rows" [expr {$channel_cell_area + $channel_spare_area}] $channel_row_area]
      }
    }
    if {$row_area <= 0} {
      miss "spine: no rows"
    } else {
      set utilization [expr {100.0 * ($spine_cell_area + $spine_spare_area) / $row_area}]
      figure ${level}_spine_utilization_pct $utilization %.1f
      figure ${level}_spine_utilization_no_spares_pct [expr {100.0 * $spine_cell_area / $row_area}] %.1f
      if {$utilization > 100.0 * $place_density} {
        miss [format "spine utilization %.1f%% is above the placement density of %.0f%%" $utilization [expr {100.0 * $place_density}]]
      }
    }
  }

  # Pin edges: input stream above the west lane, clocks in the middle
  set west_lane_x1 $die_x0
  foreach lane $blocks {
    lassign [box_um [$lane getBBox]] x0 y0 x1 y1
    if {$x0 < $die_x0 + $die_margin + 1.0} {
      set west_lane_x1 [expr {max($west_lane_x1, $x1)}]
    }
  }
  set middle [expr {($die_x0 + $die_x1) / 2}]
  set lane_width [expr {$west_lane_x1 - $die_x0 - $die_margin}]
  if {$level eq "plumbago_eco"} {
    # ECO revision: the stream on the west edge at the spine's height, in the
    # base's order, and every other pin as the base has it
    set spine_low $die_y0
    set spine_high $die_y1
    foreach lane $blocks {
      lassign [box_um [$lane getBBox]] x0 y0 x1 y1
      if {$y0 < ($die_y0 + $die_y1) / 2} {
        set spine_low [expr {max($spine_low, $y1)}]
      } else {
        set spine_high [expr {min($spine_high, $y0)}]
      }
    }
    check_pin_group stream_in {s_axis_*} west $spine_low $spine_high
    source [file join [file dirname [info script]] eco_pins.tcl]
    set eco_def [expr {[file extension $layout] eq ".def" ? $layout : "$build/$stage.def"}]
    foreach fault [eco_pin_faults $eco_def $::env(BASE_BUILD)/7_final.def $stream_pattern $stream_pin_count $spine_low $spine_high $dbu] {
      miss $fault
    }
  } else {
    check_pin_group stream_in {s_axis_*} north $die_x0 $west_lane_x1
  }
  check_pin_group clocks {clk axil_clk} north [expr {$middle - 2}] [expr {$middle + 2}]
  # The output stream lies within 12 um of the south row's channel beside an
  # empty lane place, or with every place taken, of the logic channel's centre
  set south_x1 $die_x0
  foreach lane $blocks {
    lassign [box_um [$lane getBBox]] x0 y0 x1 y1
    if {$y0 < ($die_y0 + $die_y1) / 2} {
      set south_x1 [expr {max($south_x1, $x1)}]
    }
  }
  set output_x ""
  if {$south_x1 < $die_x1 - $die_margin - $lane_width / 2} {
    set output_x [expr {$south_x1 + 3.0}]
  } elseif {[llength $logic_box]} {
    set output_x [expr {([lindex $logic_box 0] + [lindex $logic_box 2]) / 2}]
  }
  if {$output_x ne ""} {
    check_pin_group stream_out {m_axis_*} south [expr {$output_x - 12.0}] [expr {$output_x + 12.0}]
  } else {
    miss "pins: no logic channel for the output stream to stand beside"
  }
  check_pin_group register_bus {s_axil_* irq} east $die_y0 $die_y1
  check_pin_group scan_reset {scan_* rst_n axil_rst_n} east $die_y0 $die_y1

  # Faster top, revision B and the eight-lane derivative: the base top's
  # outline and every signal pin with the same layer, shape and place, read
  # from the DEF files. The derivative's four more scan chains have new pins.
  if {$level in {plumbago_fast plumbago_b0 plumbago_b1 plumbago8}} {
    source [file join [file dirname [info script]] eco_pins.tcl]
    set layout_def [expr {[file extension $layout] eq ".def" ? $layout : "$build/$stage.def"}]
    set base_def [file join [file dirname $build] plumbago 2_floorplan.def]
    set areas {}
    foreach file [list $layout_def $base_def] {
      if {![file exists $file]} {
        miss "outline: $file is missing"
        continue
      }
      set channel [open $file]
      if {[regexp {\nDIEAREA ([^;]*);} [read $channel] -> area]} {
        lappend areas [string trim $area]
      } else {
        miss "outline: $file has no DIEAREA"
      }
      close $channel
    }
    if {[llength $areas] == 2 && [lindex $areas 0] ne [lindex $areas 1]} {
      miss "outline: die area [lindex $areas 0], where the base top has [lindex $areas 1]"
    }

    set new_pins {}
    if {$level eq "plumbago8"} {
      foreach index {28 29 30 31} {
        lappend new_pins "scan_in\[$index\]" "scan_out\[$index\]"
      }
    }
    if {[catch {list [dict size [def_pins $base_def]] [same_pin_faults $layout_def $base_def $new_pins]} result]} {
      miss "pins: $result"
    } else {
      lassign $result base_count pin_faults
      foreach fault $pin_faults {
        miss $fault
      }
      figure ${level}_pins_as_base "[expr {$base_count - [llength $pin_faults]}]/$base_count"
    }

    # New scan pins on the east edge, among the base's pins there
    if {[llength $new_pins]} {
      set east_low $die_y1
      set east_high $die_y0
      foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $new_pins || [pin_edge $bterm] ne "east"} continue
        lassign [box_um [[lindex [$bterm getBPins] 0] getBBox]] x0 y0 x1 y1
        set east_low [expr {min($east_low, ($y0 + $y1) / 2)}]
        set east_high [expr {max($east_high, ($y0 + $y1) / 2)}]
      }
      set placed 0
      foreach name $new_pins {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || [pin_edge $bterm] ne "east"} {
          miss "pins: new scan pin $name is not on the east edge"
          continue
        }
        lassign [box_um [[lindex [$bterm getBPins] 0] getBBox]] x0 y0 x1 y1
        set y [expr {($y0 + $y1) / 2}]
        if {$y < $east_low || $y > $east_high} {
          miss [format "pins: new scan pin %s at y = %.2f um is off the east-edge pins (y = %.2f to %.2f um)" $name $y $east_low $east_high]
          continue
        }
        incr placed
      }
      figure ${level}_pins_new "$placed/[llength $new_pins] east"
    }
  }

  # Whole design, with the lane counts from its own run of this check
  set lane_level [dict get {plumbago lane plumbago_eco lane plumbago_fast lane_fast plumbago_b0 lane_b0 plumbago_b1 lane_b0 plumbago8 lane_b0} $level]
  set lane_report $out_dir/targets_$lane_level.rpt
  if {![file exists $lane_report]} {
    miss "the lane figures ($lane_report) are missing: run the lane first"
  } else {
    set channel [open $lane_report]
    set lane_text [read $channel]
    close $channel
    if {![regexp "FIGURE ${lane_level}_cells (\\d+)" $lane_text -> lane_cells]
        || ![regexp "FIGURE ${lane_level}_macros (\\d+)" $lane_text -> lane_macros]
        || ![regexp "FIGURE ${lane_level}_slvt_pct (\[\\d.\]+)" $lane_text -> lane_slvt]} {
      miss "the lane figures in $lane_report can't be read"
    } else {
      set lanes [llength $blocks]
      set all_cells [expr {$cell_count + $lanes * $lane_cells}]
      set all_macros [expr {[llength $macros] + $lanes * $lane_macros}]
      set all_slvt [expr {($slvt_count + $lanes * $lane_cells * $lane_slvt / 100.0) / $all_cells * 100.0}]
      figure all_levels_cells $all_cells
      # Spares stay out of the cell estimate, and the SLVT share counts them
      if {$level in $spare_levels} {
        if {![regexp "FIGURE ${lane_level}_spare_cells (\\d+)" $lane_text -> lane_spares]
            || ![regexp "FIGURE ${lane_level}_slvt_cells (\\d+)" $lane_text -> lane_slvt_cells]} {
          miss "the lane's spare figures in $lane_report can't be read"
        } else {
          set all_spares [expr {$spare_count + $lanes * $lane_spares}]
          set all_slvt [expr {100.0 * ($slvt_count + $lanes * $lane_slvt_cells) / ($all_cells + $all_spares)}]
          figure all_levels_spare_cells $all_spares
          figure all_levels_spare_pct [expr {100.0 * $all_spares / $all_cells}] %.2f
        }
      }
      figure all_levels_macros $all_macros
      figure all_levels_slvt_pct $all_slvt %.1f
      # About 320,000 cells is taken as within 10%. The macro count follows the
      # lane count (112 at eight lanes, 14 a lane), which may be 5 to 8. The
      # eight-lane derivative was planned at about 393,000 function cells and
      # 8,800 spares, each taken as within 10%.
      figure lanes $lanes
      set cell_target [expr {$level eq "plumbago8" ? 393000 : 320000}]
      if {abs($all_cells - $cell_target) > 0.1 * $cell_target} {
        miss "cells: $all_cells placed in all levels, not within 10% of $cell_target"
      }
      if {$lanes < 5 || $lanes > 8} {
        miss "lanes: $lanes, outside 5 to 8"
      }
      if {$level eq "plumbago8"} {
        if {$lanes != 8} {
          miss "lanes: $lanes, where the derivative has 8"
        }
        if {[info exists all_spares] && abs($all_spares - 8800) > 880} {
          miss "spares: $all_spares in all levels, not within 10% of 8800"
        }
      }
      if {$all_macros != 14 * $lanes} {
        miss "macros: $all_macros in all levels, not 14 for each of $lanes lanes"
      }
      if {$all_slvt > 32.0} {
        miss [format "SLVT: %.1f%% of all cells, above 32%%" $all_slvt]
      }
    }
  }
}
if {$slvt_count > 0.32 * $placed_count} {
  miss [format "SLVT: %.1f%% of the $level cells, above 32%%" [expr {100.0 * $slvt_count / $placed_count}]]
}

# Clock latency and skew, once a tree is built
set buffers [llength [get_cells -quiet clkbuf_*]]
if {$buffers == 0} {
  puts "TARGETS $level: no clock tree at $stage, latency and skew not measured"
} else {
  set ::clock_tree_built 1
  load_constraints func
  # A bad input may add constraints of its own
  if {[info exists ::env(TARGETS_SDC)] && $::env(TARGETS_SDC) ne ""} {
    read_sdc $::env(TARGETS_SDC)
  }
  set_propagated_clock [all_clocks]
  if {[file exists $build/$stage.spef]} {
    read_spef $build/$stage.spef
  } else {
    puts "TARGETS $level: no $stage.spef, clock wires estimated from the placement"
    estimate_parasitics -placement
  }

  proc latency_of {pins} {
    set low 1e9
    set high -1e9
    set sum 0.0
    set count 0
    foreach pin $pins {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || $arrival eq "INF" || abs($arrival) > 1e6} continue
      set low [expr {min($low, $arrival)}]
      set high [expr {max($high, $arrival)}]
      set sum [expr {$sum + $arrival}]
      incr count
    }
    if {$count == 0} {
      return {}
    }
    list $low $high [expr {$sum / $count}] $count
  }

  # Register clock pins of each clock, lanes left out. Registers behind the
  # register bus clock mux are listed under both clocks, so each register is
  # kept under the clock with the fewest registers, which is the one that
  # reaches it in func.
  set clock_pins {}
  foreach clock [all_clocks] {
    set registers [get_cells -quiet -filter "ref_name != lane" [all_registers -clock $clock -edge_triggered]]
    dict set clock_pins [get_name $clock] [get_pins -quiet -of_objects $registers -filter "is_clock"]
  }
  set owner {}
  foreach name [lsort -command {apply {{a b} {
      expr {[llength [dict get $::clock_pins $a]] - [llength [dict get $::clock_pins $b]]}}}} [dict keys $clock_pins]] {
    foreach pin [dict get $clock_pins $name] {
      set key [get_full_name $pin]
      if {![dict exists $owner $key]} {
        dict set owner $key $name
      }
    }
  }
  proc pins_of {name {pattern *}} {
    global clock_pins owner
    set kept {}
    foreach pin [dict get $clock_pins $name] {
      set key [get_full_name $pin]
      if {[dict get $owner $key] eq $name && [string match $pattern $key]} {
        lappend kept $pin
      }
    }
    return $kept
  }

  foreach name [dict keys $clock_pins] {
    set latency [latency_of [pins_of $name]]
    if {![llength $latency]} {
      miss "clock $name reaches no register clock pin"
      continue
    }
    lassign $latency low high mean count
    figure ${level}_${name}_insertion_ps [format "%.1f %.1f %.1f" $low $mean $high]
    figure ${level}_${name}_skew_ps [expr {$high - $low}] %.1f
  }

  if {[llength $blocks]} {
    set lane_pins {}
    foreach lane $blocks {
      foreach pin [get_pins -quiet -of_objects [get_cells -quiet [$lane getName]]] {
        if {[get_property $pin lib_pin_name] eq "clk"} {
          lappend lane_pins $pin
        }
      }
    }
    set latency [latency_of $lane_pins]
    if {[llength $latency]} {
      lassign $latency low high mean count
      figure plumbago_lane_clock_pins_ps [format "%.1f %.1f %.1f" $low $mean $high]
    }
  }

  if {$level in {lane lane_fast lane_b0}} {
    # The nine 128x64 banks on one leaf
    set banks [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == fakeregfile_128x64" *] -filter "is_clock"]
    set latency [latency_of $banks]
    if {[llength $latency]} {
      lassign $latency low high mean count
      figure lane_bank_clock_spread_ps [expr {$high - $low}] %.1f
      if {$high - $low > 20.0} {
        miss [format "clock: the 128x64 banks' clock arrivals spread over %.1f ps, above 20 ps" [expr {$high - $low}]]
      }
    } else {
      miss "clock: no arrival at the 128x64 banks"
    }
  } else {
    # ECO revision: the stream's budget outside the block, read back from the
    # timer, since sign-off's limit entry for these ports is the base's
    if {$level eq "plumbago_eco"} {
      set report $out_dir/targets_${level}_stream.rpt
      set budgets {}
      foreach port [get_ports {s_axis_*}] {
        set name [get_full_name $port]
        if {[get_property $port direction] eq "input"} {
          report_checks -from $port -path_delay max -digits 3 > $report
          set pattern {(-?[\d.]+)\s+-?[\d.]+\s+[v^]\s+input external delay}
        } else {
          report_checks -to $port -path_delay max -digits 3 > $report
          set pattern {(-?[\d.]+)\s+-?[\d.]+\s+output external delay}
        }
        set channel [open $report]
        set text [read $channel]
        close $channel
        if {![regexp $pattern $text -> delay]} {
          miss "budget: no external delay on the path of $name"
          continue
        }
        lappend budgets [expr {abs($delay)}]

        # The least delay outside must be no more than 0, as in the base
        if {[get_property $port direction] eq "input"} {
          report_checks -from $port -path_delay min -digits 1 > $report
        } else {
          report_checks -to $port -path_delay min -digits 1 > $report
        }
        set channel [open $report]
        set text [read $channel]
        close $channel
        if {![regexp $pattern $text -> least_delay]} {
          miss "budget: no external delay on the hold path of $name"
        } elseif {abs($least_delay) > 0.05} {
          miss [format "budget: %s has %.1f ps of least delay outside the block, not 0" $name [expr {abs($least_delay)}]]
        }
      }
      if {[llength $budgets]} {
        set least [tcl::mathfunc::min {*}$budgets]
        figure plumbago_eco_stream_budget_ps [format "%.2f (%d ports)" $least [llength $budgets]]
        if {$least < $stream_budget} {
          miss [format "budget: the input stream's ports have %.2f ps outside the block, under %.2f" $least $stream_budget]
        }
      }
    }

    # Both trees at the register file
    set core [latency_of [pins_of core_clk u_register_file*]]
    set axil [latency_of [pins_of axil_clk u_register_file*]]
    if {[llength $core] && [llength $axil]} {
      set offset [expr {[lindex $axil 2] - [lindex $core 2]}]
      figure plumbago_register_file_tree_offset_ps $offset %.1f
      if {abs($offset) > 30.0} {
        miss [format "clock: axil_clk is %.1f ps off the core tree at the register file, above 30 ps" $offset]
      }
    } else {
      miss "clock: the register file has no registers on both clocks"
    }
  }
}

set channel [open $out_dir/targets_$level.rpt w]
puts $channel [join $figures \n]
close $channel

foreach message $misses {
  puts "TARGETS MISS $level: $message"
}
if {[llength $misses]} {
  puts "TARGETS FAIL $level $stage: [llength $misses] targets missed"
  exit 1
}
puts "TARGETS PASS $level $stage"
exit 0
