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

# Timing corners: ss alone unless CORNERS names more (ss, tt, ff). Memories
# have one view, which serves every corner. A block's view of a corner ends in
# _CORNER.lib.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "ss"}]
set corner_codes {ss SS tt TT ff FF}

proc corner_libs {corner} {
  global lib_dir memory_masters corner_codes
  set code [dict get $corner_codes $corner]
  set files {}
  foreach vt {LVT SLVT} {
    lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
  }
  foreach memory $memory_masters {
    lappend files $lib_dir/$memory.lib
  }
  foreach block_lib $::env(BLOCK_LIBS) {
    if {[string match *_$corner.lib $block_lib]} {
      lappend files $block_lib
    }
  }
  return $files
}

if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [corner_libs $corner] {
      read_liberty -corner $corner $file
    }
  }
} else {
  foreach file [corner_libs $corners] {
    read_liberty $file
  }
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

# A scan chain must not end on a synchronizer's first stage: such a last flop
# changes places with the one before it
proc chain_end_off_synchronizer {ordered} {
  global synchronizer_first_stages
  set last [lindex $ordered end]
  foreach pattern $synchronizer_first_stages {
    if {[string match $pattern [$last getName]] && [llength $ordered] > 1} {
      return [linsert [lrange $ordered 0 end-1] end-1 $last]
    }
  }
  return $ordered
}

proc run_hook {name} {
  set hook [file join $::env(FLOW_HOOK_DIR) $name.tcl]
  if {[file exists $hook]} {
    source $hook
  }
}

proc report_stage {stage mode} {
  global build corners
  set slvt [llength [get_cells -quiet -filter "ref_name =~ *_ASAP7_75t_SL" *]]
  set cells [llength [get_cells *]]
  foreach corner $corners {
    set name ${stage}_$mode
    if {[llength $corners] > 1 || $corner ne "ss"} {
      append name _$corner
    }
    set options [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    set wns [worst_slack {*}$options -max]
    set tns [total_negative_slack {*}$options -max]
    set hold [worst_slack {*}$options -min]
    set out [open $build/reports/$name.rpt w]
    puts $out "stage $stage mode $mode corner $corner"
    puts $out [format "setup_wns_ps %.1f" $wns]
    puts $out [format "setup_tns_ps %.1f" $tns]
    puts $out [format "hold_wns_ps %.1f" $hold]
    puts $out "cells $cells"
    puts $out [format "slvt_share_pct %.1f" [expr {100.0 * $slvt / $cells}]]
    close $out
    global loops
    if {[info exists loops]} {
      foreach {loop pattern} $loops {
        set ends [get_cells -quiet $pattern]
        if {[llength $ends]} {
          report_checks {*}$options -path_delay max -to $ends -digits 1 -fields {fanout} > $build/reports/${name}_$loop.rpt
        }
      }
    }
    report_checks {*}$options -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build/reports/${name}_setup_paths.rpt
    report_checks {*}$options -path_delay min -group_path_count 5 -digits 1 > $build/reports/${name}_hold_paths.rpt
    puts "$stage $mode $corner: WNS [format %.1f $wns] ps, TNS [format %.1f $tns] ps, hold WNS [format %.1f $hold] ps"
  }
}
