Run 16: one make signoff of all eight levels with the release bars, from a clean checkout
=========================================================================================

``make signoff THREADS=4 SIGNOFF_ARGS=--release`` ran in a clean clone of commit
2656bbb with an empty build folder, beside the locked copy so that ``lock`` is
judged, on the present machine (15 cores, 47 GB). Between 38c40c6 (run 15) and
2656bbb the commits change CI's step list, ``make signoff``'s release checks,
the records and the flow's stamp files (a temporary file of each shell's own),
and no layout script, constraint or RTL. The run rebuilt all eight levels to
GDS from synthesis, ran a whole sign-off of each level with the release bars,
one at a time, and then the own checks of both grades and of revision B, the
proofs and the GDS checks of releases 1.0, 1.1 and 1.2. It took 155 minutes
(18:35 to 21:10) and exited 0. ``tb/pending`` was empty, and every ``record``
check compared the run's figures with ``runs/signoff.csv`` and passed.

Sign-off, each report's ``release`` field true::

    SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS plumbago: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS plumbago_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS lane_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS plumbago_fast: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS lane_b0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS plumbago_b0: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS plumbago_b1: 31 passed; not applicable: antenna, rebuilt, faults

So, unlike run 15, this one ``make signoff`` gave SIGNOFF PASS at all eight
levels: ``plumbago_eco``'s ``mutants`` check started its bench this time.
Sign-off's mutant proof at the tops was killed for memory by the kernel, as in
every earlier run (the kernel log shows ``yosys`` killed at 21 to 40 GB resident); the
survivors stay survivors, and the mutant scores passed their bars.

Every timing, power and IR figure of the eight reports equals run 15's table
(``runs/015_release_1_2.rst``) to the last digit shown; the revision B rows::

    lane_b0, func        +30.4 ps   +24.4 ps    +118.5 ps    +6.5 ps    110.0 mW, 0.84%
    lane_b0, shift    +2,938.9 ps   +22.2 ps  +3,353.4 ps    +6.5 ps
    plumbago_b0, func    +33.4 ps   +30.1 ps    +149.4 ps    +9.1 ps    782.9 mW, 1.53%
    plumbago_b0, shift +2,988.7 ps  +30.1 ps  +3,325.5 ps    +9.1 ps
    plumbago_b1, func    +33.4 ps   +30.1 ps    +149.5 ps    +6.2 ps    782.9 mW, 1.53%
    plumbago_b1, shift +2,987.9 ps  +27.7 ps  +3,325.0 ps    +2.3 ps
    (setup at SS, hold at SS, setup at FF, hold at FF, power and IR drop)

The own checks, from the same run::

    SCAN PASS lane, plumbago, lane_fast, plumbago_fast, lane_b0, plumbago_b0, plumbago_b1
    XCHECK PASS netlist and rtl                      (release 1.0, faster grade, B1)
    TARGETS PASS lane, plumbago, plumbago_eco, lane_fast, plumbago_fast, lane_b0, plumbago_b0, plumbago_b1 (7_final)
    FIGURE flat_func_slow_setup_wns_ps 14.6 / 8.1 / 12.1 / 12.0   (release 1.0, faster grade, B0, B1)
    FIGURE flat_func_fast_hold_wns_ps   1.3 / 4.4 /  7.3 /  7.3
    FIGURE all_levels_cells 347375, all_levels_spare_cells 7820 (2.25%)   (revision B)
    FIGURE lane_utilization_pct 64.6, lane_utilization_no_spares_pct 64.1 (lane_b0)
    check_floorplan: every level and stage, 0 failed (plumbago_b1 7_final: 339 passed)
    GDS PASS: no layer below M1 differs             (B1 against B0)
    make formal: every proof passed, and each bad copy fails, as it must
    RELEASE SAME: 3 of 3 GDS files equal to release 1.0
    RELEASE SAME: 5 of 5 GDS files equal to release 1.1
    RELEASE SAME: 8 of 8 GDS files equal to release 1.2

The GDS sums of all eight levels are those that release 1.2 gives
(*Releases*, section Release 1.2). ``make handoff`` was not run again: the
GDS, netlists and views are the files of run 15's hand-off.

B1 against the patched RTL by the equivalence checker
-----------------------------------------------------

While sign-off ran, the equivalence checker's run on B1 was looked into
(same job as ``plumbago_b1-equivalence``, budget 900 s: INCONCLUSIVE, 483
registers of the reference unknown, as in run 14). Its listing of the
registers that names alone leave without a partner holds, on the netlist's
side, only spare flops, among them the 14 that hold the change's registers
(``spare_reserve_16_flop``, say, which the ECO's list
``reports/7_eco_spares.txt`` gives as the flag of ``streams_failed``): those
keep B0's spare names, and the search for a relation did not find their
partners within its share.

``plumbago_b1-equivalence`` now gives those 14 flops their registers' names in
the checker's copy of the netlist (``flow/plumbago_b1/spare_names.py``, from
the ECO's list), and changes no connection. On the build of this run (after
the run, the clone moved to commit c9aa57e, with the flow's stages kept by
``make -o``): EQUIVALENT, exit 0, in 8 s, 733 points compared, the same claim
as at B0 (mode replace, registers free, ``scan_en`` and ``scan_mode`` held at
0, ``control_rule: off``). B1's netlist there equals the working build's
(same SHA-256).

On bad inputs, in copies of the renamed netlist:

* ``write_data[6]``'s D moved to ``write_data[5]``'s D net: NOT-EQUIVALENT,
  exit 1, a difference at ``s_axil_rdata[6]``.
* ``saturated[0]``'s D moved to ``saturated[1]``'s D net (a fault that only
  2^32 - 1 events would show): INCONCLUSIVE, exit 2, at its budget of 900 s.
  The rule passes only on exit 0, so this fails too.
* The renaming script stops on a list that lacks one register, on one flop
  named for two registers and on a flop that the netlist lacks
  (``make check-bad-inputs``, cases ``names_*``).
