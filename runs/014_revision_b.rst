Run 14: revision B, spare cells at both levels (B0) and the register change on them (B1)
========================================================================================

Revision B lays the base grade out again with spare cells (``lane_b0``,
``plumbago_b0``) and makes the register change of ``eco/`` on metal layers
alone (``plumbago_b1``), as *Plumbago-BSD specification*, section Revision B,
plans it. The layouts are those of commit f34a0e6, which a clean clone rebuilt
to the same GDS files (``make -j 3 THREADS=4`` of all eleven flow targets in
8 minutes, each GDS equal to the one built here at eight threads, and the five
release GDS files equal to release 1.1's sums). Each level had one whole
sign-off run with ``--record``, which wrote its rows of ``runs/signoff.csv``;
runs with the release bars, which compare with those rows, are left to the
release run of all eight levels.

Verdicts::

    SIGNOFF PASS lane_b0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS plumbago_b0: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS plumbago_b1: 30 passed; not applicable: antenna, rebuilt, faults, record

B0
--

=====================  ============  ==========  ============  ==========  ===================
Level and mode         Setup SS      Hold SS     Setup FF      Hold FF     Power, IR drop
=====================  ============  ==========  ============  ==========  ===================
lane_b0, func          +30.4 ps      +24.4 ps    +118.5 ps     +6.5 ps     110.0 mW, 0.84%
lane_b0, shift         +2,938.9 ps   +22.2 ps    +3,353.4 ps   +6.5 ps
plumbago_b0, func      +33.4 ps      +30.1 ps    +149.4 ps     +9.1 ps     782.9 mW, 1.53%
plumbago_b0, shift     +2,988.7 ps   +30.1 ps    +3,325.5 ps   +9.1 ps
(base) lane, func      +46.6 ps      +26.7 ps    +122.9 ps     +3.7 ps     109.7 mW, 0.84%
(base) top, func       +38.5 ps      +25.1 ps    +149.4 ps     +9.3 ps     781.4 mW, 1.52%
=====================  ============  ==========  ============  ==========  ===================

The base rows are run 11's. The lane loses 16 ps of setup, spread over its
logic by the fixed groups, and keeps 30 ps. Flat timing across the levels
(``make checks-b0``): setup +12.1 ps at SS, hold +7.3 ps at FF (base +14.6 and
+1.3 ps).

======================================  ==============  ==============
Figure (own targets check)              lane_b0         plumbago_b0
======================================  ==============  ==============
cells of the function                   45,946          25,753
spare cells (ties included)             987             911
spare gates, flops, ties                799, 47, 141    731, 51, 129
utilization with, without spares        64.6%, 64.1%    35.9%, 35.1% (spine)
SLVT share, spares counted              4.1%            1.6%
======================================  ==============  ==============

All levels hold 347,375 cells of the function (7 x 45,946 + 25,753; base
345,952), 8.6% over the estimate of about 320,000, and 7,820 spares (2.25%).
Both B0 netlists are proved equal to the frozen RTL by sign-off (``equiv``,
``rtl``) and by the equivalence checker (``make lane_b0-equivalence
plumbago_b0-equivalence``: EQUIVALENT). Scan shifts through every chain with
the spare flops in it (4 in the lane, 28 at the top).

What it took:

* A first mapping of the B1 change onto a reserve of 12 units ran out of NOR
  gates within 60 um of the counters, so the reserve became 20 units.
* In the first lane a group beside the scan enable's port buffer took the
  enable straight from it while its clock came 20 ps after the mean: hold in
  shift -0.7 ps at FF. A 10 ps shift margin at the tree stage mended it with
  1,500 more hold cells, which took all levels to 357,926 cells, over the
  targets check's 352,000. Each group's spare flops now take the enable
  through a buffer of their own, and the lane keeps the base's margin.
* In that build, the group's spare buffer itself was taken for the enable's
  buffer (the two have one master), so that every group drove the delayed
  enable twice. The floorplan check did not catch it; the layouts were built
  again once it was seen in the netlist, and these figures are from that build.
* Sign-off's ``record`` check fails a level with no row in
  ``runs/signoff.csv``, and ``--release`` refuses ``--record``, so the first
  whole run of ``lane_b0`` (all else passing) was followed by the record runs
  above.
* Sign-off's mutant draw for ``lane_b0`` once left a new survivor,
  ``pointer_chase.sv:78`` (``start_row`` bit 0 toggled while it holds), which
  ``make formal`` now proves equal to the chase at its ports.

B1
--

``flow/plumbago_b1/eco.tcl`` took 187 spares within 60 um of their logic
(34.6 um at most), and ``hold.tcl`` 8 more spare buffers for hold (6 in the
functional mode, 2 in shift), 195 in all: 181 gates, 11 core flops and 3
register bus flops, 13.8 um from their logic on average. It touched 466 nets. Flow figures against B0's:

=====================  ============  ==========  ============  ==========
Level and mode         Setup SS      Hold SS     Setup FF      Hold FF
=====================  ============  ==========  ============  ==========
plumbago_b0, func      +23.1 ps      +30.6 ps    +146.3 ps     +9.3 ps
plumbago_b1, func      +23.1 ps      +30.6 ps    +146.4 ps     +9.3 ps
plumbago_b0, shift     +2,974.2 ps   +30.6 ps    +3,322.5 ps   +9.3 ps
plumbago_b1, shift     +2,973.4 ps   +30.2 ps    +3,321.7 ps   +5.8 ps
=====================  ============  ==========  ============  ==========

Sign-off of B1: setup +33.4 ps at SS and +149.5 ps at FF, hold +30.1 ps at SS
and +6.2 ps at FF in the functional mode; in shift setup +2,987.9 ps, hold
+27.7 ps at SS and +2.3 ps at FF; 782.9 mW and 1.53% drop, as B0. Lines of
the report::

    plumbago_b1  frozen  9 of 9 items passed (start build/plumbago_b0/7_final.def)
    plumbago_b1  goals   6 of 6: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0; nets_rerouted 491
    plumbago_b1  equiv, rtl  passed against the patched RTL's synthesis and the patched RTL
    plumbago_b1  mutants all 96.7 %, control 95 %; survivors 26 (input_path.sv:392) and 96 (lane.sv:199), the base's


The floorplan check compared B1 with B0: 130,498 cells, none added, removed,
resized or moved, and every clock net's wires equal. The GDS comparison
(``make check-gds-layers-b1``) lists the layers that differ, M1 to M7 and V1
to V6, and no layer below M1::

    18/0 V0 drawing: same
    19/0 M1 drawing: differs: 815 shapes only in the base and 1005 only in the revision
    21/0 V1 drawing: differs
    ... M2 to M7, V2 to V6 differ; every layer below M1 (well, fin, gate,
    gate cut, active, selects, LIG, LISD, V0) is the same

Own checks of B1 (``make checks-b1``): scan through all 28 chains, four-state
(``IRQ_STATUS`` and ``IRQ_ENABLE`` bit 6 and ``irq`` known after reset on the
netlist and the RTL, ``CONFIG`` 0x10000017), flat timing setup +12.0 ps at SS
and hold +7.3 ps at FF, targets. ``make formal`` proves the register rules on
the patched RTL (52 assertions, 22 covers) with its bad copy failing, and the
B1 bench passes every locked run on the patched RTL.

What it took:

* Gating the registered event in front of each counter put two gates and a
  wire at the head of the carry chain: -37 ps at ``FORMAT_ERRORS``. A counted
  register beside the event stage, in the RTL patch as well, starts the chain
  as B0's event register does.
* The greedy compare took the nearest OR4 cells first and drained them from
  500 um away; spares are now taken within 60 um, with each function falling
  back to other kinds.
* The router rerouted two clock nets beside the new wires; their wires are
  now fixed while it runs, and the floorplan check finds them equal to B0's.
* Hold on the new paths from ports and across the two clocks (-33.8 ps at
  FF) took spare buffers, one round at a time on wires extracted again.

Not done or failed:

* The equivalence checker gave no answer on B1 against the patched RTL
  (INCONCLUSIVE at its 1,800 s budget, 483 registers of the reference left
  unpaired), with B1's own synthesis hints, with the base's, and with the
  change's registers renamed to the RTL's names in its copy of the netlist.
  CI leaves it out; sign-off's ``equiv`` and ``rtl`` prove B1.
* No run with the release bars of the three levels, and no release run of all
  eight levels (release 1.2).
* B1's hold in shift at FF is +2.3 ps at sign-off (+5.8 ps in the flow), the
  thinnest margin of the three levels.
