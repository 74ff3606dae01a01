Run 17: the eight-lane derivative, from its first synthesis to sign-off
=======================================================================

``plumbago8`` is the frozen top RTL at eight lanes (``PLUMBAGO_LANES=8``), laid
out with spare cells as ``plumbago_b0`` around eight B0 lanes in the base
outline (*Plumbago-BSD specification*, section Eight-lane derivative). Each
attempt below ran the level's whole flow at four threads from its synthesis
(about 8 minutes, most of it detailed routing), and the one that closed had a
whole sign-off run with ``--record``, which wrote the level's rows of
``runs/signoff.csv``. The release run of all nine levels is run 18.

The define first: sign-off's bench step on the eight-lane RTL printed
``FIGURE lanes 8``, ``bench_lanes=8`` and ``bench_block_bytes_per_kcycle``
2687.4 (336 a lane, against 312.5), with all eight lanes seen busy in the
workload run. The base top's synthesized netlist came out byte-identical with
the edit of ``rtl/top/plumbago.sv``.

Attempts
--------

=====  ============================================  =====================================================
Try    Logic channel and fence                       Result
=====  ============================================  =====================================================
A      rows along the channel's whole length,        the skid buffer's flops lost their group at the scan
       fence of the buffer's flops and output        swap and were placed at y = 33 to 169 um; 1,277 cells
       logic (28 um)                                 of the merger spilled down the channel
B      rows in the lowest 40 um, exclusive fence,    global routing overflowed at 664 gcell edges around
       port buffers outside it                       the channel (240% at its worst gcell): the port
                                                     buffers stood above the fence and their wires ran
                                                     across the lanes' edges
C      port buffers in the fence; then a 30 um       detailed routing did not converge: 1,736 to 2,262
       fence and a soft blockage over the rows       violations after five passes with the first, 17
       above it                                      after 64 passes with the second, all in the
                                                     channel at y = 20 to 40 um; both stopped
D      the enable muxes that load the fenced flops   routed with no violation; +12.9 ps at SS, hold
       join the fence (30 um), soft blockage over    +5.9 ps at FF (flow), but flat timing -8.7 ps at
       the rows above it                             ``m_axis_tready`` to ``count[1]``
E      the ready's cone in a region of its own in    routed with no violation; +20.2 ps at SS, hold
       the fence's lowest 2.16 um, fence top on the  +9.9 ps at FF (flow); flat timing +20.0 ps and
       row grid (29.97 um), the faster grade's       +7.3 ps; signed off
       routed ECO of the ready's cone
=====  ============================================  =====================================================

The channel between the third and fourth south-row lanes is 5.98 um wide. A
and B showed what the channel can hold: nothing that the placer is free to
spread, and no wire that leaves the channel's rows sideways. C showed that the
fence has to hold the whole write side of the buffer. In C each entry's enable
mux stood in the rows above the fence and took the entry's own output back,
so about 320 nets crossed the fence's top against about 337 vertical tracks.
In D the ready path (tready, a NAND, two full adders and an AND into the
count) carried three hold cells from the tree stage (64 ps at SS). The count's
clock comes about 57 ps before the budget's reference register at SS and 44 ps
after it at FF, so hold wants the cells at FF and setup loses them at SS. The
faster grade met the same conflict (run 12), and its routed ECO took the
cone's hold cells out and put back only what hold needed on extracted wires:
here none.

The picture shows the channel's lowest 48 um in E: the fence filled to its
top at 34 um, the rows above it with clock and repair buffers, and the
output wires in the strip below the lanes.

.. figure:: ../doc/images/plumbago8_channel.png

   The logic channel of ``plumbago8``, x = 448 to 484 um, y = 0 to 48 um.

Sign-off of E
-------------

``signoff run signoff/plumbago8.toml --record`` on the build of commit
80b680a (34 minutes; sign-off's mutant proof was killed for memory at about
40 GB, as at every top, and the draw passed with 100% and 95%)::

    SIGNOFF FAIL plumbago8 (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record
    FAIL  levels       0 of 1 items passed
            fail lane: build/signoff/lane_b0/report.json says PASS, but changed since: rtl/top/plumbago.sv

Every check of the level passed. ``levels`` read the lane's verdict from
``lane_b0``'s report of run 16, which this working build had taken over with
the lane's unchanged GDS, and that report predates the define's edit of
``rtl/top/plumbago.sv``, a file of the lane's design description too. The
lane's own sign-off in run 18 renews it. The record wrote the level's 17 rows
of ``runs/signoff.csv``.

=======================  ============  ==========  ============  ==========
Mode                     Setup SS      Hold SS     Setup FF      Hold FF
=======================  ============  ==========  ============  ==========
func                     +28.8 ps      +25.3 ps    +150.0 ps     +4.3 ps
shift                    +2,800.4 ps   +25.3 ps    +3,225.7 ps   +4.5 ps
=======================  ============  ==========  ============  ==========

The ``m_axis`` ports in ``func``: ``m_axis_tready`` +37.0 ps of setup at SS
and +4.3 ps of hold at FF (the level's worst hold, into ``count[0]``), the
outputs +65.2 ps of setup at SS and +68.8 ps of hold at FF. Power at the
workload is 893.5 mW, and the static drop 1.53% on VDD at ``g_lane[5]``'s
centre and 1.49% on VSS (limit 2%). The bench saw all eight lanes busy,
``lane_block_bytes_per_kcycle`` 335.9 (goal 312.5), with 97.9% of lines and
97.0% of branches covered. The routed hold at FF reads 5.6 ps worse here than
in the flow's final report (+9.9 ps).

Own checks (``make checks-8``) on the same build::

    SCAN PASS plumbago8: 32 chains                         (108,759 flops, 3,390 to 3,399 a chain, 51 spare flops in them)
    XCHECK PASS netlist and rtl                             (both eight lanes)
    TARGETS PASS plumbago8 7_final
    FIGURE all_levels_cells 393656, all_levels_spare_cells 8807 (2.24%), all_levels_macros 112
    FIGURE plumbago8_spine_utilization_pct 37.4, plumbago8_logic_channel_utilization_pct 59.0
    FIGURE plumbago_register_file_tree_offset_ps 13.8
    FIGURE flat_func_slow_setup_wns_ps 20.0, flat_func_fast_hold_wns_ps 7.3
    check_floorplan plumbago8 2_floorplan: 368 passed, 0 failed
    check_floorplan plumbago8 4_place: 373 passed, 0 failed

``make check-bad-inputs``: 35 passed, 0 failed, among them the m_axis pins at
the middle of the south edge and a second channel with rows (each failing the
floorplan and the targets check) and the RTL without its define. The
equivalence checker proves the final netlist equal to the eight-lane RTL
(``make plumbago8-equivalence``: EQUIVALENT, exit 0); with the reference read
at seven lanes it refuses the pair (exit 3, ``scan_in`` of another range).

Before and after
----------------

The B0 column is run 16's (sign-off and own checks of the release run); the
derivative's is this run's.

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

What was not done
-----------------

* The review proposed to hold the core reset synchronizer near the channel
  with a placement region (D8); it was not added, and ``m_axis_tvalid``'s
  margin follows the synchronizer's place.
* The fence is about 72% full after placement, so a later change there has
  little room.
* The record run is not a release run: ``--release`` refuses ``--record``, so
  the release bars are judged in run 18.
