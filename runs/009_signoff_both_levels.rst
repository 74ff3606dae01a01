Run 9: whole sign-off runs of both levels
=========================================

Each run is ``signoff run signoff/LEVEL.toml`` on the layout of the commit
named, one at a time, the lane first, since the top's ``levels`` check reads
the lane's own verdict.

Lane, commit 91f8ec7, with ``--record``. Every check passed except
``record``, which asked for the pending row ``lane:record`` to go, since the
run had written the lane's figures. An earlier run of commit 7e92a01 had
failed the same way. Without the row and with the record in place, the run
of commit 0ec50dc (the same lane layout and GDS) gave::

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Top, four runs. The first, on the layout of run 5, failed IR, electrical and
levels::

    FAIL  ir           drop/VDD 4.7209 % (at most 2), 33 mV at g_lane[1].u_lane (233.217, 247.322)
    FAIL  electrical   port_buffers: 6 ports meet logic with no buffer or pad between

Run 8 records the grid and port buffer changes that followed. A partial run
then found ``m_axis_tready`` without its buffer, also mended in run 8. The
recording run of commit 78b3ca2 failed one shift hold check::

    FAIL  slack        hold/shift/FF: -0.000255 ns (at least 0), scan_en to
                       u_register_file.u_event_counters.blocks_ok[29]$_SDFF_PP0_/SE

The flow had read +3.7 ps on that path. The routed hold repair runs in the
functional mode only, so the top's shift repair at the tree stage now keeps a
5 ps margin (+9.3 ps at FF after). The next run passed slack but failed
``levels``::

    FAIL  levels       lane: no run of its own has judged this GDS

Rebuilding the unchanged lane had written its GDS again with a new timestamp.
The GDS merge now writes no timestamps, and the lane was signed off again on
that GDS (above).

With the lanes' power now counted the next run passed every check but
``record``, whose power figure had been written by the run without it
(13.2 mW against 781.4 mW). A recording run then gave::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed      (1.52%, limit 2%)
    PASS  levels       1 of 1 items passed
    PASS  goals        1 of 1 items passed      (343.1 bytes a lane, at least 312.5)
    SIGNOFF PASS plumbago: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Last, ``make signoff`` ran in a clean clone of commit 870b371 (empty build
folder, 32 minutes at eight threads). It rebuilt both levels to GDS, gave
``SIGNOFF PASS lane: 27 passed`` and ``SIGNOFF PASS plumbago: 29 passed`` (the
clone has no locked copy beside it, so ``lock`` was not applicable there), and
the own checks passed with the same figures as below: scan shift through 4 and
28 chains, the four-state check on netlist and RTL, targets, and flat timing
(setup +14.6 ps at SS, hold +1.3 ps at FF).

============================  ============  ============
Figure (sign-off)             Lane          Top
============================  ============  ============
setup slack, SS               +46.6 ps      +38.5 ps
hold slack, FF                +3.7 ps       +9.3 ps
shift hold slack, FF          +3.7 ps       +9.3 ps
static IR drop                0.84%         1.52%
power (workload)              109.7 mW      781.4 mW (lanes included)
coverage, lines / branches    97.1 / 96.4%  97.9 / 97.0%
mutants, all / control        100 / 80%     96.7 / 90%
router violations             0             0
DRC deck violations           0             0
============================  ============  ============
