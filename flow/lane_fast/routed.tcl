# ECO on the routed lane: the counts bank's clock branch
#
# The tree builder hangs the counts bank one level deeper than the pointer
# banks: each of its two leaves sits behind a branch buffer that drives that
# leaf alone. With the mended lane its clock arrived 26.5 ps after the
# earliest pointer bank's even with those buffers sized up, where all nine
# 128x64 banks should sit within 20 ps. Each such branch buffer comes out,
# its leaf hangs on the net that drove the buffer, and those nets are routed
# again. (Release 1.4's layout sized the buffers up instead, by
# routed_1_4.tcl, which the build no longer runs.)

set block [ord::get_db_block]
set counts_bank [get_cells -filter "ref_name == fakeregfile_128x64" *counts_bank*]
if {[llength $counts_bank] != 1} {
  error "counts bank clock: found [llength $counts_bank] counts banks"
}

proc driver_of {pin} {
  get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
}

set branches {}
foreach clock_pin [get_pins -of_objects $counts_bank -filter "is_clock"] {
  set leaf [driver_of $clock_pin]
  set branch [driver_of [get_pins -of_objects $leaf -filter "direction == input"]]
  set loads [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $branch -filter "direction == output"]] \
    -filter "direction == input"]
  puts "counts bank clock: [get_full_name $clock_pin] from [get_full_name $leaf], branch [get_full_name $branch]\
    ([get_property $branch ref_name], [llength $loads] loads)"
  if {[string match BUF* [get_property $branch ref_name]] && [llength $loads] == 1} {
    dict set branches [get_full_name $branch] [get_full_name $leaf]
  }
}

if {[dict size $branches]} {
  global_route -start_incremental
  dict for {name leaf_name} $branches {
    set branch [$block findInst $name]
    set leaf [$block findInst $leaf_name]
    set feed [[$branch findITerm A] getNet]
    set stub [[$branch findITerm Y] getNet]
    set leaf_input [$leaf findITerm A]
    foreach net [list $feed $stub] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    $leaf_input disconnect
    odb::dbInst_destroy $branch
    odb::dbNet_destroy $stub
    $leaf_input connect $feed
    puts "counts bank clock: $leaf_name now on [$feed getName], $name taken out"
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
    -output_drc $build/reports/6_route_eco_drc.rpt -droute_end_iter 64
}
puts "counts bank clock: [dict size $branches] branch buffers taken out"
