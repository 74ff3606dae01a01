# The m_axis port buffers join the output buffer's fence, and the ready's
# buffer its own region. Left out, they were legalized in the rows above it,
# and the global router overflowed at 664 gcell edges around the channel with
# their wires to the pins.
set block [ord::get_db_block]
set group [$block findGroup output_buffer]
set ready_group [$block findGroup output_ready]
if {$group eq "NULL" || $ready_group eq "NULL"} {
  error "port buffers: no group output_buffer or output_ready"
}
set joined 0
foreach bterm [$block getBTerms] {
  if {![string match m_axis_t* [$bterm getName]]} continue
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1} {
    error "port buffers: [$bterm getName] has [llength $iterms] cells on its net, not its one buffer"
  }
  set inst [[lindex $iterms 0] getInst]
  set wanted [expr {[$bterm getName] eq "m_axis_tready" ? $ready_group : $group}]
  if {[$inst getGroup] eq "NULL"} {
    $wanted addInst $inst
  } elseif {[[$inst getGroup] getName] ne [$wanted getName]} {
    error "port buffers: the buffer of [$bterm getName] is in group [[$inst getGroup] getName]"
  }
  incr joined
}
if {$joined != 75} {
  error "port buffers: $joined m_axis port buffers joined the fence, not 75"
}
puts "port buffers: $joined m_axis port buffers joined the output buffer's fence"
