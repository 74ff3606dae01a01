# Spare cells, after the first global placement and before the scan chains.
#
# Spares come in units of the settings' spare_unit masters and one scan flop,
# and stand in groups: one group in each square of the spare grid that holds
# logic, with units in proportion to the cells there (weighted by the kind of
# logic that the square's flops belong to), one group at each block named in
# spare_blocks and, where the level gives one, a reserve beside the flops of
# spare_reserve. Every spare is named spare_*, placed on free sites near its
# group's centre and fixed, so that placement, the tree and the router work
# around it. Gate inputs and flop data inputs are tied low, outputs are open.
# Spare flops take the clock root of the logic around them (spare_clock, or
# spare_reserve_clock for the reserve's extra flops), so that the tree
# builder serves them, and join the chains by location. A group's flops take
# the scan enable through a buffer of their own (not a spare): in the first
# B0 lane, a group beside the scan enable's port buffer took it straight from
# that buffer while its clock came 20 ps after the mean, and held 0.7 ps short
# at FF in shift once routed.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site_width [[lindex [$block getRows] 0] getSite]
set site_width [$site_width getWidth]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set flop_master [$db findMaster SDFHx1_ASAP7_75t_L]
set delay_master [$db findMaster BUFx2_ASAP7_75t_L]
set enable_net [[$block findBTerm $scan_enable_port] getNet]

proc spare_net_of_port {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  if {$net eq "NULL"} {
    error "spares: port $name has no net"
  }
  return $net
}

# The clock net behind the one cell (the register clock mux) that a port drives
proc spare_net_behind_port {name} {
  set cells {}
  foreach iterm [[spare_net_of_port $name] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend cells [$iterm getInst]
    }
  }
  set cells [lsort -unique $cells]
  if {[llength $cells] != 1} {
    error "spares: port $name drives [llength $cells] cells, not one"
  }
  foreach iterm [[lindex $cells 0] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "spares: the cell behind port $name has no output net"
}

# Standard cells of the function, and their flops by hierarchy
set function_cells 0
set logic_points {}
set flop_points {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr function_cells
  lassign [$inst getLocation] x y
  set point [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
  lappend logic_points $point
  if {[string match SDFH* [$master getName]]} {
    lappend flop_points [list [$inst getName] {*}$point]
  }
}
set units_total [expr {max(1, round($spare_share * $function_cells / ([llength $spare_unit] + 1.0)))}]

proc flop_weight {name} {
  global spare_weights
  foreach {pattern weight} $spare_weights {
    if {[string match $pattern $name]} {
      return $weight
    }
  }
  return 1.0
}

proc centre_of {pattern} {
  global flop_points
  set sx 0.0
  set sy 0.0
  set n 0
  foreach point $flop_points {
    lassign $point name x y
    if {[string match $pattern $name]} {
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      incr n
    }
  }
  if {$n == 0} {
    error "spares: no flop matches $pattern"
  }
  return [list [expr {round($sx / $n)}] [expr {round($sy / $n)}]]
}

# Groups: name, centre, units, extra flops on the reserve clock
set groups {}
set reserved_units 0
if {[info exists spare_reserve]} {
  lassign $spare_reserve pattern units extra_flops
  lappend groups [list reserve [centre_of $pattern] $units $extra_flops]
  incr reserved_units $units
}
if {[info exists spare_blocks]} {
  foreach {label pattern} $spare_blocks {
    lappend groups [list $label [centre_of $pattern] 1 0]
    incr reserved_units
  }
}

# Grid squares: cell count, weighted by the kind of logic of their flops
set pitch [expr {round($spare_pitch * $dbu)}]
set core [$block getCoreArea]
set squares {}
foreach point $logic_points {
  lassign $point x y
  set key [list [expr {($x - [$core xMin]) / $pitch}] [expr {($y - [$core yMin]) / $pitch}]]
  dict incr squares $key
  dict lappend square_points $key $point
}
foreach point $flop_points {
  lassign $point name x y
  set key [list [expr {($x - [$core xMin]) / $pitch}] [expr {($y - [$core yMin]) / $pitch}]]
  dict lappend square_weights $key [flop_weight $name]
}
set weighted {}
set weight_sum 0.0
dict for {key count} $squares {
  if {$count < $spare_square_min_cells} {
    continue
  }
  set weights [expr {[dict exists $square_weights $key] ? [dict get $square_weights $key] : {1.0}}]
  set mean [expr {[tcl::mathop::+ {*}$weights] / double([llength $weights])}]
  dict set weighted $key [expr {$count * $mean}]
  set weight_sum [expr {$weight_sum + $count * $mean}]
}
set grid_units [expr {max([dict size $weighted], $units_total - $reserved_units)}]
foreach key [lsort -dictionary [dict keys $weighted]] {
  set units [expr {max(1, round($grid_units * [dict get $weighted $key] / $weight_sum))}]
  set sx 0
  set sy 0
  set points [dict get $square_points $key]
  foreach point $points {
    incr sx [lindex $point 0]
    incr sy [lindex $point 1]
  }
  set centre [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
  lappend groups [list "g[lindex $key 0]_[lindex $key 1]" $centre $units 0]
}

# Free sites: rows by height, with the fixed cells already in them
set row_list {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_list [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set taken {}
foreach inst [$block getInsts] {
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER} || [string match TAPCELL* [[$inst getMaster] getName]]}]
  if {$fixed && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc free_x {row_y row_left row_right x width} {
  global taken site_width
  set x [expr {$row_left + (($x - $row_left) / $site_width) * $site_width}]
  set spans [expr {[dict exists $taken $row_y] ? [lsort -integer -index 0 [dict get $taken $row_y]] : {}}]
  foreach span $spans {
    lassign $span left right
    if {$x + $width <= $left || $x >= $right} {
      continue
    }
    set x [expr {$row_left + (($right - $row_left + $site_width - 1) / $site_width) * $site_width}]
  }
  if {$x < $row_left || $x + $width > $row_right} {
    return -1
  }
  return $x
}

# Places the masters near centre, in the rows nearest to it, within a window
# that widens until every cell has a site
proc place_group {name centre masters} {
  global row_list taken dbu spare_group_width
  lassign $centre cx cy
  set rows [lsort -integer -index 0 [lmap entry $row_list {
    list [expr {abs(([lindex $entry 2] + [lindex $entry 4]) / 2 - $cy)}] {*}$entry
  }]]
  set placed {}
  set half [expr {round($spare_group_width * $dbu / 2)}]
  set index 0
  for {set attempt 0} {$attempt < 6 && $index < [llength $masters]} {incr attempt} {
    foreach entry $rows {
      if {$index >= [llength $masters]} {
        break
      }
      lassign $entry distance row left bottom right top
      if {$distance > 40 * $half} {
        break
      }
      set x [expr {max($left, $cx - $half)}]
      while {$index < [llength $masters]} {
        lassign [lindex $masters $index] inst_name master
        set width [$master getWidth]
        set x [free_x $bottom $left $right $x $width]
        if {$x < 0 || $x + $width > $cx + $half} {
          break
        }
        lappend placed [list $inst_name $master $row $x $bottom]
        dict lappend taken $bottom [list $x [expr {$x + $width}]]
        set x [expr {$x + $width}]
        incr index
      }
    }
    set half [expr {2 * $half}]
  }
  if {$index < [llength $masters]} {
    error "spares: group $name placed [llength $placed] of [llength $masters] cells"
  }
  return $placed
}

# Make, place, tie and fix each group
set core_clock_net [spare_net_of_port $spare_clock]
set made 0
set flops_made 0
set spare_insts {}
foreach group $groups {
  lassign $group name centre units extra_flops
  set masters {}
  for {set unit 0} {$unit < $units} {incr unit} {
    set kind 0
    foreach master_name $spare_unit {
      lappend masters [list "spare_${name}_${unit}_${kind}_[lindex [split $master_name _] 0]" [$db findMaster $master_name]]
      incr kind
    }
    lappend masters [list "spare_${name}_${unit}_flop" $flop_master core]
    for {set tie 0} {$tie < $spare_ties_per_unit} {incr tie} {
      lappend masters [list "spare_${name}_${unit}_tie$tie" $tie_master]
    }
  }
  for {set flop 0} {$flop < $extra_flops} {incr flop} {
    lappend masters [list "spare_${name}_register_flop$flop" $flop_master register]
  }
  lappend masters [list "scan_enable_delay_$name" $delay_master]
  set ties {}
  set loads {}
  set enable_delayed [odb::dbNet_create $block "scan_enable_delay_${name}_out"]
  foreach cell [place_group $name $centre $masters] {
    lassign $cell inst_name master row x y
    set inst [odb::dbInst_create $block $master $inst_name]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend spare_insts $inst
    if {[string match spare_* $inst_name]} {
      incr made
    }
    if {[string match scan_enable_delay_* $inst_name]} {
      [$inst findITerm A] connect $enable_net
      [$inst findITerm Y] connect $enable_delayed
      continue
    }
    if {$master eq $tie_master} {
      set net [odb::dbNet_create $block "${inst_name}_low"]
      [$inst findITerm L] connect $net
      lappend ties $net
      continue
    }
    if {$master eq $flop_master} {
      set domain [lindex [lsearch -exact -inline -index 0 $masters $inst_name] 2]
      set clock_net [expr {$domain eq "register" ? [spare_net_behind_port $spare_reserve_clock] : $core_clock_net}]
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm SE] connect $enable_delayed
      lappend loads [$inst findITerm D]
      incr flops_made
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
  }
  set index 0
  foreach iterm $loads {
    $iterm connect [lindex $ties [expr {$index % [llength $ties]}]]
    incr index
  }
  puts [format "spares: group %s at (%.1f, %.1f) um, %d units, %d extra flops" $name \
    [expr {[lindex $centre 0] / double($dbu)}] [expr {[lindex $centre 1] / double($dbu)}] $units $extra_flops]
}
# Repair keeps clear of the gates and ties from here on. The flops stay open
# to the chains' stitch and the tree builder, and the scan enable delays to
# the port buffer and the scan enable's tree, which a fixed cell on the
# port's net would stop.
foreach inst $spare_insts {
  if {[$inst getMaster] ne $flop_master && ![string match scan_enable_delay_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_low [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "spares: $made cells ($flops_made flops) beside $function_cells cells of the function, [llength $groups] groups, a scan enable delay each"
