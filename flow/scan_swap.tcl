# Every flop with a scan twin becomes that twin, its scan enable on the
# enable port and its scan input left open until the chains are stitched.

set block [ord::get_db_block]
set db [ord::get_db]
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $name -> size vt]} {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $name]} {
      lappend kept [$inst getName]
    }
    continue
  }
  set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set origin [$inst getOrigin]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $enable_net
  $scan_flop setOrigin {*}$origin
  $scan_flop setOrient $orient
  incr swapped
}
puts "scan swap: $swapped flops, [llength $kept] other sequential cells left"
foreach name $kept {
  puts "  not swapped: $name"
}
