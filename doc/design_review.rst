Plumbago-BSD design review
==========================

The plan was given with the requirements to reviewers who had no part in it. They
worked concrete cases through it and reported the faults that they could show.
A second reading of the plan against the requirements added cases S1 to S5, and
the first routed top added F1. The
table gives each failing case, its severity, what was changed, and the test or run
that covers it. Bench runs are the top-level bench's plusargs runs
(``tb/plumbago_tb.sv``), and flow runs are recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 48-bit marker pattern inside coded data splits a valid block or ends a
       stream early, since bzip2 does not escape markers.
     - high
     - Every hit is a candidate. Block candidates are filtered by the header
       fields, lanes report where their block ends, and the resolver keeps only a
       candidate that starts there. The end marker must end the packet.
     - bench run ``chance`` (markers at word offsets 0 and 63, across a word, two
       header-passing patterns in one block); protocol model
   * - R2
     - With phases in series and 800 cycles for tables, a lane misses the
       throughput limit, and below eight lanes 2,500 bytes a kcycle is out of
       reach.
     - high
     - The drain reads behind the chase, running sums end the decode, runs are
       written as consecutive slots, tables are budgeted for a full alphabet, and
       the limit is per lane over a defined workload.
     - bench run ``workload`` (``FIGURE block_bytes_per_kcycle``, ``FIGURE lanes``)
       and run ``incompressible`` (listed figure)
   * - R3
     - A port accepts one beat on the edge at which the logic behind it resets,
       and the beat is lost.
     - high
     - Resets are sampled on their own clock for assertion and release, and every
       port's ready or valid is gated by the stage ahead of the logic's reset. The
       interface gives the exact cycles and minimum lengths.
     - bench runs ``reset_core``, ``reset_axil``, ``reset_both``
   * - R4
     - Hold repair on the banks' shared read address lands inside the chase loop,
       and the banks' clocks spread by up to 165 ps.
     - medium
     - The ring's address gets its hold delay on its own leg ahead of the one 2:1
       mux, loop nets are kept out of hold repair, and all nine banks hang on one
       clock leaf within 20 ps.
     - placed and routed timing of the chase loop at SS and FF, with its cell list,
       in the lane run records
   * - R5
     - A 135 um lane cannot hold two stacks of four pointer banks (134.4 um) with
       halos and port registers.
     - medium
     - The lane outline is derived from the bank stacks (at least 145 um tall),
       and the die is sized to stay within 10% of 2:1.
     - floorplan check in CI (``scripts/check_floorplan``): lane and die outlines,
       aspect ratio, halos
   * - R6
     - ``axil_clk`` entered beside the register file about 250 ps ahead of the core
       tree there, and hold on AXI-to-core paths failed at FF.
     - medium
     - ``axil_clk`` enters beside ``clk``, and delay cells at its tree's root bring
       it within 10 ps of the core tree at the register file (limit 30 ps). The
       SDC carries the divider's delay as 40 ps of extra uncertainty between the
       two clocks, since sign-off refuses a source latency on a generated clock.
     - flat timing of core to register bus paths at SS and FF, and the skew of the
       two trees at the register file, in the top run records
   * - R7
     - Five hold buffers on each of 1,866 macro inputs (9,330 cells) are missing
       from the cell budget.
     - medium
     - SRAMs are clocked from the register tree, shared nets are padded once,
       constant masks are tied, and the lane budget carries 2,500 hold buffers.
       Most hold cells turned out to sit on scan hops between clock leaves, so
       the chains are reordered by leaf after the tree, and hold is repaired
       mostly on extracted wires: 1,606 hold buffers a lane.
     - placed cell count of each level, hold buffers counted, in the run table
       (runs/008)
   * - R8
     - With ``scan_en`` held at 1 in ``shift``, the flow times no rising edge through
       the clock gates and repairs no hold there, while sign-off does.
     - medium
     - Only ``scan_mode`` is held by case analysis in ``shift``, and ``scan_en`` stays
       a timed input.
     - ``shift`` hold at FF from the flow compared with sign-off's, both levels
   * - F1
     - Found in the routed top at seven lanes: the output pins, spread over the
       middle lane's width, sat under that lane, 80 um from the only south-row
       channel with rows, where the skid buffer stands. ``m_axis_tdata`` missed
       setup by 40 ps at SS.
     - medium
     - The output pins stand within 12 um of that channel, beside the empty lane
       place (the middle at eight lanes).
     - targets check (pin edges); top final stage, runs/008
   * - S1
     - The drain rate was not stated. A drain of one symbol a cycle holds the
       merger for about 4,096 cycles a block, which gives 125 bytes a kcycle for
       each lane against 312.5.
     - high
     - The drain takes four sorted symbols a cycle through run expansion, CRC-32
       and packing, and the merger takes one lane word a cycle, about 570 cycles
       for a text-like block.
     - back end unit bench (last word 11 cycles after the chase); bench run
       ``workload``
   * - S2
     - A damaged end marker leaves the output packet open, and the next good
       stream is discarded and checked against the wrong CRC.
     - high
     - Every input packet gives an end record to the merger, which always closes
       the output packet, counts the error and starts the next stream afresh.
     - bench run ``errors`` (a damaged end marker followed by a good stream)
   * - S3
     - Credits left over from an earlier block let a lane send out of turn on the
       shared output bus.
     - high
     - The merger sends a grant for each block, which sets the lane's credits;
       a lane ignores credits without a grant, and the next grant waits for the
       last word and the credits of the previous block.
     - back end unit bench (stray credits before the grant); protocol model
       (one lane sends at a time)
   * - S4
     - After a block that fails to decode, the merger cannot tell which block
       comes next, and model, lane and merger may each choose differently.
     - medium
     - A block that fails, or a missing block, fails the stream. The rest of the
       stream is dropped, its packet is closed at the end of the input packet, and
       one error is counted. The model follows the same rule.
     - bench run ``errors`` (a code that matches nothing, a truncated stream); the
       reference model
   * - S5
     - One segment of lookahead cannot decode a valid block that holds two
       header-passing marker patterns, and one word may be needed by three lanes.
     - high
     - A lane takes words from its start until it has decoded its end code. Words
       go to every lane that needs them (a sent mask at the dispatcher), and
       candidates inside a kept block are cancelled as soon as it ends.
     - bench run ``chance`` (a block with two header-passing patterns); protocol
       model


ECO revision
------------

The ECO plan (*Plumbago-BSD specification*, section ECO revision) was given with
the requirements' ECO text to a reviewer who had no part in it. The reviewer
worked the pin fit, the budgets at SS and FF, the instance count and what the
router and the repair may touch through the plan and the first ECO layout.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The repair sized the skid buffer's ready flop, a clock sink, from
       SDFHx1 (LVT) to SDFHx4 (SLVT). The router then rewired its clock leaf
       (79 wire segments before, 84 after), and the leaf's 16 sinks were
       clocked 2.0 ps later at SS. Sign-off's frozen check still passed, since
       it compares the tree's cells, places and sinks, not the clock wires or
       the cells of the sinks.
     - high
     - Registers, clock buffers and clock nets are kept out of the repair,
       which now sizes combinational cells only. The floorplan check compares
       every clock net's connections, wires and cells with the base's.
     - ``make plumbago_eco-check``; bad input ``eco_floorplan_clock_sink``
       (the ready flop sized up); the ECO's sign-off run
   * - E2
     - The port buffers never reached the west edge. Filler was locked before
       it was removed, so legalization put the buffers back into their old
       gaps at x = 118 to 153 um, and 118 to 153 um of new M4 stood in front of
       each buffer, not behind it as planned.
     - medium
     - Filler is removed before the base is locked. The buffers now stand at
       x = 4.3 to 4.9 um beside their pins, and the stage stops if one lands
       more than 10 um from its pin.
     - the ECO stage (seen to stop at a reach of 0.1 um); the ECO's run record
   * - E3
     - ``frozen.except`` applies to every kept item, so sign-off checks neither
       ``clk``'s shape nor the order of the 75 moved pins. The 52% budget binds
       nothing in sign-off, and the first targets check read only the largest
       delay.
     - medium
     - The plan says which items rest on our own checks. The floorplan and
       targets checks hold ``clk`` and every other pin to the base's layer,
       shape and place, the stream pins to the base's order, and the stream's
       delays to at least 495.04 ps with a least delay of 0.
     - bad inputs ``eco_floorplan_order``, ``eco_floorplan_moved``,
       ``eco_targets_order``, ``eco_targets_budget``
   * - E4
     - The repair's 25 ps setup margin applies to every endpoint, not only to
       the paths that the move made late. The base's next-worst endpoint had
       28.9 ps.
     - low
     - The plan says so, and the run record lists each sized cell with its
       path. One of the eight (a full adder on the scanner's ``expect_start``
       path) is off the stream's paths.
     - the ECO's run record
   * - E5
     - The plan gave the move 150 um of extra wire, but the paths are about as
       long as before, on M4 instead of M7.
     - low
     - Restated in the plan.
     - none needed
   * - E6
     - The plan quoted the repair session's slack (25.8 ps) where the final
       report gave 25.3 ps, and cited a sign-off run that did not yet exist.
     - low
     - The plan quotes the final reports, and the sign-off figures are in the
       run record.
     - the ECO's run record
   * - E7
     - Were the ECO configuration's 52% entry to bind, 495 ps in the SDC would
       fail it, since 0.52 x 952 = 495.04 ps.
     - low
     - The SDC sets 0.52 x 952.
     - the targets check (495.04 ps)

The reviewer found no fault in the pin fit (75 M4 pins at 0.24 um, on tracks,
1.1 um clear of both lane rows), the order (the base's order from the west
becomes the order from the south, which an engine turned 90 degrees or one
whose bus turns east would both give; a mirrored engine would give the reverse,
so the chip's floorplan owner should confirm it), the other 246 pins, the
outline, the instance count or the router's work (no DRC marker, wiring fault
or antenna violation).

Faster speed grade
------------------

The faster grade's plan (*Plumbago-BSD specification*, section Faster speed
grade) was given, with the rest of the specification, to a reviewer who had
no part in it. The reviewer worked each class of release 1.0's paths at 869
ps, the ``m_axis_tready`` path from its pin to the output registers, the
lane's port budgets against the spine paths, and power and IR drop at
1.15 GHz, with timing sessions of their own on the layouts of the time.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The faster top keeps rows in a pocket of the empty south-east place,
       which the Floorplan section says gets no rows, and the plan said the
       top's floorplan was unchanged.
     - high
     - The plan's Floorplan and Faster speed grade sections describe the
       pocket, which is what closed the ready's hold. Die and pins stay the
       base's.
     - the faster top's floorplan check (every pin and the die against the
       base); run 12
   * - F2
     - The plan's window for the ready did not match the reports: the path
       is 118 to 144 ps at SS, not 95; the least delay at FF 49 to 61 ps; the
       SS to FF ratio 1.8 to 2.4; the window 10 to 25 ps wide, and its size
       set by the skew to a reference register that sign-off picks a corner.
     - high
     - The plan gives the measured ranges and names the term.
     - run 12 (sign-off slack of the faster top, +4.4 / +5.3 ps)
   * - F3
     - The flow read the ready's setup 3 ps better than sign-off, most of the
       margin.
     - medium
     - The routed ECO repairs setup with 5 ps in hand.
     - run 12
   * - F4
     - The ECO refused a delay cell wherever the long path shares the pin,
       and the plan said otherwise; on the layout of the time it left
       ``out_data[39]`` at -8.8 ps of hold with 25 ps of setup to spare.
     - medium
     - The plan states the rule as the script has it: a delay cell goes on
       a load pin only where setup at SS through that pin is at least 35 ps,
       a bound that also covers a long path through the pin, and a register
       still short of the margin takes the scan flop variant with the largest
       least slack. The output pocket keeps the output registers on few
       clock leaves.
     - run 12
   * - F5
     - No power or IR drop figure at 1.15 GHz; the lane's drop is 0.92%
       against 1%.
     - medium
     - The figures come from the sign-off runs and stand in the README and
       the integration notes.
     - sign-off ``power`` and ``ir`` of both faster levels
   * - F6
     - The proof covers the RTL only, the data pins differ from release 1.0's
       while ``m_axis_tvalid`` is low, and no bad input showed that the data
       assertion can fail.
     - medium
     - The plan says what the proof covers, and a second bad copy, whose
       output takes the wrong register's data, fails it. Each netlist is
       proved against its RTL by the equivalence checks.
     - ``make formal`` (tasks ``bad`` and ``bad_data``); sign-off ``equiv``
       and ``rtl``
   * - F7
     - The row named for the Huffman length decode loop is the decoder's
       ``stage1_length`` to ``stage2_row`` path; the loop's own failing paths
       start at the bit reader (down to -17.4 ps).
     - low
     - Row renamed, and the lane paragraph says where the loop's paths are.
     - none needed
   * - F8
     - The SLVT headroom argument ignored paths that are mostly SLVT already
       (85 ps of LVT left against a 24 ps need).
     - low
     - Restated in the plan.
     - the faster lane's sign-off (+30.7 ps)
   * - F9
     - "+68.7 ps into the lanes" is the ``scan_in`` port's path; the spine's
       own worst is +238.2 ps.
     - low
     - Restated in the plan.
     - none needed
   * - F10
     - "About 70 flops" was wrong: the faster buffer has 148 flops against
       150.
     - low
     - Corrected.
     - none needed
   * - F11
     - ``m_axis_tvalid`` and ``m_axis_tlast`` leave through the reset gating,
       not through their port buffers alone.
     - low
     - Restated in the plan.
     - none needed

The reviewer found the table's rows and endpoint counts equal to the failing
lists, hold at FF sound for every class, the spine budgets with about 111 ps
to spare even with the lane using its whole 250 ps, the lane's netlist,
outline and pins and the top's pins and die equal to release 1.0's, and the
faster top's bench equal in cycles to release 1.0's. The faster top's power,
IR drop, LVS, gate simulation and equivalence had not been run then; run 12
gives them.

Revision B
----------

The plan of revision B (*Plumbago-BSD specification*, section Revision B) was
read twice. Before the work, one reviewer worked cases against the released
register design and found S1 to S5 below, whose fixes the plan carries (the
case names are this section's own). Once the section was written, a second
reviewer who had no part in it got only the specification and the interface,
and worked a set meeting a clear, each reset alone, a spare flop's clock, scan
and reset, the new paths' timing from the nearest spares, the lane's
utilization with spares and shift mode with the spares in the chains. That
review found B1 to B13; the first B0 and B1 layouts had been built by then, so
where a fault named a trial, the run records give it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Too few spare flops on the register clock: a 2% share gives the
       register file one or two, and a cheap mapping that clears bit 6 from
       unreset write data lets a register bus reset alone clear a core-domain
       bit.
     - high
     - Eight spare flops on the register bus clock and 20 on ``clk`` in the
       reserve at the register file; the clear mask bit 6 is a register reset
       by the register bus reset, from the same net as bits 5:0.
     - ``make formal`` (``bit6_kept_by_bus_reset``, ``clear_cycle``); B1's
       scan check; B1's equivalence with the patched RTL
   * - S2
     - Five 32-bit compares, bit 6 and the revision field take about 90 to 185
       gates, while a uniform 2% gives the register file about 30, and spares
       250 um away break the slew limit and the counter loop.
     - high
     - A reserve of 20 units (340 gates) at the counters and the early flag.
       A first mapping onto 12 units ran out of NOR gates within 60 um, so the
       reserve was raised before B0 was signed off.
     - B1's routed timing, slew and capacitance in sign-off; the spares used
       and their distances in B1's run record
   * - S3
     - No bench run reaches 0xFFFFFFFF, so equivalence would prove B1 equal to
       a patch that nothing has run.
     - high
     - The rules are proved on the patched register file in ``make formal``,
       with a bad copy that must fail.
     - ``make formal`` (52 assertions, 22 covers, the bad copy failing)
   * - S4
     - Sign-off's clock tree comparison does not cover wires.
     - low
     - The clock nets are kept from the router, and the floorplan check
       compares B1's clock nets with B0's.
     - ``make plumbago_b1-check``
   * - S5
     - A saturated ``STREAMS_FAILED`` breaks the one-of-two counting rule.
     - low
     - The interface states the exception; the model gives it.
     - the model's unit tests (``eco/model.patch``)
   * - B1
     - The section gave no reset for ``saturated`` and ``counted``; a flag
       left set by a core reset would stop its counter at 0.
     - high
     - Stated: both are cleared by the core reset (the flag's input is gated
       by the core reset synchronizer's last stage; the counted register's
       input is the event stage's, which that reset already gates).
     - ``make formal`` (``core_reset_clears_*``); B1's equivalence
   * - B2
     - The section did not say that the clear mask bit 6 and the clear toggle
       take the same register bus reset, so a reset could show a toggle change
       with mask bit 6 still set.
     - high
     - Stated: both come from the register bus synchronizer's last stage at
       the same edge, as bits 5:0.
     - ``make formal`` (``bit6_kept_by_bus_reset``); B1's equivalence
   * - B3
     - Bit 6's reset edge was not tied to bits 5:0's, and "reset by the core
       reset alone" read ambiguously.
     - low
     - Stated: bit 6 takes the same reset net as bits 5:0 and clears at the
       same edge; the wording is "cleared by the core reset, not by the
       register bus reset".
     - B1's equivalence; ``make formal``
   * - B4
     - The spacing argument gave 30 ps of wire delay at 150 um where the RC
       figures give about 83 ps, and bounded one hop, not a chain of them.
     - high
     - Corrected in the plan; the ECO takes spares within 60 um of the logic
       they serve, and B1's routed timing is recorded against B0's.
     - B1's sign-off slack; the run record's table of the counter loops
   * - B5
     - The counters' own loop gains loads and wire at its head.
     - high
     - The compare takes the registered event, not the counted register;
       the counted register starts the chain with one spare inverter, as
       B0's event register does. In the flow, B1's worst setup path is B0's
       (+23.1 ps, run 14), where gating the event had given -37 ps.
     - B1's sign-off slack
   * - B6
     - A moved event load that also feeds a counter that still wraps would
       stop that counter silently.
     - low
     - The script stops on a load shared with ``STREAMS_OK``, ``BLOCKS_OK``,
       ``CANDIDATES_DISCARDED`` or ``BYTES_OUT``; it was seen to stop on a
       copy that listed ``FORMAT_ERRORS`` among them.
     - the ECO script's own stop
   * - B7
     - One event a cycle was assumed but not stated.
     - low
     - Stated: each error counter has a one-bit event.
     - ``make formal`` (``error_counter[*].counts``)
   * - B8
     - The register bus side (read data bit 6, the ``irq`` term, the strobe,
       the CONFIG decode, the unbuffered ``s_axil_wdata[6]``) was not
       described.
     - low
     - Described; a spare buffer becomes the port buffer of
       ``s_axil_wdata[6]``.
     - B1's bench (``eco/plumbago_tb.patch``); ``make formal``
       (``read_value``, ``config_revision``); sign-off structure
   * - B9
     - The reserve was not shown to be large enough.
     - low
     - The plan gives B1's use by kind.
     - B1's run record
   * - B10
     - The section did not say how metal-only and equivalence are checked.
     - low
     - Stated: sign-off's frozen check and goals, the floorplan check, the
       GDS layer comparison and both equivalence checks.
     - ``make checks-b1``; B1's sign-off
   * - B11
     - B0's scan chains are not the base's, and patterns change.
     - low
     - Stated, with the chain lengths in B0's run record; patterns are made
       again for B0 and B1.
     - B0's and B1's scan checks
   * - B12
     - Figures: the function's cells differ from the first synthesis's, the
       lane's utilization with spares was not derived, a corner cell can be
       45 um from its group, "outputs are open" is untrue of the flops.
     - low
     - Corrected in the plan.
     - none needed
   * - B13
     - The write latency of a W1C clear and the way a run reaches
       0xFFFFFFFF were not given; a clear just after a second counter stops
       erases the only sign of it.
     - low
     - The interface gives the clear's cycle (the cycle after the bus's
       toggle); the proof stands for the missing bench run; the driver reads
       the five counters after clearing bit 6.
     - ``make formal`` (``clear_cycle``, ``bit6_set_*``)

The review found the set meeting a clear, the saturation arithmetic, the
counter read timing, both resets apart from the faults above, the spare
flops' clocks, chains and ties, the lane's utilization (62.0 to 62.5%), shift
mode and the spare counts sound.

Eight-lane derivative
---------------------

The plan of the eight-lane derivative (*Plumbago-BSD specification*, section
Eight-lane derivative) was read before the work by one reviewer, who worked
cases against the released top. Nothing was built or run for that review. It
found D1 to D3 below, whose fixes the plan carries.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The lane count can't reach sign-off's checks through a parameter. The
       level's design description has defines but no parameters, and the
       testbench instantiates the top with no override, so every RTL check
       elaborates seven lanes. ``CONFIG`` reads 0x10000007, the testbench
       prints ``FIGURE lanes 7``, and an eight-lane netlist with 32 scan
       chains can't be proved equal to RTL with 28.
     - serious
     - One define, ``PLUMBAGO_LANES``, set by the level's design description
       and by its synthesis, gives the top's ``NUM_LANES``, which stays 7
       without it. The base top's synthesized netlist is byte-identical with
       the edit.
     - the workload run of ``plumbago8`` (``FIGURE lanes`` and the lanes seen
       busy, against 8); the final netlist against the eight-lane RTL
       (sign-off ``equiv`` and ``rtl``, and the equivalence checker in CI);
       ``make release-check`` of releases 1.0, 1.1 and 1.2 against their GDS
       sums
   * - D2
     - No channel of the base outline has rows for the output buffer. With
       the eighth lane in place, the channel that holds the ``m_axis`` buffer
       lies between two lanes, and the 3 um row halo leaves it none. The
       buffer needs about 128 um2 of rows within about 20 um of its pins,
       and an earlier placement with the pins under a channel without rows
       missed by 119.7 ps (run 8).
     - serious
     - That channel becomes the logic channel. Its rows are cut with the
       lane's own halo of 0.54 um and kept in its lowest 40 um, and the
       output buffer is fenced in its lowest 28 um, right above the pins.
     - routed setup and hold of ``plumbago8`` at the ``m_axis`` ports, at SS
       and FF, in sign-off; the buffer's place and the channel widths in the
       floorplan check
   * - D3
     - The floorplan script and checks put an eight-lane top's output pins at
       the middle of the south edge.
     - minor
     - The derivative replaces that rule. Its pins stay beside the logic
       channel, which the checks name as the one channel that is not plain.
     - the floorplan and targets checks of ``plumbago8``, each run on two bad
       inputs that must fail (the ``m_axis`` pins at the middle of the south
       edge, and a second channel with rows)

Review of the written section
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Once written, the specification's section was read by one reviewer who had no
part in writing it. The reviewer worked the output channel's rows and wires,
the eighth lane's link and credits, the clock tree's far leaf, IR drop and scan
with 32 chains against the RTL, the level's scripts and the layouts of run 17 as
they were then, by reading them and the databases only. Eight faults were
found. The eighth lane's link and credits (the longest hops about 86 to 98 um,
registered at both ends, with no lane 7 path among the ten worst at FF), the
register bus tree against the core tree (2 delay cells, 11.3 ps apart at the
register file), scan with 32 chains and the lane count came out without a
fault.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D4
     - The fence left out the entries' write side. The 146 enable muxes that
       load the skid buffer's flops, each fed back from its own flop, stood in
       the rows above the fence, so about 320 nets crossed its top edge
       against about 337 vertical tracks in the 5.98 um channel. Detailed
       routing left 833 violations after its first call, 2,238 of one pass's
       2,262 in the channel.
     - high
     - The gates that load the fenced flops and drive nothing else join the
       group (``channels.tcl``); 118 nets then cross the edge, and the route
       closes with no violation. The fence is about 72% full after placement,
       so a later change that adds cells there has little room.
     - sign-off's ``routing``, ``drc`` and ``slack`` steps of ``plumbago8``
       (run 17)
   * - D5
     - The section gave the fence as 28 um, 54% full, with the port and
       repair buffers outside it, where the scripts join the port buffers and
       the resizer's cells to it, two spare units stand in it and it is about
       72% full.
     - medium
     - The section and the comment in ``channels.tcl`` now give the fence's
       height, members and fill as built.
     - the floorplan log of each build (``channels:`` lines), read against
       the section
   * - D6
     - ``m_axis_tready`` reaches ``read_pointer`` and ``count``, and nothing
       placed these three flops near the pin. In the routed layout the ready
       was the level's worst path (+12.9 ps at SS in the flow, against
       +42.9 ps in B0), with one hold cell in it, and flat timing with the
       lanes read it at -8.7 ps.
     - medium
     - The ready's cone (10 cells, the three flops among them) takes a region
       of its own in the fence's lowest 2.16 um, beside the pin, and the
       routed stage runs the faster grade's ECO of the ready's cone (hold
       cells out, repair on extracted wires with setup in hand). The flow
       then read +20.2 ps, flat timing +20.0 ps, and sign-off +37.0 ps of
       setup at the ready at SS and +4.3 ps of hold at FF (run 17).
     - setup at SS and hold at FF from ``m_axis_tready`` in sign-off's
       ``slack`` step, and flat timing (``make checks-8``)
   * - D7
     - The fallback of a channel up to 17.4 um wide would fail the level's
       own checks, which hold every channel to 12 um and every pin to the
       base's, and gives up the base's place.
     - medium
     - The section says so. The channel closed at 6 um, so the fallback was
       not used.
     - the floorplan and targets checks of ``plumbago8``
   * - D8
     - The section kept both reset synchronizers at the east end, but the
       core one goes where its loads draw it (x = 266 to 330 um), and
       ``m_axis_tvalid``'s reset term from it moved from -18.4 to +50.1 ps
       between two layouts.
     - low
     - The section says where it stands and lists ``m_axis_tvalid`` among the
       places to watch. No placement region was added.
     - setup at ``m_axis_tvalid`` in sign-off's ``slack`` step
   * - D9
     - 22 of the 75 ``m_axis`` pins stand under a lane, not under the
       channel, so their wires jog in the 4.05 um strip below the lanes.
     - low
     - The section says so. The strip has no rows and no straps, and the
       router left no violation there.
     - the routed DEF and sign-off's ``drc`` step
   * - D10
     - The section scaled B0's drop by the total power to 1.75%, highest at
       the east end, where sign-off loads each lane at its centre and the
       drop sits in the vias around it.
     - low
     - The section expects about B0's 1.53% at each lane centre, the eighth
       included.
     - sign-off's ``ir`` step of ``plumbago8``
   * - D11
     - Smaller figures: the eighth lane stands at x = 468.384 um, the top
       has about 26,700 cells rather than 25,800, and two figures named no
       run. The fence's top lay between rows, so one row held only its end
       cells.
     - low
     - The figures are corrected and name run 17, and the fence is 29.97 um,
       111 whole rows.
     - the floorplan and targets check logs of the level