Run 22: release 1.4, the mended lane at all nine levels
=======================================================

One whole sign-off run of each level with ``signoff run signoff/LEVEL.toml
--release``, one at a time, in the clean checkout of commit 06671eb that
CI's dry run had just built (``.ci/run`` with an empty HOME: 41 of 41 steps
passed in 36 minutes, the own checks of every level and ``make formal``
among them). The nine GDS files of that checkout equal those of the working
build that runs 20 and 21 signed off with ``--record``, so the release bars'
``record`` check compares each run with figures of the same layouts. The runs
went in the order of ``make signoff`` (each lane before its tops), from 21:09
on the day of the run to 00:25 (196 minutes of runs).

Verdicts and run times::

    SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (23 min)
    SIGNOFF PASS plumbago: 30 passed; not applicable: frozen, antenna, rebuilt, faults   (27 min)
    SIGNOFF PASS plumbago_eco: 31 passed; not applicable: antenna, rebuilt, faults   (25 min)
    SIGNOFF PASS lane_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (18 min)
    SIGNOFF PASS plumbago_fast: 30 passed; not applicable: frozen, antenna, rebuilt, faults   (20 min)
    SIGNOFF PASS lane_b0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (16 min)
    SIGNOFF PASS plumbago_b0: 30 passed; not applicable: frozen, antenna, rebuilt, faults   (22 min)
    SIGNOFF PASS plumbago_b1: 31 passed; not applicable: antenna, rebuilt, faults   (22 min)
    SIGNOFF PASS plumbago8: 30 passed; not applicable: frozen, antenna, rebuilt, faults   (23 min)

Figures
-------

From each level's report (cells are sign-off's placed cells at the level,
without the lanes at a top)::

    Level          Setup SS, func / shift (ps)  Hold FF, func / shift (ps)  Cells    IR     Power
    lane           +30.4 / +3,187.3             +3.8 / +3.8                 45,377   0.84%  110.0 mW
    plumbago       +45.5 / +3,031.2             +8.5 / +8.5                 25,468   1.53%  783.0 mW
    plumbago_eco   +25.6 / +3,031.0             +8.5 / +8.5                 25,468   1.53%  783.0 mW
    lane_fast      +23.5 / +3,027.7             +6.5 / +6.5                 46,045   0.92%  120.4 mW
    plumbago_fast  +8.9 / +2,788.4              +3.3 / +3.6                 26,136   1.67%  857.3 mW
    lane_b0        +43.2 / +3,060.5             +3.2 / +3.2                 46,504   0.84%  110.0 mW
    plumbago_b0    +44.7 / +2,834.5             +7.7 / +7.7                 26,724   1.53%  783.8 mW
    plumbago_b1    +45.0 / +2,832.7             +7.5 / +7.7                 26,724   1.53%  783.8 mW
    plumbago8      +40.1 / +3,033.9             +4.1 / +4.2                 27,380   1.53%  894.3 mW

Each figure equals that of the recording run of the same level (runs 20 and
21), compared in the reports: setup and hold slack in both modes, placed
cells, IR drop, power, mutants and line coverage.

Excerpts of the two tops' timing reports in this run (worst path at each
corner that limits them, func mode, slack in ns)::

    plumbago_fast  hold FF   +0.0033  m_axis_tready -> u_output_path.u_output_skid.out_data[44]
    plumbago_fast  setup SS  +0.0089  m_axis_tready -> u_output_path.u_output_skid.out_data[41]
    plumbago8      hold FF   +0.0041  m_axis_tready -> u_output_path.u_output_skid.read_pointer
    plumbago8      setup SS  +0.0401  m_axis_tready -> u_output_path.u_output_skid.count[1]

and from ``plumbago8``'s log::

    PASS  slack        36 of 36 items passed, 115 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s

Own checks and proofs
---------------------

From CI's dry run of the same commit (``build/ci`` of the checkout):

* Flat timing across the levels, func: base +23.1 ps setup at SS and +4.4 ps
  hold at FF; faster grade +7.3 / +4.2 ps; B0 and B1 +22.3 / +4.5 ps;
  ``plumbago8`` +8.5 / +4.5 ps.
* The own checks of each grade and revision (scan shift through every
  chain, four-state reset, targets, flat timing, B1's GDS layers against
  B0's, the derivative's logic channel, with their bad inputs), the
  floorplan checks of all nine levels and the flow gate: passed.
* ``make formal``: passed (the faster output buffer against release 1.0's,
  the chase's start row mutant, B1's register rules, each with its bad copy).
* The equivalence checker on ``lane``, ``plumbago``, ``plumbago_eco``,
  ``lane_b0``, ``plumbago_b0``, ``plumbago_b1`` and ``plumbago8``: passed.
  The faster levels' equivalence rests on sign-off's ``equiv`` and ``rtl``
  checks of this run.

Not done in this run: ``make release-check`` of releases 1.0 to 1.3, whose
sums are of the lane before the mend and match only a build of commit
56d85c1.
