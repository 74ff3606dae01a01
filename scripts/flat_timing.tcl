# Flat timing of the top with every lane copy as its netlist, one mode a session

set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set flow_dir $::env(FLOW_DIR)
set level $::env(LEVEL)
set top_build $::env(LEVEL_BUILD)
set lane_build $::env(LANE_BUILD)
set top_stage $::env(TOP_STAGE)
set lane_stage $::env(LANE_STAGE)
set mode $::env(MODE)
set out_dir $::env(CHECKS_BUILD)
set_thread_count $::env(THREADS)

proc fail {message} {
  puts "FLAT FAIL: $message"
  exit 1
}

foreach file [list $top_build/$top_stage.v $lane_build/$lane_stage.v $flow_dir/$level/$mode.sdc] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}

# Libraries of both corners. The memories have one view, derated in the SDC.
# No LEF is read: the design is then linked from Liberty alone, the only way in
# which read_spef -path finds the lane instances.
define_corners slow fast
set memory_masters {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}
foreach {corner kind} {slow SS fast FF} {
  foreach vt {LVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${kind}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${kind}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${kind}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${kind}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${kind}_nldm_220123.lib
  }
  foreach memory $memory_masters {
    read_liberty -corner $corner $lib_dir/$memory.lib
  }
}

# Both netlists, linked as one hierarchy: no lane abstract or timing view is read.
# Tap and filler cells have no Liberty and become empty boxes.
read_verilog $lane_build/$lane_stage.v
read_verilog $top_build/$top_stage.v
link_design -hier plumbago
# Linking gives each copy of the lane its own module name (lane, lane_<instance>)
set lanes [get_cells -quiet -filter "is_hierarchical == 1 && (ref_name == lane || ref_name =~ lane_*)" *]
if {[llength $lanes] == 0} {
  fail "no lane instance under plumbago"
}
if {[info exists ::env(LANES)] && [llength $lanes] != $::env(LANES)} {
  fail "[llength $lanes] lane instances under plumbago, $::env(LANES) expected"
}

# Clock trees exist from the clock tree stage on
set tree [expr {![string match 4_* $top_stage] && ![string match 4_* $lane_stage]}]
set ::clock_tree_built $tree

# Port budgets count from the register that the top's own timing takes, named
# in REFERENCE (scripts/budget_reference.tcl): the register nearest the mean
# clock arrival of the top's registers, as the interface defines the budgets.
# Read as written, the SDC would take that mean over this flat netlist, the
# lanes' registers included. Without REFERENCE the SDC is read as written.
set sdc $flow_dir/$level/$mode.sdc
if {[info exists ::env(REFERENCE)] && $::env(REFERENCE) ne ""} {
  if {![file exists $::env(REFERENCE)]} {
    fail "$::env(REFERENCE) is missing"
  }
  set references {}
  set channel [open $::env(REFERENCE)]
  foreach line [split [read $channel] \n] {
    if {[llength $line] == 2} {
      dict set references {*}$line
    } elseif {[string trim $line] ne ""} {
      close $channel
      fail "$::env(REFERENCE): unread line '$line'"
    }
  }
  close $channel
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  foreach {match clock} [regexp -all -inline {\[at_mean_arrival\s+(\S+?)\]} $text] {
    if {![dict exists $references $clock]} {
      fail "$::env(REFERENCE) names no reference register for $clock"
    }
    set pin [string map {\[ \\[ \] \\]} [dict get $references $clock]]
    if {![llength [get_pins -quiet $pin]]} {
      fail "reference register pin [dict get $references $clock] is not in the flat netlist"
    }
    set text [string map [list $match "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"] $text]
    puts "FLAT budgets of $clock count from [dict get $references $clock]"
  }
  set sdc $out_dir/flat_${mode}_budgets.sdc
  set channel [open $sdc w]
  puts -nonewline $channel $text
  close $channel
}
read_sdc $sdc
if {$tree} {
  set_propagated_clock [all_clocks]
}

# Parasitics of each level and corner: TOP_SPEF and LANE_SPEF if given, else
# <stage>_<corner>.spef, else <stage>.spef beside the level's netlist
proc spef_of {build stage corner {given ""}} {
  if {[info exists ::env($given)] && $::env($given) ne ""} {
    return $::env($given)
  }
  foreach name [list ${stage}_$corner.spef $stage.spef] {
    if {[file exists $build/$name]} {
      return $build/$name
    }
  }
  return {}
}

set parasitics 1
foreach corner {slow fast} {
  set top_spef [spef_of $top_build $top_stage $corner TOP_SPEF]
  set lane_spef [spef_of $lane_build $lane_stage $corner LANE_SPEF]
  if {$top_spef eq "" || $lane_spef eq ""} {
    set parasitics 0
    continue
  }
  read_spef -corner $corner $top_spef
  foreach lane $lanes {
    read_spef -corner $corner -path [get_full_name $lane] $lane_spef
  }
}
if {!$parasitics} {
  puts "FLAT note: no parasitics for $top_stage and $lane_stage, so wires are not timed"
}
puts "FLAT top $top_build/$top_stage.v, lane $lane_build/$lane_stage.v, mode $mode, [llength $lanes] lanes, parasitics $parasitics"

# The top's own timing of the same stage and mode, from the flow's report (slow corner, lanes as views)
set own {}
set own_report $top_build/reports/${top_stage}_$mode.rpt
if {[file exists $own_report]} {
  set channel [open $own_report]
  foreach line [split [read $channel] \n] {
    if {[regexp {^(setup_wns_ps|setup_tns_ps|hold_wns_ps) (\S+)} $line -> key value]} {
      dict set own $key $value
    }
  }
  close $channel
}

proc own_value {key} {
  global own
  if {[dict exists $own $key]} {
    return [dict get $own $key]
  }
  return n/a
}

# Lane boundary pins, into the lanes and out of them
set lane_inputs [get_pins -of_objects $lanes -filter "direction == input"]
set lane_outputs [get_pins -of_objects $lanes -filter "direction == output"]

proc boundary_slack {pins delay corner} {
  set ends [find_timing_paths -through $pins -path_delay $delay -corner $corner -group_path_count 1]
  if {![llength $ends]} {
    return n/a
  }
  format %.1f [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]
}

set report $out_dir/flat_${top_stage}_$mode.rpt
set figures {}
set violations {}
foreach corner {slow fast} {
  set setup_wns [worst_slack -max -corner $corner]
  set setup_tns [total_negative_slack -max -corner $corner]
  set hold_wns [worst_slack -min -corner $corner]
  set hold_tns [total_negative_slack -min -corner $corner]
  lappend figures [format "FIGURE flat_%s_%s_setup_wns_ps %.1f" $mode $corner $setup_wns]
  lappend figures [format "FIGURE flat_%s_%s_setup_tns_ps %.1f" $mode $corner $setup_tns]
  lappend figures [format "FIGURE flat_%s_%s_hold_wns_ps %.1f" $mode $corner $hold_wns]
  lappend figures [format "FIGURE flat_%s_%s_hold_tns_ps %.1f" $mode $corner $hold_tns]
  if {$setup_wns < 0} {
    lappend violations [format "setup in %s at %s: WNS %.1f ps, TNS %.1f ps" $mode $corner $setup_wns $setup_tns]
  }
  if {$hold_wns < 0} {
    lappend violations [format "hold in %s at %s: WNS %.1f ps, TNS %.1f ps" $mode $corner $hold_wns $hold_tns]
  }
  foreach {side pins} [list into_lanes $lane_inputs out_of_lanes $lane_outputs] {
    lappend figures "FIGURE flat_${mode}_${corner}_${side}_setup_ps [boundary_slack $pins max $corner]"
    lappend figures "FIGURE flat_${mode}_${corner}_${side}_hold_ps [boundary_slack $pins min $corner]"
  }
}
lappend figures "FIGURE top_alone_${mode}_slow_setup_wns_ps [own_value setup_wns_ps]"
lappend figures "FIGURE top_alone_${mode}_slow_setup_tns_ps [own_value setup_tns_ps]"
lappend figures "FIGURE top_alone_${mode}_slow_hold_wns_ps [own_value hold_wns_ps]"
foreach line $figures {
  puts $line
}

# Worst paths across the lane boundary, each way and corner
set channel [open $report w]
puts $channel "flat timing of $top_stage (top) and $lane_stage (lane), mode $mode, parasitics $parasitics"
puts $channel [join $figures \n]
close $channel
foreach corner {slow fast} {
  foreach {side pins} [list into_lanes $lane_inputs out_of_lanes $lane_outputs] {
    foreach delay {max min} {
      report_checks -through $pins -path_delay $delay -corner $corner -group_path_count 3 \
        -fields {fanout} -digits 1 >> $report
    }
  }
}
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $report
puts "FLAT report $report"
foreach violation $violations {
  puts "FLAT FAIL: $violation"
}
exit [expr {[llength $violations] ? 1 : 0}]
