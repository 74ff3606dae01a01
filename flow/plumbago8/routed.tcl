# ECO on the routed top: the cone of m_axis_tready, as in the faster grade.
# The ready reaches the skid buffer's read pointer and count, whose clock
# comes about 57 ps before the budget's reference at SS and 44 ps after it at
# FF, so the tree stage's hold cells (three, 64 ps at SS) left +4.0 ps of setup.
#
# Sign-off's extraction takes a long straight clock wire as one resistor with
# its capacitance at the ends, where this flow's divides it along the wire. On
# the branch to the skid count (a 1.4 kohm segment on the way to
# clkbuf_7_3_0_clk) that reads the count's clock 12.5 ps later at FF, the
# budget's reference 6.3 ps later, and the hold of m_axis_tready -> count[0]
# 6.6 ps below this flow's reading (run 20: +3.9 ps here, -2.7 ps at
# sign-off). The ready cone of this level is therefore held to 10 ps of hold
# at FF in this flow.
set ready_hold_margin 10.0
source $flow_dir/plumbago_fast/routed.tcl
