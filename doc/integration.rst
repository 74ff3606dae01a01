Plumbago-BSD integration notes
==============================

Plumbago-BSD is one hard block, ``plumbago``, 621.216 by 325.62 um, with seven
hardened lanes inside it. These notes are for the team that places it in the
controller. The block's behaviour at its ports is in *Plumbago-BSD interface*,
and its floorplan and clocking in *Plumbago-BSD specification*.

The block comes in two revisions in two speed grades. The base revision has
the input stream's 75 pins on the north edge. The ECO revision moves them to
the west edge and gives them more of the period outside the block
(*Plumbago-BSD specification*, section ECO revision). The outline, the clocks,
the power grid, the lanes and every other pin are the same in both. Both
revisions run at 1.05 GHz (952 ps at SS), and these notes describe them first.
The faster grade is the base revision laid out again for 1.15 GHz (869 ps at
SS), with the same outline and pins (section Faster speed grade). Every
revision and grade has the cell name ``plumbago`` and Liberty libraries named
``plumbago_ss``, ``plumbago_tt`` and ``plumbago_ff``, so the controller loads
the views of one of them only.

Release 1.5 holds every revision and grade with the lane of *Lane design*,
section Phases. Its tops keep release 1.4's layouts, pins and clock trees, and
the lanes keep their outline and pins, so the pins, clocks, budgets and grid
below hold for it. The figures of power, IR drop, clock arrival and slack
below were measured on the layouts of earlier releases (from the runs that
they name, where they name one) and not again for releases 1.4 and 1.5;
release 1.5's sign-off figures are in *Releases*, section Release 1.5, and
the hand-off views (``make handoff``) are written from its layouts.


Pins
----

Every signal pin sits on a die edge, the west edge at x = 0, the east edge at
x = 621.216, the south edge at y = 0 and the north edge at y = 325.62 um. The
table gives the position of the pin centres along the edge in um from the
block's lower-left corner, as the final DEF of each revision places them. Only
the input stream's pins differ between the revisions. The abstract LEF of each
revision has the exact shapes.

==========================  =====  =====  ==========================  ================
Pins                        Count  Edge   Along the edge (um)         Layer
==========================  =====  =====  ==========================  ================
``s_axis_*`` (base)         75     north  x = 118.416 to 152.784      M7
``s_axis_*`` (ECO)          75     west   y = 153.948 to 171.708      M4
``clk``                     1      north  x = 308.624                 M7
``axil_clk``                1      north  x = 312.592                 M7
``m_axis_*``                75     south  x = 454.416 to 469.712      M7
``s_axil_*``, ``irq``       107    east   y = 144.720 to 180.688      M4 (65), M6 (42)
``scan_*``                  58     east   y = 149.264 to 173.052      M4 (33), M6 (25)
``rst_n``                   1      east   y = 161.340                 M4
``axil_rst_n``              1      east   y = 157.644                 M4
==========================  =====  =====  ==========================  ================

In the ECO revision the stream pins stand 0.24 um apart at the height of the
spine. They keep the base's order, so the pin that was westmost on the north
edge (``s_axis_tdata[2]``) is southmost on the west edge, and ``s_axis_tready``
is at the top in both. On the east edge the register bus, scan and reset pins
are interleaved in one band. ``scan_en`` is at y = 164.240 um on M6 and
``scan_mode`` at y = 165.900 um on M4.

The abstract blocks every layer from M1 to M9 over the whole outline, so the
controller routes nothing over the block and reaches each pin at the edge on
the pin's own layer.


Clocks
------

``axil_clk`` must be ``clk`` divided by 2 from the controller's clock generator, with
its rising edges on every other rising edge of ``clk``. The block's timing assumes
that ``axil_clk`` reaches its port between 0 and 40 ps after the matching edge of
``clk``, which is the divider's delay. Both clocks enter side by side on the north
edge at the middle of the die. Paths between the two clocks are ordinary
synchronous paths, so the controller must keep that relation in every mode.

In scan mode the register bus flops shift on ``clk``, so only ``clk`` needs to run.

The block's clock trees start at its clock pins. The table gives the rising
edge's arrival at the top's own registers, measured on the final stage of each
revision with the functional SDC, clocks propagated and the SPEF read, one
corner a session. Earliest is the smallest early arrival (0.95 derate) and
latest the largest late arrival (1.05 derate). The mean is taken over each
register's midpoint between early and late, and it is the arrival that the
port budgets count from (section Budgets). The clock pin is driven by
``BUFx4_ASAP7_75t_L`` as in the SDC, which gives a transition of 69 ps at SS
and 33 ps at FF at ``clk``. The two revisions differ by less than 1 ps, and
the table gives the base.

============  ======  ==============  ============  ==========
Clock         Corner  Earliest (ps)   Latest (ps)   Mean (ps)
============  ======  ==============  ============  ==========
``core_clk``  SS      337.6           413.0         375.4
``core_clk``  FF      206.6           256.1         228.1
``axil_clk``  SS      336.8           405.0         370.8
``axil_clk``  FF      202.2           243.1         222.6
============  ======  ==============  ============  ==========

The lanes' registers are reached through each lane's clock pin, where the
clock arrives 177 to 211 ps after the block's ``clk`` pin at SS and 110 to
135 ps at FF. The lane's own tree then adds 148 to 215 ps at SS and 91 to 136
ps at FF for a sharp edge at its pin, as its Liberty view gives it. The top's
Liberty views carry the insertion delay of each clock pin as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, which the
controller's clock tree tool can read. These arcs are tables over the
transition at the pin and leave out the port's driving cell, so they do not
repeat the figures above.


Budgets
-------

Each budget is the external delay of the SDC, with the clock taken at the mean
arrival at the block's registers. The hand-off SDC names a register clock pin
near that mean as the reference pin of every budget. For example, in the base
revision at SS an ``s_axis_tdata`` bit must arrive at its pin at most 380 ps
after the core clock's edge reaches the block's registers, which is about 375
+ 380 = 755 ps after the edge at the ``clk`` pin. A controller whose launch
flops are clocked at the same time as the block's registers has the budget for
its clock-to-output and wires. Every minimum is 0, so an input must not change
before the edge reaches the block's registers, and an output may change right
after it.

=========================================  ============  =========  ========
Ports                                      Clock         Base (ps)  ECO (ps)
=========================================  ============  =========  ========
``s_axis_*`` in, ``s_axis_tready`` out     ``core_clk``  380        495.04
``m_axis_*`` out, ``m_axis_tready`` in     ``core_clk``  620        620
``s_axil_*`` in and out, ``irq``           ``axil_clk``  856.8      856.8
``rst_n``                                  ``core_clk``  476        476
``axil_rst_n``                             ``axil_clk``  952        952
``scan_in`` in, ``scan_out`` out           ``core_clk``  100        100
=========================================  ============  =========  ========

The stream budgets are 40% of the 952 ps period in the base and 52% in the ECO
revision, and the register bus budget is 45% of the 1,904 ps ``axil_clk``
period. Scan data does not move in the functional mode, and its 100 ps leave
the rest of the period to the chains' wires across the die. In the shift mode
(``scan_clk``, 10 ns) every input except the clocks and ``scan_mode``, and
every output, has 6,000 ps outside the block.

The budgets were closed with ``BUFx4_ASAP7_75t_L`` driving every input and
5 fF on every output, 30 ps of setup and 8 ps of hold uncertainty (70 and 48 ps
between ``core_clk`` and ``axil_clk``), and 5% derates on cells and wires. The
Liberty views give each arc over the real transition and load.


Corners and views
-----------------

The block is timed at the kit's three corners. The supply, temperature and
operating conditions below are those that the kit's cell libraries of each
corner give as ``nom_voltage``, ``nom_temperature`` and
``default_operating_conditions``, for the LVT and SLVT flavours that the block
uses. The same supply and temperature stand in the written views of the top
and the lane. The sign-off configuration names no corners of its own, so
sign-off takes these same SS, TT and FF libraries.

======  ======  ===========  ================  ======================================
Corner  Supply  Temperature  Conditions        Liberty views
======  ======  ===========  ================  ======================================
SS      0.63 V  100 C        PVT_0P63V_100C    ``plumbago_ss.lib``, ``lane_ss.lib``
TT      0.70 V  25 C         PVT_0P7V_25C      ``plumbago_tt.lib``, ``lane_tt.lib``
FF      0.77 V  0 C          PVT_0P77V_0C      ``plumbago_ff.lib``, ``lane_ff.lib``
======  ======  ===========  ================  ======================================

Setup is signed off at SS and hold at every corner (*Plumbago-BSD
specification*, section Clocks and modes). Each Liberty view is written from
the final stage in the functional mode, in a session with only its corner
loaded: the cells of that corner, the lane's view of the same corner and the
SPEF. With several corners in one session every view would get the slow
clock-to-output. Because the functional mode holds ``scan_en`` and
``scan_mode`` at 0, the views have no arcs on those two pins, and scan timing
at the chip's level needs the netlist, the SPEF and the shift SDC.

ASAP7 has one set of extraction rules, so one SPEF serves every corner. The
SDC of each mode is the committed SDC as the timer resolves it on the final
stage at SS, with the budgets tied to their reference pins. It can be read
without the sign-off procedures that the committed SDC sources.


Power
-----

The supply pins are the block's M9 straps. They are 1.6 um wide and run north
to south from y = 4.04 to 321.58 um. VSS straps stand at x = 8.05 um and every
10.8 um up to 612.85 um (57 straps), and VDD straps at x = 13.45 um and every
10.8 um up to 607.45 um (56 straps), so the two nets alternate every 5.4 um.
The controller's grid lands on these straps.

Inside, the top has rails on M1 and M2 in the spine, straps on M5 and M6
between the lanes, and a mesh over the whole die of M7 straps (0.544 um) and
M8 straps (1.6 um), each every 5.4 um, with the M9 straps every 10.8 um. The
lanes carry their own grid up to M6, with their supply pins on M6, and the
top's M7 straps join them. The static IR drop inside the block is held to 2%
at the top and 1% in each lane. The sign-off run of the base revision
measured 1.52% at the top and 0.84% in the lane, with 781.4 mW on the
workload, lanes included (*Run 9: whole sign-off runs of both levels*).


Resets
------

``rst_n`` and ``axil_rst_n`` may be asserted and released at any time, since the
block samples each on its own clock. Hold ``rst_n`` low for at least 16 ``clk``
cycles and ``axil_rst_n`` for at least 8 ``axil_clk`` cycles. A core reset alone
ends every stream in progress, including a partly sent output packet, which then
has no ``m_axis_tlast``, so the controller should reset its DMA with it.


Scan
----

Scan is full, with 28 chains. Chain ``i`` enters at ``scan_in[i]``, runs
through chain ``i % 4`` of lane ``i / 4`` and then through a share of the top's
flops, and leaves at ``scan_out[i]``. The chains hold 3,391 to 3,409 flops
each and 95,416 in all, as the project's scan shift check counts them on the
base revision's netlist.

=============  =============================================================
Pin            Use
=============  =============================================================
``scan_mode``  high for the whole test. It moves the register bus flops onto
               ``clk``, so every chain shifts on one clock.
``scan_en``    high while shifting. It selects the scan input of every flop
               and is the test enable of every clock gate.
``axil_clk``   held low by the tester while ``scan_mode`` is high
``scan_in``    shift data, sampled on the rising edge of ``clk``
``scan_out``   shift data, launched on the rising edge of ``clk``
=============  =============================================================

Shift is timed at a 10 ns clock with the budgets of section Budgets, and it
has been checked by simulation through all 28 chains. No mode times a capture
cycle with ``scan_mode`` high at the functional period, so at-speed capture is
not covered by these views. In the functional mode ``scan_en`` and
``scan_mode`` must be tied low.


Estimates
---------

The lanes' SRAMs are the kit's stand-in memories (``fakeram_256x128``,
``fakeram_256x64``, ``fakeregfile_128x64`` and ``fakeregfile_64x64``, 14 a lane,
98 in all). Their figures are estimates, not characterized silicon.

* Their timing has one view, at 0.70 V and 25 C, which serves every corner
  with 10% derates on the memories' cell delays. Every view of the lane and the
  top includes it at SS and FF as well.
* Their power is an estimate. The drop analysis takes 3.0 mW for a
  256x128, 1.8 mW for a 256x64, 1.4 mW for a 128x64 and 0.9 mW for a 64x64.
* The kit has no layout for them, so the GDS of the lane and the top holds
  an empty cell for each of the four memories. The controller's GDS must
  bring the real memories, with the footprint and pins of the LEF.

The power of 781.4 mW therefore holds only as far as the memories' estimates
do.


Faster speed grade
------------------

The faster grade runs ``clk`` at 869 ps (1.15 GHz at SS) and ``axil_clk``,
still ``clk`` divided by 2, at 1,738 ps. The top has the base revision's
outline, 621.216 by 325.62 um, and every pin on the same edge and layer and at
the same place, so the base revision's rows of section Pins and the supply
straps of section Power hold for it as written. The floorplan check of the faster top (``make
plumbago_fast-check``) compares its outline and every signal pin, with layer,
shape and place, against the base top's floorplan and fails on any
difference. The abstract LEF of the faster top is the same file as the base
revision's, with the same SHA-256 in the manifest. There is no ECO revision in
this grade, so the input stream stays on the north edge.

For the controller, then, the change is the clock period, in its clock
generator and in its constraints, and the set of views. The faster grade has
its own GDS, netlist, SPEF, Liberty views and SDC of the top and its own lane
views, under ``plumbago_fast`` and ``lane_fast`` in the hand-off. Their cells
and libraries have the same names as those of release 1.0 (``plumbago``,
``lane``, ``plumbago_ss``, ``lane_ss`` and so on), so the two grades must not
be mixed. The top's netlist and SPEF of one grade are read with the lane views
of the same grade, and the top's GDS of each grade has its own lanes merged
in.

The lanes start from the same synthesized netlist as in release 1.0 and are
placed and routed again for the shorter period. In the top's RTL only the
``m_axis`` output buffer differs, which in this grade drives the stream's data
pins straight from registers. ``m_axis_tvalid`` is the same as in the base in
every cycle, and the other ``m_axis`` outputs are the same whenever
``m_axis_tvalid`` is high, so the behaviour of *Plumbago-BSD interface* holds.
Resets, scan (28 chains on the same pins), the corners and the power grid are
unchanged.

Clock arrival at 1.15 GHz
~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives the rising edge's arrival at the faster top's own registers,
measured as for section Clocks: on the final stage with the functional SDC,
clocks propagated, the SPEF and the faster lane's view of the corner read, one
corner a session. Both tables come from the timer's early and late arrival at
the clock pin of every rising-edge register of the top, with the lanes, the
clock gates and the clock divider left out. This is the measure that the
sign-off SDC procedure ``at_mean_arrival`` takes to tie the port budgets to
the mean arrival, and on the base revision it gives the table of section
Clocks to 0.1 ps. The clock pin's driving cell gives a transition of 74 ps at
SS and 35 ps at FF at ``clk``.

============  ======  ==============  ============  ==========
Clock         Corner  Earliest (ps)   Latest (ps)   Mean (ps)
============  ======  ==============  ============  ==========
``core_clk``  SS      343.1           413.0         377.9
``core_clk``  FF      210.7           262.7         233.1
``axil_clk``  SS      338.0           406.3         372.1
``axil_clk``  FF      202.9           244.1         223.5
============  ======  ==============  ============  ==========

The mean arrivals are at most 5 ps later than the base's, while the period is
83 ps shorter. The clock reaches the lanes' clock pins 180 to 217 ps after
the block's ``clk`` pin at SS and 113 to 139 ps at FF, and the faster lane's
own tree adds 142 to 205 ps at SS and 86 to 127 ps at FF for a sharp edge at
its pin, as its Liberty view gives it.

Budgets at 1.15 GHz
~~~~~~~~~~~~~~~~~~~

The stream budgets keep their picoseconds, so they take a larger share of the
shorter period (44% for ``s_axis`` and 71% for ``m_axis``, against 40% and 65%
at 1.05 GHz). The register bus keeps 45% of the ``axil_clk`` period, and each
reset keeps half a period of its clock. At SS an ``s_axis_tdata`` bit must
arrive at most 380 ps after the core clock's edge reaches the block's
registers, which is about 378 + 380 = 758 ps after the edge at the ``clk``
pin. Scan data, the shift mode, the driving cell and load, the uncertainties
and the derates are those of section Budgets.

=========================================  ============  =============  =============
Ports                                      Clock         1.05 GHz (ps)  1.15 GHz (ps)
=========================================  ============  =============  =============
``s_axis_*`` in, ``s_axis_tready`` out     ``core_clk``  380            380
``m_axis_*`` out, ``m_axis_tready`` in     ``core_clk``  620            620
``s_axil_*`` in and out, ``irq``           ``axil_clk``  856.8          782.1
``rst_n``                                  ``core_clk``  476            434.5
``axil_rst_n``                             ``axil_clk``  952            869
``scan_in`` in, ``scan_out`` out           ``core_clk``  100            100
=========================================  ============  =============  =============

The 1.05 GHz column is the base revision's.

Power and drop at 1.15 GHz
~~~~~~~~~~~~~~~~~~~~~~~~~~

The drop limits are those of release 1.0, 2% at the top and 1% in each lane.
The memories' power estimates of section Estimates are scaled with the clock
to 3.29 mW for a 256x128, 1.97 mW for a 256x64, 1.53 mW for a 128x64 and
0.99 mW for a 64x64. The 1.15 GHz figures come from the whole sign-off
run of ``plumbago_fast`` and of ``lane_fast``: the total of the ``power``
check (the workload, functional mode, TT, with ``clk`` at 0.869 ns) and the
``drop/VDD`` item of the ``ir`` check, in each level's report
``build/signoff/LEVEL/report.json``, of the whole sign-off runs of run 12.

=========================================  ==========  ==========  =====
Figure                                     1.05 GHz    1.15 GHz    Limit
=========================================  ==========  ==========  =====
Power on the workload, lanes included      781.4 mW    857.1 mW
Static IR drop at the top (VDD)            1.52%       1.67%       2%
Static IR drop in the lane (VDD)           0.84%       0.92%       1%
=========================================  ==========  ==========  =====

Rebuilding the faster grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The faster grade is rebuilt with ``make lane_fast-final lane_fast-views
plumbago_fast-final``. The faster lane takes the lane's synthesized netlist,
and the faster top takes its pins from the base top's floorplan DEF, so make
builds those two first where they are missing. ``make handoff`` then writes
the faster grade's views beside those of release 1.0.


Revision B
----------

Revision B is the base grade at 1.05 GHz laid out again with spare cells
(B0), and a first metal-only change on them (B1). B0 is a drop-in for the
base: its outline, die, lane places, pins, clocks, modes and budgets are the
base's, and so is every pin of the lane. B1 keeps B0's pins and lanes and
changes metal and via layers only. A chip takes B0 where the base register
map is wanted with the spares for a later metal spin, and B1 where firmware
wants error counters that stop at 0xFFFFFFFF and ``IRQ_STATUS`` bit 6
(*Plumbago-BSD interface*, section Revision B1). One driver serves all
revisions by reading ``CONFIG`` bits 7:4 (1 in B1, 0 elsewhere).

Spare plan
~~~~~~~~~~

*Plumbago-BSD specification*, section Revision B, derives the plan. Each
spare is named ``spare_*``, fixed, with its inputs tied low and its output
open. Spare flops are scan flops in the chains, clocked from the clock roots
(``clk``, and the register bus clock for eight flops at the register file).

.. figure:: images/plumbago_b0_spares.png

   Top, B0: the spare groups along the spine (blue gates, red flops, green
   ties) and the reserve at the event counters (orange), lanes in grey.

.. figure:: images/lane_b0_spares.png

   Lane, B0: one group in each 30 um square that holds logic, memories in grey.

The maps are made by ``make spare-maps`` (``scripts/spare_map.py``) from the
final DEFs.

Masks of B1
~~~~~~~~~~~

B1 adds, removes, resizes and moves no cell, fill included, and the clock
nets keep B0's wires. Its GDS differs from B0's in the metal and via layers of
the rewired nets only. ``make checks-b1`` compares the two GDS files layer by
layer (``scripts/gds_layers.py``) and fails if a layer below M1 differs; the
run record of B1 lists the layers that differ.

Rebuilding revision B
~~~~~~~~~~~~~~~~~~~~~

``make lane_b0-final lane_b0-views plumbago_b0-final plumbago_b1-final``
builds the three levels. B0 takes the base's synthesized netlists and copies
pins from the base floorplans, so make builds those first where they are
missing. B1 starts from B0's final database. ``make handoff`` writes the views
of ``plumbago_b0``, ``plumbago_b1`` and ``lane_b0`` beside the others.

Eight-lane derivative
---------------------

``plumbago8`` is the base revision's function with an eighth lane in the
south-east place, laid out with spare cells as revision B0 around eight B0
lanes (*Plumbago-BSD specification*, section Eight-lane derivative). It is a
drop-in for the base block: the cell name, the outline (621.216 by 325.62 um),
the clocks, modes and budgets, the supply straps and every pin of the base
stand as in the sections above. ``CONFIG`` bits 3:0 read 8, so one driver
serves both by reading the lane count, and ``STATUS`` bits 15:8 show eight
busy lanes.

The only new pins are four more scan chains on the east edge, among the base's
scan pins:

===================  =====  ============================  ======
Pins                 Count  Along the east edge (um)      Layer
===================  =====  ============================  ======
``scan_in[31:28]``   4      y = 152.592 to 152.988        M4, M6
``scan_out[31:28]``  4      y = 149.388 to 149.840        M4, M6
===================  =====  ============================  ======

The appliance's larger controller takes the derivative in the base's place,
and connects these eight pins to its tester as well. A controller that keeps
seven lanes keeps the base or revision B, which draw less power and need four
fewer chains at the tester. Chain ``i`` runs through chain ``i % 4`` of lane
``i / 4`` for all 32 chains, with 3,390 to 3,399 flops each and 108,759 in
all, as the scan shift check counts them on the derivative's netlist.

The output stream's pins stand where the base has them. With every lane place
taken they lie below the channel between the third and fourth south-row lanes,
which holds the output buffer in its lowest 30 um (22 of the 75 pins stand
under a neighbouring lane, with their wires in the strip below the lanes).
The controller sees the same budgets at these pins as at the base's.

=========================================  ============  =============  =====
Figure (sign-off)                          ``plumbago``  ``plumbago8``  Limit
=========================================  ============  =============  =====
power at the workload, lanes included      781.4 mW      893.5 mW
static IR drop in the top, VDD             1.52%         1.53%          2%
static IR drop in the top, VSS                           1.49%          2%
worst hold at FF, ``func``                 +9.3 ps       +4.3 ps        0
=========================================  ============  =============  =====

The base's figures are run 16's and the derivative's run 17's. The eighth lane
adds its 110 mW at one more point of the same grid, so the worst drop stays
at a lane's centre (``g_lane[5]``), as in the base. The controller's supply
must carry about 112 mW more than for the seven-lane block. The derivative's
worst hold is at ``m_axis_tready`` (into the output buffer's count), so the
controller must not drive that input earlier than the base's budget allows
(a minimum of 0 ps after the clock).

Its views have the base's names (``plumbago``, ``plumbago_ss`` and so on), and
``make handoff`` writes them to ``build/handoff/plumbago8``. ``make
lane_b0-final lane_b0-views plumbago8-final`` builds it.


Hand-off and rebuild
--------------------

``make handoff`` writes every view into ``build/handoff`` from finished runs
of every revision and lane of both grades. It never starts the flow, so the
runs come first: ``make lane-final lane-views plumbago-final
plumbago_eco-final`` for release 1.0 and ``make lane_fast-final
lane_fast-views plumbago_fast-final`` for the faster grade. A missing database
stops it with the target that makes it. Each step reruns only when the content
of what it reads changes, and a whole run into an empty folder takes about
30 s at four threads.

==============================  ===================================================
File                            Content
==============================  ===================================================
``plumbago/plumbago.gds``       base layout, lanes merged in (copy of the final GDS)
``plumbago/plumbago.lef``       abstract, written from the final database
``plumbago/plumbago_ss.lib``    timing view at SS, and likewise ``_tt`` and ``_ff``
``plumbago/plumbago.v``         final netlist
``plumbago/plumbago.spef``      parasitics of the final stage, for every corner
``plumbago/plumbago_func.sdc``  resolved functional SDC, and likewise ``_shift``
``plumbago_eco/...``            the same files for the ECO revision
``plumbago_fast/...``           the same files for the faster grade
``plumbago_b0/...``             the same files for revision B0
``plumbago_b1/...``             the same files for revision B1
``lane/lane.*``                 the lane's LEF, Liberty (SS, TT, FF), netlist, GDS
                                and SPEF, copied from its final stage
``lane_fast/lane.*``            the same files for the faster lane
``lane_b0/lane.*``              the same files for the B0 lane
``plumbago8/...``               the same files for the eight-lane derivative
``MANIFEST.csv``                one row a file and corner
==============================  ===================================================

For each revision the target copies the final GDS, netlist and SPEF, writes
the LEF and the SS view in one session of the router on the final database,
then the TT and FF views in a session each (``flow/views.tcl``, as for the
lane), and resolves each mode's SDC in a session of its own
(``flow/handoff_sdc.tcl``). Each session reads the revision's final stage
through links in ``build/handoff/work``, where its views are written, and its
log goes to ``build/handoff/logs``. Only the files that the manifest lists
belong to the hand-off.

``MANIFEST.csv`` (``scripts/handoff_manifest.py``) gives for every file its
path, size in bytes, SHA-256, view, revision, corner and mode, then the make
target, the rule that wrote it, the source file in the revision's run, and the
commit of the checkout, with ``+changes`` when the working tree differed from
it. A SPEF has a row for each corner, all with the same digest. The rows of
release 1.0 come first, in the same order and with the same digests as
before, and the faster grade's follow with ``plumbago_fast`` or ``lane_fast``
as their revision.
