# Layout facts that the flow gate reads, from the final stage's session

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [expr {max(1, [$tech getManufacturingGrid])}]
set die [$block getDieArea]
set out [open $build/reports/7_final_layout.rpt w]

# Macros: placed and fixed, inside the die, on the manufacturing grid, apart
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set macro_faults {}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend macro_faults "$name is [$macro getPlacementStatus]"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend macro_faults "$name leaves the die"
  }
  lassign [$macro getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend macro_faults "$name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $macro || [$other getName] < $name} continue
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend macro_faults "$name overlaps [$other getName]"
    }
  }
}
puts $out "macros [llength $macros]"
puts $out "macro_faults [llength $macro_faults]"
foreach fault $macro_faults {
  puts $out "  macro_fault $fault"
}

# Placement faults that check_placement listed
set placement_faults 0
if {[file exists $build/reports/7_final_placement.rpt]} {
  set file [open $build/reports/7_final_placement.rpt]
  foreach line [split [read $file] \n] {
    if {[string trim $line] ne ""} {
      incr placement_faults
    }
  }
  close $file
}
puts $out "placement_faults $placement_faults"

# Supply pins without a net, and supply nets whose shapes fall apart
set open_supply {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_supply "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
puts $out "unconnected_supply_pins [llength $open_supply]"
foreach pin [lrange $open_supply 0 19] {
  puts $out "  supply_pin $pin"
}
set grid_faults 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    incr grid_faults
    puts $out "  grid_fault $net: $message"
  }
}
puts $out "power_grid_faults $grid_faults"

# Signal nets with two or more pins and no wire
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
puts $out "unrouted_nets [llength $unrouted]"
foreach name [lrange $unrouted 0 19] {
  puts $out "  unrouted $name"
}
puts $out "wiring_faults $wiring_faults"

# Router's markers after filler, and global-route overflow
proc count_markers {file} {
  if {![file exists $file]} {
    return 0
  }
  set handle [open $file]
  set count [regexp -all -line {^violation type} [read $handle]]
  close $handle
  return $count
}
puts $out "router_violations [count_markers $build/reports/7_final_drc.rpt]"
puts $out "overflow_markers [count_markers $build/reports/6_route_congestion.rpt]"
close $out
puts "layout checks: [llength $macro_faults] macro faults, [llength $open_supply] open supply pins, [llength $unrouted] unrouted nets"
