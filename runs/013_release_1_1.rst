Run 13: make signoff of all five levels with the release bars, from a clean checkout
====================================================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` ran in a clean clone of commit
d4a14bc with an empty build folder, beside the locked copy so that ``lock`` is
judged, on a machine of the same kind as before (15 cores, 47 GB). It rebuilt
all five levels to GDS from synthesis (12 minutes: the lane, the base top, the
ECO revision, the faster lane and the faster top), ran a whole sign-off of each
with the release bars, one at a time, and then the own checks of both grades,
the output buffer proof and the GDS check of release 1.0. It took
239 minutes and exited 0; each whole sign-off run took 42 to 47 minutes
on this machine, where run 11 took 53 minutes in all for its three levels on
an earlier machine, so that a rebuild's time depends on the machine. ``tb/pending`` was empty, and every ``record`` check compared
the run's figures with ``runs/signoff.csv`` and passed, so nothing was
recorded again.

The five GDS files have exactly the sums of release 1.1 in
``doc/releases.rst`` (``make release-check RELEASE=1.1``: 5 of 5), release 1.0's
three among them (``make release-check RELEASE=1.0``: 3 of 3).

Sign-off, each report's ``release`` field true::

    SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS plumbago: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS plumbago_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS lane_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS plumbago_fast: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=====================  ============  ==========  ============  ==========  ===================
Level and mode         Setup SS      Hold SS     Setup FF      Hold FF     Power, IR drop
=====================  ============  ==========  ============  ==========  ===================
lane, func             +46.6 ps      +26.7 ps    +122.9 ps     +3.7 ps     109.7 mW, 0.84%
lane, shift            +3,064.9 ps   +26.7 ps    +3,418.3 ps   +3.7 ps
base top, func         +38.5 ps      +25.1 ps    +149.4 ps     +9.3 ps     781.4 mW, 1.52%
base top, shift        +3,002.6 ps   +25.1 ps    +3,360.5 ps   +9.3 ps
ECO top, func          +38.6 ps      +25.1 ps    +149.3 ps     +9.3 ps     781.4 mW, 1.52%
ECO top, shift         +3,002.3 ps   +25.1 ps    +3,359.2 ps   +9.3 ps
lane_fast, func        +30.7 ps      +24.2 ps    +116.5 ps     +5.9 ps     120.4 mW, 0.92%
lane_fast, shift       +2,935.3 ps   +19.2 ps    +3,358.4 ps   +5.9 ps
plumbago_fast, func    +4.4 ps       +9.2 ps     +82.6 ps      +5.5 ps     857.1 mW, 1.67%
plumbago_fast, shift   +2,962.3 ps   +9.4 ps     +3,320.6 ps   +5.3 ps
=====================  ============  ==========  ============  ==========  ===================

Every figure of the three release 1.0 levels equals run 11's, and every figure
of the two faster levels equals run 12's, to the last digit shown.

Lines of the reports::

    lane           goals   die_area_um2 22133 (at most 22600)
    lane           mutants all 100 %, control 85 %; survivors 98, 107, 110 (block_header.sv:201, symbol_counts.sv:181, pointer_chase.sv:98)
    plumbago       mutants all 96.667 %, control 95 %; survivors 26 (input_path.sv:392) and 96 (lane.sv:199); sign-off's proof of them: yosys exited with -9
    plumbago       goals   lane_block_bytes_per_kcycle 343.14 (at least 312.5)
    plumbago_eco   frozen  7 of 7 items passed; goals eco_cells_added_or_moved 82 (at most 2000)
    lane_fast      cells 46317, coverage 97.1 / 96.4 %, mutants 100 / 85 %
    plumbago_fast  cells 25960, coverage 97.9 / 97.1 %, mutants 96.7 / 95 % (the base top's two survivors)

The own checks, from the same run::

    SCAN PASS lane: 4 chains
    SCAN PASS plumbago: 28 chains
    XCHECK PASS netlist and rtl                      (release 1.0)
    TARGETS PASS lane 7_final                        (bank clock spread 12.2 ps, SLVT 3.0%)
    TARGETS PASS plumbago 7_final                    (all levels 345,952 cells, register tree offset 9.5 ps)
    TARGETS PASS plumbago_eco 7_final                (stream pins 75/75 west, budget 495.04 ps on 75 ports)
    FIGURE flat_func_slow_setup_wns_ps 14.6          (release 1.0; hold at FF 1.3)
    check_floorplan plumbago_eco 7_final: 264 passed, 0 failed
    SCAN PASS lane_fast: 4 chains
    SCAN PASS plumbago_fast: 28 chains
    XCHECK PASS netlist and rtl                      (faster grade)
    TARGETS PASS lane_fast 7_final                   (SLVT 4.0%, bank clock spread 11.5 ps)
    TARGETS PASS plumbago_fast 7_final               (pins as base 319/319, all levels 350,179 cells, SLVT 3.9%)
    FIGURE flat_func_slow_setup_wns_ps 8.1           (faster grade; hold at FF 4.4, at SS 0.1)
    check_floorplan lane_fast and plumbago_fast, 2_floorplan and 4_place: 0 failed
    make formal: output buffer proved (DONE PASS); tasks bad and bad_data fail, as they must
    RELEASE SAME: 3 of 3 GDS files equal to release 1.0

``make release-check RELEASE=1.1`` in the same clone afterwards: 5 of 5 GDS
files equal. ``make handoff`` there built the hand-off views of all five
levels in about a minute: 41 files, 51 manifest rows, each naming commit
d4a14bc.

Not run here: the lane mutant proof that ``make formal`` gained after commit
d4a14bc (``make formal-lane``: 20,867 of 20,867 pairs proved, its bad copy 2
unproven, in the working tree at commit 07174c7).
