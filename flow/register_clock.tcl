# Scan clock input of the register bus clock mux, moved up the core tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set mux_name [get_full_name $register_clock_mux]
set mux [$block findInst $mux_name]
set search_radius 80.0
estimate_parasitics -placement

proc pin_arrival {name} {
  set arrival [get_property [get_pins [string map {\[ \\[ \] \\]} $name]] arrival_max_rise]
  if {$arrival eq "" || ![string is double $arrival]} {
    error "register clock: no arrival at $name"
  }
  return $arrival
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [pin_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# The mux's inputs on each tree, and the registers behind it
set core_inputs {}
set axil_input ""
foreach iterm [$mux getITerms] {
  set net [$iterm getNet]
  if {![$iterm isInputSignal] || $net eq "NULL"} {
    continue
  }
  if {[string match *_clk [$net getName]] && ![string match *axil_clk [$net getName]]} {
    lappend core_inputs $iterm
  } elseif {[string match *axil_clk [$net getName]]} {
    set axil_input "$mux_name/[[$iterm getMTerm] getName]"
  }
}
if {![llength $core_inputs] || $axil_input eq ""} {
  error "register clock: mux $mux_name has no core or register bus clock input"
}

set register_pins {}
set todo [list [[$mux findITerm Y] getNet]]
while {[llength $todo]} {
  set net [lindex $todo 0]
  set todo [lrange $todo 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      lappend todo [[$inst findITerm Y] getNet]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend register_pins "[$inst getName]/CLK"
    }
  }
}

set core_pins {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set name "[$inst getName]/CLK"
    if {[lsearch -exact $register_pins $name] < 0} {
      lappend core_pins $name
    }
  }
}

set mux_output "$mux_name/Y"

# Delay cells at the register bus tree's root, until it meets the core tree
# at the register file
set register_file_axil [lsearch -all -inline -glob $register_pins $balanced_registers]
set register_file_core [lsearch -all -inline -glob $core_pins $balanced_registers]
set delay_cells 0
while {1} {
  set offset [expr {[mean_arrival $register_file_axil] - [mean_arrival $register_file_core]}]
  if {$offset >= -$register_tree_tolerance || $delay_cells >= $register_tree_buffer_limit} {
    break
  }
  set root [get_nets -of_objects [get_pins [string map {\[ \\[ \] \\]} $mux_output]]]
  set_dont_touch [insert_buffer -buffer_cell $register_tree_buffer -net $root \
    -buffer_name register_tree_delay$delay_cells -net_name register_tree$delay_cells]
  estimate_parasitics -placement
  incr delay_cells
}
puts [format "register clock: %d delay cells, register bus tree %.1f ps from the core tree at the register file" $delay_cells $offset]

# Arrival the mux's clk input needs, by the register tree's own depth
set register_depth [expr {[mean_arrival $register_pins] - [pin_arrival $mux_output]}]
set mux_delay [expr {[pin_arrival $mux_output] - [pin_arrival $axil_input]}]
set core_mean [mean_arrival $core_pins]
set target [expr {$core_mean - $register_depth - $mux_delay}]

# Nearest match among the core tree's buffer outputs around the mux
lassign [$mux getLocation] mux_x mux_y
set best ""
set best_error 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_*_clk [$inst getName]] || [string match *axil_clk [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {(abs($x - $mux_x) + abs($y - $mux_y)) / double($dbu)}]
  if {$distance > $search_radius} {
    continue
  }
  set arrival [pin_arrival "[$inst getName]/Y"]
  set error [expr {abs($arrival - $target)}]
  if {$best eq "" || $error < $best_error} {
    set best $inst
    set best_error $error
    set best_arrival $arrival
  }
}
if {$best eq ""} {
  error "register clock: no core tree buffer within $search_radius um of $mux_name"
}

set old_net [[lindex $core_inputs 0] getNet]
set new_net [[$best findITerm Y] getNet]
foreach iterm $core_inputs {
  $iterm disconnect
  $iterm connect $new_net
}
puts [format "register clock: mux clk input from %s (%.1f ps) to %s (%.1f ps), target %.1f ps: register tree %.1f ps, mux %.1f ps, core mean %.1f ps" \
  [$old_net getName] [pin_arrival "[[[$old_net getFirstOutput] getInst] getName]/Y"] [$new_net getName] $best_arrival $target $register_depth $mux_delay $core_mean]
