# Synthesis of one level, driven by the flow's environment

set_thread_count $::env(THREADS)

# Libraries
read_liberty -dont_use $::env(DONT_USE) {*}$::env(LIB_FILES)
if {[info exists ::env(BLOCK_LIB_FILES)] && $::env(BLOCK_LIB_FILES) ne ""} {
  read_liberty {*}$::env(BLOCK_LIB_FILES)
}
read_liberty {*}$::env(MACRO_LIB_FILES)

# Registers stay as written, so that scan and the equivalence check see each one
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Design
set rtl_options [list -top $::env(DESIGN)]
foreach block $::env(BLACKBOXES) {
  lappend rtl_options -blackbox $block
}
# Defines of the level (NAME=VALUE), such as the top's lane count
if {[info exists ::env(RTL_DEFINES)]} {
  foreach define $::env(RTL_DEFINES) {
    lappend rtl_options -define $define
  }
}
read_rtl {*}$rtl_options {*}$::env(RTL_FILES)
link_design
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SYNTH_SDC)

# The inner stages guide the equivalence check
file delete -force $::env(STAGES_DIR)
synthesize -effort $::env(SYNTH_EFFORT) -stages $::env(STAGES_DIR)

# Results
set reports $::env(REPORT_DIR)
report_results > $reports/synth_results.rpt
report_cell_usage -flat > $reports/synth_cells.rpt
report_checks -path_count 5 > $reports/synth_paths.rpt
report_wns > $reports/synth_wns.rpt
write_netlist $::env(NETLIST)
