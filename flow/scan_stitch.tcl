# Scan chains by location, after the first global placement.
#
# The flops are cut into as many vertical strips as there are chains, with
# equal counts, and each strip is walked row band by row band in alternating
# directions. At the top, chain i first passes through chain i % 4 of lane
# i / 4 (the lane's own scan_in is already wired to the port by the RTL), then
# through a strip of the top's flops to scan_out[i]. SDFH has only QN, so the
# chains invert at every flop.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(1.08 * $dbu)}]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# Free each scan output from the constant that the RTL gives it
proc free_output_port {name} {
  set net [port_net $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
  }
  return $net
}

# Scan flops in chain order
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set chain_count [llength [get_ports ${scan_in_port}*]]
set per_chain [expr {int(ceil([llength $flops] / double($chain_count)))}]
set by_x [lsort -integer -index 1 $flops]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set strip [lrange $by_x [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set keyed {}
  foreach flop $strip {
    lassign $flop inst x y
    set row [expr {(($y - $band / 2) / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $inst [expr {-$row}] $along]
  }
  set ordered [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $entry 0}]

  set ordered [chain_end_off_synchronizer $ordered]
  lappend chains $ordered
}

# At the top, each chain starts in its lane
set lanes {}
if {[info exists block_master]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $block_master} {
      lappend lanes $inst
    }
  }
  set lanes [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $lanes]
}

set stitched 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {[llength $lanes]} {
    set lane [lindex $lanes [expr {$chain / $lane_chains}]]
    set previous [output_net [$lane findITerm "${scan_out_port}\[[expr {$chain % $lane_chains}]\]"]]
  } else {
    set previous [port_net "${scan_in_port}\[$chain\]"]
  }
  foreach flop [lindex $chains $chain] {
    set si [$flop findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [output_net [$flop findITerm QN]]
    incr stitched
  }
  set out_net [free_output_port "${scan_out_port}\[$chain\]"]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  set last [lindex $chains $chain end]
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED
}
puts "scan stitch: $chain_count chains, $stitched flops, about $per_chain a chain"
