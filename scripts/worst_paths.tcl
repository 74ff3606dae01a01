# Worst paths of one level, mode and corner on the final layout, timed with the
# parasitics of that level's sign-off run: the ten worst endpoints, the worst
# path with its cells, and the two one-cycle loops of the lane.
#
# Environment: LEVEL, DESIGN, MODE, CORNER (ss or ff), DEF, SDC (a list), SPEF,
# BLOCK_LEFS, BLOCK_LIBS, PLATFORM_DIR, OUT. Exits with 1 when a file is missing.

set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set code [dict get {ss SS ff FF} $corner]
set lib_dir $platform/lib/NLDM
set out $::env(OUT)

foreach file [list $::env(DEF) $::env(SPEF) {*}$::env(SDC)] {
  if {![file exists $file]} {
    puts "WORST FAIL: $file is missing"
    exit 1
  }
}

# Views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set memories {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}
foreach memory $memories {
  read_lef $platform/lef/$memory.lef
}
foreach lef $::env(BLOCK_LEFS) {
  read_lef $lef
}
foreach vt {LVT SLVT} {
  foreach kind {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
      SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $kind $vt $code]
  }
}
foreach memory $memories {
  read_liberty $lib_dir/$memory.lib
}
foreach lib $::env(BLOCK_LIBS) {
  if {[string match *_$corner.lib $lib]} {
    read_liberty $lib
  }
}

# Layout, parasitics and constraints. The parasitics come first: the SDC's
# port budgets count from a register near the mean clock arrival, which
# sign-off's SDC procedure picks when the SDC is read, so it must see the
# extracted clock tree, as sign-off's timing does (read before the SDC, the
# ready's hold at the faster top read 6.0 ps here against sign-off's 3.3 ps).
read_def $::env(DEF)
read_spef $::env(SPEF)
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

set check [expr {$corner eq "ss" ? "max" : "min"}]
set name $::env(LEVEL)_$::env(MODE)_$corner
report_checks -path_delay $check -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 > $out/${name}_ends.rpt
report_checks -path_delay $check -fields {cap slew fanout} -digits 1 > $out/${name}_worst.rpt

# The lane's loops: Huffman length decode and the pointer chase
if {$::env(LEVEL) eq "lane" && $::env(MODE) eq "func" && $corner eq "ss"} {
  foreach {loop pattern} {huffman_length u_front.u_decoder.* pointer_chase u_back.u_chase.*} {
    set ends [get_cells -quiet $pattern]
    if {![llength $ends]} {
      puts "WORST FAIL: no cell matches $pattern"
      exit 1
    }
    report_checks -path_delay max -to $ends -fields {cap slew fanout} -digits 1 > $out/${name}_$loop.rpt
  }
}
# At a top, the spine paths on their own: into the lanes' inputs and out of
# the lanes' outputs, timed through the lanes' views
set lanes [get_cells -quiet -filter "ref_name == lane" *]
if {[llength $lanes]} {
  set into [get_pins -of_objects $lanes -filter "direction == input"]
  set out_of [get_pins -of_objects $lanes -filter "direction == output"]
  report_checks -path_delay $check -to $into -fields {cap slew fanout} -digits 1 > $out/${name}_into_lanes.rpt
  report_checks -path_delay $check -through $out_of -fields {cap slew fanout} -digits 1 > $out/${name}_out_of_lanes.rpt
}

# Every failing endpoint with its startpoint, for sorting into classes
set failing [open $out/${name}_failing.txt w]
foreach path [find_timing_paths -path_delay $check -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  puts $failing [format "%.1f %s %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $failing

puts "WORST $name: [format %.1f [worst_slack -$check]] ps"
