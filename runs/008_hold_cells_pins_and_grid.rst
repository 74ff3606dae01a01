Run 8: fewer hold cells, output pins by the skid buffer, the top grid for the lanes' load
==========================================================================================

These figures come from commit 91f8ec7 (RTL unchanged since c971f57): the flow's
final stage of both levels, ``make checks``, and the whole sign-off runs named
below. Timing is at SS unless marked FF.

Hold cells. The first routed lane (run 5) held 7,681 hold buffers against the 2,500
that the plan carried. Tracing each chain of them to its load showed where they
sat::

    flop:SI 4476   logic 1198   flop:D 534   macro inputs 148

Most were on scan hops. The stitch orders flops by location, so a hop often went
from a flop on an early clock leaf to one on a late leaf, and a hop has no logic
to absorb the skew. One such hop at FF::

    111.7 ^ u_front.u_tables.g_table[5].stored[81]$_DFF_P_/CLK   (gated branch)
    142.1 v .../QN
    158.2 v u_front.u_tables.stage_limit[12][4]$_DFFE_PP_/SI     (after hold6130)
    134.3 ^ capture clock, +8 uncertainty, +7.3 hold             slack +16.1 with the buffer

After the tree is built, each chain now keeps its flops and ends but visits them
one clock leaf at a time, stepping to the nearest leaf that is clocked no later
(``flow/scan_reorder.tcl``). In the lane only 28 of 426 leaf changes go to a later
leaf. A second cause was margin. The tree stage repaired hold to +5 ps on
estimated wires, which read hold 10 to 25 ps worse than extraction, and the
routed repair added another 5 ps. Most buffers then had 15 to 30 ps of slack
through them. The tree stage now fixes only misses beyond 5 ps, and the routed
repair works on extracted wires to a 3 ps margin, since the lane's sign-off had
read hold within 0.5 ps of the flow.

Register bus clock in shift. At the top the same trace found chains of up to
fifteen hold buffers on register bus inputs, which cost the functional mode
setup on those inputs. In shift the register bus mux takes ``clk`` from a leaf of
the core tree, so the register bus flops lagged the core's mean by 160 ps at
FF. The mux's clock input now moves to the core tree net that levels them
(``flow/register_clock.tcl``), and the shift repair's hold buffers fell from 650
to 98. The register bus tree's root delay is now found the same way, one cell at
a time until the tree is less than 10 ps ahead of the core tree at the register
file; a fixed single cell had left it 47.6 ps ahead.

Output pins. The rebuilt top missed setup by 40.3 ps from the skid buffer's read
pointer to ``m_axis_tdata``. The skid flops stood in the one south-row channel with
rows, beside the empty lane place (x 440 to 467 um), while the pins, free to sit
anywhere under the middle lane, were at x 380 um. Pins held under the middle
channel made it worse (-119.7 ps), since that channel has no rows. Under the
channel beside the empty place, placement had +62.7 ps and the final stage
+36.8 ps. The plan and the review table (F1) say so.

Top grid. A whole top run on the run-5 layout failed IR at 4.72% (limit 2%), once
the lane's own run gave each lane its 110 mW. The drop analysis loads a hardened
lane at one node, its centre; the largest currents ran in M8 near the lanes'
centre lines and the drop sat in the vias below. The router's own drop analysis
reads 1.72% on the same layout, so the sign-off's figure was reproduced with
OpenROAD's analysis on the top's grid alone, lanes loaded:

===========================================  ========
Top grid (M7, M8, M9 pitch)                  drop
===========================================  ========
10.8, 21.6, 21.6 um (run 5)                  4.72%
5.4, 21.6, 21.6 um                           2.93%
10.8, 10.8, 21.6 um                          3.51%
5.4, 10.8, 10.8 um                           1.86%
5.4, 10.8, 10.8 um, M7 0.8 um wide           1.69%
5.4, 5.4, 10.8 um                            1.52%
===========================================  ========

The last one was kept. M8 carries no signals, and M7 keeps half its tracks.

Port buffers. Outputs are now buffered too, which cost nothing with the pins by
the skid buffer. A quick run then found ``m_axis_tready`` without a buffer: setup
repair had rebuilt the logic behind it and put an OA21 on the port. The nets
between ports and their buffers are now kept out of repair.

==========================================  ==================  ==================
Figure                                      Run 5 (c971f57)     Run 8 (91f8ec7)
==========================================  ==================  ==================
lane cells (taps and fill aside)            51,091              45,745
lane hold buffers                           7,681               1,587
top cells                                   26,536              25,463
top hold buffers                            1,468               598
cells in all levels                         384,173             345,678
lane setup, SS / hold, FF                   +32.8 / +7.8 ps     +40.6 / +4.2 ps
top setup, SS / hold, FF                    +6.4 / +7.6 ps      +36.8 / +8.0 ps
top shift hold, FF                          +7.6 ps             +3.7 ps
flat timing, setup SS / hold FF             -17.1 / +6.8 ps     +21.1 / +4.2 ps
register bus tree at the register file      3.6 ps              -0.9 ps
top IR drop (sign-off)                      4.72%               see below
router violations, overflow                 0, 0                0, 0
==========================================  ==================  ==================

The cell count is 8% above the planned 320,000, inside the 10% that the targets
check reads into "about". Hold slack in shift at the top is smaller because the
tree stage no longer pads it and the routed repair runs in the functional mode
only.
