Run 5: both levels routed clean to the final stage
==================================================

Lane. Detailed routing first left 29 violations (cut spacing and end-of-line on
V4 and M5), all at the pin edge of the mirrored west bank stack, where the nearest
M5 track lay on the pin edge and vias from neighbouring pins stacked on it::

    violation type: Cut Spacing
        srcs: net:_15297_ net:_15299_
        bbox = (60.8640, 127.8480) - (60.8880, 127.8720) on Layer V4

Centring the pins on M5 tracks gave about 1,700 violations, because the via's M4
landing then met the memory's own M4 supply bars. Placing every bank so that an
M5 track lies 18 nm outside its pin edge, as the east stack already was, left one
violation at the corner where the two block stores met; a halo between them
cleared it.

Top. Routing stalled at six to nine violations in the spine, where an M7 strap
stood 0.19 um from an M5 pair. The M7 straps moved between the M5 pairs and the
spine grew to 20 um (utilization 0.32); both changed in one run, so which one
mattered is not known. With seven lanes the placer then filled the empty
south-east lane place with the register file and output logic. That place now
gets no rows, and the top's logic stays in the spine.

==============================  ============  ============
Figure                          Lane          Top
==============================  ============  ============
router violations before        29            6 to 9
router violations after         0             0
setup slack at SS, final        +32.8 ps      +6.4 ps
hold slack at FF, final         +7.8 ps       +7.6 ps
register bus tree offset        (none)        3.6 ps
==============================  ============  ============

The lane's whole sign-off run on the layout before input buffers were added
(commit c8e7362) passed 25 checks and failed three: ``gatesim`` on an RTL
assertion that fired before reset had acted (removed), ``electrical`` on six
inputs with no buffer (placement now buffers every input), and ``record``. No
whole run of the top was made.
