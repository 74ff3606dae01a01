# Scan chains in clock order, after the tree is built.
#
# A scan hop has no logic, so it needs a hold cell wherever the capturing flop
# is clocked later than the launching one. The stitch by location mixes leaves
# and gated branches, and in the first routed lane 4,476 hops took a hold
# buffer. Each chain keeps its flops, ports and ends, but visits them one clock
# leaf at a time, and steps to a leaf that is clocked no later where one is
# near, so that most hops launch late and capture early.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Leaves within this much of each other count as equal
set reorder_tolerance 3.0
set reorder_skew_weight 10.0

proc flop_of_si_driver {net} {
  # The scan flop behind a scan input, through the buffers and inverter pairs
  # of placement and repair, or else the chain's head
  set first_net $net
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list head $first_net]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return [list flop $inst]
    }
    if {([string match BUF* $master] || [string match INV* $master]) && ![string match scan_out_buffer* [$inst getName]]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    return [list head $first_net]
  }
}

proc clock_arrival {inst} {
  set pin [get_pins -quiet "[string map {\[ \\[ \] \\]} [$inst getName]]/CLK"]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} {
    error "scan reorder: no clock arrival at [$inst getName]"
  }
  return $arrival
}

# Chains as the stitch left them
set next {}
set heads {}
set flop_count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  incr flop_count
  set source [flop_of_si_driver [[$inst findITerm SI] getNet]]
  if {[lindex $source 0] eq "flop"} {
    dict set next [[lindex $source 1] getName] $inst
  } else {
    lappend heads [list $inst [lindex $source 1]]
  }
}

set reordered_chains {}
set walked 0
foreach head $heads {
  lassign $head first head_net
  set chain [list $first]
  set name [$first getName]
  while {[dict exists $next $name]} {
    set inst [dict get $next $name]
    lappend chain $inst
    set name [$inst getName]
  }
  incr walked [llength $chain]
  lappend reordered_chains [list $head_net $chain]
}
if {$walked != $flop_count || [llength $heads] != [llength [get_ports ${scan_out_port}*]]} {
  error "scan reorder: walked $walked of $flop_count flops in [llength $heads] chains"
}

# The cells from each chain's tail to its scan_out port, as repair left them.
# The input that the new tail takes is the one nearest the port that sees the
# tail's QN with an even number of inverters before it.
proc chain_tail_input {port_name} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  set cells {}
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan reorder: $port_name has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      break
    }
    if {![string match BUF* $master] && ![string match INV* $master]} {
      error "scan reorder: $master [$inst getName] between a chain and $port_name"
    }
    set cells [linsert $cells 0 $inst]
    set net [[$inst findITerm A] getNet]
  }
  set inverted 0
  set input ""
  foreach inst $cells {
    if {!$inverted} {
      set input [$inst findITerm A]
    }
    if {[string match INV* [[$inst getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
  }
  if {$input eq ""} {
    error "scan reorder: no buffer between a chain and $port_name"
  }
  return $input
}

proc chain_port_of_tail {tail} {
  # The scan_out port that the stitched chain ends at
  global scan_out_port
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match ${scan_out_port}* [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    while {1} {
      set inst [[$net getFirstOutput] getInst]
      if {$inst eq $tail} {
        return [$bterm getName]
      }
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        break
      }
      set net [[$inst findITerm A] getNet]
    }
  }
  error "scan reorder: no scan_out port after [$tail getName]"
}

set adverse 0
set hops 0
foreach entry $reordered_chains {
  lassign $entry head_net chain
  set out_input [chain_tail_input [chain_port_of_tail [lindex $chain end]]]

  # Flops by clock leaf, in their stitched order
  set leaves {}
  foreach inst $chain {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    dict lappend leaves $leaf $inst
  }
  set groups {}
  dict for {leaf members} $leaves {
    set sum_x 0
    set sum_y 0
    set sum_arrival 0.0
    foreach inst $members {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      set sum_arrival [expr {$sum_arrival + [clock_arrival $inst]}]
    }
    set count [llength $members]
    lappend groups [list $members [expr {$sum_x / $count}] [expr {$sum_y / $count}] [expr {$sum_arrival / $count}]]
  }

  # Start at the latest leaf, then the nearest leaf, where a later one costs
  # distance in proportion to how much later it is
  set remaining [lsort -real -decreasing -index 3 $groups]
  set current [lindex $remaining 0]
  set remaining [lrange $remaining 1 end]
  set order [list $current]
  while {[llength $remaining]} {
    lassign $current members cx cy arrival
    set best -1
    set best_cost 0
    set index 0
    foreach group $remaining {
      lassign $group gm gx gy garrival
      set cost [expr {(abs($gx - $cx) + abs($gy - $cy)) / double($dbu)}]
      set later [expr {$garrival - $arrival - $reorder_tolerance}]
      if {$later > 0} {
        set cost [expr {$cost + $reorder_skew_weight * $later}]
      }
      if {$best < 0 || $cost < $best_cost} {
        set best $index
        set best_cost $cost
      }
      incr index
    }
    set next_group [lindex $remaining $best]
    if {[lindex $next_group 3] > [lindex $current 3] + $reorder_tolerance} {
      incr adverse
    }
    incr hops
    set remaining [lreplace $remaining $best $best]
    lappend order $next_group
    set current $next_group
  }
  set ordered {}
  foreach group $order {
    lappend ordered {*}[lindex $group 0]
  }

  set ordered [chain_end_off_synchronizer $ordered]

  # Reconnect: the head net feeds the first flop, each QN the next scan input
  set previous $head_net
  foreach inst $ordered {
    set si [$inst findITerm SI]
    if {[$si getNet] ne $previous} {
      $si disconnect
      $si connect $previous
    }
    set previous [[$inst findITerm QN] getNet]
  }
  $out_input disconnect
  $out_input connect $previous
}

# Buffers and inverters that served only old hops
set removed 1
set dropped 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} {
      continue
    }
    set out_net [[$inst findITerm Y] getNet]
    if {$out_net eq "NULL"} {
      continue
    }
    if {[llength [$out_net getITerms]] == 1 && [llength [$out_net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out_net
      set removed 1
      incr dropped
    }
  }
}
puts "scan reorder: [llength $reordered_chains] chains, $walked flops, $hops leaf changes, $adverse to a later leaf, $dropped buffers removed"
