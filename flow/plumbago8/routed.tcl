# ECO on the routed top: the cone of m_axis_tready, as in the faster grade.
# The ready reaches the skid buffer's read pointer and count, whose clock
# comes about 57 ps before the budget's reference at SS and 44 ps after it at
# FF, so the tree stage's hold cells (three, 64 ps at SS) left +4.0 ps of setup.
source $flow_dir/plumbago_fast/routed.tcl
