Runs
====

Each row is one run of the flow or of a check that landed figures. Timing is at SS
(0.63 V, 100 C) with 5% derates, 10% on the SRAMs and 30 ps of setup
uncertainty; before routing the wires are estimated. The RTL of each run is the
commit named, or the one before it where the run came first. Records of the runs
that decided something are beside this file. ``signoff.csv`` holds the figures of
the last recording sign-off run of each level; it is written by
``signoff run signoff/LEVEL.toml --record``, and later runs compare with it.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Router violations
     - Cells, area
   * - 1
     - lane
     - 85b7ad3
     - synthesis
     - -35 (ideal clock)
     - -452
     -
     -
     -
     - 41,918 cells, 12,275 um2
   * - 1
     - top, 8 lanes
     - 85b7ad3
     - synthesis
     - -590 (ideal clock)
     - -44,788
     -
     -
     -
     - 22,918 cells
   * - 2
     - lane
     - 03acf7d
     - placement
     - +49.3
     - 0
     - -8.1
     -
     -
     - 47,292 (43,574 without taps)
   * - 2
     - top, 8 lanes
     - 03acf7d
     - placement
     - -12.1
     - -851
     - -46.3
     -
     -
     - 26,261 (25,453 without taps)
   * - 3
     - lane
     - 03acf7d
     - clock tree
     - +27.3
     - 0
     - +5.0
     -
     -
     - 48,249
   * - 3
     - top, 8 lanes
     - 03acf7d
     - clock tree
     - -65.8
     - -9,045
     - +9.1
     -
     -
     - 26,919
   * - 4
     - lane
     - 03acf7d
     - detailed routing, failed
     - +5.1 (global route)
     - 0
     - +1.8
     - none
     - 29
     - 48,465
   * - 5
     - lane
     - c971f57
     - final stage
     - +32.8
     - 0
     - +7.8 (FF)
     - none
     - 0
     - 51,091 cells (7,681 hold buffers), 22,133 um2 die
   * - 5
     - top, 7 lanes
     - c971f57
     - final stage
     - +6.4
     - 0
     - +7.6 (FF)
     - none
     - 0
     - 26,536 cells, 621.2 x 325.6 um die
   * - 8
     - lane
     - 91f8ec7
     - final stage
     - +40.6
     - 0
     - +4.2 (FF)
     - none
     - 0
     - 45,745 cells (1,587 hold buffers)
   * - 8
     - top, 7 lanes
     - 91f8ec7
     - final stage
     - +36.8
     - 0
     - +8.0 (FF)
     - none
     - 0
     - 25,463 cells (598 hold buffers)
   * - 9
     - lane
     - 870b371
     - sign-off, PASS
     - +46.6
     - 0
     - +3.7 (FF)
     - none
     - 0
     - 45,745 cells, IR 0.84%
   * - 9
     - top, 7 lanes
     - 870b371
     - sign-off, PASS
     - +38.5
     - 0
     - +9.3 (FF)
     - none
     - 0
     - 25,737 cells, IR 1.52%
   * - 10
     - lane
     - a3aa4f3
     - sign-off, PASS
     - +46.6
     - 0
     - +3.7 (FF)
     - none
     - 0
     - 45,745 cells, die 22,133 um2
   * - 10
     - top, 7 lanes
     - a3aa4f3
     - sign-off, PASS
     - +38.5
     - 0
     - +9.3 (FF)
     - none
     - 0
     - 25,737 cells, die 202,280 um2
   * - 10
     - ECO top
     - 15ccd15
     - sign-off, PASS
     - +38.6
     - 0
     - +9.3 (FF)
     - none
     - 0
     - 82 cells moved, 8 sized, 0 added
   * - 11
     - lane
     - 6d17c74
     - release sign-off, PASS
     - +46.6
     - 0
     - +3.7 (FF)
     - none
     - 0
     - 45,745 cells, die 22,133 um2
   * - 11
     - top, 7 lanes
     - 6d17c74
     - release sign-off, PASS
     - +38.5
     - 0
     - +9.3 (FF)
     - none
     - 0
     - 25,737 cells, die 202,280 um2
   * - 11
     - ECO top
     - 6d17c74
     - release sign-off, PASS
     - +38.6
     - 0
     - +9.3 (FF)
     - none
     - 0
     - 82 cells moved, 8 sized, 0 added
   * - 12
     - lane at 869 ps
     - 1311dd6
     - sign-off, PASS
     - +30.7
     - 0
     - +5.9 (FF)
     - none
     - 0
     - 46,317 cells, die 22,133 um2
   * - 12
     - top at 869 ps
     - 1311dd6
     - sign-off, PASS
     - +4.4
     - 0
     - +5.3 (FF)
     - none
     - 0
     - 25,960 cells, die 202,280 um2
   * - 13
     - lane
     - d4a14bc
     - release sign-off, PASS
     - +46.6
     - 0
     - +3.7 (FF)
     - none
     - 0
     - 45,745 cells, die 22,133 um2
   * - 13
     - top, 7 lanes
     - d4a14bc
     - release sign-off, PASS
     - +38.5
     - 0
     - +9.3 (FF)
     - none
     - 0
     - 25,737 cells, die 202,280 um2
   * - 13
     - ECO top
     - d4a14bc
     - release sign-off, PASS
     - +38.6
     - 0
     - +9.3 (FF)
     - none
     - 0
     - 82 cells moved, 8 sized, 0 added
   * - 13
     - lane_fast (869 ps)
     - d4a14bc
     - release sign-off, PASS
     - +30.7
     - 0
     - +5.9 (FF)
     - none
     - 0
     - 46,317 cells, die 22,133 um2
   * - 13
     - plumbago_fast (869 ps)
     - d4a14bc
     - release sign-off, PASS
     - +4.4
     - 0
     - +5.3 (FF)
     - none
     - 0
     - 25,960 cells, die 202,280 um2
   * - 14
     - lane_b0
     - f34a0e6
     - sign-off with --record, PASS
     - +30.4
     - 0
     - +6.5 (FF)
     - none
     - 0
     - 45,946 cells and 987 spares, die 22,133 um2
   * - 14
     - plumbago_b0
     - f34a0e6
     - sign-off with --record, PASS
     - +33.4
     - 0
     - +9.1 (FF)
     - none
     - 0
     - 25,753 cells and 911 spares, die 202,280 um2
   * - 14
     - plumbago_b1
     - f34a0e6
     - sign-off with --record, PASS
     - +33.4
     - 0
     - +2.3 (FF, shift)
     - none
     - 0
     - 195 spares used, no cell added, removed, resized or moved
   * - 15
     - lane
     - 38c40c6
     - release sign-off, PASS
     - +46.6
     - 0
     - +3.7 (FF)
     - none
     - 0
     - 45,745 cells, die 22,133 um2
   * - 15
     - top
     - 38c40c6
     - release sign-off, PASS
     - +38.5
     - 0
     - +9.3 (FF)
     - none
     - 0
     - 25,737 cells, die 202,280 um2
   * - 15
     - ECO top
     - 38c40c6
     - release sign-off, FAIL (mutants: sign-off's bench did not start); PASS in a second run
     - +38.6
     - 0
     - +9.3 (FF)
     - none
     - 0
     - 82 cells moved, 8 sized, 0 added
   * - 15
     - lane_fast (869 ps)
     - 38c40c6
     - release sign-off, PASS
     - +30.7
     - 0
     - +5.9 (FF)
     - none
     - 0
     - 46,317 cells, die 22,133 um2
   * - 15
     - plumbago_fast (869 ps)
     - 38c40c6
     - release sign-off, PASS
     - +4.4
     - 0
     - +5.3 (FF)
     - none
     - 0
     - 25,960 cells, die 202,280 um2
   * - 15
     - lane_b0
     - 38c40c6
     - release sign-off, PASS
     - +30.4
     - 0
     - +6.5 (FF)
     - none
     - 0
     - 45,946 cells and 987 spares, die 22,133 um2
   * - 15
     - plumbago_b0
     - 38c40c6
     - release sign-off, PASS
     - +33.4
     - 0
     - +9.1 (FF)
     - none
     - 0
     - 25,753 cells and 911 spares, die 202,280 um2
   * - 15
     - plumbago_b1
     - 38c40c6
     - release sign-off, PASS
     - +33.4
     - 0
     - +2.3 (FF, shift)
     - none
     - 0
     - 195 spares used, no cell added, removed, resized or moved
   * - 16
     - lane
     - 2656bbb
     - release sign-off, PASS (one make signoff of all eight levels)
     - +46.6
     - 0
     - +3.7 (FF)
     - none
     - 0
     - 45,745 cells, die 22,133 um2
   * - 16
     - top
     - 2656bbb
     - release sign-off, PASS (one make signoff of all eight levels)
     - +38.5
     - 0
     - +9.3 (FF)
     - none
     - 0
     - 25,737 cells, die 202,280 um2
   * - 16
     - ECO top
     - 2656bbb
     - release sign-off, PASS (one make signoff of all eight levels)
     - +38.6
     - 0
     - +9.3 (FF)
     - none
     - 0
     - 82 cells moved, 8 sized, 0 added
   * - 16
     - lane_fast (869 ps)
     - 2656bbb
     - release sign-off, PASS (one make signoff of all eight levels)
     - +30.7
     - 0
     - +5.9 (FF)
     - none
     - 0
     - 46,317 cells, die 22,133 um2
   * - 16
     - plumbago_fast (869 ps)
     - 2656bbb
     - release sign-off, PASS (one make signoff of all eight levels)
     - +4.4
     - 0
     - +5.3 (FF)
     - none
     - 0
     - 25,960 cells, die 202,280 um2
   * - 16
     - lane_b0
     - 2656bbb
     - release sign-off, PASS (one make signoff of all eight levels)
     - +30.4
     - 0
     - +6.5 (FF)
     - none
     - 0
     - 45,946 cells and 987 spares, die 22,133 um2
   * - 16
     - plumbago_b0
     - 2656bbb
     - release sign-off, PASS (one make signoff of all eight levels)
     - +33.4
     - 0
     - +9.1 (FF)
     - none
     - 0
     - 25,753 cells and 911 spares, die 202,280 um2
   * - 16
     - plumbago_b1
     - 2656bbb
     - release sign-off, PASS (one make signoff of all eight levels)
     - +33.4
     - 0
     - +2.3 (FF, shift)
     - none
     - 0
     - 195 spares used, no cell added, removed, resized or moved
   * - 17 A
     - plumbago8
     - 348c974 (before)
     - placement
     - +44.9
     - 0
     - -1.3
     -
     -
     - rows along the whole logic channel: 1,277 merger cells in it
   * - 17 B
     - plumbago8
     - 348c974 (before)
     - global route (stopped)
     - -18.4 (tree stage)
     -
     -
     - 664 gcell edges, 240% at worst
     -
     - port buffers outside the fence
   * - 17 C
     - plumbago8
     - 348c974 (before)
     - detailed route (stopped)
     - -16.9 (global route)
     - -73.5
     - +15.4
     - none
     - 17 after 64 passes
     - enable muxes outside the fence
   * - 17 D
     - plumbago8
     - 348c974
     - final
     - +12.9
     - 0
     - +5.9 (FF)
     - none
     - 0
     - flat timing -8.7 ps at m_axis_tready
   * - 17 E
     - plumbago8
     - 80b680a
     - sign-off with --record, all checks but levels passed
     - +28.8
     - 0
     - +4.3 (FF)
     - none
     - 0
     - 26,088 cells and 911 spares, 893.5 mW, IR 1.53%
   * - 18
     - all nine levels
     - ee64de6
     - release sign-off, PASS at all nine (one make signoff)
     - as runs 16 and 17
     - 0
     - as runs 16 and 17
     - none
     - 0
     - eight GDS at release 1.2's sums, plumbago8 as run 17
   * - 19
     - all nine levels
     - 57871c1
     - final, around the mended lane (its record)
     - +4.2 (plumbago_fast) to +38.4 (plumbago), flow
     - 0
     - +3.9 (plumbago8, FF), flow
     - three edges at plumbago_eco's ECO, free tracks
     - 0
     - lane outline and pins as released
   * - 20
     - the levels in its record
     - 57871c1
     - sign-off with ``--record`` (its record)
     - see its record
     - 0
     - -0.1 (plumbago_fast, FF), else positive
     - none
     - 0
     - plumbago_fast fails by one hold endpoint
   * - 21
     - plumbago_fast, plumbago_b0, plumbago_b1, plumbago8
     - 6e0e7fb
     - sign-off with ``--record`` (its record), after the ready ECO's mend
     - +8.9 (plumbago_fast) to +45.0 (plumbago_b1)
     - 0
     - +3.3 (plumbago_fast, FF) to +7.7 (plumbago_b0, FF)
     - none
     - 0
     - PASS at plumbago_fast, plumbago_b0, plumbago_b1, plumbago8 (+4.1 ps hold at FF)
   * - 22
     - all nine levels
     - 06671eb
     - release sign-off, PASS at all nine, one level at a time (its record)
     - as runs 20 and 21
     - 0
     - as runs 20 and 21
     - none
     - 0
     - release 1.4, the mended lane; GDS as the working build of runs 20 and 21
   * - 23
     - all nine levels
     - d0bddc0
     - layout around the hand-over mend, tops against release 1.4's lane
       views; release sign-off, PASS at all nine, one level at a time (its
       record)
     - +8.9 (plumbago_fast) to +45.5 (plumbago)
     - 0
     - +3.3 (plumbago_fast, FF) to +8.5 (plumbago, FF)
     - three edges at plumbago_eco's ECO, free tracks
     - 0
     - release 1.5; B1 passed in a second run after its source copy was made
       again

Run times
---------

``.ci/run`` in a clean clone of commit 3c0ed24 with an empty HOME passed on
the present machine in 44 minutes, with 41 passed and 0 failed; its flows
of all nine levels took 304 s, and the nine GDS files equal release 1.5's.

``.ci/run`` in a clean clone of commit 06671eb with an empty HOME passed on
the present machine in 36 minutes, with 41 passed and 0 failed; its flows
of all nine levels took 248 s, and the nine GDS files equal those of the
working build that runs 20 and 21 signed off.

``.ci/run`` in a clean clone of commit c9aa57e with an empty HOME passed on
the present machine in 25 minutes, with 36 passed and 0 failed, the flows of
the levels side by side; the new step that proves B1 with the equivalence
checker took 12 s.

Earlier, ``.ci/run`` in a clean clone of commit 0ec909b with an empty HOME passed on
the present machine (15 cores, 47 GB) in 54 minutes, with 22 passed and 0
failed. That is over the 45 minutes that the faster grade's steps were meant
to fit in, and the same steps took 24 minutes on the earlier machine that ran
run 11. CI leaves the faster levels' coverage, mutants and equivalence to
``make signoff``, whose run times are given for each release in *Releases*.
