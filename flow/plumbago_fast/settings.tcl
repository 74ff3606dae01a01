# Faster top: the top's settings, with the changes of the faster grade below
source $flow_dir/plumbago/settings.tcl


# Floorplan: the base top's die height, which the base derives from its own
# cell area (621.216 x 325.62 um), and its pins, copied from its floorplan
set keep_die_height 325.62
set pins_from_def [file normalize $build/../plumbago/2_floorplan.def]

# Clock tree: m_axis_tready reaches 75 registers with about 140 ps left at SS
# once the tree's variation is taken, and the tree stage's hold repair on
# estimated wires padded its trunk with two cells (40 ps at SS) that the
# extracted wires did not need. Here the tree stage fixes only hold misses
# beyond 20 ps, and the routed repair, on extracted wires, the rest.
set tree_hold_margin -20

# Shift hold at the tree stage likewise: its 5 ps margin on estimated wires
# padded the same trunk, so misses up to 20 ps are left to extraction here.
set shift_hold_margin -20.0

# Floorplan: rows in a pocket of the empty south-east lane place, beside the
# output stream's pins, so that the output buffer's registers sit together by
# their pins and on few clock leaves, where the 6 um channel spread them over
# 60 um of its height
set output_pocket {24.0 16.2}
