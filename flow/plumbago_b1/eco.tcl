# Revision B1 of the top, a metal-only change on revision B0's routed database
#
# The five error counters stop at 0xFFFFFFFF, IRQ_STATUS bit 6 is set as one
# of them takes that value, IRQ_ENABLE bit 6 enables it into irq, and CONFIG
# bits 7:4 read 1. Every gate and flop of the change is one of B0's spares,
# taken nearest first to the logic that it serves, and every input is a net
# that B0 has: register outputs, port buffers and the reset synchronizers. No
# cell is added, removed, resized or moved, fill included, and the clock nets
# keep their wires. The nets whose pins change are routed again.

source $::env(FLOW_DIR)/common.tcl
set base $::env(BASE_BUILD)

read_db $base/7_final.odb
set ::clock_tree_built 1
load_constraints func
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_layer-$max_layer -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The router follows every change from here on
global_route -start_incremental

source $flow_dir/plumbago_b1/spare_gates.tcl
set eco_log [open $build/reports/7_eco_spares.txt w]

# Nets of B0: a register's output (QN, the complement of its value), found
# by the register's name without the database's escapes, a port
# buffer's output or input, the D input of a register
set registers {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set registers [string map {\\ {}} [lindex [split [$inst getName] \$] 0]] $inst
  }
}
proc register {name} {
  global registers
  if {![dict exists $registers $name]} {
    error "ECO: no register $name"
  }
  dict get $registers $name
}
proc qn {name} {
  [[register $name] findITerm QN] getNet
}
proc port_buffer {port} {
  global block
  set net [[$block findBTerm $port] getNet]
  set cells {}
  foreach iterm [$net getITerms] {
    lappend cells [$iterm getInst]
  }
  if {[llength $cells] != 1 || ![string match BUF* [[[lindex $cells 0] getMaster] getName]]} {
    error "ECO: port $port has no single buffer"
  }
  lindex $cells 0
}
proc input_net {port} {
  [[port_buffer $port] findITerm Y] getNet
}
proc output_net {port} {
  [[port_buffer $port] findITerm A] getNet
}

# Registers that a cell's outputs reach through logic, up to the first register
proc cone_registers {start} {
  set seen [dict create]
  set frontier [list $start]
  set reached {}
  for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isOutputSignal]} {
            continue
          }
          set other [$load getInst]
          if {[string match SDFH* [[$other getMaster] getName]]} {
            if {[[$load getMTerm] getName] eq "D"} {
              lappend reached [string map {\\ {}} [$other getName]]
            }
          } elseif {![dict exists $seen [$other getName]]} {
            dict set seen [$other getName] 1
            lappend next $other
          }
        }
      }
    }
    set frontier $next
  }
  return $reached
}

set counters_at [centre [register {u_register_file.u_event_counters.streams_failed[0]}]]
set core_reset [qn u_core_reset.reset_n]
set register_reset [qn u_axil_reset.reset_n]

# Error counters: a flag a counter, set from the count before 0xFFFFFFFF
# with its event, and a counted event that the counter takes in place of the
# event, which the flag stops from then on
set error_counters {
  stream_failed streams_failed block_crc_error block_crc_errors
  stream_crc_error stream_crc_errors decode_error decode_errors
  format_error format_errors
}
set wrapping_counters {streams_ok blocks_ok candidates_discarded bytes_out}
set last_counts {}
foreach {event counter} $error_counters {
  set prefix u_register_file.u_event_counters
  set event_register $prefix.$event
  set point [centre [register "$prefix.$counter\[0\]"]]
  set event_low [qn $event_register]

  # last count with its event: QN[31:1] all 0, QN[0] 1, the event's QN 0
  set terms [list [list $event_low +] [list [qn "$prefix.$counter\[0\]"] -]]
  for {set bit 1} {$bit < 32} {incr bit} {
    lappend terms [list [qn "$prefix.$counter\[$bit\]"] +]
  }
  set not_last [reduce_or $terms $point]
  lappend last_counts [flip $not_last]

  set flag [take core_flop $point]
  set flag_qn [$flag findITerm QN]
  set chain_net [$flag_qn getNet]
  puts $eco_log "flag of $counter: [$flag getName]"
  connect $flag D [aoi21 $point [$flag_qn getNet] [net_of $not_last + $point] $core_reset]

  # The counter's loads of the event, through B0's inverters and buffers;
  # the interrupt status and the scan chain keep the event itself, and a
  # load shared with the interrupt status or a counter that still wraps
  # stops the script
  set loads {}
  set frontier [list [list $event_low -]]
  while {[llength $frontier]} {
    lassign [lindex $frontier 0] net polarity
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        continue
      }
      if {[string match INV* $master] || [string match BUF* $master]} {
        set out_polarity [expr {[string match BUF* $master] == ($polarity eq "+") ? "+" : "-"}]
        set out_net [[$inst findITerm Y] getNet]
        lappend frontier [list $out_net $out_polarity]
        continue
      }
      lappend loads [list $iterm $polarity]
    }
  }
  # The counted event: a register beside the event input stage, set from
  # that stage's input while the counter has not stopped and is not taking
  # its last value, which the counter's loads of the event move to
  set counted [take core_flop [centre [register $event_register]]]
  set counted_low [[$counted findITerm QN] getNet]
  set event_input [[[register $event_register] findITerm D] getNet]
  set counted_input [reduce_and [list [list $event_input +] [list [$flag_qn getNet] +] $not_last] $point]
  connect $counted D [net_of $counted_input + $point]
  puts $eco_log "counted event of $counter: [$counted getName]"
  set counted_high ""
  set moved 0
  foreach load $loads {
    lassign $load iterm polarity
    set reach [cone_registers [$iterm getInst]]
    set to_counter [expr {[lsearch -glob $reach "$prefix.$counter\\\[*"] >= 0}]
    set to_status [expr {[lsearch -glob $reach "$prefix.irq_status*"] >= 0}]
    if {$to_counter && $to_status} {
      error "ECO: [[$iterm getInst] getName] feeds both $counter and the interrupt status"
    }
    foreach other $wrapping_counters {
      if {$to_counter && [lsearch -glob $reach "$prefix.$other\\\[*"] >= 0} {
        error "ECO: [[$iterm getInst] getName] feeds both $counter and $other"
      }
    }
    if {!$to_counter} {
      continue
    }
    if {$polarity eq "-"} {
      set net $counted_low
    } else {
      if {$counted_high eq ""} {
        set counted_high [inv [centre [$iterm getInst]] $counted_low]
      }
      set net $counted_high
    }
    connect [$iterm getInst] [[$iterm getMTerm] getName] $net
    incr moved
  }
  puts $eco_log "event of $counter: $moved loads moved to the counted event"
  if {$moved == 0} {
    error "ECO: found no load of $event in $counter"
  }
}


# IRQ_STATUS bit 6 on core_clk: set as any error counter takes its last
# value, cleared by a W1C write of bit 6 (the bus's toggle against its core
# copy, and the mask bit), a set in the clear's cycle winning, and reset by
# the core reset alone
set none_last [reduce_and [lmap term $last_counts {flip $term}] $counters_at]
set status [take core_flop $counters_at]
set status_qn [[$status findITerm QN] getNet]
set mask [take register_flop $counters_at]
set mask_qn [[$mask findITerm QN] getNet]
puts $eco_log "IRQ_STATUS bit 6: [$status getName], clear mask bit 6: [$mask getName]"
set toggle_same [xnor2 $counters_at [qn u_register_file.clear_toggle] [qn u_register_file.u_event_counters.clear_seen]]
set clear [nor2 $counters_at $toggle_same $mask_qn]
set not_kept [or2 $counters_at $status_qn $clear]
connect $status D [aoi21 $counters_at $not_kept [net_of $none_last + $counters_at] $core_reset]

# Register bus side, on the register clock: write data bit 6 (no reset, as
# bits 5:0), then IRQ_ENABLE bit 6 and the clear mask bit 6, both reset by the
# register bus reset alone
set bus_at [centre [register u_register_file.irq_enable\[5\]]]
proc pin_centre {port} {
  set box [[[ord::get_db_block] findBTerm $port] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set data_term [$block findBTerm {s_axil_wdata[6]}]
set data_port_net [$data_term getNet]
if {$data_port_net eq "NULL"} {
  set data_port_net [odb::dbNet_create $block {s_axil_wdata[6]}]
  $data_term connect $data_port_net
}
if {[llength [$data_port_net getITerms]]} {
  error "ECO: s_axil_wdata\[6\] is read in B0"
}
touch $data_port_net
set data_in [gate BUFx2 [pin_centre {s_axil_wdata[6]}] [list $data_port_net]]

set write_data [take register_flop $bus_at]
set write_data_qn [[$write_data findITerm QN] getNet]
set write_data_high [inv $bus_at $write_data_qn]
set data_taken [list [input_net s_axil_wvalid] [output_net s_axil_wready]]
set take_high [and2 $bus_at {*}$data_taken]
set take_low [nand2 $bus_at {*}$data_taken]
connect $write_data D [ao22 $bus_at $take_high $data_in $take_low $write_data_high]
puts $eco_log "write data bit 6: [$write_data getName]"

# Writes of the low byte to IRQ_STATUS (0x00C) and IRQ_ENABLE (0x010): both
# held, the low strobe, and address bits 9:3 (of the word address) zero
set address {}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend address [qn "u_register_file.write_address\[$bit\]"]
}
set common [list [list [qn u_register_file.address_held] -] [list [qn u_register_file.data_held] -] \
  [list [qn u_register_file.write_low_byte] -]]
for {set bit 3} {$bit < 10} {incr bit} {
  lappend common [list [lindex $address $bit] +]
}
set write_common [reduce_and $common $bus_at]
set write_enable [reduce_and [list $write_common [list [lindex $address 2] -] [list [lindex $address 1] +] \
  [list [lindex $address 0] +]] $bus_at]
set write_status [reduce_and [list $write_common [list [lindex $address 2] +] [list [lindex $address 1] -] \
  [list [lindex $address 0] -]] $bus_at]

# A register bus register bit: the write data on its write, else itself, and
# 0 in the register bus reset
proc bus_bit {flop write} {
  global bus_at write_data_high register_reset
  set own_high [inv $bus_at [[$flop findITerm QN] getNet]]
  set next [ao22 $bus_at [net_of $write + $bus_at] $write_data_high [net_of $write - $bus_at] $own_high]
  connect $flop D [nor2 $bus_at [inv $bus_at $next] $register_reset]
}
set enable [take register_flop $bus_at]
set enable_qn [[$enable findITerm QN] getNet]
bus_bit $enable $write_enable
bus_bit $mask $write_status
puts $eco_log "IRQ_ENABLE bit 6: [$enable getName]"

# irq: bit 6 and its enable join the pending register's input
set pending [register u_register_file.irq_pending]
set pending_at [centre $pending]
set pending_d [[$pending findITerm D] getNet]
set bit6_pending [nor3 $pending_at $status_qn $enable_qn $register_reset]
connect $pending D [or2 $pending_at $pending_d $bit6_pending]

# Reads: IRQ_STATUS (0x00C) and IRQ_ENABLE (0x010) bit 6, and CONFIG (0x004)
# bit 4, the revision, on a read taken with address bits 11:5 zero. The terms
# join the read data registers' inputs, which take the read value only as a
# read is taken.
set read_at [centre [register u_register_file.s_axil_rdata\[6\]]]
set read_address {}
for {set bit 0} {$bit < 12} {incr bit} {
  if {$bit < 2} {
    lappend read_address ""
  } else {
    lappend read_address [input_net "s_axil_araddr\[$bit\]"]
  }
}
set read_common [list [list [input_net s_axil_arvalid] +] [list [output_net s_axil_arready] +]]
for {set bit 5} {$bit < 12} {incr bit} {
  lappend read_common [list [lindex $read_address $bit] -]
}
set read_taken [reduce_and $read_common $read_at]
proc address_terms {word} {
  global read_address
  set terms {}
  foreach bit {2 3 4} {
    lappend terms [list [lindex $read_address $bit] [expr {($word >> ($bit - 2)) & 1 ? "+" : "-"}]]
  }
  return $terms
}
set status_read [reduce_and [concat [list $read_taken [list $status_qn -]] [address_terms 3]] $read_at]
set enable_read [reduce_and [concat [list $read_taken [list $enable_qn -]] [address_terms 4]] $read_at]
set config_read [reduce_and [concat [list $read_taken] [address_terms 1]] $read_at]
set bit6_read [reduce_or [list $status_read $enable_read] $read_at]
foreach {bit term} [list 6 $bit6_read 4 $config_read] {
  set data [register "u_register_file.s_axil_rdata\[$bit\]"]
  set data_d [[$data findITerm D] getNet]
  connect $data D [or2 [centre $data] $data_d [net_of $term + [centre $data]]]
}

# Used spares and their distances
set distances [dict values $used]
puts [format "ECO: %d spares used, %d nets touched, farthest %.1f um from its logic" \
  [dict size $used] [dict size $touched] [tcl::mathfunc::max {*}$distances]]
close $eco_log

# Routing of every net whose pins changed
route_touched $build/reports/7_eco_drc.rpt
save_stage 7_eco
