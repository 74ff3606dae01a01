Plumbago-BSD specification
==========================

Plumbago-BSD is the block-sort decompressor of the archival storage appliance
controller. It takes compressed streams in bzip2's bitstream layout on a 64-bit
AXI4-Stream, checks every block CRC and the combined stream CRC, and returns the
decompressed bytes on a second 64-bit AXI4-Stream. It is one hard block in ASAP7
at 1.05 GHz. The plan was about 320,000 cells and 112 SRAM macros in eight
lanes; the first synthesis set seven lanes (section Levels and sizes).

The top level scans the input for block markers, deals whole blocks to the lanes
in turn and merges their output back in block order. Each lane is one hardened
partition that decodes a whole block by itself, and the same lane layout is
placed once for each lane. What is seen at the ports and registers is given in
*Plumbago-BSD interface*. The lane's units and memories are given in *Lane design*.


Levels and sizes
----------------

========  ============  ===========================  ===============================
Level     Module        Sign-off configuration       Planned size
========  ============  ===========================  ===============================
lane      ``lane``      signoff/lane.toml            36,000 cells, 14 macros
top       ``plumbago``  signoff/plumbago.toml        30,000 cells and 8 lanes
ECO top   ``plumbago``  signoff/plumbago_eco.toml    the top's, at most 2,000 cells
                                                     added or moved
lane,     ``lane``      signoff/lane_fast.toml       the lane's netlist, at 869 ps
faster
top,      ``plumbago``  signoff/plumbago_fast.toml   the top's, with the faster
faster                                               output buffer, at 869 ps
lane, B0  ``lane``      signoff/lane_b0.toml         the lane's netlist and about 2%
                                                     of spare cells
top, B0   ``plumbago``  signoff/plumbago_b0.toml     the top's netlist and about 3%
                                                     of spare cells
top, B1   ``plumbago``  signoff/plumbago_b1.toml     B0 with the register change on
                                                     its spares, metal layers only
8 lanes   ``plumbago``  signoff/plumbago8.toml       B0's top at eight lanes, about
                                                     26,700 cells and 8 ``lane_b0``
========  ============  ===========================  ===============================

``NUM_LANES`` on ``plumbago`` sizes the design (5 to 8 are allowed). The lane has
no parameter that the top overrides. The plan was eight lanes of 36,000 cells and
a top of 30,000, about 320,000 cells and 112 macros. The first synthesis and
placement gave a lane of 43,574 placed cells (taps aside) and a top of 25,453, so
eight lanes would place about 374,000 cells, seven about 330,500 and six about
287,000. We set ``NUM_LANES`` to 7, which comes nearest 320,000, with 98 macros.
The lane is larger than planned mainly because every scan flop of the kit has only
an inverted output (8,700 inverters a lane) and because the Huffman tables, the
code lengths and the move-to-front list are kept in 7,500 flops. The run records
give the counts. The eight-lane derivative sets the count to 8 through a define
(section Eight-lane derivative).


Data flow
---------

A compressed stream arrives as one input packet. The input path turns each 64-bit
beat around so that the earliest stream bit is bit 63, and the scanner compares all
64 bit offsets of each word with both 48-bit markers (111 bits at a time: the last
47 bits of the previous word and the new word). bzip2 does not escape its markers,
so each hit is only a candidate. A block candidate is kept only if the header
after it holds (randomised bit 0, ``origPtr`` below 4,096, a non-zero symbol map).

The dispatcher gives each kept candidate, together with its start bit, to the
next free lane after the one that took the previous candidate, in lane order and
wrapping round, and sends every word of the stream over the input spine to each
lane that still needs it. A lane needs words from its block's start until it has
decoded the end-of-block code, so a word near a block boundary reaches the lane
that ends there and the lane that starts there. Each lane returns one credit for
each word that leaves its input buffer.

Each lane reports the stream bit just after its end-of-block code. The resolver
keeps the bit at which the next block must start. A candidate that starts before
it lies inside a block and is cancelled, one that starts there is kept, and one
that starts after it shows a missing block. Kept blocks and stream ends go to the
merger in order as merge records.

The merger grants one lane at a time, in block order. Only the granted lane sends,
so the lanes share a pipelined AND-OR output bus along the spine. The merger packs
bytes across block boundaries, builds the combined CRC from the lanes' block CRCs,
and checks it at the stream end. A two-entry skid buffer drives ``m_axis``.

For example, take a stream of three blocks A, B and C just after a core reset. A
goes to lane 0 at bit 32. While lane 0 decodes A, the scanner finds B's marker and
B goes to lane 1, then C to lane 2. Lane 0 reports that A ends at bit 20,145,
which is where B starts, so B is kept. The merger grants lane 0, then lane 1 once
A's last word has arrived, and so on.


Dispatch rules
--------------

These rules came out of the protocol model of dispatch, credits and merge (see
*Protocol model* below) and of the plan review.

* A lane takes a new block only when its front end is idle and the resolver has
  settled its previous block, so a lane's end report is never overwritten.
* A word is popped from the dispatcher's queue only when every lane that needs it
  has taken it and every candidate in it has a lane. A lane takes the word when it
  has a credit.
* If a candidate finds no free lane while the oldest unresolved candidate is a
  kept block (it starts where the next block must start), and that block's lane
  has taken the candidate's word and its next step needs a bit past the last
  word that it holds, that block runs past the candidate, so the candidate is
  discarded. Without this rule every lane busy inside one long block would wait
  for the others. A lane decodes a block whose end code lies in the last word
  that it holds without waiting for the next word, and it reports itself starved
  only when its next step needs a bit past that word.
* A lane that is given a block in a word that it has already taken as a listener
  gets that word again, with its start mark. A lane drops every word that
  arrives while it has no block, and the link keeps order, so late words of an
  ended or cancelled block never reach the next one.
* A stream fails on its first error, and the resolver then cancels every later
  candidate of that stream. The stream's end record always reaches the merger,
  which closes the output packet.
* The merger grants the next block only after the last word of the previous one
  has arrived and its credits have been sent back. A grant sets the lane's output
  credits to 8, and a lane ignores credits while it has no grant.


Lane schedule
-------------

The lane runs each block through receive, tables, decode, vector build, chase and
drain (*Lane design*, section Phases). The front end takes the next block as soon
as the last one has passed its end-of-block code, but the next block's words wait
in the input buffer until the chase ends, and its tables wait until the drain ends.

The table gives the plan's budget for a full 4,096-symbol block beside what the
lane takes on one full block of each kind in steady state (``make phases``, which
times every phase of every block on the RTL). Both blocks have six tables. The
text-like block is block 24 of the ``workload`` case (3,449 Huffman symbols from
an alphabet of 54), and the random one is block 7 of ``incompressible`` (4,097
symbols from 258). Medians over all steady blocks of the case are in parentheses
where they differ.

=================  ===========================  ================  ================
Phase              Plan, text-like block        Text-like         Random data
=================  ===========================  ================  ================
receive            about 300, under the tables  227, under the    562, under the
                                                tables            tables
tables             800 (1,600 for six full      637 (587)         2,030
                   alphabets)
decode             2,500 to 3,200               3,557 (3,540)     4,101
running sums       about 70                     70                71
vector build       2,400 to 2,700               2,772 (2,770)     4,085
chase              4,096                        4,100             4,100
drain              about 100 beyond the chase   99 (101)          11
block period       about 10,500                 11,054 (11,110)   14,406 (14,409)
=================  ===========================  ================  ================

The phases from the header to the chase run one after the other, so the block
period is their sum and about 12 cycles of handover. Receive runs under the
tables, and the drain under the chase. A text-like block takes 11,054 cycles,
5% over the plan, mostly in decode, which is one symbol a cycle as planned but
has more symbols than the plan assumed. That gives 368.7 sorted bytes per 1,000
cycles for one lane alone and 343.1 a lane over the whole workload run, above the
required 312.5.

Random data takes 14,406 cycles a block, and the extra 3,900 cycles against the
text-like plan are in three phases. Decode and the vector build each take about
4,100 cycles, because every byte is its own Huffman symbol and a sorted random
block has almost no equal neighbours, so both run at their planned rate of one a
cycle with nothing to merge. The tables take 2,030 cycles against 1,600. The
limit there is the table enumerator, not the code length parser: a full table
takes 278 cycles to enumerate (one symbol a cycle, one cycle for each of the 17
code lengths and three more), and the six tables are enumerated one after the
other, so they take 1,668 of the 2,030 cycles. An enumerator that picks two
symbols a cycle would save about 220 cycles a random block (1.5%), and a second
code length decoder about 900 more. Neither touches the two one-cycle loops, but
the gain is on incompressible data only, which has no target, so the RTL stays as
signed off and the incompressible rate is a known limit.

The bench's incompressible figure, 208.3 a lane, is about 19,700 cycles a block,
more than the lane's 14,406, because the case is short. Its 16 full blocks and
one short block for seven lanes leave lanes 3 to 6 with two blocks while lanes 0
to 2 run three, and the figure divides by the whole run. A lane also keeps every
stream word until it has decoded its end code, and its staging ring (1,024 words)
holds less than two random blocks of 564 words, so only three lanes have a block
in the first 6,200 cycles. A stream of 49 random blocks gives 253.7 a lane over
the whole run and 278.3 from each lane's third block, near the 284.3 that the
lane's period allows. The requirements' estimate of about 12,500 cycles for a
full block holds for text-like data (11,054) but not for random data (14,406).

The merger is not the limit: it takes one lane word a cycle, so a block of about
4,500 output bytes needs about 570 cycles plus the handover, well inside the 1,580
cycles a block that seven text-like lanes leave it.


Clocks and modes
----------------

=============  =================================  ========  ======
SDC clock      Source                             Period    Modes
=============  =================================  ========  ======
``core_clk``   port ``clk``                       952 ps    func
``axil_clk``   port ``axil_clk``, generated from  1,904 ps  func
               ``clk`` divided by 2
``scan_clk``   port ``clk``                       10 ns     shift
=============  =================================  ========  ======

``axil_clk`` is made by the controller's clock generator and reaches the block
beside ``clk``. The SDC declares it as a generated clock on its port. The
divider's delay of 0 to 40 ps, which the integration notes give, is carried as
40 ps of extra setup and hold uncertainty between the two clocks, since the
sign-off command refuses a source latency on a generated clock. Paths between the two clocks are ordinary synchronous paths. The
``axil_clk`` tree is balanced to the core tree's latency at the register file
within 30 ps. In ``shift`` a clock mux moves the register bus flops onto ``clk``, so
one scan clock shifts every chain. Only ``scan_mode`` is held by case analysis in
``shift``, and ``scan_en`` stays a timed input, so the flow repairs hold on the
gated registers as sign-off times them.

Uncertainty is 30 ps for setup and 8 ps for hold in every mode. Setup is signed
off at SS (0.63 V, 100 C) and hold at every corner, with 5% OCV on cells and nets
and 10% on the SRAMs, which have one timing view.


Timing budgets
--------------

================================  ==========================================
Path                              Budget at SS with OCV and uncertainty
================================  ==========================================
pointer chase (loop two)          SRAM read 240 ps, then slot and bank select
                                  and the row address to all eight banks,
                                  bank setup 50 ps: about 550 ps of logic
                                  and wire. All nine 128x64 banks hang on one
                                  clock leaf within 20 ps, and no hold cell
                                  sits inside the loop.
Huffman length decode (loop one)  window shift, 17 limit compares, priority
                                  encode, bit pointer add: about 850 ps
``m_axis_tready`` to skid flops   302 ps
``s_axis_*`` to the input slice   542 ps (427 ps after the input pins move)
register bus ports                about 1,000 ps
lane ports                        registered on both sides, 250 ps inside
                                  the lane each way, the rest for the spine
================================  ==========================================


Floorplan
---------

The die is a rectangle of about 2:1. The lanes stand in two rows in four columns
(four lanes in the north row and three in the south row at seven lanes, so the
south-east place stays empty), and a horizontal spine between the rows holds all
of the top's logic. Lanes in the
north row are mirrored about the x axis, so every lane's pin edge faces the
spine. Plain channels between lanes in a row are at most 12 um wide.

The lane outline follows from its pointer banks. Every bank pin is on the macro's
left edge on M4, so banks can face the chase logic only from the east and the
west. We put two facing stacks of four banks (4 x 33.6 = 134.4 um) on either side
of the chase logic, which needs a lane at least 145 um tall. With about 36,000
cells of about 0.16 um2, 2,500 hold buffers and 5,805 um2 of macros, a lane at
62% utilization is about 19,500 um2, so about 145 by 135 um. Four lanes and three
channels then take about 576 um, and two lane rows and the spine about 320 um,
which gives a die of about 600 by 320 um (1.9:1, inside 10% of 2:1).

The scripts derive the final outline from the synthesized netlist in the same
way. The lane's core holds its cells (7,517 um2, each flop counted as its scan
twin) and macros (5,805 um2) at 62%, which is 146.61 um square, and a margin of
1.08 um makes the lane 148.77 um square, 22,133 um2, inside the lane's outline
goal of 22,600 um2. Four lane columns and three 6 um channels make a row 613.08 um
wide, and a 4.05 um margin on each side gives a die 621.22 um wide. The spine holds
the top's cells (3,885 um2) at 32% along the row, which is 19.98 um or 74 rows.
Two lane rows, the spine and the margins give 325.62 um, so the die is 621.22 by
325.62 um (1.91:1), 202,282 um2, inside the top's outline goal of 206,000 um2.

The lane keeps the outline of 148.77 um and the pins of release 1.3
(``flow/lane/pins.def``), whatever its cell area, so its abstract stays line
for line the same. Every top is laid out against the lanes' timing views of
release 1.4 (``flow/lane/views``, ``flow/lane_fast/views`` and
``flow/lane_b0/views``), not against the views of the lane as built: a change
inside the lane that keeps its pins then leaves each top's layout as it is,
and the top takes the new lane's layout in its GDS. Sign-off, our flat timing
and the hand-off views time each top with the lane as built.

At seven lanes the south-east place (22,133 um2, about 11% of the die) stays
empty. It gets no rows, so it holds no cells and the top's logic stays in the
spine. The faster grade's top is the one exception: it keeps rows in a pocket
of 24 by 16.2 um of that place beside the output pins (see Faster speed grade). An eighth lane there would bring the design to about 374,000 cells, 17%
over the estimate of 320,000. Moving the merger or the register file into it would
take them off the spine, so every link from a north-row lane would cross a
south-row lane's edge and grow by up to 150 um. A single row of seven lanes would
avoid the empty place but gives an outline of about 6:1. So the place stays empty,
and the output stream pins use the channel beside it.

======================================  ========================  ==================
Block                                   Place                     Reason
======================================  ========================  ==================
input slice, scanner, dispatcher        west part of the spine    the 75 input pins
                                                                  are on the north
                                                                  edge above the
                                                                  west lane
merger                                  middle of the spine       between the lanes
                                                                  it drains
``m_axis`` skid buffer                  channel beside the empty  ``m_axis_tready``
                                        lane place, above the     has about 300 ps
                                        output pins
register file, reset synchronizers      east end of the spine     beside the register
                                                                  bus and scan pins
clock roots                             middle of the spine       ``clk`` and
                                                                  ``axil_clk`` enter
                                                                  side by side on the
                                                                  north edge
======================================  ========================  ==================

The output stream's pins stand on the south edge within 12 um of the channel
between the last south-row lane and the empty place. That channel is the only
one whose rows reach the south edge, since a channel between two lanes is too
narrow for rows, so the skid buffer stands in it right above its pins. With the
pins spread over the middle lane's width instead, the first routed top put them
under that lane, 80 um from the skid buffer, and ``m_axis_tdata`` missed setup by
40 ps. With every lane place taken, a level names one channel as its logic
channel, and the pins stand under it (section Eight-lane derivative).

Inside a lane the pin edge (north) is split into an input half and an output
half. The eight pointer banks stand on both sides of the chase logic with their
pin edges facing it, and the counts bank and the 256x64 pair sit next to them. The
256x128 sits between the decoder and the drain logic. The SRAMs are clocked from
the register tree, and hold padding for a shared macro input goes once, on its
own leg.

Lanes route on M2 to M6 and the top on M2 to M7. M7 runs north to south, so the
top's nets cross a lane only on M7 and only in that direction. M8 and M9 carry the
top's power grid. The lane's grid reaches M6 with its supply pins on M6, and the
top joins it from M7.


Power, IR drop and scan
-----------------------

The static IR drop limit of 3% a rail is shared out as 1% for the lane and 2% for
the top, since their drops add. The sign-off analysis of the top loads each lane's
whole power (about 110 mW) at one point, the lane's centre, so the top's grid is
sized for that load: M7 and M8 straps every 5.4 um and M9 straps every 10.8 um
over the whole die, fed from the M9 straps. The SRAM powers used for IR analysis are 3.0 mW
(256x128), 1.8 mW (256x64), 1.4 mW (128x64) and 0.9 mW (64x64). SLVT cells stay at
or under 32% of all cells.

Scan is full. Every functional flop is swapped for a scan flop after the
floorplan and stitched by location after a first global placement. Once the clock
tree is built, each chain keeps its flops but visits them one clock leaf at a
time, stepping to a leaf that is clocked no later where one is near, so that a
scan hop rarely needs a hold cell. Each lane has
four chains, and top chain ``i`` runs through chain ``i % 4`` of lane ``i / 4`` and a
share of the top's flops. Clock gates take ``scan_en`` as their test enable, and
the register clock mux takes ``scan_mode``.


ECO revision
------------

The chip's floorplan may move the decryption engine that drives the input
stream, so a second revision of the top moves all 75 ``s_axis_*`` pins from the
north edge to the west edge, in the same order, and raises their budget outside
the block from 40% to 52% of the period (495 ps in and out, functional mode).
The lanes stay exactly as signed off (the same GDS, views and sign-off run), the
top's clock tree is frozen (no clock cell added, removed, resized or moved), at
most 2,000 top-level instances may be added or moved, every other pin stays
where it is, and the block stays clock-for-clock identical to the frozen RTL.
The change needs no RTL or test change, so there is no patch, and the ECO is a
script (``flow/plumbago_eco/eco.tcl``, ``make plumbago_eco-final``) on the base's
routed top database. It writes its own database, GDS and reports under
``build/plumbago_eco``, so make still rebuilds the signed-off base unchanged.

In the base the 75 pins stand on M7 on the north edge between x = 118.4 and
152.8 um, and the placer put the input slice right below them, at the top of
the spine between x = 114 and 148 um. After the ECO the pins stand on the west
edge at the spine's height, on M4 (horizontal, so their wires run east along the
spine and never over a lane), 0.24 um apart (five M4 tracks), from y = 153.93
to 171.69 um. That takes 17.8 um of the spine's 20.0 um (y = 152.82 to 172.80
um), and of the west edge's 325.6 um. The order is kept clockwise around the
die: the base's order from west to east along the north edge becomes south to
north along the west edge.

Filler is taken out first. Each port's buffer then moves to the core's west
edge beside its new pin (x = 4.3 to 4.9 um, and the stage stops if one lands
more than 10 um from its pin), and every other cell of the base is locked while
the moved cells are legalized. The wires from the buffers to the input slice,
115 to 150 um of spine, are about as long as the base's drop on M7 from the
north edge, but on M4 and behind a BUFx2 instead of the outside BUFx4. Only
the nets whose pins moved lose their wires and are routed again, globally and
then in detail around the wires that stay. The router's repair then works on
extracted wires, for setup with 25 ps in hand and for hold only where it fails.
Registers, clock buffers and clock nets are kept out of it, since a resized flop
changes its clock net's load and wires, and it runs no slew or load repair,
which would buffer nets that the ECO did not touch. The setup margin applies to
every endpoint, so a base path under 25 ps may be sized too.

The budgets at 52% leave 952 - 495 - 30 = 427 ps at SS from a pin to the input
slice's flops, and the same from the skid buffer's ready flop to
``s_axis_tready``. Timed on the base's own layout and wires, at 52%, the inputs
have 70 ps of setup slack and ``s_axis_tready`` only 2 ps, since that output is
the skid buffer's ready flop ANDed with the scanner's ready (at x = 268 um) and
then driven back west. With the pins and buffers at the west edge and before
the repair, ``s_axis_tready`` misses by 54.5 ps. The repair sizes eight cells:
six on ``s_axis_tready``'s paths (the inverter after the ready flop INVx1 to
INVx5, two buffers to BUFx12f and three more by a step), one on the
``s_axis_tvalid`` path (its port buffer, BUFx2 to BUFx4), and one full adder on
the scanner's ``expect_start`` path, which had 28.9 ps, from LVT to SLVT. The
flow's final reports then give ``s_axis_tready`` 34.7 ps and the inputs 53.7 ps
at SS. Hold at FF, with the budget's minimum of 0 at the mean clock arrival, is
16.0 ps on the inputs and 157.5 ps on ``s_axis_tready``. Sign-off's figures are
in the run records.

========================  ======  =========================================
Change                    Count   Cells
========================  ======  =========================================
pins moved                75      every ``s_axis_*`` pin
cells moved               82      the 75 port buffers, and 7 cells beside
                                  the sized ones, moved by legalization
cells sized               8       see above
cells added or removed    0
========================  ======  =========================================

The frozen parts are kept by construction and checked. No clock tree command
runs, no clock net loses its wires, and no register or clock cell may be
sized. The lanes are placed FIRM and their views are read, not written. Only
the 75 pins are placed, and the outline is not touched. Sign-off
(``signoff/plumbago_eco.toml``) compares the ECO's layout with the base's routed
layout for the clock tree, ports, logic, outline, pins and pin order, and a goal
holds the instances added or moved to at most 2,000. The equivalence checker
proves the ECO's final netlist equal to the frozen RTL, and sign-off's
equivalence checks compare it with the base's synthesized netlist and with the
RTL.

Three things rest on our own checks rather than on sign-off. Sign-off's frozen
check excepts the moved pins and ``clk`` from every kept item, not only from the
pin order (``clk`` must be excepted, since its western neighbour on the north
edge was ``s_axis_tready``), and it compares the tree's cells, places and sinks
but not the clock nets' wires or the cells of the sinks. So the floorplan check
compares the ECO's DEF with the base's: the 75 stream pins on the west edge
inside the spine in the base's order, every other pin with the same layer,
shape and place, and every clock net with the same connections, wires and
cells. Sign-off also takes the first limit entry that names a port, and the
locked limits name ``s_axis_*`` at 380 ps, so its SDC check holds these ports to
380 ps and the ECO configuration's 52% entry binds nothing. The ECO's functional
SDC (``flow/plumbago_eco/func.sdc``) reads the base's and sets the stream's
delays to 0.52 x 952 = 495.04 ps, and the targets check reads them back from
the timer (at least 495.04 ps, and a least delay of 0). Each of these checks
fails on its own bad input.


Faster speed grade
------------------

The faster grade is the same block at 1.15 GHz: 869 ps at SS, against 952 ps
for release 1.0. Function, outline, pins and the budgets outside the block stay
as they are, so that the chip can take either grade in one floorplan. Its two
levels are ``lane_fast`` and ``plumbago_fast`` (``signoff/lane_fast.toml``,
``signoff/plumbago_fast.toml``), built by ``make lane_fast-final
lane_fast-views plumbago_fast-final``. Release 1.0's levels keep their RTL,
constraints and layouts.

=====================  ==============================  ==============================
Item                   Release 1.0                     Faster grade
=====================  ==============================  ==============================
``core_clk``           952 ps                          869 ps
``axil_clk``           1,904 ps                        1,738 ps
``s_axis_*`` outside   380 ps                          380 ps (in ps, not a share)
``m_axis_*`` outside   620 ps                          620 ps, ``m_axis_tready`` too
Register bus, ``irq``  45% of ``axil_clk``             45% of ``axil_clk``
Lane ports             250 ps inside, 702 ps spine     250 ps inside, 619 ps spine
Outline, pins          621.216 x 325.62 um             the same die and every pin in
                                                       the same place, layer and edge
=====================  ==============================  ==============================

Release 1.0 at 869 ps
~~~~~~~~~~~~~~~~~~~~~

We timed release 1.0's routed lane and top at 869 ps with the faster grade's
constraints and the parasitics of their sign-off runs (run 12). Hold does not
depend on the period and stays at +3.7 ps (lane) and +9.3 ps (top) at FF. The
lane's own port paths keep their slack, since the lane keeps 250 ps each way,
and the spine paths take the 83 ps: out of the lanes they still had +134.2 ps
at SS, and into them more than that (the worst path into a lane, +68.7 ps, is
the ``scan_in`` port's own path in ``func``, whose budget outside is 100 ps).

=======================================  =========  ==========  =========================
Class                                    Endpoints  Worst (ps)  Fix
=======================================  =========  ==========  =========================
Lane, drain byte packer                  18         -35.7       Vt and sizing
Lane, header and decoder from the        15         -27.7       Vt and sizing
bit reader's offset
Lane, bit reader queue and table gate    21         -23.6       Vt and sizing
Lane, table builder                      6          -14.9       Vt and sizing
Lane, receive to the pointer banks       1          -14.3       Vt and sizing
Lane, move-to-front run length           2          -11.3       Vt and sizing
Lane, symbol counts to the counts bank   2          -11.0       Vt and sizing
Lane, decoder ``stage1_length`` to       2          -8.2        Vt and sizing
``stage2_row``
Lane, pointer chase (loop two)           0          +202.1      none
Lane, input port registers               0          +43.3       none (budget in ps)
Lane, scan inputs in ``func``            0          +51.3       none (budget in ps)
Top, ``m_axis_tready`` to the output     3          -44.5       output register (RTL
buffer's count and read pointer                                 variant), ECO
Top, resolver ``expect_start``,          5          -44.1       Vt and sizing
``start_early``
Top, read pointer to ``m_axis`` outputs  6          -7.6        output register (RTL
                                                                variant)
=======================================  =========  ==========  =========================

Lane
~~~~

Every lane class is logic that the repair can speed up with SLVT cells and
larger drives. The worst needs 36 ps out of paths of 700 to 800 ps of cells,
about 5% of their delay. Some of them are mostly SLVT already (the bit reader
queue's path to the table gate has 85 ps of LVT cells left against a 24 ps
need), so the margin there rests on sizing as much as on Vt. The Huffman
length decode loop's own paths start at the bit reader and are in its rows of
the table. The faster lane therefore keeps the lane's netlist (the flow takes the lane's
synthesis unchanged), so its floorplan, outline and pins are the lane's, byte
for byte, and the top's floorplan with them. Only placement, the tree, routing
and the repairs run again, at 869 ps. Both loops stay one cycle each, with no
RTL change. The lane's port budget stays at 250 ps inside, which its port
registers meet with 43 ps to spare, and which leaves the spine 619 ps, enough
for the spine paths above.

Top
~~~

The resolver's paths are logic, fixed by Vt and sizing like the lane's. The
output stream is not. Its budgets outside the block stay 620 ps, so 249 ps of
the period are left inside, less 30 ps of uncertainty. A port path also gets no
common-path credit from the clock tree: its external delay counts from the
late arrival of the reference register that sign-off picks for each corner,
anywhere on the die, and its capture from the register's own early arrival.
With 5% on each side of the top's 400 ps insertion delay and the leaves'
skew, that term took 45 to 57 ps at SS and 33 to 46 ps at FF in the layouts
below. With the 8 ps hold uncertainty and the register's hold time, the
least delay from ``m_axis_tready`` came to 49 to 61 ps at FF, and a path's
SS to FF delay ratio was 1.8 to 2.4. The window for the ready's path into
each register it steers was thus 10 to 25 ps wide at SS, below about 143 ps,
and it moves with each register's leaf. The flow also picks one reference
register where sign-off picks one a corner, and read the ready's setup 2.5 to
3 ps better than sign-off.

Release 1.0's buffer reads its two entries through a read pointer, so the
pointer both captures the ready (through a full adder into the count) and
launches all 73 data pins through a 2:1 mux. No clock skew serves both. The
faster grade takes ``rtl/fast/axis_output_buffer.sv`` in place of
``rtl/top/axis_output_buffer.sv``: an output register drives the data pins
through their port buffers alone (``m_axis_tvalid`` and ``m_axis_tlast`` still
pass the reset gating of the output path), and the ready is the last select
in front of the 73 data registers and the valid and skid flags, behind one OR
gate and a two-level buffer tree (118 to 144 ps at SS with the port buffer,
in the layouts below). The skid register follows the input while it is empty,
so the ready does not reach it. The two buffers are proved equal at their
ports (``tests/formal``: ``in_ready`` and ``out_valid`` in every cycle, and
``out_data`` whenever it is valid) for every input sequence after a reset.
While ``m_axis_tvalid`` is low the data pins may differ from release 1.0's,
which the interface allows. The proof covers the RTL; each netlist is proved
equal to its own RTL by the equivalence checks. Release 1.0 does not read the
file. The faster buffer has 148 flops against 150.

Hold then needs 10 to 20 ps of delay on the ready's short branches, and the
tree stage's hold repair on estimated wires put two cells (40 ps at SS) on its
trunk instead, in the functional and the shift repair alike. So the faster top
fixes at the tree stage only hold misses beyond 20 ps, and a scripted ECO on the
routed database (``flow/plumbago_fast/routed.tcl``) sizes the port buffer up,
takes every hold cell out of the ready's cone, lets the routed repair put back
what extraction shows with 5 ps of setup in hand (for the gap to sign-off),
and puts a delay cell on a register's short branch where the repair refuses
(RSZ-0064), but only on a load pin whose own setup at SS, through that pin,
is at least 35 ps, with each round's parasitics read back for both corners.
Registers of the cone still short of the hold margin then take the scan
flop's drive strength and threshold with the largest least slack over their
own checks and the paths that they launch (hold at FF less the margin, setup
at SS less 5 ps), since those variants move hold time, setup time and
clock-to-output apart. The margin is 6 ps at the faster top, where sign-off
reads the skid registers' hold 2 to 3 ps below the flow, and 10 ps at the
eight-lane top, whose extraction at sign-off lumps a long clock wire on the
skid count's branch (6.6 ps below the flow at ``count[0]``, run 20).

Power and IR drop
~~~~~~~~~~~~~~~~~

Dynamic power grows with the clock, about 9.5%. The SRAMs' powers in the
limits are scaled to 1.15 GHz. The lane's drop, 0.84% at 1.05 GHz, is the
tightest, with a limit of 1%. Leakage grows with the SLVT share, which the
faster grade keeps under 5% of cells, far inside the 32% limit.

Output pocket
~~~~~~~~~~~~~

Even so, the output buffer's registers missed hold at FF by up to 7.5 ps. The
placer had put them in the 6 um channel west of the empty south-east lane
place, spread over 60 um of its height and on several clock leaves, so one
register was clocked 15 ps after its neighbours and its short and long paths
entered one pin of the select. The empty place has no rows, so that the top's
logic stays in the spine. The faster top keeps rows in a pocket of it, 24 by
16.2 um in its south-west corner beside the output pins (``output_pocket``).
The placer moved the output pins' port buffers into the pocket, and the
registers moved 20 um down the channel, to y = 23 to 63 um (from 46 to 82 um),
nearer their pins. They stay in the channel, so a larger pocket, or a region
that holds the output buffer, is the next step if the margin is needed.

Where it stands
~~~~~~~~~~~~~~~

The faster lane meets 869 ps with its netlist unchanged: sign-off reads +30.7
ps of setup at SS and +5.9 ps of hold at FF. The faster top reads +4.4 ps of
setup and +5.3 ps of hold (run 12). Four attempts were made at the top: the
base netlist laid out again (setup -6.2 ps at the count behind the ready), a
read pointer in four copies (outputs -10.4 ps in the flow), the output
register with the routed ECO (hold -7.5 ps), and the same with the output
pocket, which closed. The ready's margin is thin by construction, since the
window scales with the tree's insertion delay.


Revision B
----------

Releases 1.0 and 1.1 have no spare cells, so a functional fix after tapeout
would need every mask again. Revision B lays the base grade (952 ps) out again
with spare cells at both levels (B0), and then makes a first functional change
on metal layers alone (B1), as a block team does between a tapeout and its
metal spin. B0 keeps the base's netlists, clocks, modes, constraints, outline,
lane places, pins and macro places, so it is a drop-in for the base. B1 keeps
B0's pins and lanes.

Spare unit
~~~~~~~~~~

Spares come in units of 17 gates and one scan flop, with three tie cells. The
kinds follow the netlist's own random logic. In the lane's netlist, inverters
are 32% of the gates (the scan flops' inverted outputs), AND-OR and OR-AND
cells 38%, XOR 4%, NAND and NOR 4%, AND and OR 9%. An ECO needs small
functions rather than the wide AO32 and OA332 cells that synthesis packs, so a
unit holds the two-input forms of each family, inverters twice:

=====================================  ======================================
Kind                                   Cells a unit
=====================================  ======================================
inverter, buffer                       ``INVx2`` twice, ``BUFx2``
NAND and NOR, two and three inputs     ``NAND2x1``, ``NOR2x1``, ``NAND3x1``,
                                       ``NOR3x1``
AND and OR, two and four inputs        ``AND2x2``, ``OR2x2``, ``AND4x1``,
                                       ``OR4x1``
AND-OR, AOI, OAI, mux                  ``AO21x1``, ``AOI21x1``, ``OAI21x1``,
                                       ``AO22x1`` (the mux: the library has no
                                       plain mux outside the excluded ``xp`` sizes)
XOR, XNOR                              ``XOR2x1``, ``XNOR2x1``
scan flop                              ``SDFHx1``
tie                                    ``TIELOx1`` three times
=====================================  ======================================

The kit's four-input NAND and NOR come only in ``xp`` sizes, which the flow
excludes, so the four-input forms are AND and OR. A unit takes 8.75 um of row.

Groups and spacing
~~~~~~~~~~~~~~~~~~

A repaired path gets no buffer that the base layers lack, so a spare must be
near enough to drive its load within the slew limit from its own output. A
one-finger gate drives about 4 kOhm, and the router's M2 to M4 wire adds about
0.2 fF/um, so 150 um of wire (30 fF) gives a slew near 260 ps at SS (2.2 RC),
close to the library's limit of 320 ps, and about 83 ps of delay (0.69 RC)
for that one hop. A change of a few gates in a row then costs hundreds of
picoseconds, which a path at 952 ps can't afford, so the groups stand much
nearer than that, and the ECO takes spares within 60 um of the register or
port that each function serves (about 17 ps of RC a hop). We place them after
the first global placement, when the logic's places are known, and before the
chains are stitched and the clock tree is built (``flow/spares.tcl``):

* the lane: one group in each 30 um square of a grid that holds logic, at the
  centroid of the cells there, with units in proportion to the cells in the
  square, control logic weighted three times datapath (by the square's flops:
  header, receive, bit reader, symbol counts, chase and send at 1.5; tables,
  decoder, move-to-front, vector builder and drain at 0.5). A cell is at most
  about 45 um (Manhattan) from the group of its square;
* the top: one group in each 60 um square of the spine that holds logic
  (12 squares), one unit beside each block of logic (scanner, dispatcher,
  resolver, merger, output buffer, register file, at the centroid of its
  flops), and a reserve of 20 units (340 gates and 20 core flops) and eight
  more flops on the register bus clock at the event counters, 19 groups in
  all.

A group's cells go on free sites in the rows nearest its centre, in a window 8
um wide that widens where the rows are full. Each spare is named ``spare_*``
(scripts find them by that prefix), placed and fixed, so that placement,
the tree and the router work around it, and the gates and ties are marked do
not touch. Every gate input and every spare flop's D input is tied low through
the unit's tie cells (the reserve's eight register bus flops through the last
unit's), and gate outputs are open. A spare flop's output drives only the next
scan input of its chain. Each spare flop takes the scan
enable and the clock root of the logic around it (``clk``, or the register bus
clock behind the register clock mux for the reserve's eight), so that the tree
builder serves it from an ungated leaf, and joins the scan chains by location
like any other flop.

======================  ==============  ==============  ===============
Figure                  Lane            Top (spine)     Note
======================  ==============  ==============  ===============
function's cells        43,429          24,290          placed, taps aside
spare gates             799             731
spare flops             47              51              8 on the register
                                                        bus clock
spares                  846 (1.95%)     782 (3.2%)
tie cells               141             129
groups                  25              19
======================  ==============  ==============  ===============

The function's cells are counted at the spare step, after the first global
placement and before buffering, so they differ from the first synthesis's
counts in Levels and sizes. The spares do not count toward the 320,000-cell
estimate. The SLVT share counts them. In the lane they add 111 um2 to the
cells and macros inside the base's outline, so its utilization goes from
62.0% to 62.5%; the run record of B0 gives utilization with and without them
at both levels.

The spare flops join the chains, so B0's chains are longer than the base's
(the lane's four by about 12 flops each, the top's 28 by about 2), and test
patterns are made again for B0 and for B1, where the used spares capture
functional data.

A first mapping of the B1 change onto a reserve of 12 units ran out of NOR
gates within 60 um of the counters, since five 33-input compares take about
120 gates by themselves, so the reserve was raised to 20 units before B0 was
signed off.

The change (B1)
~~~~~~~~~~~~~~~

*Plumbago-BSD interface* gives B1's register differences. The RTL change is
``eco/rtl.patch``, written for spares:

* each error counter gets a flag (``saturated``), set as the counter takes
  0xFFFFFFFF, from the count before it with its registered event
  (``last_count``), so no 32-bit compare sits in the counter's own loop, and
  cleared by the core reset. Each error counter has a one-bit event, so it
  passes through 0xFFFFFFFE on its way up;
* each error counter adds a new register (``counted``), loaded beside the
  event input stage from that stage's input and ``~(saturated | last_count)``,
  in place of the registered event. Its input is the event stage's, which the
  core reset already gates, so the core reset clears it too. Gating the
  registered event in front of the counter put two gates and a longer wire at
  the head of the 32-bit carry chain and took 60 to 80 ps from it (-37 ps at
  ``FORMAT_ERRORS``), while the register starts the chain as the base's event
  register does, through one spare inverter for the loads that take the true
  value (the kit's scan flop has only an inverted output);
* bit 6 of ``IRQ_STATUS`` is set by any ``last_count``, cleared by the W1C
  write's mask bit 6 in the cycle of the bus's clear toggle, the set winning,
  and cleared by the core reset, not by the register bus reset, from the same
  reset net and at the same edge as bits 5:0;
* the clear mask bit 6 and ``IRQ_ENABLE`` bit 6 are cleared by the register
  bus reset, from the same net as bits 5:0 and the clear toggle, so a reset
  that changes the toggle clears the mask at the same edge and the core sees
  no clear of bit 6; the write data register gains bit 6 without a reset, as
  bits 5:0, loaded as a write's data is taken, and the low strobe qualifies
  both writes as it does for bits 5:0;
* ``irq``'s register takes ``IRQ_STATUS[6] & IRQ_ENABLE[6]`` beside the other
  bits, read data bit 6 takes bit 6 of ``IRQ_STATUS`` or ``IRQ_ENABLE`` on a
  read of either, and read data bit 4 takes 1 on a read of ``CONFIG``, all as
  terms joined to the read data registers' inputs, since the units' ties give
  only 0s;
* ``CONFIG`` bits 7:4 read 1.

``s_axil_wdata[6]`` is unread in B0 and has no port buffer, so a spare buffer
near its pin becomes one.

The ECO script (``flow/plumbago_b1/eco.tcl``) finds every input by query:
register outputs by the register's name, port nets through their port
buffers, and the two reset synchronizers' last stages. It builds each compare
from whichever kinds are left within 60 um of the counter, widest first,
turning polarity so that both the OR and the AND families are drawn on, and
takes every spare nearest first. The counters' loads of each registered event
are found through B0's inverters and moved to the counted register, and a load
that reached both the counter and the interrupt status would stop the script.
The changed nets lose their wires and are routed again, and a clock net among
them would stop the script. ``flow/plumbago_b1/hold.tcl`` then mends hold on
the new paths, which start at B0's flops and ports with none of the hold cells
of B0's own paths, with spare buffers in front of the failing register inputs,
in the functional mode and in shift, at SS and FF. No cell is added, removed,
resized or moved, and no filler changes. Sign-off's frozen check (B0's cells
in their places, fill included, the clock tree, pins, pin order, outline and
the power-only layers M8 and M9) with goals of zero cells added, removed,
resized and moved, the floorplan check's comparison of the clock nets with
B0's, a layer-by-layer comparison of the two GDS files and the equivalence of
B1's netlist with the patched RTL check that.

B1 took 195 spares: 181 gates and 14 flops (11 on ``clk``, 3 on the register
bus clock), 34.6 um from their logic at most and 13.8 um on average (run 14).

===========================  ==========  =========================================
Kind                         Used        Use
===========================  ==========  =========================================
``OR4x1``, ``NOR3x1``,       16, 23,     the five 33-input compares and the
``NOR2x1``, ``AND4x1``,      23, 15,     address decodes, turned between the OR
``AND2x2``, ``NAND2x1``,     23, 5,      and the AND families
``NAND3x1``, ``AOI21x1``     1, 23
``OR2x2``                    11          read data and ``irq`` terms, bit 6's hold
``AO22x1``                   3           the write data and the two bit 6 registers
``XNOR2x1``                  1           the clear toggle against its core copy
``INVx2``                    28          polarity, the counted events' true value
``BUFx2``                    9           the port buffer of ``s_axil_wdata[6]``,
                                         hold delays
core and register bus flops  11, 3       five flags, five counted events, bit 6;
                                         write data bit 6, clear mask bit 6,
                                         ``IRQ_ENABLE`` bit 6
===========================  ==========  =========================================

Review cases
~~~~~~~~~~~~

*Plumbago-BSD design review* gives the review of this section with its cases.

Protocol model
--------------

The dispatch, credit and in-order merge protocol is model-checked in Murphi
(``make model``) with two lanes, three blocks and two credits, including a chance
marker candidate, a lane error and a reset in mid-block. The model checks block
order, data, credit counts and deadlock. Its results are in
*Plumbago-BSD protocol model*.


Eight-lane derivative
---------------------

The appliance's larger controller needs the throughput of eight lanes. Every
level so far leaves the south-east lane place empty, since seven lanes came
nearest the estimate of 320,000 cells. The derivative ``plumbago8`` puts an
eighth lane in that place, which gives the outline as it was first drawn, with
two rows of four lanes on either side of the spine and 112 memory macros
(8 x 14). Releases 1.0 to 1.2 stay as they are.

``plumbago8`` is the module ``plumbago`` at eight lanes, signed off by
``signoff/plumbago8.toml`` under the base top's locked limits
(``signoff/plumbago.limits.toml``). It is synthesized from the frozen RTL at
eight lanes and laid out with spare cells as ``plumbago_b0`` is, around eight
``lane_b0`` macros as released in 1.2, so it needs no new lane layout. Its
function is release 1.2's B0 at eight lanes. ``CONFIG`` bits 3:0 read 8 and
the revision field (bits 7:4) reads 0, since B1's register change is not in it.
Clocks, modes, uncertainty, derates and port budgets are the base's, and the
level's SDC files are copies of the base top's.

The table sets the derivative beside ``plumbago_b0``. The figures of
``plumbago_b0`` are run 14's, and those of ``plumbago8`` are estimates from them.

=========================  ===========================  ==============================
Item                       ``plumbago_b0``              ``plumbago8``
=========================  ===========================  ==============================
lanes                      7, south-east place empty    8
memory macros              98                           112
``CONFIG``                 0x10000007                   0x10000008
clocks                     ``core_clk`` 952 ps,         the same
                           ``axil_clk`` 1,904 ps,
                           ``scan_clk`` 10 ns (shift)
budgets outside            ``s_axis_*`` 380 ps,         the same
                           ``m_axis_*`` 620 ps,
                           register bus 45%
outline                    621.22 x 325.62 um           the same
pins                       319                          the base's, with ``scan_in``
                                                        and ``scan_out`` bits 31:28
                                                        (327)
top scan chains            28                           32, four through each lane
rows in lane channels      the channel beside the       the logic channel's lowest
                           empty place                  40 um
cells of the function      347,375                      about 394,000
                           (7 x 45,946 + 25,753)        (8 x 45,946 + about 26,700)
spares, ties included      7,820                        about 8,800
power at the workload      782.9 mW                     about 893 mW
static IR drop             1.53%                        about 1.53% (limit 2%)
=========================  ===========================  ==============================

Lane count
~~~~~~~~~~

The lane count must reach every check of the level: the testbench, coverage,
mutants, equivalence and synthesis. The level's design description
(``designs/plumbago8.json``) takes defines but no parameters, and sign-off's
testbench may not override a parameter, so the count is carried by one define,
``PLUMBAGO_LANES``. The design description sets it
(``"defines": ["PLUMBAGO_LANES=8"]``), and so does the level's synthesis
(``plumbago8_DEFINES`` in ``flow/plumbago8/config.mk``). The top's ``NUM_LANES``
parameter takes the define as its default, and 7 without it. This is the fix
of the review's case D1.

The define keeps the line count of ``rtl/top/plumbago.sv``, and the base
top's synthesized netlist came out byte-identical with it, so ``rtl/`` built
releases 1.0 to 1.2 unchanged beside it. The lane's later mend (*Lane
design*, section Phases) changes every level, and the GDS sums of releases
1.0 to 1.3 are those of a checkout before it (commit 56d85c1).

Outline and channels
~~~~~~~~~~~~~~~~~~~~

The outline is the base's, 621.22 by 325.62 um, and every pin stands where the
base has it, so that a chip can take the derivative in the base's place. The
only new pins are ``scan_in`` and ``scan_out`` bits 31:28, which the base's
east-edge constraint for ``scan_*`` places among the other scan pins
(y = 149.4 to 153.0 um). The eighth lane stands in the south-east place at
x = 468.384 um, y = 4.05 um (R0), with its pin edge facing the spine's east
end. The input slice, scanner and dispatcher stay in the west of the spine,
the merger around x = 460 um and the register bus synchronizer at the east
end, as in ``plumbago_b0``. The placer puts the core reset synchronizer where
its loads draw it (x = 266 to 330 um in the first layouts, 480 um in B0).

With the eighth lane in place, the channel that held the ``m_axis`` skid
buffer (x = 462.402 to 468.384 um, between the third and fourth lanes of the
south row) lies between two lanes, and the base's row halo of 3 um on each
lane side would leave it no rows (the review's case D2). In this level the taps
cut the rows with the lane macro's own halo of 0.54 um instead, which leaves
4.86 um of rows on the site grid in each channel (x = 462.942 to 467.802 um in
this one). A script at the end of the floorplan (``flow/plumbago8/channels.tcl``)
takes the rows and tap cells of the other channels out again, so those stay
plain as in the base, and keeps the logic channel's rows in its lowest 40 um
only. With rows along the channel's whole length, the first placement of the
level spread 1,277 cells of the merger down it (run 17).

The script fences the output buffer in an exclusive region in the channel's
lowest 29.97 um (111 rows), right above the pins. The group holds:

* the skid buffer's 150 scan flops
* the 147 gates that load them (the entries' enable muxes), which drive
  nothing else
* the output selects and inverters between the flops and the ``m_axis`` ports
* the logic behind ``m_axis_tready`` up to the next flops
* the 75 ``m_axis`` port buffers, which the placement adds to the group
  (``flow/plumbago8/port_buffers.tcl``)

The ready's cone (the three flops that it loads, ``read_pointer`` and
``count``, and the 7 gates before them) takes the fence's lowest 2.16 um in a
region of its own, beside the ready's pin. In the floorplan the fence holds
537 cells of 91.2 um2 on 145.7 um2 (63%). The
resizer's new cells for group members join the group, and the output
buffer's spare unit and a grid unit stand in the fence as well, so after
placement it is about 72% full. The rows above the fence (30 to 40 um) carry a
soft placement blockage, which keeps global placement's logic out and leaves
them to clock, hold and repair buffers. Each step came from a failed attempt of
run 17: with the port buffers outside the fence the global router overflowed at
664 gcell edges around the channel, and with the enable muxes outside it each
entry's output crossed the fence's top twice and detailed routing stalled at
17 violations.

The ``m_axis`` pins stay where the base has them, on the south edge from
x = 454.4 to 469.7 um. 53 of them stand over the channel. 21 stand under the
eighth lane and ``m_axis_tvalid`` under the third, so their wires run in the
4.05 um strip below the lanes, which has no rows and no straps, before they
turn north into the channel. The merger's path down to the buffer is
registered at both ends and has a full cycle, and the 302 ps after
``m_axis_tready`` (952 - 620 - 30) are spent inside the channel. The ready
reaches three of the flops (``read_pointer`` and ``count``), which the read
pointer then turns into a select of every output. The count's clock comes
about 57 ps before the budget's reference at SS and 44 ps after it at FF, so
the tree stage's hold cells on the ready cost its setup. The routed stage
therefore runs the faster grade's ECO of the ready's cone
(``flow/plumbago_fast/routed.tcl``): the port buffer sized up, the cone's hold
cells out, and repair on extracted wires with 5 ps of setup in hand.

The base floorplan put the ``m_axis`` pins at the middle of the south edge
when every lane place is taken. That rule is replaced (the review's case D3).
With every place taken, a level names its logic channel (``logic_channel``),
and the pins stand under it. The floorplan and targets checks name the logic
channel as the one channel that is not plain, and hold every other channel
plain and at most 12 um wide. Each check must be seen to fail on two bad
inputs, one with the ``m_axis`` pins moved to the middle of the south edge and
one with rows in a second channel.

If a placed and routed attempt had shown that the channel can't close, that
one channel would have been widened by at most 11.4 um, to a die at most
632.6 um wide (inside the outline goal of 206,000 um2), with the east column
and the east pins moving east. That gives up the base's outline and pins, so
the derivative could no longer stand in the base's place, and the floorplan
and targets checks, which hold every channel to 12 um and every pin to the
base's, would have had to take the wider channel as a setting. The channel
closed at 6 um, so none of this was needed.

Spares and scan
~~~~~~~~~~~~~~~

Spares are placed as in ``plumbago_b0``: 3% in units of 17 gates and a scan
flop on a 60 um grid, a unit beside each block, and a reserve of 20 units and
eight register bus flops at the event counters. The top has 32 scan chains,
four through each lane, shifted at 100 MHz in ``shift``.

Size, power and throughput
~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative holds about 394,000 cells of the function and about 8,800
spares in the lanes and top together, with a top of about 26,700 cells (B0's
25,753 scaled by the 4% more that the spare step counts at eight lanes). The
cells are 23% over the estimate of 320,000, so the base stays at seven lanes,
the count nearest the estimate. They are counted as run 14 counts B0's levels,
which is why they exceed the 374,000 that the first synthesis gave for eight
lanes (section Levels and sizes).

At the workload the derivative should draw about 893 mW, which is B0's top
(782.9 mW in run 14) with one more lane (110.0 mW). Sign-off loads each lane's
power at one point, its centre, and the drop sits in the vias around it, so
the eighth lane should add one more such point at about B0's 1.53% (limit 2%)
rather than raise the drop at the east end. The throughput target is unchanged
at 312.5 sorted bytes per 1,000 cycles a lane or more, and the workload run must
see all eight lanes busy. Sign-off's bench step on the eight-lane RTL printed
``FIGURE lanes 8`` and ``bench_block_bytes_per_kcycle`` 2687.4, which is 336 a
lane (run 17). The incompressible rate of 278.3 bytes per 1,000 cycles a lane
(section Lane schedule) is the figure of the seven-lane levels. At eight lanes
the same 49 random blocks give 248.6 a lane from each lane's third block, or
1,989 for the block, and 222.0 a lane over the whole run (``make phases`` with
``DESIGN=designs/plumbago8.json``, run 19). Each lane keeps the stream's words
until it has decoded its end code, and its staging ring holds less than two
random blocks, so an eighth lane adds little on random data.

The layouts should be watched in these places:

* the ready path in the logic channel, and ``m_axis_tvalid``, whose reset term
  comes from the core reset synchronizer wherever the placer puts it
* congestion at the spine's east end, where the eighth lane's pins, the
  register file and the register bus pins meet
* the core clock tree's far leaf at the eighth lane, and the register bus tree
  against the core tree at the register file (within 30 ps)
* hold on the eighth lane's links at FF
* IR drop at each lane's centre

*Plumbago-BSD design review*, section Eight-lane derivative, gives the review
of this section with its cases.
