# ECO on the routed lane: the counts bank's clock branch, as release 1.4's
# faster lane ran it (commit 8b77fea). The present layout runs routed.tcl
# beside this file instead, and no step of the build sources this one.
#
# The tree builder hung the counts bank one level deeper than the pointer
# banks, behind BUFx3 branch buffers, and its clock then arrived 20.3 ps after
# the earliest pointer bank's (run 19), where all nine 128x64 banks should sit
# within 20 ps. Each branch buffer that drives only the counts bank's leaves is
# sized up to the pointer banks' branch size, and its nets are routed again.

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
  if {[get_property $branch ref_name] eq "BUFx3_ASAP7_75t_L" && [llength $loads] == 1} {
    lappend branches [get_full_name $branch]
  }
}

if {[llength $branches]} {
  global_route -start_incremental
  foreach name [lsort -unique $branches] {
    replace_cell [get_cells $name] BUFx12f_ASAP7_75t_L
  }
  detailed_placement
  foreach name [lsort -unique $branches] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
    -output_drc $build/reports/6_route_eco_drc.rpt -droute_end_iter 64
}
puts "counts bank clock: [llength [lsort -unique $branches]] branch buffers sized up"
