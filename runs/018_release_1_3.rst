Run 18: make signoff of all nine levels with the release bars, release 1.3
==========================================================================

``make signoff THREADS=4 SIGNOFF_ARGS=--release`` ran in a clean clone of commit
ee64de6 with an empty build folder, beside the locked copy so that ``lock`` is
judged, on the present machine (15 cores, 47 GB), from 00:05 to 04:09, 244 minutes.
It rebuilt all nine levels to GDS from synthesis (11 minutes, three flow jobs
of four threads side by side), ran a whole sign-off of each level with the
release bars, one at a time, and then the own checks of every grade and
revision and of the eight-lane derivative, the proofs and the GDS checks of
releases 1.0, 1.1 and 1.2. The make exited 0: every step passed.

From 02:26 to about 03:00 a dry run of ``.ci/run`` ran beside it in another
clone, with the kernel's out-of-memory score of its processes raised so that
they, and not the sign-off's, would be killed first. The kernel killed
several of them and the dry run's own shell (its ``formal`` step failed when
the lane mutant's proof was killed at 137), and it also killed
``plumbago_b0``'s mutant proof at 20 GB, as it does in every top run. That
dry run proves nothing about CI and is not counted. Before it was killed, its
flow step had built all nine levels in 663 s and its nine floorplan checks and
five bench steps had passed. CI's new steps were run one at a time on the
working build of commit 80b680a's layout instead: ``make checks-8`` (every
check passed), ``make check-bad-inputs`` (35 passed, 0 failed),
``make plumbago8-equivalence`` (exit 0) and sign-off's early run of
``plumbago8`` (PARTIAL, 5 passed).

Sign-off, each report's ``release`` field true::

    SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS plumbago: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS plumbago_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS lane_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS plumbago_fast: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS lane_b0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS plumbago_b0: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS plumbago_b1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS plumbago8: 30 passed; not applicable: frozen, antenna, rebuilt, faults

GDS sums::

    lane           61db2c26091991501eab48926cbf756ef577bd4479d3281caba89bf2aed8e6b6
    plumbago       b67c2ee80e5af404d440af52d1098929e8c23099727ccda691e975b6a4738beb
    plumbago_eco   538e2db4234d1388249352aa29af5377f977597891c944c6b8c9ebcb300fc1f4
    lane_fast      b0669b5e3be86d166bdc8260133a2bcb88c6eefdee1abdcd0b83db79aea5400f
    plumbago_fast  631f5be15788a0f4a9af00c1509bf5a2febeaf6672836858d63eede938ecc2e5
    lane_b0        6ef531f1a2727dd1ae9aaf30d425b4fc1d68463f3333101a4ac17096beb062fe
    plumbago_b0    816c4523be5b29a84615a63a39cc48ef68cbd01da142358e82141971b1979886
    plumbago_b1    91d9a382dca41c3c43884ffc32068e07782abd6536130ff4402fd876a3a34cae
    plumbago8      a0de85cc257bf100993e3defb5fa6b5bc5b341324bd3bce468a903ae0d3b0aeb

The eight released levels rebuilt to release 1.2's sums, and their sign-off
figures equal run 16's to the last digit shown. ``plumbago8``'s GDS equals the
layout that run 17 signed off with ``--record``, and its figures equal run 17's.

The own checks, proofs and release checks of the same run::

    SCAN PASS lane: 4 chains
    SCAN PASS plumbago: 28 chains
    SCAN PASS lane_fast: 4 chains
    SCAN PASS plumbago_fast: 28 chains
    SCAN PASS lane_b0: 4 chains
    SCAN PASS plumbago_b0: 28 chains
    SCAN PASS plumbago_b1: 28 chains
    SCAN PASS plumbago8: 32 chains
    XCHECK PASS netlist and rtl
    XCHECK PASS netlist and rtl
    XCHECK PASS netlist and rtl
    XCHECK PASS netlist and rtl
    TARGETS PASS lane 7_final
    TARGETS PASS plumbago 7_final
    TARGETS PASS plumbago_eco 7_final
    TARGETS PASS lane_fast 7_final
    TARGETS PASS plumbago_fast 7_final
    TARGETS PASS lane_b0 7_final
    TARGETS PASS plumbago_b0 7_final
    TARGETS PASS lane_b0 7_final
    TARGETS PASS plumbago_b1 7_final
    TARGETS PASS lane_b0 7_final
    TARGETS PASS plumbago8 7_final
    check_floorplan plumbago_eco 7_final: 264 passed, 0 failed
    check_floorplan lane_fast 2_floorplan: 466 passed, 0 failed
    check_floorplan lane_fast 4_place: 468 passed, 0 failed
    check_floorplan plumbago_fast 2_floorplan: 335 passed, 0 failed
    check_floorplan plumbago_fast 4_place: 338 passed, 0 failed
    check_floorplan lane_b0 2_floorplan: 467 passed, 0 failed
    check_floorplan lane_b0 4_place: 471 passed, 0 failed
    check_floorplan plumbago_b0 2_floorplan: 335 passed, 0 failed
    check_floorplan plumbago_b0 4_place: 340 passed, 0 failed
    check_floorplan plumbago_b1 7_final: 339 passed, 0 failed
    check_floorplan plumbago8 2_floorplan: 368 passed, 0 failed
    check_floorplan plumbago8 4_place: 373 passed, 0 failed
    GDS PASS: no layer below M1 differs
    RELEASE SAME: 3 of 3 GDS files equal to release 1.0
    RELEASE SAME: 5 of 5 GDS files equal to release 1.1
    RELEASE SAME: 8 of 8 GDS files equal to release 1.2
    the copy of task bad fails its proof, as it must
    the copy of task bad_data fails its proof, as it must
    the bad copy (clear on cancel_back alone) fails its proof, as it must
    bad copy: fails its proof, as it must (bit6_set_only_by_counter at step 1)
    FIGURE flat_func_slow_setup_wns_ps 14.6 / 8.1 / 12.1 / 12.0 / 20.0   (release 1.0, faster grade, B0, B1, plumbago8)
    FIGURE flat_func_fast_hold_wns_ps   1.3 / 4.4 /  7.3 /  7.3 /  7.3
    FIGURE all_levels_cells 345952 / 350179 / 347375 / 347375 / 393656

``plumbago8`` against ``plumbago_b0``
-------------------------------------

The B0 column is run 16's and run 18's sign-off and own checks (equal); the
derivative's is runs 17 and 18's (equal).

=====================================  ======================  ======================
Figure                                 ``plumbago_b0``         ``plumbago8``
=====================================  ======================  ======================
func setup SS, hold FF                 +33.4 ps, +9.1 ps       +28.8 ps, +4.3 ps
shift setup SS, hold FF                +2,988.7 ps, +9.1 ps    +2,800.4 ps, +4.5 ps
func setup FF, hold SS                 +149.4 ps, +30.1 ps     +150.0 ps, +25.3 ps
top cells of the function, spares      25,753, 911             26,088, 911
all levels, function and spares        347,375, 7,820          393,656, 8,807
macros in all levels                   98                      112
spine utilization with spares          35.9%                   37.4%
logic channel utilization              none                    59.0% (40 um of rows)
power at the workload                  782.9 mW                893.5 mW
static IR drop, VDD                    1.53%                   1.53%
core clock insertion (min, mean, max)  392.7, 399.2, 411.5 ps  386.4, 394.4, 401.1 ps
core clock skew at the top's flops     18.8 ps                 14.8 ps
register bus tree against the core's   17.7 ps                 13.8 ps
output buffer                          3 um strip beside the   fence in the logic
                                       empty place, flops at   channel's lowest 30 um,
                                       y = 45 to 119 um        y = 4.05 to 34.02 um
=====================================  ======================  ======================

Clock figures are the targets check's at SS. The derivative's sign-off reads
its core clock 376.1 ps late on average at SS with 41.1 ps of skew over all
its clock pins, and 11.3 ps of port skew.

.. figure:: ../doc/images/plumbago8_final.png

   ``plumbago8``, routed: eight lanes in two rows of four around the spine, the
   logic channel between the third and fourth south-row lanes, with the output
   stream's pins below it.
