Run 20: sign-off of the levels around the mended lane
====================================================

Each level was signed off with ``signoff run signoff/LEVEL.toml --record``,
one run at a time, on the working build, whose layouts are those that commit
57871c1 builds (run 19). The runs went in the order lane, ``plumbago``,
``lane_fast``, ``plumbago_fast``, ``lane_b0``, ``plumbago8`` and
``plumbago_eco``, from 14:41 to 18:32. The release bars were not applied: sign-off
refuses ``--record`` and ``--release`` in one run, and the figures of
``runs/signoff.csv`` had to be written again first, since the mend moved
them by more than the record's 2%. A release run would be a second whole
sign-off of every level. ``plumbago_b0`` and ``plumbago_b1`` were not run in
this session.

Each run took 23 to 50 minutes (``plumbago8`` 50), against 13 to 20 in run 18. The bench has
grown by the five streams of run 19 (about 15,000 cycles in each run that
plays ``errors``), and gate-level simulation and mutants replay it
(``lane``: gatesim 1,256 s and mutants 1,472 s).

Verdicts::

    SIGNOFF PASS lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS plumbago: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS lane_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    plumbago_fast: stopped after its slack check failed (24 checks passed, slack failed)
    SIGNOFF PASS lane_b0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL plumbago8 (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS plumbago_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Figures
-------

From each level's sign-off report (cells are sign-off's placed cells at the
level, without the lanes at a top)::

    Level          Setup SS, func / shift (ps)  Hold FF, func / shift (ps)  Cells    IR     Power
    lane           +30.4 / +3,187.3             +3.8 / +3.8                 45,377   0.84%  110.0 mW
    plumbago       +45.5 / +3,031.2             +8.5 / +8.5                 25,468   1.53%  783.0 mW
    lane_fast      +23.5 / +3,027.7             +6.5 / +6.5                 46,045   0.92%  120.4 mW
    lane_b0        +43.2 / +3,060.5             +3.2 / +3.2                 46,504   0.84%  110.0 mW
    plumbago8      +40.1 / +3,033.9             -2.7 / -2.7                 27,379   1.53%  894.3 mW
    plumbago_eco   +25.6 / +3,031.0             +8.5 / +8.5                 25,468   1.53%  783.0 mW

* ``lane``: mutants 100% (85% of control mutants), lines 97.2%, clock skew 16.2 ps
* ``plumbago``: mutants 93% (100% of control mutants), lines 97.9%, clock skew 15.8 ps
* ``lane_fast``: mutants 100% (85% of control mutants), lines 97.2%, clock skew 21.4 ps
* ``lane_b0``: mutants 100% (85% of control mutants), lines 97.2%, clock skew 20.7 ps
* ``plumbago8``: mutants 97% (100% of control mutants), lines 97.9%, clock skew 37.2 ps
* ``plumbago_eco``: mutants 93% (100% of control mutants), lines 97.9%, clock skew 15.7 ps

The faster top
--------------

``plumbago_fast`` failed the slack check on one endpoint::

    fail hold/func/FF: -0.000145 ns (at least 0), m_axis_tready to u_output_path.u_output_skid.out_data[10]$_DFFE_PP_/D; 1 of 13161 endpoints miss
    fail hold/shift/FF: -0.000277 ns (at least 0), m_axis_tready to u_output_path.u_output_skid.out_data[10]$_DFFE_PP_/D; 1 of 19444 endpoints miss

Its run was stopped once that verdict was certain, after 24 of its checks had
passed (every check but slack, with mutants, drc, levels and goals not yet
done). The other seven registers of the same branch read +0.1 to +0.3 ps.
Sign-off reads their hold about 2 ps below the ECO's own reading (1.6 to 2.0
ps). Setup at SS from ``m_axis_tready`` reads +8.6 ps at its worst. The
output skid registers' clock comes early at SS and late at FF against the
budget's reference register, so the ready's window between setup at SS and
hold at FF is only about 6 ps on that branch.

A further step of the ready ECO was tried on the working tree and dropped: it
would give the branch buffer behind those eight registers (``rebuffer1311``,
BUFx3 in SLVT, 18 loads) a slower cell. In the ECO's reading its loads keep
4.7 ps of setup at SS with 1.6 ps of hold at the short pins, and every slower
cell took setup negative (BUFx2 SLVT -4.9 ps for 5.6 ps of hold, BUFx3 LVT
-3.3 for 4.0, BUFx2 LVT -14.4 for 8.3). The layout is therefore as commit
57871c1 builds it, and the faster top is not signed off around the mended
lane.

The eight-lane derivative
-------------------------

``plumbago8`` failed the slack check alone::

    fail hold/func/FF: -0.002717 ns (at least 0), m_axis_tready to u_output_path.u_output_skid.count[0]$_SDFF_PP0_/D; 1 of 13668 endpoints miss
    fail hold/shift/FF: -0.002653 ns (at least 0), m_axis_tready to u_output_path.u_output_skid.count[0]$_SDFF_PP0_/D; 1 of 20188 endpoints miss

The same path read +4.3 ps at release 1.3 and +3.9 ps in this layout's flow
reports, so sign-off reads it 6.6 ps lower here. The ready ECO found its hold
above its 3 ps margin and added no delay cell; ``read_pointer`` (+4.1 ps) and
``count[1]`` (+6.9 ps) are the next. Setup at SS from ``m_axis_tready`` is
+40.1 ps at ``count[1]``, so a delay cell of about 30 ps at SS on
``count[0]``'s short branch would fit, where that branch does not also carry
its long path. That was not tried in this session. Its record rows in
``runs/signoff.csv`` hold the failing run's figures.
