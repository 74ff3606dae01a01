# Timing of a saved stage in one mode, at the corners of CORNERS
source $::env(FLOW_DIR)/common.tcl

set stage $::env(STAGE)
set mode $::env(MODE)
load_design $stage
set tree_built [expr {![string match {[1-4]_*} $stage]}]
if {$tree_built} {
  set ::clock_tree_built 1
}
load_constraints $mode
set_routing_layers -signal $min_layer-$max_layer -clock $clock_layers
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
if {[file exists $build/$stage.spef]} {
  read_spef $build/$stage.spef
} else {
  estimate_parasitics -placement
}
report_stage $stage $mode

# Endpoints that nothing times, leaving out those that case analysis holds
set listing $build/reports/${stage}_${mode}_unconstrained.txt
check_setup -verbose -unconstrained_endpoints > $listing
set file [open $listing]
set open_ends {}
foreach line [split [read $file] \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Warning* $name]} continue
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 0} {
    set pins [get_ports -quiet $name]
  }
  if {[llength $pins] && ![catch {sta::pin_sim_logic_value $pins} value] && $value in {0 1}} continue
  lappend open_ends $name
}
close $file
set out [open $build/reports/${stage}_${mode}_endpoints.rpt w]
puts $out "unconstrained_endpoints [llength $open_ends]"
foreach name [lrange $open_ends 0 49] {
  puts $out "  endpoint $name"
}
close $out

# Trees of two clocks that meet at one group of registers (the top's register
# file): mean late arrival of each clock's tree there, source latency left out
if {[info exists balanced_registers] && $mode eq "func"} {
  set out [open $build/reports/${stage}_${mode}_balance.rpt w]
  set means {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set source_latency [expr {[dict exists $late_source_latency $name] ? [dict get $late_source_latency $name] : 0.0}]
    set arrivals {}
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet $balanced_registers] -filter "is_register_clock"] {
      if {$name in [lmap pin_clock [get_property $pin clocks] {get_name $pin_clock}]} {
        lappend arrivals [expr {[get_property $pin arrival_max_rise] - $source_latency}]
      }
    }
    if {[llength $arrivals]} {
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      lappend means $mean
      puts $out [format "%s registers %d tree_arrival_ps %.1f (%.1f to %.1f)" $name [llength $arrivals] $mean \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }
  }
  if {[llength $means] > 1} {
    puts $out [format "tree_offset_ps %.1f" [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]]
  }
  close $out
}
