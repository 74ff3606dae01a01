Run 15: make signoff of all eight levels with the release bars, from a clean checkout
=====================================================================================

``make signoff THREADS=4 SIGNOFF_ARGS=--release`` ran in a clean clone of commit
38c40c6 with an empty build folder, beside the locked copy so that ``lock`` is
judged, on the present machine (15 cores, 47 GB). It rebuilt all eight levels
to GDS from synthesis (about 5 minutes, three flow jobs of four threads side by
side), ran a whole sign-off of each level with the release bars, one at a
time, and then the own checks of both grades and of revision B, the proofs
and the GDS checks of releases 1.0 and 1.1. It took 157 minutes and exited 2,
because sign-off's ``mutants`` check of ``plumbago_eco`` could not start its
bench (below). ``tb/pending`` was empty, and every ``record`` check compared
the run's figures with ``runs/signoff.csv`` and passed, so nothing was
recorded again.

An earlier start of the same command at commit 02a61e0 ran the sign-off of
``lane`` and ``lane_fast`` side by side, as that commit's slots had it: the
kernel killed both runs for memory within three minutes (a lane's run alone
peaks at about 34 GB here). That start was stopped, and commit 38c40c6 runs
the sign-offs one at a time. A lane's run then took 13 minutes and a top's
about 20.

Sign-off, each report's ``release`` field true::

    SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS plumbago: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL plumbago_eco (not signed off): 30 passed; failed: mutants; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS lane_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS plumbago_fast: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS lane_b0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS plumbago_b0: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS plumbago_b1: 31 passed; not applicable: antenna, rebuilt, faults

The failed check of ``plumbago_eco``::

    ERROR mutants      0 of 1 items passed, 736 s
            error run: the bench did not start: prlimit: failed to execute
            .../signoff/plumbago_eco/mutants/bench0/test=reset_core.sh: Text file busy

"Text file busy" is the kernel's answer to running a file that is still open
for writing: sign-off started the script that it had just written while a
handle on it was still open, so the bench never ran and no mutant was judged.
The script is sign-off's own (it starts one test of the project's bench), and
the same check
passed at the other four tops of this run, whose benches are written the same
way. ``plumbago_eco``'s every other check passed, with the figures of run 13.
After ``make signoff`` had ended, ``signoff run signoff/plumbago_eco.toml
--release`` ran again in the same clone on the same build (29 minutes; for
one minute of it, sign-off's ``--only equiv,rtl`` run of ``plumbago_b1`` ran
beside it in the working checkout):
``mutants`` passed (96.7 / 95 %, the base top's two survivors, sign-off's
proof of them killed for memory as before), and::

    SIGNOFF PASS plumbago_eco: 31 passed; not applicable: antenna, rebuilt, faults

So every level has SIGNOFF PASS with the release bars on the GDS of commit
38c40c6, but the one ``make signoff`` did not give it at all eight levels:
``plumbago_eco``'s came from the second run.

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
lane_b0, func          +30.4 ps      +24.4 ps    +118.5 ps     +6.5 ps     110.0 mW, 0.84%
lane_b0, shift         +2,938.9 ps   +22.2 ps    +3,353.4 ps   +6.5 ps
plumbago_b0, func      +33.4 ps      +30.1 ps    +149.4 ps     +9.1 ps     782.9 mW, 1.53%
plumbago_b0, shift     +2,988.7 ps   +30.1 ps    +3,325.5 ps   +9.1 ps
plumbago_b1, func      +33.4 ps      +30.1 ps    +149.5 ps     +6.2 ps     782.9 mW, 1.53%
plumbago_b1, shift     +2,987.9 ps   +27.7 ps    +3,325.0 ps   +2.3 ps
=====================  ============  ==========  ============  ==========  ===================

Every figure equals run 13's (release 1.0's and 1.1's five levels) and run
14's (revision B), to the last digit shown. Run 14's record gives the tables
of B0 against the base and B1 against B0 (cells and spares, utilization, the
spares that B1 used, nets and masks changed); this run rebuilt the same GDS
files, so they stand for it.

Lines of the reports::

    plumbago       mutants all 96.667 %, control 95 %; survivors 26 (input_path.sv:392) and 96 (lane.sv:199); sign-off's proof of them: yosys exited with -9
    plumbago_fast  mutants 96.7 / 95 % (the base top's two survivors), proof killed as at the base top
    lane_b0        mutants 100 / 85 %; coverage 97.1 / 96.4 %; 46,933 cells placed (45,946 and 987 spares)
    plumbago_b0    mutants 96.7 / 95 %; coverage 97.9 / 97.0 %
    plumbago_b1    frozen passed; goals of 0 cells added, removed, resized and moved met; mutants 96.7 / 95 % on the patched RTL

The own checks, from the same run::

    SCAN PASS lane: 4 chains; plumbago: 28 chains; lane_fast: 4; plumbago_fast: 28; lane_b0: 4; plumbago_b0: 28; plumbago_b1: 28
    XCHECK PASS netlist and rtl                      (release 1.0, faster grade, B1)
    TARGETS PASS lane, plumbago, plumbago_eco, lane_fast, plumbago_fast, lane_b0, plumbago_b0, plumbago_b1 (7_final)
    FIGURE flat_func_slow_setup_wns_ps 14.6          (release 1.0; hold at FF 1.3)
    FIGURE flat_func_slow_setup_wns_ps 12.1          (B0; hold at FF 7.3)
    FIGURE flat_func_slow_setup_wns_ps 12.0          (B1; hold at FF 7.3)
    FIGURE all_levels_cells 347375, all_levels_spare_cells 7820 (2.25%)   (revision B)
    FIGURE lane_utilization_pct 64.6, lane_utilization_no_spares_pct 64.1 (lane_b0)
    check_floorplan plumbago_eco 7_final: 264 passed, 0 failed
    check_floorplan lane_fast, plumbago_fast, lane_b0, plumbago_b0 (2_floorplan, 4_place): 0 failed
    check_floorplan plumbago_b1 7_final: 339 passed, 0 failed
    GDS PASS: no layer below M1 differs             (B1 against B0)
    make formal: output buffer proved; the lane mutants at lane.sv:199 and pointer_chase.sv:78 proved;
                 B1's 52 assertions proved by k-induction; each bad copy fails, as it must
    RELEASE SAME: 3 of 3 GDS files equal to release 1.0
    RELEASE SAME: 5 of 5 GDS files equal to release 1.1

GDS of the three new levels, the sums that release 1.2 gives::

    6ef531f1a2727dd1ae9aaf30d425b4fc1d68463f3333101a4ac17096beb062fe  build/lane_b0/7_final.gds
    816c4523be5b29a84615a63a39cc48ef68cbd01da142358e82141971b1979886  build/plumbago_b0/7_final.gds
    91d9a382dca41c3c43884ffc32068e07782abd6536130ff4402fd876a3a34cae  build/plumbago_b1/7_final.gds

They equal the GDS files that run 14 signed off (layouts of commit f34a0e6).

``scripts/release_check.py --release 1.2`` on the clone's build afterwards,
with the release list that holds the sums (what ``make release-check
RELEASE=1.2`` runs): 8 of 8 GDS files equal. ``make handoff`` there
built the hand-off views of all eight levels in 1.5 minutes: 66 files and
82 manifest rows, each naming commit 38c40c6.
