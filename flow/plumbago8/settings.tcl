# Eight-lane derivative: revision B0's top settings (outline, pins copied from
# the base top, spares), with the one logic channel and the new scan pins
source $flow_dir/plumbago_b0/settings.tcl

# The one logic channel: between the third and fourth lanes of the south row
# (channel 2 of that row, counted from the west from 0), above the output
# stream's pins. The taps cut the rows with the lane macro's own halo of
# 0.54 um, which leaves 4.86 um of rows in each 6 um channel. The script at
# the end of the floorplan takes every other channel's rows out again, so
# that those stay plain as in the base, keeps the logic channel's rows in its
# lowest logic_channel_height um, and fences the output buffer in its lowest
# output_fence_height um, right above its pins, with the ready's cone in the
# lowest output_ready_height um. Both heights are whole rows.
set row_halo {0.54 0.54}
set logic_channel {south 2}
set floorplan_finish_script $flow_dir/plumbago8/channels.tcl
set output_fence_height 29.97
set output_ready_height 2.16
set logic_channel_height 40.0
set output_buffer_flops u_output_path.u_output_skid.*

# The four scan chains of the eighth lane are new ports
set pins_added {}
foreach i {28 29 30 31} {
  lappend pins_added "scan_in\[$i\]" "scan_out\[$i\]"
}

# Placement: the m_axis port buffers join the output buffer's fence
set port_buffers_script $flow_dir/plumbago8/port_buffers.tcl
