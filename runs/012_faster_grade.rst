Run 12: the faster speed grade at 869 ps
========================================

Release 1.0 timed at 869 ps
---------------------------

We timed release 1.0's routed lane and top with the faster grade's SDC
(``flow/lane_fast/func.sdc``, ``flow/plumbago_fast/func.sdc``) and the
parasitics of their run 11 sign-off, with ``scripts/worst_paths.tcl`` one
corner a session (it now also lists every failing endpoint with its startpoint,
and the spine paths into and out of the lanes). Setup at SS::

    WORST lane_func_ss: -35.7 ps          67 failing endpoints
    WORST plumbago_func_ss: -44.5 ps      14 failing endpoints
    lane, Huffman loop (stage1_length to stage2_row)   -8.2 ps
    lane, pointer chase                               +202.1 ps
    top, into the lanes (scan_in[0] in func)           +68.7 ps
    top, out of the lanes                             +134.2 ps

Hold at FF does not depend on the period: +3.7 ps (lane) and +9.3 ps (top).
The classes and their fixes are in the plan (*Plumbago-BSD specification*,
section Faster speed grade). The worst top path, as sign-off's parasitics give
it::

    m_axis_tready (in)               620.0 external, ref. clock 411.2
    input2056/Y   BUFx3_ASAP7_75t_SL  34.4
    _38122_/Y     INVx2_ASAP7_75t_SL  28.1
    remap3019/Y   AO21x2_ASAP7_75t_SL 34.7
    _38126_/SN    FAx1_ASAP7_75t_SL   35.9
    _38127_/Y     AND2x2_ASAP7_75t_SL 25.1
    hold4057/Y    BUFx4_ASAP7_75t_L   30.6
    count[1]/D    capture clock 357.7, setup 18.8          slack -44.5

Attempts
--------

Each row is the faster level built from its commit's scripts, to GDS, in the
working tree. Slack is the flow's final report unless sign-off is named.

=====================================  ==============  =============  ============================
Attempt                                Setup SS (ps)   Hold FF (ps)   Limiter
=====================================  ==============  =============  ============================
lane: lane netlist laid out at 869 ps  +30.7 sign-off  +5.9 sign-off  none
top 1: top netlist laid out at 869 ps  -6.2 sign-off   +8.4 sign-off  count behind the ready
top 1, count moved to a mean leaf      -3.6            +8.1           the tree's 5% on a port path
top 2: read pointer in four copies     -10.4           +7.1           read pointer to the pins
top 3: output register, ready last     -16.9           +9.0           hold cells on the trunk
top 3, tree hold margin -20, ECO       +15.0 sign-off  -7.5 sign-off  out_data[39], late leaf
top 4: top 3 in the output pocket      +4.4 sign-off   +5.3 sign-off  none
=====================================  ==============  =============  ============================

Two RTL forms of top 3 (the ready as an enable, and as the last select)
synthesized to the same netlist, so only the first is counted. The useful
skew step was taken out again, since the count was already at the mean
arrival at the tree stage.

The output pocket
-----------------

The picture of attempt 3 below the output pins
(``doc/images/plumbago_fast_output_before.png``, x = 445 to 490 um, y = 0 to
80 um) shows where it put the output
buffer: in the 6 um channel west of the empty place, over 60 um of its height.
With rows in a 24 by 16.2 um pocket of the empty place
(``doc/images/plumbago_fast_output.png``), the port buffers of the output
pins moved into the pocket and the registers moved 20 um down the channel
(y = 23 to 63 um, from 46 to 82 um), still in the channel. The routed ECO then
needed no delay cell.

Sign-off
--------

Whole sign-off runs in the working tree at commit 1311dd6, one at a time,
after the ``--record`` runs that wrote the faster levels' rows of
``runs/signoff.csv`` (bench, size, slack, power, exceptions, placement,
routing, constrained and goals, on these layouts)::

    SIGNOFF PASS lane_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS plumbago_fast: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=====================  ===========  ===========  ===========  ===========  ===================
Level, mode            Setup SS     Hold SS      Setup FF     Hold FF      Power, IR drop
=====================  ===========  ===========  ===========  ===========  ===================
lane_fast, func        +30.7 ps     +24.2 ps     +116.5 ps    +5.9 ps      120.4 mW, 0.92%
lane_fast, shift       +2,935.3 ps  +19.2 ps     +3,358.4 ps  +5.9 ps
plumbago_fast, func    +4.4 ps      +9.2 ps      +82.6 ps     +5.5 ps      857.1 mW, 1.67%
plumbago_fast, shift   +2,962.3 ps  +9.4 ps      +3,320.6 ps  +5.3 ps
=====================  ===========  ===========  ===========  ===========  ===================

Coverage and mutants: lane_fast 97.1 / 96.4% and 100 / 85% (the lane's three
survivors), plumbago_fast 97.9 / 97.1% and 96.7 / 95% (the base top's two
survivors, input_path.sv:392 and lane.sv:199; the proof step ran out of
memory as at the base). A first whole run of each failed only ``record``
(lane_fast, no rows yet) and ``levels`` and ``record`` (plumbago_fast, since
the lane's report then said FAIL, and one figure had no row).

``make checks-fast`` on the same layouts passed: scan shift of every chain
(4 a lane, 28 at the top), the four-state check on both netlists and the RTL,
targets (SLVT 4.0% lane, 3.0% top; every top pin where the base has it, 319 of
319) and flat timing (setup +8.1 ps at SS, hold +4.4 ps at FF and +0.1 ps at
SS). ``make formal`` proved the output buffer and failed both bad copies.

The flow gate reads the faster top's shift-mode hold at SS as -4.7 ps in the
flow's own report (from ``m_axis_tready`` to ``out_data[30]``, with a reference
register 69 ps earlier than the capture), where sign-off reads +9.4 ps; the
item stands with its reason in ``flow/flow_gate.pending``.

A clean clone of commit e10b29c, built from an empty folder by the CI driver,
gave all five GDS files with exactly the sums of release 1.1 in
``doc/releases.rst`` (``sha256sum`` of each).

Not run here: the clean-checkout ``make signoff`` of all five levels, which
run 13 ran (``runs/013_release_1_1.rst``).
