# Top, functional mode, ECO revision
#
# The base's constraints, read from the project's root, with the input
# stream's budget outside the block raised from 40% to 52% of the period,
# since its pins move to the west edge. Every other budget stays.
source flow/plumbago/func.sdc

set stream_delay [expr {0.52 * 952}]
set stream_in [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core -max $stream_delay $stream_in
set_input_delay {*}$core -min 0 $stream_in
set_output_delay {*}$core -max $stream_delay [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]
