Run 3: the top misses setup on m_axis_tready after the clock tree
=================================================================

After the clock tree the top (eight lanes, commit 03acf7d) missed setup by
65.8 ps, with a TNS of -9,045 ps. Every failing path started at
``m_axis_tready``, which had 620 ps of input delay and fanned out to all 73 data
flops and the valid of the output skid buffer, through the buffer tree that the
repair built. That leaves 302 ps inside the block for a net of 75 loads.

The skid buffer was replaced by a two-entry buffer whose entries are read through
a pointer (``rtl/top/axis_output_buffer.sv``, commit ba1358f). The ready now only
steps the read pointer and the two-bit count, three flops in all, and the data
leaves through a 2:1 mux behind the entries. The bench and the output path's unit
bench pass unchanged.

The top has not been through the clock tree with the new buffer yet, so the
figure after the fix is still open.
