Run 11: make signoff with the release bars, from a clean checkout
==================================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` ran in a clean clone of commit
6d17c74 with an empty build folder, beside the locked copy so that ``lock`` is
judged. It rebuilt the lane, the base top and the ECO revision to GDS (3
minutes), ran a whole sign-off of each with the release bars, one at a time,
and then the own checks. It took 53 minutes and exited 0. The three GDS files
are byte-identical to those of the working builds signed off in run 10. ``signoff/pending`` was
empty, and every ``record`` check compared the run's figures with
``runs/signoff.csv`` and passed, so nothing was recorded again.

Sign-off, each report's ``release`` field true::

    SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS plumbago: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS plumbago_eco: 31 passed; not applicable: antenna, rebuilt, faults

=====================  ============  ==========  ============  ==========
Level and mode         Setup SS      Hold SS     Setup FF      Hold FF
=====================  ============  ==========  ============  ==========
lane, func             +46.6 ps      +26.7 ps    +122.9 ps     +3.7 ps
lane, shift            +3,064.9 ps   +26.7 ps    +3,418.3 ps   +3.7 ps
base top, func         +38.5 ps      +25.1 ps    +149.4 ps     +9.3 ps
base top, shift        +3,002.6 ps   +25.1 ps    +3,360.5 ps   +9.3 ps
ECO top, func          +38.6 ps      +25.1 ps    +149.3 ps     +9.3 ps
ECO top, shift         +3,002.3 ps   +25.1 ps    +3,359.2 ps   +9.3 ps
=====================  ============  ==========  ============  ==========

Lines of the reports::

    lane      goals   die_area_um2 22133 (at most 22600)
    lane      ir      drop/VDD 0.84486 % (at most 1)
    lane      mutants all 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
    lane      mutants control 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
    plumbago  goals   lane_block_bytes_per_kcycle 343.14 (at least 312.5)
    plumbago  goals   die_area_um2 2.0228e+05 (at most 2.06e+05)
    plumbago  ir      drop/VDD 1.5237 % (at most 2)
    plumbago  mutants all 96.667 % (at least 85), 29 of 30 caught
    plumbago  mutants control 95 % (at least 70), 19 of 20 caught
    plumbago  levels  lane build/signoff/lane/report.json says PASS
    eco       frozen  clock_tree, ports, logic, outline, pins, pin_order: 0 changes each
    eco       goals   eco_cells_added_or_moved 82 (at most 2000)
    eco       rtl     6278 of 6278 registers' next states proved equal to the RTL
    eco       figures cells_added=0 cells_moved=82 cells_resized=8 cells_removed=0 nets_rerouted=253
    eco       ir      drop/VDD 1.5237 % (at most 2)

The own checks, from the same run::

    SCAN PASS lane: 4 chains
    SCAN PASS plumbago: 28 chains
    XCHECK PASS netlist and rtl
    TARGETS PASS lane 7_final        (bank clock spread 12.2 ps, SLVT 3.0%)
    TARGETS PASS plumbago 7_final    (all levels 345,952 cells, register tree offset 9.5 ps)
    TARGETS PASS plumbago_eco 7_final (stream pins 75/75 west, budget 495.04 ps on 75 ports)
    FIGURE flat_func_slow_setup_wns_ps 14.6
    FIGURE flat_func_fast_hold_wns_ps 1.3
    FIGURE flat_shift_fast_hold_wns_ps 1.3
    check_floorplan plumbago_eco 7_final: 264 passed, 0 failed

``make handoff`` in the same clone then built the hand-off views of both
revisions and the lane in 17 seconds: 25 files, 31 manifest rows, each naming
commit 6d17c74.
