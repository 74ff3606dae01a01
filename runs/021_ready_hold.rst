Run 21: the ready's hold at both fast-reading tops, and the levels that run 20 left
===================================================================================

Run 20 left ``plumbago_fast`` and ``plumbago8`` short of hold at FF from
``m_axis_tready``, and ``plumbago_b0`` and ``plumbago_b1`` without a sign-off
around the mended lane. This run mends the ready ECO
(``flow/plumbago_fast/routed.tcl``, which ``flow/plumbago8/routed.tcl``
sources), lays out those two tops again, and signs off the four levels with
``signoff run signoff/LEVEL.toml --record``, one whole run at a time, on the
working build. The layouts of the other five levels are those of run 19 and
20 (commit 57871c1), unchanged: ``make`` of their final stages found nothing
to do. The release bars were not applied, and no release holds the mended
lane yet.

Why sign-off read the ready's hold lower than the flow
-------------------------------------------------------

``plumbago8``, ``m_axis_tready`` to ``u_output_path.u_output_skid.count[0]``,
hold at FF: the flow's final report gives +3.9 ps, sign-off -2.7 ps.
OpenROAD's timer read sign-off's layout database with each parasitic file in
turn (the flow's ``7_final.spef`` and sign-off's own ``FF.spef``, the same
libraries and SDC): +3.6 ps with the flow's, -2.7 ps with sign-off's. So the difference is
in the extraction, not in the timer or the constraints. On the count's clock
branch, net ``clknet_6_3_0_clk`` has a straight segment of about 1.4 kohm.
The flow's extraction divides it into 49-ohm pieces, each with its share of
the coupling; sign-off's takes it as one resistor with the capacitance at its
ends. The stage into ``clkbuf_7_3_0_clk`` then reads 38.3 ps at sign-off
against 31.3 ps in the flow, the count's clock arrives 12.5 ps later at FF,
the budget's reference register 6.3 ps later, and the hold 6.6 ps lower.
Both files give the net about the same total resistance (1.61 kohm) and
capacitance (17 fF).

At the faster top sign-off read the skid registers' hold about 2 ps below the
flow (run 20: out_data[10] -0.1 ps against +1.8 ps).

What the ECO does now
---------------------

* A delay cell goes on a register's short branch wherever the setup at SS
  through that load pin is at least 35 ps. The earlier rule also refused a
  pin that the register's long path shares, which the setup bound already
  covers; at ``plumbago8`` it refused ``count[0]``, whose only path runs
  through the ready (90.9 ps of setup at SS before the cell).
* Registers of the cone still short of the margin take the scan flop variant
  (SDFHx1 to SDFHx4, LVT or SLVT) with the largest least slack over their
  own checks and the paths that they launch: hold at FF less the margin,
  setup at SS less 5 ps. The variants move hold time, setup time and
  clock-to-output apart. Measured by the router on ``plumbago_fast``'s routed
  database of run 19, ``out_data[10]`` (SDFHx1 LVT: +1.8 ps hold, +12.2 ps
  setup):

  ======================  ================  =================
  Variant                 Hold at FF (ps)   Setup at SS (ps)
  ======================  ================  =================
  SDFHx2 LVT              +2.0              +12.4
  SDFHx3 LVT              +3.8              +12.3
  SDFHx4 LVT              +7.1              +6.3
  SDFHx1 SLVT             +2.1              +16.1
  SDFHx2 SLVT             +4.3              +15.5
  SDFHx4 SLVT             +4.8              +10.1
  ======================  ================  =================

  The same table showed that no slower cell in front of these registers
  could work: a BUFx2 SLVT on the load pin cost 12.4 ps of setup at SS,
  BUFx2 LVT 33.4 ps.
* The margin: 6 ps at the faster top, 10 ps at the eight-lane top (set in
  ``flow/plumbago8/routed.tcl`` before it sources the faster top's script).
  A first layout with 3 ps at the faster top (commit 91b419c) passed
  sign-off's slack check by 0.4 ps of hold (``out_data[27]``, read +3.2 ps
  by the flow), so the margin went to 6 ps (commit 6e0e7fb).

Flow results (final stage, func mode)::

    Level          Setup SS   Hold FF   ECO
    plumbago_fast  +4.9 ps    +6.0 ps   39 skid registers take another flop variant, no delay cell
    plumbago8      +17.1 ps   +10.6 ps  one delay cell (count[0]), no flop variant

Sign-off's slack check alone (``--only slack``, its own ``--out``) on these
layouts::

    plumbago_fast  3 ps margin: setup +8.0 ps, hold +0.4 ps; 6 ps margin: setup +8.9 ps, hold +3.3 ps
    plumbago8      10 ps margin: setup +40.1 ps, hold +4.1 ps

Whole sign-off runs
-------------------

One at a time, with ``--record``, from 19:00 on the day of the run::

    SIGNOFF PASS plumbago_b0: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record   (23 min)
    SIGNOFF PASS plumbago_b1: 30 passed; not applicable: antenna, rebuilt, faults, record           (22 min)
    SIGNOFF PASS plumbago_fast: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record (20 min)
    SIGNOFF PASS plumbago8: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record     (21 min)

Figures
-------

From each level's sign-off report (cells are sign-off's placed cells at the
level, without the lanes)::

    Level          Setup SS, func / shift (ps)  Hold FF, func / shift (ps)  Cells    IR     Power
    plumbago_fast  +8.9 / +2,788.4              +3.3 / +3.6                 26,136   1.67%  857.3 mW
    plumbago_b0    +44.7 / +2,834.5             +7.7 / +7.7                 26,724   1.53%  783.8 mW
    plumbago_b1    +45.0 / +2,832.7             +7.5 / +7.7                 26,724   1.53%  783.8 mW
    plumbago8      +40.1 / +3,033.9             +4.1 / +4.2                 27,380   1.53%  894.3 mW

* ``plumbago_fast``: mutants 93% (100% of control mutants), lines 97.9%, clock skew 16.7 ps
* ``plumbago_b0``: mutants 93% (100% of control mutants), lines 97.9%, clock skew 23.5 ps
* ``plumbago_b1``: mutants 93% (100% of control mutants), lines 97.9%, clock skew 24.3 ps
* ``plumbago8``: mutants 97% (100% of control mutants), lines 97.9%, clock skew 37.2 ps

The tops' surviving mutants are those of run 20 (``bit_reader.sv:148`` at
every top, and ``input_path.sv:392`` at the seven-lane tops); sign-off's own
equivalence attempt on them ran out of memory again (yosys exited with -9),
as its notes say.

Worst paths on sign-off's parasitics
------------------------------------

``make worst-paths`` (``scripts/worst_paths.tcl``, each level, mode and
corner, on sign-off's own parasitics of these runs) first read the faster
top's ready hold at FF as +6.0 ps against sign-off's +3.3 ps: it read the SDC
before the parasitics, so the budget's reference register was picked on an
unextracted clock tree. With the parasitics read first (commit 26b34d1), all
36 figures equal sign-off's to 0.1 ps (setup at SS, hold at FF)::

    Level          func SS   func FF   shift SS    shift FF
    lane           +30.4     +3.8      +3,187.3    +3.8
    plumbago       +45.5     +8.5      +3,031.2    +8.5
    plumbago_eco   +25.6     +8.5      +3,031.0    +8.5
    lane_fast      +23.5     +6.5      +3,027.7    +6.5
    plumbago_fast  +8.9      +3.3      +2,788.4    +3.6
    lane_b0        +43.2     +3.2      +3,060.5    +3.2
    plumbago_b0    +44.7     +7.7      +2,834.5    +7.7
    plumbago_b1    +45.0     +7.5      +2,832.7    +7.7
    plumbago8      +40.1     +4.1      +3,033.9    +4.2
