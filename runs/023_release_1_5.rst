Run 23: release 1.5, the lane's hand-over mend at all nine levels
==================================================================

The lane takes its newest block as past the front end from the cycle in
which the middle takes that block's end-of-block symbol (commit 2d25d31), so
a cancel in the two cycles before the front end reports idle clears the
middle and the back end and frees both macros. This run lays out and signs
off every level around it.

Layout
------

All nine levels were laid out again from synthesis on the working build
(three flow jobs of four threads, about seven minutes). The lanes came out
with the released outline and pins, and their abstracts equal release 1.4's
line for line, but every arc of their timing views moved, and the tops,
whose synthesis and repair read those views, came out as new layouts. The
faster top then read -0.2 ps of setup at SS and -7.8 ps of hold at FF in the
flow on ``m_axis_tready``, against +4.9 and +6.0 ps in release 1.4's layout:
its skid registers' clock came 52 ps after the budget's reference register
at FF and 39 ps before it at SS (41 and 51 ps in release 1.4's layout), and
the cone's window between setup at SS and hold at FF shrank to about 10 ps,
which no delay cell could split. The B0 and B1 tops read +0.9 ps of setup at
SS in the flow (+22.3 ps in release 1.4's).

Commit 7151b6a lays every top out against the lanes' timing views of
release 1.4 (``flow/LANE/views``, written by ``scripts/freeze_lane_views.sh``
from a build of 8b77fea). The six tops then came out as release 1.4's
layouts: the faster top's synthesized netlist and final DEF equal those of a
build of 8b77fea byte for byte, and the flow figures of every top equal run
19's and 21's. Timing the faster top's release 1.4 layout with the mended
faster lane's views moved no path through a lane pin below 150 ps of setup
at SS or 15 ps of hold at FF.

The own checks on that build found two more things at the faster grade:

* The faster lane's nine 128x64 banks' clocks spread over 26.5 ps (target
  20 ps) with release 1.4's routed ECO, which sizes up the counts bank's two
  single-load branch buffers. The ECO now takes those buffers out and hangs
  the leaves on the nets that drove them (commit cc578f1): 17.1 ps.
* Flat timing of the faster grade read -3.4 ps of setup at SS on
  ``m_axis_tready``. The flat run read the SDC as written, so the budget's
  reference register was picked from the mean over every register, the
  lanes' included, and the mended faster lane's clock reaches its registers
  7.4 ps later on average than release 1.4's (220.9 against 213.5 ps at SS).
  The interface and sign-off take the mean over the top's own registers.
  The flat run now counts the budgets from the register that the top's own
  timing picks (commits 1731e93 and ab8b2c8): +5.6 ps of setup at SS and
  +4.7 ps of hold at FF at the faster grade; the other levels pass as before.

Flow gate on the build that the run signed off: 197 checks met, the ECO
level's listed overflow pending. Own checks on the same build: ``make
checks``, ``checks-fast``, ``checks-b0``, ``checks-b1``, ``checks-8``,
``check-bad-inputs``, ``make formal`` and the equivalence of ``lane``,
``lane_b0`` and ``plumbago`` passed.

Sign-off
--------

The three lanes' figures were first written to ``runs/signoff.csv`` by
sign-off's record of the figure checks alone (``--record --only
bench,size,placement,routing,power,slack,constrained,exceptions``), since
``--release`` and ``--record`` don't go together. Then each level had one
whole sign-off run with ``--release``, one at a time, in the order of ``make
signoff`` with the lanes first, on the working build of commit d0bddc0
(whose layouts are what commit cc578f1 builds; the commits after it change
test cases, documents, pictures and the record), from 03:21 to 07:42 on the
day of the run.

Verdicts and run times::

    SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (21 min)
    SIGNOFF PASS lane_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (22 min)
    SIGNOFF PASS lane_b0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (24 min)
    SIGNOFF PASS plumbago: 30 passed; not applicable: frozen, antenna, rebuilt, faults   (24 min)
    SIGNOFF PASS plumbago_eco: 31 passed; not applicable: antenna, rebuilt, faults   (28 min)
    SIGNOFF PASS plumbago_fast: 30 passed; not applicable: frozen, antenna, rebuilt, faults   (26 min)
    SIGNOFF PASS plumbago_b0: 30 passed; not applicable: frozen, antenna, rebuilt, faults   (30 min)
    SIGNOFF PASS plumbago_b1: 31 passed; not applicable: antenna, rebuilt, faults   (27 min)
    SIGNOFF PASS plumbago8: 30 passed; not applicable: frozen, antenna, rebuilt, faults   (31 min)

Figures
-------

From each level's report (cells are sign-off's placed cells at the level,
without the lanes at a top)::

    Level          Setup SS, func / shift (ps)  Hold FF, func / shift (ps)  Cells    IR     Power
    lane           +33.2 / +3,298.4             +4.9 / +4.9                 45,363   0.84%  110.3 mW
    lane_fast      +33.1 / +3,236.1             +6.3 / +6.3                 45,387   0.92%  120.2 mW
    lane_b0        +25.2 / +3,148.9             +5.5 / +5.5                 46,563   0.84%  110.7 mW
    plumbago       +45.5 / +3,031.2             +8.5 / +8.5                 25,468   1.53%  785.4 mW
    plumbago_eco   +25.6 / +3,031.0             +8.5 / +8.5                 25,468   1.53%  785.5 mW
    plumbago_fast  +8.9 / +2,788.4              +3.3 / +3.6                 26,136   1.67%  856.0 mW
    plumbago_b0    +44.7 / +2,834.4             +7.7 / +7.7                 26,724   1.54%  788.0 mW
    plumbago_b1    +45.0 / +2,832.6             +7.5 / +7.7                 26,724   1.54%  788.0 mW
    plumbago8      +40.1 / +3,033.9             +4.1 / +4.2                 27,380   1.54%  899.2 mW

The first run of ``plumbago_b1`` failed its bench, gate-level simulation,
coverage and mutants: the errors and registers runs stopped on the bench's
watchdog (no stream transfer for 60,000 cycles) at the new hand-over streams.
B1's checks read a patched copy of the whole RTL under
``build/plumbago_b1/source``, and the working build's copy still held the lane
before its mend, since the copy was made again only when the top's RTL, the
patches, the bench or the model changed. Commit cfd686a adds the lane's RTL to
what the copy follows (a clean checkout makes the copy from the present RTL in
any case); the copy was made again, and B1's run was repeated after
``plumbago8``'s. The first run's verdict::

    SIGNOFF FAIL plumbago_b1 (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, faults

Every level passed with the release bars. The tops' setup and hold figures
equal release 1.4's within 0.1 ps and their placed cells exactly; their
power moves with the lanes' own power, read through the lanes' views, and the
IR drop of plumbago_b0, plumbago_b1 and plumbago8 reads 1.54% against 1.53%.
The lanes' figures are new. The same five mutants survive as in
release 1.4 (three in the lane, two at the top), and sign-off's equivalence
attempt at the tops still ran out of memory.

Excerpts of the two tops' timing reports in this run (worst path at each
corner that limits them, func mode, slack in ns)::

    plumbago_fast  hold FF   +0.0033  m_axis_tready -> u_output_path.u_output_skid.out_data[44]
    plumbago_fast  setup SS  +0.0089  m_axis_tready -> u_output_path.u_output_skid.out_data[41]
    plumbago8      hold FF   +0.0041  m_axis_tready -> u_output_path.u_output_skid.read_pointer
    plumbago8      setup SS  +0.0401  m_axis_tready -> u_output_path.u_output_skid.count[1]

Clean checkout
--------------

A clean clone of commit cfd686a built all nine levels (``make -j3
THREADS=4``, about eight minutes beside a sign-off run): its nine GDS files
equal those that this run signed off (``make release-check RELEASE=1.5``: 9
of 9) and its flow gate passes (197 met, one pending). Every level's early
sign-off (``--early`` on the placed DEF, or the final DEF of the two ECO
levels) passed, seven in the clone and lane and plumbago on the working
build. Then ``.ci/run`` in a clean clone of commit 3c0ed24 with an empty
HOME, alone on the machine, passed 41 of 41 steps in 44 minutes (flows of
all nine levels 304 s), and its nine GDS files equal release 1.5's (``make
release-check RELEASE=1.5``: 9 of 9).
