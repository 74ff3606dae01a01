# Floorplan check of one level: run in openroad with the flow's environment
# (LEVEL, DESIGN, FLOW_DIR, LEVEL_BUILD, PLATFORM_DIR, BLOCK_LEFS), STAGE
# naming the saved stage and CHECK_DEF optionally naming another DEF.
# Exits with 1 on the first summary that lists a miss.

source $::env(FLOW_DIR)/common.tcl

set stage $::env(STAGE)
set def_file $build/$stage.def
if {[info exists ::env(CHECK_DEF)]} {
  set def_file $::env(CHECK_DEF)
}
read_def $def_file

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / $dbu}]
set die_y0 [expr {[$die yMin] / $dbu}]
set die_x1 [expr {[$die xMax] / $dbu}]
set die_y1 [expr {[$die yMax] / $dbu}]
set misses {}
set passes 0

proc expect {condition message} {
  global misses passes
  if {[uplevel 1 [list expr $condition]]} {
    incr passes
  } else {
    lappend misses $message
  }
}

proc box_of {inst} {
  set box [$inst getBBox]
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]
}

proc pin_center {bterm} {
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc pin_side {bterm} {
  global die_x0 die_y0 die_x1 die_y1
  lassign [pin_center $bterm] x y
  set gaps [list [expr {$die_y1 - $y}] north [expr {$y - $die_y0}] south [expr {$die_x1 - $x}] east [expr {$x - $die_x0}] west]
  set best [lsort -real -stride 2 -index 0 $gaps]
  return [lindex $best 1]
}

# Macros and their pin edges (every macro pin sits on the master's west edge)
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

proc pin_edge {inst} {
  switch [$inst getOrient] {
    R0 - MX { return west }
    MY - R180 { return east }
    default { return other }
  }
}

# Routing layers
set top_layer [lindex [split $max_layer -] end]
set top_layers {lane M6 lane_fast M6 lane_b0 M6 plumbago M7 plumbago_eco M7 plumbago_fast M7 plumbago_b0 M7 plumbago_b1 M7 plumbago8 M7}
expect {$top_layer eq [dict get $top_layers $level]} "routing: top layer is $top_layer"

# Scan: every scan flop's SI is driven, and every scan output port has a driver
set open_inputs 0
set scan_flops 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL" || ([llength [$net getBTerms]] == 0 && [$net getFirstOutput] eq "NULL")} {
      incr open_inputs
    }
  }
}
set undriven_outputs 0
foreach bterm [$block getBTerms] {
  if {[string match "${scan_out_port}*" [$bterm getName]]} {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      incr undriven_outputs
    }
  }
}
if {$stage ne "2_floorplan" && $stage ne "3_pdn"} {
  expect {$scan_flops > 0 && $open_inputs == 0} "scan: $open_inputs of $scan_flops scan flops have an open scan input"
  expect {$undriven_outputs == 0} "scan: $undriven_outputs scan outputs are not driven"
}

# Keep-outs: no cell within the halo of a macro
set intruders 0
if {$stage ne "2_floorplan" && $stage ne "3_pdn"} {
  lassign $row_halo halo_x halo_y
  foreach macro $macros {
    lassign [box_of $macro] mx0 my0 mx1 my1
    foreach inst $cells {
      lassign [box_of $inst] x0 y0 x1 y1
      if {$x1 > $mx0 - $halo_x + 0.01 && $x0 < $mx1 + $halo_x - 0.01 && $y1 > $my0 - $halo_y + 0.01 && $y0 < $my1 + $halo_y - 0.01} {
        if {![string match TAPCELL* [[$inst getMaster] getName]]} {
          incr intruders
        }
      }
    }
  }
  expect {$intruders == 0} "keep-out: $intruders cells within the macro halo"
}

if {$level in {lane lane_fast lane_b0}} {
  # Utilization at the start, cells, taps and macros over the core
  if {$stage eq "2_floorplan" || $stage eq "3_pdn"} {
    set area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
    set utilization [expr {$area / $core_area}]
    expect {abs($utilization - 0.62) <= 0.015} [format "utilization: %.1f%% at the start, not 62%%" [expr {100 * $utilization}]]
  }

  # Pins: all on the north edge, the input link west of the status and output link
  set middle [expr {($die_x0 + $die_x1) / 2.0}]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    lassign [pin_center $bterm] x y
    expect {[pin_side $bterm] eq "north"} "pins: $name is on the [pin_side $bterm] edge"
    if {[string match in_* $name]} {
      expect {$x < $middle} "pins: input $name lies in the east half"
    } elseif {[string match out_* $name] || [string match status_* $name]} {
      expect {$x > $middle} "pins: output $name lies in the west half"
    }
  }

  # Pointer banks: two stacks of four whose pin edges face each other
  set banks [lmap inst $macros {expr {[string match *pointer_bank* [$inst getName]] ? $inst : [continue]}}]
  expect {[llength $banks] == 8} "macros: [llength $banks] pointer banks"
  set centers [lmap bank $banks {lassign [box_of $bank] x0 y0 x1 y1; expr {($x0 + $x1) / 2}}]
  set stack_middle [expr {([tcl::mathfunc::min {*}$centers] + [tcl::mathfunc::max {*}$centers]) / 2}]
  foreach bank $banks center $centers {
    set wanted [expr {$center < $stack_middle ? "east" : "west"}]
    expect {[pin_edge $bank] eq $wanted} "macros: [$bank getName] has its pins to the [pin_edge $bank], not toward the chase logic"
  }
  set west_count [llength [lmap c $centers {expr {$c < $stack_middle ? 1 : [continue]}}]]
  expect {$west_count == 4} "macros: $west_count pointer banks in the west stack"

  # Every macro's pin edge faces open core, not the die edge or another macro
  foreach macro $macros {
    lassign [box_of $macro] x0 y0 x1 y1
    set edge [pin_edge $macro]
    set probe [expr {$edge eq "west" ? $x0 - 1.0 : $x1 + 1.0}]
    set blocked [expr {$probe < $die_x0 || $probe > $die_x1}]
    foreach other $macros {
      if {$other eq $macro} continue
      lassign [box_of $other] ox0 oy0 ox1 oy1
      if {$probe > $ox0 && $probe < $ox1 && $y1 > $oy0 + 0.5 && $y0 < $oy1 - 0.5} {
        set blocked 1
      }
    }
    expect {$edge ne "other" && !$blocked} "macros: pin edge of [$macro getName] ($edge) is blocked"
  }
} else {
  # Outline about twice as wide as tall
  set aspect [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
  expect {abs($aspect - 2.0) <= 0.2} [format "outline: aspect ratio %.2f" $aspect]

  # Lanes: two rows, the north one mirrored about the x axis, narrow channels
  set lanes [lmap inst $macros {expr {[[$inst getMaster] getName] eq $block_master ? $inst : [continue]}}]
  expect {[llength $lanes] >= 5 && [llength $lanes] <= 8} "lanes: [llength $lanes] instances of $block_master"
  set die_middle_y [expr {($die_y0 + $die_y1) / 2.0}]
  set rows {north {} south {}}
  foreach lane $lanes {
    lassign [box_of $lane] x0 y0 x1 y1
    set row [expr {$y0 > $die_middle_y ? "north" : "south"}]
    dict lappend rows $row [list $x0 $x1 $y0 $y1]
    set wanted [expr {$row eq "north" ? "MX" : "R0"}]
    expect {[$lane getOrient] eq $wanted} "lanes: [$lane getName] in the $row row is [$lane getOrient]"
  }
  dict for {row spans} $rows {
    set spans [lsort -real -index 0 $spans]
    for {set i 1} {$i < [llength $spans]} {incr i} {
      set channel [expr {[lindex $spans $i 0] - [lindex $spans [expr {$i - 1}] 1]}]
      expect {$channel >= 0 && $channel <= 12.0} [format "lanes: channel of %.2f um in the %s row" $channel $row]
    }
  }

  # Pins by group
  set west_lane [lindex [lsort -real -index 0 [dict get $rows north]] 0]
  set middle [expr {($die_x0 + $die_x1) / 2.0}]

  # Output stream: within 12 um of the south row's channel beside an empty
  # lane place, or with every place taken, of the logic channel's centre
  set north_spans [lsort -real -index 0 [dict get $rows north]]
  set south_spans [lsort -real -index 0 [dict get $rows south]]
  set output_x ""
  set logic_channel_box {}
  if {[llength $south_spans] < [llength $north_spans] && [llength $north_spans] > 1} {
    set channel [expr {[lindex $north_spans 1 0] - [lindex $north_spans 0 1]}]
    set output_x [expr {[lindex $south_spans end 1] + $channel / 2.0}]
  } else {
    # With every lane place taken, the one channel with rows is the logic
    # channel and every other channel stays plain
    set channels {}
    foreach row {north south} {
      set spans [lsort -real -index 0 [dict get $rows $row]]
      for {set i 1} {$i < [llength $spans]} {incr i} {
        lassign [lindex $spans [expr {$i - 1}]] -> west_x1 west_y0 west_y1
        lassign [lindex $spans $i] east_x0 -> east_y0 east_y1
        lappend channels [list "$row [expr {$i - 1}]" $west_x1 [expr {max($west_y0, $east_y0)}] $east_x0 [expr {min($west_y1, $east_y1)}]]
      }
    }
    set with_rows {}
    foreach channel $channels {
      lassign $channel name cx0 cy0 cx1 cy1
      set row_count 0
      set row_box [list $cx1 $cy1 $cx0 $cy0]
      foreach row [$block getRows] {
        set box [$row getBBox]
        set x0 [expr {[$box xMin] / $dbu}]
        set y0 [expr {[$box yMin] / $dbu}]
        set x1 [expr {[$box xMax] / $dbu}]
        set y1 [expr {[$box yMax] / $dbu}]
        if {$x1 <= $cx0 + 0.01 || $x0 >= $cx1 - 0.01 || $y1 <= $cy0 + 0.01 || $y0 >= $cy1 - 0.01} continue
        incr row_count
        lassign $row_box rx0 ry0 rx1 ry1
        set row_box [list [expr {min($rx0, $x0)}] [expr {min($ry0, $y0)}] [expr {max($rx1, $x1)}] [expr {max($ry1, $y1)}]]
      }
      if {$row_count > 0} {
        lappend with_rows [list $name $cx0 $cy0 $cx1 $cy1 $row_count {*}$row_box]
      }
    }
    if {[llength $with_rows] == 0} {
      expect 0 "channels: no channel has rows, so none is a logic channel for the output stream"
    } else {
      set names [join [lmap channel $with_rows {lindex $channel 0}] ", "]
      expect {[llength $with_rows] == 1} "channels: [llength $with_rows] channels have rows ($names), where only the logic channel may"
    }
    if {[llength $with_rows] == 1} {
      lassign [lindex $with_rows 0] name cx0 cy0 cx1 cy1 row_count rx0 ry0 rx1 ry1
      set logic_channel_box [list $cx0 $cy0 $cx1 $cy1]
      set output_x [expr {($cx0 + $cx1) / 2.0}]
      puts [format "channels: %s is the logic channel, %.2f um wide, %d rows from x = %.3f to %.3f and y = %.2f to %.2f um, %d channels plain" \
        $name [expr {$cx1 - $cx0}] $row_count $rx0 $rx1 $ry0 $ry1 [expr {[llength $channels] - 1}]]
      expect {[string match "south *" $name]} "channels: the logic channel $name is not in the south row, beside the output stream's edge"
      expect {$cx1 - $cx0 <= 12.0} [format "channels: the logic channel %s is %.2f um wide, above 12 um" $name [expr {$cx1 - $cx0}]]
      expect {$rx0 >= $cx0 - 0.01 && $rx1 <= $cx1 + 0.01} [format "channels: the rows of %s reach from x = %.3f to %.3f um, outside the channel" $name $rx0 $rx1]
      # Rows higher up would draw the merger's cells down the channel
      expect {abs($ry0 - $cy0) <= 0.01 && $ry1 - $cy0 <= 40.01} [format "channels: the rows of %s stand from y = %.2f to %.2f um, not in its lowest 40 um" $name $ry0 $ry1]
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    lassign [pin_center $bterm] x y
    set side [pin_side $bterm]
    if {[string match s_axis_* $name]} {
      if {$level ne "plumbago_eco"} {
        expect {$side eq "north" && $x >= [lindex $west_lane 0] && $x <= [lindex $west_lane 1]} "pins: $name is not above the west lane"
      }
    } elseif {$name in {clk axil_clk}} {
      expect {$side eq "north" && abs($x - $middle) <= 10.0} "pins: $name is not at the middle of the north edge"
    } elseif {[string match m_axis_* $name]} {
      if {$output_x ne ""} {
        expect {$side eq "south" && abs($x - $output_x) <= 12.0} "pins: $name is not beside the output channel on the south edge"
      }
    } else {
      expect {$side eq "east"} "pins: $name is on the $side edge"
    }
  }
}

# ECO revision: the stream pins on the west edge at the spine's height in the
# base's order, every other pin as the base has it
if {$level eq "plumbago_eco"} {
  source [file join [file dirname [info script]] eco_pins.tcl]
  set spine_low $die_y0
  set spine_high $die_y1
  foreach lane $lanes {
    lassign [box_of $lane] x0 y0 x1 y1
    if {$y0 < $die_middle_y} {
      set spine_low [expr {max($spine_low, $y1)}]
    } else {
      set spine_high [expr {min($spine_high, $y0)}]
    }
  }
  set faults [eco_pin_faults $def_file $::env(BASE_BUILD)/7_final.def $stream_pattern $stream_pin_count $spine_low $spine_high $dbu]
  foreach fault $faults {
    lappend misses $fault
  }
  expect {[llength $faults] == 0} "pins: the ECO's pins differ from the plan"

  # The clock tree is frozen: every clock net keeps its wires and its cells
  set faults [clock_net_faults $def_file $::env(BASE_BUILD)/7_final.def]
  foreach fault [lrange $faults 0 19] {
    lappend misses $fault
  }
  expect {[llength $faults] == 0} "clock: [llength $faults] clock nets differ from the base's"
}

# Faster top: the base top's outline and every signal pin with the same
# layer, shape and place. The base has its pins PLACED and this level FIXED.
if {$level eq "plumbago_fast"} {
  source [file join [file dirname [info script]] eco_pins.tcl]
  set base_def [file join [file dirname $build] plumbago 2_floorplan.def]
  set faults {}
  set areas {}
  foreach file [list $def_file $base_def] {
    if {![file exists $file]} {
      lappend faults "outline: $file is missing"
      continue
    }
    set channel [open $file]
    if {[regexp {\nDIEAREA ([^;]*);} [read $channel] -> area]} {
      lappend areas [string trim $area]
    } else {
      lappend faults "outline: $file has no DIEAREA"
    }
    close $channel
  }
  if {[llength $areas] == 2 && [lindex $areas 0] ne [lindex $areas 1]} {
    lappend faults "outline: die area [lindex $areas 0], where the base top has [lindex $areas 1]"
  }

  if {[catch {same_pin_faults $def_file $base_def} pin_faults]} {
    lappend faults "pins: $pin_faults"
  } else {
    lappend faults {*}$pin_faults
  }
  foreach fault $faults {
    lappend misses $fault
  }
  expect {[llength $faults] == 0} "pins: the outline or pins differ from the base top's"
}

# Revision B and the eight-lane derivative: the layout against the level that
# it must match, read from both DEF files. Only the first 20 faults of a kind
# are listed.
if {$level in {lane_b0 plumbago_b0 plumbago_b1 plumbago8}} {
  source [file join [file dirname [info script]] eco_pins.tcl]

  proc def_die_area {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp {\nDIEAREA ([^;]*);} $text -> area]} {
      error "$file has no DIEAREA"
    }
    return [string trim $area]
  }

  # Components of a DEF, name -> {master place}, where place is the rest of
  # the entry (status, location and orientation); masters, if given, limits them
  proc def_components {file {masters {}}} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set start [string first "\nCOMPONENTS " $text]
    set end [string first "\nEND COMPONENTS" $text]
    if {$start < 0 || $end < 0} {
      error "$file has no COMPONENTS section"
    }
    set section [string range $text $start $end]
    set entries [regexp -all -inline -line {^\s*- (\S+) (\S+)\s*(.*?)\s*;\s*$} $section]
    regexp {COMPONENTS (\d+) ;} $section -> declared
    if {[llength $entries] / 4 != $declared} {
      error "$file: [expr {[llength $entries] / 4}] of its $declared components read"
    }
    set components {}
    foreach {-> name master place} $entries {
      if {[llength $masters] == 0 || $master in $masters} {
        dict set components $name [list $master $place]
      }
    }
    return $components
  }

  # Faults of a layout against another's: die area, every signal pin, and
  # every component (of the given masters only, if any) with its master and
  # place. Pins and components named in added may be new here.
  proc layout_faults {def_file base_def base_name {masters {}} {added {}}} {
    foreach file [list $def_file $base_def] {
      if {![file exists $file]} {
        return [list "outline: $file is missing"]
      }
    }
    set faults {}
    set area [def_die_area $def_file]
    set base_area [def_die_area $base_def]
    if {$area ne $base_area} {
      lappend faults "outline: die area $area, where $base_name has $base_area"
    }

    set pins [def_pins $def_file]
    set base_pins [def_pins $base_def]
    dict for {name pin} $base_pins {
      if {![dict exists $pins $name]} {
        lappend faults "pins: $name is missing"
      } elseif {[dict get $pins $name] ne $pin} {
        lappend faults "pins: $name is {[dict get $pins $name]}, where $base_name has {$pin}"
      }
    }
    foreach name [dict keys $pins] {
      if {![dict exists $base_pins $name] && $name ni $added} {
        lappend faults "pins: $name is not in $base_name"
      }
    }

    set cells [def_components $def_file $masters]
    set base_cells [def_components $base_def $masters]
    set changes {added {} removed {} resized {} moved {}}
    dict for {name cell} $base_cells {
      lassign $cell base_master base_place
      if {![dict exists $cells $name]} {
        dict lappend changes removed "cells: $name ($base_master) is removed"
        continue
      }
      lassign [dict get $cells $name] master place
      if {$master ne $base_master} {
        dict lappend changes resized "cells: $name is $master, where $base_name has $base_master"
      } elseif {$place ne $base_place} {
        dict lappend changes moved "cells: $name is {$place}, where $base_name has {$base_place}"
      }
    }
    dict for {name cell} $cells {
      if {![dict exists $base_cells $name] && $name ni $added} {
        dict lappend changes added "cells: $name ([lindex $cell 0]) is not in $base_name"
      }
    }
    dict for {kind list} $changes {
      lappend faults {*}[lrange $list 0 19]
    }
    puts [format "layout against %s: %d cells compared, %d added, %d removed, %d resized, %d moved" $base_name \
      [dict size $base_cells] {*}[lmap list [dict values $changes] {llength $list}]]
    return $faults
  }

  if {$level eq "plumbago_b1"} {
    # B1 is a metal change on B0: every cell, pin and clock net as B0 has them
    set base_def $::env(BASE_BUILD)/7_final.def
    if {[catch {layout_faults $def_file $base_def B0} faults]} {
      set faults [list "layout: $faults"]
    }
    foreach fault $faults {
      lappend misses $fault
    }
    expect {[llength $faults] == 0} "cells: the layout differs from B0's in cells, pins or outline"

    set faults [clock_net_faults $def_file $base_def]
    foreach fault [lrange $faults 0 19] {
      lappend misses $fault
    }
    expect {[llength $faults] == 0} "clock: [llength $faults] clock nets differ from B0's"
  } elseif {$level eq "plumbago8"} {
    # Eight-lane derivative: the base top's outline, pins and lanes, with four
    # more scan chains' pins and the eighth lane in the south-east place
    set base_def [file join [file dirname $build] plumbago 2_floorplan.def]
    set new_pins {}
    foreach index {28 29 30 31} {
      lappend new_pins "scan_in\[$index\]" "scan_out\[$index\]"
    }
    if {[catch {def_components $base_def [list $block_master]} base_lanes]} {
      set faults [list "layout: $base_lanes"]
      set new_lanes {}
    } else {
      set new_lanes [lmap lane $lanes {expr {[dict exists $base_lanes [$lane getName]] ? [continue] : $lane}}]
      if {[catch {layout_faults $def_file $base_def plumbago [list $block_master] \
                    [concat $new_pins [lmap lane $new_lanes {$lane getName}]]} faults]} {
        set faults [list "layout: $faults"]
      }
    }
    foreach fault $faults {
      lappend misses $fault
    }
    expect {[llength $faults] == 0} "layout: the outline, pins or lanes differ from the plumbago floorplan's"

    # The eighth lane below the north row's east lane
    expect {[llength $new_lanes] == 1} "lanes: [llength $new_lanes] lanes that the base top lacks, not one"
    set north_east [lindex [lsort -real -index 0 [dict get $rows north]] end]
    set south_y [lindex [lsort -real -index 0 [dict get $rows south]] 0 2]
    foreach lane $new_lanes {
      lassign [box_of $lane] x0 y0 x1 y1
      expect {abs($x0 - [lindex $north_east 0]) <= 0.01 && abs($y0 - $south_y) <= 0.01} \
        [format "lanes: %s stands at (%.3f, %.3f) um, not in the south-east place" [$lane getName] $x0 $y0]
    }

    # New scan pins among the base's east-edge pins
    set east_low $die_y1
    set east_high $die_y0
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $new_pins || [pin_side $bterm] ne "east"} continue
      lassign [pin_center $bterm] x y
      set east_low [expr {min($east_low, $y)}]
      set east_high [expr {max($east_high, $y)}]
    }
    foreach name $new_pins {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
        expect 0 "pins: new scan pin $name is missing"
        continue
      }
      lassign [pin_center $bterm] x y
      expect {[pin_side $bterm] eq "east" && $y >= $east_low && $y <= $east_high} \
        [format "pins: new scan pin %s at (%.2f, %.2f) um is not among the east-edge pins (y = %.2f to %.2f um)" $name $x $y $east_low $east_high]
    }
  } else {
    # B0: the base level's outline and pins, and its macros or lanes in their
    # places, from its floorplan
    set base_level [dict get {lane_b0 lane plumbago_b0 plumbago} $level]
    set base_def [file join [file dirname $build] $base_level 2_floorplan.def]
    set macro_masters [lsort -unique [lmap macro $macros {[$macro getMaster] getName}]]
    if {[llength $macro_masters] == 0} {
      set faults [list "macros: none in $def_file"]
    } elseif {[catch {layout_faults $def_file $base_def $base_level $macro_masters} faults]} {
      set faults [list "layout: $faults"]
    }
    foreach fault $faults {
      lappend misses $fault
    }
    expect {[llength $faults] == 0} "layout: the outline, pins or macros differ from the $base_level floorplan's"
  }
}

# Eight-lane derivative: the output buffer's fence in the logic channel's
# lowest 26 to 30 um, with the skid buffer's flops in its group, and inside it
# once they are placed. The ready's cone may take the fence's lowest rows in a
# region and group of its own (output_ready).
if {$level eq "plumbago8"} {
  set region [$block findRegion output_buffer]
  set group [$block findGroup output_buffer]
  set ready_group [$block findGroup output_ready]
  set fence_boxes {}
  foreach name {output_buffer output_ready} {
    set fence_region [$block findRegion $name]
    if {$fence_region eq "NULL"} {
      expect {$name eq "output_ready"} "fence: no region $name"
      continue
    }
    set boxes [$fence_region getBoundaries]
    foreach box $boxes {
      lappend fence_boxes [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    }
    expect {[llength $boxes] > 0} "fence: the region $name has no box"
    expect {[$fence_region getRegionType] ne "SUGGESTED"} "fence: the region $name is a guide, not a fence"
  }
  if {[llength $fence_boxes] && [llength $logic_channel_box]} {
    lassign $logic_channel_box cx0 cy0 cx1 cy1
    set fx0 [tcl::mathfunc::min {*}[lmap box $fence_boxes {lindex $box 0}]]
    set fy0 [tcl::mathfunc::min {*}[lmap box $fence_boxes {lindex $box 1}]]
    set fx1 [tcl::mathfunc::max {*}[lmap box $fence_boxes {lindex $box 2}]]
    set fy1 [tcl::mathfunc::max {*}[lmap box $fence_boxes {lindex $box 3}]]
    puts [format "fence: output buffer from (%.3f, %.2f) to (%.3f, %.2f) um, %.2f um tall" $fx0 $fy0 $fx1 $fy1 [expr {$fy1 - $fy0}]]
    expect {$fx0 >= $cx0 - 0.01 && $fx1 <= $cx1 + 0.01 && abs($fy0 - $cy0) <= 0.01 && $fy1 - $cy0 >= 25.99 && $fy1 - $cy0 <= 30.01} \
      [format "fence: output_buffer spans (%.3f, %.2f) to (%.3f, %.2f) um, not the logic channel's lowest 26 to 30 um" $fx0 $fy0 $fx1 $fy1]
  } elseif {[llength $fence_boxes]} {
    expect 0 "fence: no logic channel to hold the output_buffer fence"
  }
  if {$group eq "NULL"} {
    expect 0 "fence: no group output_buffer"
  } else {
    expect {[$group getRegion] ne "NULL" && [[$group getRegion] getName] eq "output_buffer"} "fence: the group output_buffer is not on the region output_buffer"
  }

  set placed [expr {$stage ne "2_floorplan" && $stage ne "3_pdn"}]
  set flops 0
  set outside {}
  foreach inst $cells {
    if {![string match u_output_path.u_output_skid.* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    incr flops
    if {$group eq "NULL" || ([$inst getGroup] ne $group && ($ready_group eq "NULL" || [$inst getGroup] ne $ready_group))} {
      lappend outside "fence: flop [$inst getName] is not in the group output_buffer or output_ready"
      continue
    }
    if {!$placed} continue
    lassign [box_of $inst] x0 y0 x1 y1
    set inside 0
    foreach box $fence_boxes {
      lassign $box bx0 by0 bx1 by1
      if {$x0 >= $bx0 - 0.001 && $x1 <= $bx1 + 0.001 && $y0 >= $by0 - 0.001 && $y1 <= $by1 + 0.001} {
        set inside 1
      }
    }
    if {!$inside} {
      lappend outside [format "fence: flop %s at (%.3f, %.3f) um is outside the fence" [$inst getName] $x0 $y0]
    }
  }
  puts "fence: $flops output buffer flops, [llength $outside] outside the fence or its group[expr {$placed ? "" : " (group only before placement)"}]"
  expect {$flops > 0} "fence: no flop matches u_output_path.u_output_skid.*"
  foreach fault [lrange $outside 0 19] {
    lappend misses $fault
  }
  expect {[llength $outside] == 0} "fence: [llength $outside] of the $flops output buffer flops are outside the fence or its group"
}

# The net that a net is buffered from, back through buffers and inverters,
# and the inversions on the way
proc buffered_from {net} {
  set inversions 0
  for {set hops 0} {$hops < 100} {incr hops} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [[[$driver getInst] getMaster] getName]
    if {![regexp {^(BUF|HB|INV|CKINV)} $cell]} {
      break
    }
    if {[string match *INV* $cell]} {
      incr inversions
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  list $net $inversions
}

proc port_of {net} {
  set names [lmap bterm [$net getBTerms] {$bterm getName}]
  return [lindex $names 0]
}

# A spare's tie net: a spare_*_low net driven by a spare tie cell
proc tie_net {net} {
  if {$net eq "NULL" || ![string match spare_*_low [$net getName]]} {
    return 0
  }
  set driver [$net getFirstOutput]
  expr {$driver ne "NULL" && [string match spare_*_tie* [[$driver getInst] getName]]
        && [string match TIELO* [[[$driver getInst] getMaster] getName]]}
}

# Spares from placement on: every spare_* cell fixed and of its kind's
# master, gates with tied inputs and open outputs, ties that feed spares only,
# and flops with D tied, SE on the scan enable, SI driven, QN in the chain and
# the clock of their logic
if {$level in {lane_b0 plumbago_b0 plumbago8} && $stage ne "2_floorplan" && $stage ne "3_pdn"} {
  set spare_masters [lmap name $spare_unit {lindex [split $name _] 0}]
  set counts {gates 0 flops 0 register_flops 0 ties 0}
  set function_cells 0
  set spare_faults {}
  foreach inst $cells {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![string match spare_* $name]} {
      if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        incr function_cells
      }
      continue
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend spare_faults "spares: $name is [$inst getPlacementStatus], not fixed"
    }
    set kind [lindex [split $master _] 0]
    if {[string match spare_*_tie* $name]} {
      dict incr counts ties
      set net [[$inst findITerm L] getNet]
      if {$kind ne "TIELOx1" || $net eq "NULL" || [$net getName] ne "${name}_low"} {
        lappend spare_faults "spares: tie $name is $master on net [expr {$net eq "NULL" ? "none" : [$net getName]}]"
        continue
      }
      foreach iterm [$net getITerms] {
        if {![string match spare_* [[$iterm getInst] getName]]} {
          lappend spare_faults "spares: tie $name drives [[$iterm getInst] getName], which is not a spare"
        }
      }
      if {[llength [$net getBTerms]]} {
        lappend spare_faults "spares: tie $name drives a port"
      }
    } elseif {[string match spare_*_flop* $name]} {
      set register [string match spare_*_register_flop* $name]
      dict incr counts [expr {$register ? "register_flops" : "flops"}]
      if {$kind ne "SDFHx1"} {
        lappend spare_faults "spares: flop $name is $master"
        continue
      }
      if {![tie_net [[$inst findITerm D] getNet]]} {
        lappend spare_faults "spares: flop $name has D off its tie"
      }
      set net [[$inst findITerm SE] getNet]
      set root NULL
      if {$net ne "NULL"} {
        lassign [buffered_from $net] root inversions
      }
      if {$root eq "NULL" || [port_of $root] ne $scan_enable_port || $inversions % 2} {
        lappend spare_faults "spares: flop $name has SE off the scan enable"
      }
      set net [[$inst findITerm SI] getNet]
      if {$net eq "NULL" || ([llength [$net getBTerms]] == 0 && [$net getFirstOutput] eq "NULL")} {
        lappend spare_faults "spares: flop $name has SI open"
      }
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        lappend spare_faults "spares: flop $name has QN open, so it is in no chain"
      }
      set net [[$inst findITerm CLK] getNet]
      set root [expr {$net eq "NULL" ? "NULL" : [lindex [buffered_from $net] 0]}]
      if {$register} {
        # The register bus clock leaves the clock mux, which the port feeds
        set fed 0
        if {$root ne "NULL" && [$root getFirstOutput] ne "NULL"} {
          foreach iterm [[[$root getFirstOutput] getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
                && [port_of [lindex [buffered_from [$iterm getNet]] 0]] eq $spare_reserve_clock} {
              set fed 1
            }
          }
        }
        if {!$fed} {
          lappend spare_faults "spares: flop $name is not on the $spare_reserve_clock clock"
        }
      } elseif {$root eq "NULL" || [port_of $root] ne $spare_clock} {
        lappend spare_faults "spares: flop $name is not on the $spare_clock clock"
      }
    } else {
      dict incr counts gates
      if {$kind ni $spare_masters || ![string match *_$kind $name]} {
        lappend spare_faults "spares: gate $name is $master"
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && ![tie_net $net]} {
          lappend spare_faults "spares: gate $name has [[$iterm getMTerm] getName] off its tie"
        } elseif {[$iterm isOutputSignal] && $net ne "NULL"
                  && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          lappend spare_faults "spares: gate $name drives net [$net getName]"
        }
      }
    }
  }
  set spare_count [tcl::mathop::+ {*}[dict values $counts]]
  set flop_text "[dict get $counts flops] flops on $spare_clock"
  if {[info exists spare_reserve_clock]} {
    append flop_text " and [dict get $counts register_flops] on $spare_reserve_clock"
  }
  puts [format "spares: %d cells (%d gates, %s, %d ties), %.2f%% of the function's %d cells" \
    $spare_count [dict get $counts gates] $flop_text [dict get $counts ties] \
    [expr {$function_cells ? 100.0 * $spare_count / $function_cells : 0}] $function_cells]
  expect {$spare_count > 0 && [dict get $counts gates] > 0 && [dict get $counts flops] > 0} "spares: no spare gates or flops"
  foreach fault [lrange $spare_faults 0 19] {
    lappend misses $fault
  }
  expect {[llength $spare_faults] == 0} "spares: [llength $spare_faults] faults"
}

foreach miss [lsort -unique $misses] {
  puts "MISS $miss"
}
puts "check_floorplan $level $stage: $passes passed, [llength $misses] failed"
if {[llength $misses]} {
  exit 1
}
