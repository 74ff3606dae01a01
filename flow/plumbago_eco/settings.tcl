# ECO revision settings: the base top's, and the pin move

source $flow_dir/plumbago/settings.tcl

# Stream pins: 75 on the west edge at the spine's height. Five M4 tracks
# apart they take 17.8 um of the spine's 20 um.
set stream_pattern s_axis_*
set stream_pin_count 75
set stream_pin_layer M4
set stream_pin_pitch 0.24

# Port buffers stand this far inside the core's west edge, and the stage
# fails if legalization puts one further than the reach from its pin
set port_buffer_offset 0.5
set port_buffer_reach 10.0

# Budget of the input stream's ports outside the block: 52% of the period
set stream_budget 495.04
