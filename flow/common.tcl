# Shared set-up of every stage session

set level $::env(LEVEL)
set design $::env(DESIGN)
set build $::env(LEVEL_BUILD)
set flow_dir $::env(FLOW_DIR)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
file mkdir $build/reports $build/logs

set_thread_count $::env(THREADS)

# Kit and macro views
set memory_masters {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach memory $memory_masters {
  read_lef $platform/lef/$memory.lef
}
foreach block_lef $::env(BLOCK_LEFS) {
  read_lef $block_lef
}

foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach memory $memory_masters {
  read_liberty $lib_dir/$memory.lib
}
foreach block_lib $::env(BLOCK_LIBS) {
  read_liberty $block_lib
}

source $flow_dir/$level/settings.tcl

# Loading and saving stages
proc load_design {stage} {
  global build design flow_dir level
  if {$stage eq "1_synth"} {
    read_verilog $build/1_synth.v
    link_design $design
  } else {
    read_db $build/$stage.odb
  }
}

proc load_constraints {mode} {
  global flow_dir level platform
  read_sdc $flow_dir/$level/$mode.sdc
  source $platform/setRC.tcl
  # The kit gives M8 and M9 no resistance, which stops the drop analysis
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

proc save_stage {stage} {
  global build
  write_db $build/$stage.odb.tmp
  write_def $build/$stage.def
  write_verilog $build/$stage.v
  file rename -force $build/$stage.odb.tmp $build/$stage.odb
}

proc run_hook {name} {
  set hook [file join $::env(FLOW_HOOK_DIR) $name.tcl]
  if {[file exists $hook]} {
    source $hook
  }
}

proc report_stage {stage mode} {
  global build
  set file $build/reports/${stage}_$mode.rpt
  set wns [worst_slack -max]
  set tns [total_negative_slack -max]
  set hold [worst_slack -min]
  set out [open $file w]
  puts $out "stage $stage mode $mode"
  puts $out [format "setup_wns_ps %.1f" $wns]
  puts $out [format "setup_tns_ps %.1f" $tns]
  puts $out [format "hold_wns_ps %.1f" $hold]
  set slvt [llength [get_cells -quiet -filter "ref_name =~ *_ASAP7_75t_SL" *]]
  set cells [llength [get_cells *]]
  puts $out "cells $cells"
  puts $out [format "slvt_share_pct %.1f" [expr {100.0 * $slvt / $cells}]]
  close $out
  global loops
  if {[info exists loops]} {
    foreach {loop pattern} $loops {
      set ends [get_cells -quiet $pattern]
      if {[llength $ends]} {
        report_checks -path_delay max -to $ends -digits 1 -fields {fanout} > $build/reports/${stage}_${mode}_$loop.rpt
      }
    }
  }
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build/reports/${stage}_${mode}_setup_paths.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $build/reports/${stage}_${mode}_hold_paths.rpt
  puts "$stage $mode: WNS [format %.1f $wns] ps, TNS [format %.1f $tns] ps, hold WNS [format %.1f $hold] ps"
}
