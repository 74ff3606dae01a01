# Port budget reference of a top, as its own timing reads it: the register
# that the SDC's budgets count from (sign-off's SDC procedure, the register
# nearest the mean clock arrival of the top's own registers, the lanes
# left out). The flat timing check counts the budgets from the same register,
# since in its flat netlist the lanes' registers would take part in the mean.
#
# Environment: the level's flow environment with the lanes' views as built in
# BLOCK_LIBS, CORNERS (ss ff), TOP_STAGE, MODE, REFERENCE_OUT. Writes one line
# a clock, "CLOCK PIN", and exits with 1 when a clock has no reference.
source $::env(FLOW_DIR)/common.tcl
set stage $::env(TOP_STAGE)
set mode $::env(MODE)
set out $::env(REFERENCE_OUT)

proc fail {message} {
  puts "REFERENCE FAIL: $message"
  exit 1
}

foreach file [list $build/$stage.odb $build/$stage.spef $flow_dir/$level/$mode.sdc] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}
load_design $stage
# The parasitics come before the SDC, whose procedure picks the register
# when the SDC is read
foreach corner $corners {
  read_spef -corner $corner $build/$stage.spef
}
set ::clock_tree_built 1
load_constraints $mode

# The clocks whose budgets count from the mean arrival, as the SDC names them
set channel [open $flow_dir/$level/$mode.sdc]
set text [read $channel]
close $channel
set clocks [lsort -unique [lmap {match clock} [regexp -all -inline {at_mean_arrival\s+(\S+?)\]} $text] {set clock}]]
if {![llength $clocks]} {
  fail "the $mode SDC of $level counts no budget from the mean arrival"
}
set lines {}
foreach clock $clocks {
  set words [at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    fail "no reference register for $clock in $mode"
  }
  set pin [get_full_name [lindex $words [expr {$at + 1}]]]
  lappend lines "$clock $pin"
  puts "REFERENCE $mode $clock $pin"
}
set channel [open $out w]
puts $channel [join $lines \n]
close $channel
