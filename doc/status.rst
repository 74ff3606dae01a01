Plumbago-BSD status
===================

All six releases are signed off. Release 1.0 holds the lane, the base top
and the ECO top at 1.05 GHz, release 1.1 adds the faster grade (``lane_fast``
and ``plumbago_fast``) at 1.15 GHz beside it, release 1.2 adds revision B
(``lane_b0`` and ``plumbago_b0`` with spare cells, and ``plumbago_b1``, a
register change on B0's spares on metal layers alone), and release 1.3 adds
the eight-lane derivative ``plumbago8``. Releases 1.4 and 1.5 hold the same
nine levels with a mended lane, and release 1.5 replaces every earlier one:
releases 1.0 to 1.4 carry lane faults that *Releases* lists, and release 1.5's
lane is that of *Lane design*, section Phases (section Lane below). Apart from
the lane and the derivative's lane-count define, the RTL is that of commit
c971f57. The measured lane schedule (*Plumbago-BSD specification*, section
Lane schedule) showed one phase, the table enumerator, that the RTL could bring
closer to the plan. It would help only incompressible data, which has no
target, so it is not changed.

Where the figures come from
---------------------------

Every figure of release 1.0 comes from run 11, ``make signoff
SIGNOFF_ARGS=--release`` in a clean checkout of commit 6d17c74, except where
another run is named. Its figures are taken from the whole sign-off runs, from
the project's own checks that the run ran (``make checks``: targets, floorplan,
scan, four-state and flat timing) and from the flow's final stage.

The faster grade's figures come from run 13, the same command in a clean
checkout of commit d4a14bc. They are taken from the whole sign-off runs of
``lane_fast`` and ``plumbago_fast``, from the own checks ``make checks-fast``
and from the flow's final stage. Run 13 also repeated every figure of release
1.0's three levels to the last digit shown, and every faster-grade figure of
run 12.

Revision B's figures come from runs 14 and 15 (records of both), and run 16,
the same command in a clean checkout of commit 2656bbb, gave every figure of
all eight levels again to the last digit shown, with SIGNOFF PASS at each.

Release 1.5's figures come from run 23: one whole sign-off run of each of
the nine levels with ``--release``, one at a time, on the working build of
commit d0bddc0, and from the own checks, proofs and flow gate on that build
(run 23's record). CI's whole dry run of commit 3c0ed24 passed 41 of 41
steps and built the same nine GDS.

Closed
------

* The specification, interface, lane design, protocol model and review tables
  (``doc/``), the reference model and encoder, and the generated cases.
* The whole RTL at full size with seven lanes, one lane layout placed seven
  times.
* The self-checking bench (twelve runs, all passing), coverage and mutants.
* The flow of both levels from synthesis to GDS, the lane's views per corner,
  and equivalence of each final netlist with its RTL.
* The ECO revision. It is a script on the base's routed top database (``make
  plumbago_eco-final``) with its own constraints, a sign-off configuration
  with a frozen table and an instance goal, an equivalence proof, and our own
  checks of its pins, clock nets and budget. Its plan was reviewed (E1 to E7 in
  *Plumbago-BSD design review*).
* The outline goals of the locked limits, judged at both levels.
* The own checks: floorplan, flow gate, scan shift through every chain,
  four-state reset, flat timing and targets. Each also fails on its bad input
  (``make check-bad-inputs``).
* Hand-off views of both revisions and the lane with their manifest (``make
  handoff``), and the integration notes.
* Sign-off of every level of both revisions, with the pending list empty (it
  now stands in ``tb/pending``).
* The faster grade (``lane_fast`` and ``plumbago_fast`` at 869 ps). Release
  1.0's layouts were timed at 869 ps and their paths sorted into classes (run
  12). The plan's section Faster speed grade was reviewed (F1 to F11 in
  *Plumbago-BSD design review*). The lane's netlist was laid out again, and the
  faster top has its own output buffer (``rtl/fast``, proved equal at its ports
  by ``make formal``), its output pocket and its scripted ECO on the routed
  database, with the same die and every pin of the base top. Both levels
  passed whole sign-off runs in the working tree (SIGNOFF PASS, run 12), their
  own checks and equivalence, and have hand-off views and a section in the
  integration notes.
* Release 1.1. One clean-checkout ``make signoff SIGNOFF_ARGS=--release`` of all
  five levels (run 13) gave SIGNOFF PASS with the release bars at each, every
  own check passed, and all five GDS files equal the sums in the release list
  (release 1.0's three unchanged).
* Revision B: the spare plan and its review, B0 at both levels, and the B1
  change on B0's spares with its proof, bench and model.
* Release 1.2. One clean-checkout ``make signoff
  SIGNOFF_ARGS=--release`` of all eight levels (run 16) gave SIGNOFF PASS with
  the release bars at each, every own check and proof passed, and the GDS
  files equal the sums of releases 1.0, 1.1 and 1.2 (``make release-check
  RELEASE=1.2``: 8 of 8). B1 changes no cell and no
  layer below M1, and its final netlist is proved equal to the patched RTL by
  sign-off and by the equivalence checker.
* Release 1.5 (run 23): SIGNOFF PASS with the release bars at all nine
  levels around the lane's hand-over mend, every own check, proof and the
  flow gate passing on the same build.

Open
----

Lane
~~~~

The lane of release 1.5 (*Lane design*, section Phases) resets the pointer
banks' and the 256x128's owners only on a cancel that reaches the back end,
and takes its newest block as past the front end from the cycle in which the
middle takes that block's end-of-block symbol, two cycles before the front
end reports idle, so that a cancel in those cycles clears the middle and the
back end and frees both macros. Its header parser and decoder use the bit
window down to its last held bit, so a lane reports itself starved only when
its next step needs a bit past the words that it holds. The ``errors`` and
``chance_markers`` cases hold streams that hang or corrupt the lanes of the
earlier releases (``tests/cases/README.rst``); the bench fails on each with
the lane before its mend and passes at seven and eight lanes, at the faster
top and at B1.

The three lanes are laid out from the present RTL with the released outline
and pins (``flow/lane/pins.def``), so their abstract is line for line that
of release 1.4. The tops keep release 1.4's layouts: they are laid out
against the lanes' timing views of release 1.4 (``flow/*/views``, written by
``scripts/freeze_lane_views.sh``), and take the new lanes' layouts in their
GDS. Sign-off, our flat timing and the hand-off views time them with the
lanes as built.

These items are open:

* The ready's hold at ``plumbago_fast`` and ``plumbago8`` rests on the ready
  ECO's margins, 6 ps and 10 ps at FF in the flow, since sign-off's
  extraction reads these paths 2 to 7 ps lower: it takes a long straight
  wire as one resistor with its capacitance at the ends (run 21's record).
  Sign-off gives +3.3 ps (``plumbago_fast``) and +4.1 ps
  (``plumbago8``) in run 23.
* The tops' layouts follow the lanes' views of release 1.4, not those of the
  lanes as built. The faster lane's clock now reaches its registers 7.4 ps
  later on average at SS than in release 1.4 (220.9 against 213.5 ps,
  ``make checks-fast``), which moves the paths into and out of the lanes;
  our flat timing of the faster grade reads 156 ps or more of setup at SS on
  them. A lane change that moves its port timing further would call for new
  views and new top layouts.
* The hand-over streams reach their two cycles only with the present cycle
  timing of the lane, the spine and the resolver and the streams ahead of
  them in ``errors``; the bench does not check that they still do, and its
  back-to-back run, whose input pauses and output stalls put every cancel
  ahead of the hand-over, reaches neither cycle.
* Releases 1.0 to 1.4 carry the lane faults that *Releases* lists.

Surviving mutants
~~~~~~~~~~~~~~~~~

Three lane mutants and two top mutants survive sign-off's draw on the lane
of release 1.5 (run 23). Each is argued equivalent in writing below, with no
formal proof. Sign-off's own attempt at the top ran out of memory, and the
equivalence checker refused the mutated netlist.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Why it is equivalent
   * - lane
     - ``block_header.sv:204``, no reset for ``header_valid``
     - It can differ only in the one cycle after the lane's reset falls. The
       lane's reset is ``rst_n`` delayed by five flops while the interface asks
       for 16 cycles, so that cycle lies inside the reset, and the next header
       reloads what it touches before it is read.
   * - lane
     - ``symbol_counts.sv:181``, ``row`` not held during a cancel
     - The cancel puts the state in IDLE, which writes ``row`` to 0 on every
       edge, so the difference reaches only the counts bank's read address
       while its read is disabled.
   * - lane
     - ``pointer_chase.sv:98``, ``emit_valid`` set by reset or cancel
     - The extra fetch, row write and chase end come after the back end has
       handed the stores to the front end, with no symbols left to drain, and
       the next vector build clears what they touched.
   * - top
     - ``input_path.sv:392``, lane 1's start bit read from spine column 0
     - That column holds the value one cycle early, and the dispatcher never
       changes a lane's start bit in the cycle after it starts that lane.
   * - top
     - ``bit_reader.sv:148``, ``drained`` without ``!last_known``
     - Once the block's last word is known, the bit reader fetches a zero word
       every cycle while its queue has room, so ``fetch_pending`` is high in
       every cycle unless the queue was full a cycle before. A full queue
       leaves at least two words after one consume, so the window holds every
       step's bits and the lane is not waiting, and the mutant's ``drained``
       never reaches ``status_starved``.

The owner reset on ``cancel_middle`` (``lane.sv:199`` at commit 56d85c1),
a mutant that ``make formal`` proved equal to the lane of releases 1.0 to 1.3,
is one of the faults that the lane no longer has, and the ``errors`` case
kills it. ``pointer_chase.sv:78`` is still proved by ``make formal``.

Incompressible data
~~~~~~~~~~~~~~~~~~~

Incompressible data runs at 278.3 bytes per 1,000 cycles a lane in steady
state (14,406 cycles a block, against about 12,500 in the requirements'
estimate), and the bench's 17-block case reads 208.3. An enumerator that takes
two symbols a cycle would save about 220 cycles on a random block. There is no
target for this data, so the RTL is not changed for it.

ECO revision
~~~~~~~~~~~~

* Sign-off's SDC check holds the ECO's stream ports to the locked limits' 380
  ps entry, which is matched first, so the ECO's 52% entry binds nothing. Our
  targets check holds the ECO's SDC to 495.04 ps instead.
* Sign-off's frozen check compares the clock tree's cells, places and sinks but
  not its wires, and its exception list covers every kept item. Our floorplan
  check compares the ECO's clock nets, pin order and other pins with the base.
* The ECO's repair also sized one cell off the stream's paths, a full adder on
  the scanner's ``expect_start`` path (28.9 ps in the base), because its setup
  margin applies to every endpoint.
* We read "in the same order" as the base's order from the west becoming the
  order from the south, which suits an engine turned 90 degrees. A mirrored
  engine would need the reverse, and the chip's floorplan owner should confirm
  the reading.
* The scan shift, four-state and flat timing checks run on the base only,
  because the ECO changes no register, chain or lane.
* On the base laid out around the mended lane, the ECO's incremental global
  route leaves three gcell edges at the spine's west end over their adjusted
  capacity, each with free tracks, and its detailed route ends clean. The flow
  gate lets that item pass, with its reason in ``flow/flow_gate.pending``.

Faster grade
~~~~~~~~~~~~

* The faster lane has a routed ECO of its own (``flow/lane_fast/routed.tcl``):
  the tree builder hangs the counts bank a level deeper than the pointer
  banks, behind two branch buffers that each drive one leaf, and the ECO
  takes those buffers out so that the nine 128x64 banks' clocks sit within
  20 ps (17.1 ps, ``make checks-fast`` on the build of run 23). Release 1.4's
  layout sized the two buffers up instead (``flow/lane_fast/routed_1_4.tcl``,
  which runs at commit 8b77fea and which the build no longer sources).
* The faster top's ready ECO puts a hold delay cell on a load pin only where
  that pin's own setup at SS can pay for it (35 ps), and gives the skid
  registers still short of its 6 ps margin the scan flop variant with the
  largest least slack (39 registers, run 21). The flow's final reports give
  +6.0 ps of hold at FF and +4.9 ps of setup at SS, sign-off +3.3 ps and
  +8.9 ps.
* The faster top's margins on the ``m_axis_tready`` paths are thin, +4.4 ps of
  setup and +5.3 ps of hold at sign-off. The 620 ps budget outside leaves a
  window of 10 to 25 ps between setup at SS and hold at FF once the clock
  tree's variation is taken, and the window scales with the tree's 400 ps
  insertion delay (*Plumbago-BSD specification*, section Faster speed grade).
* The output pocket holds the output pins' port buffers, and the output
  registers stay in the channel beside it, 20 um nearer their pins than
  before. A region for the output buffer would give more margin.
* The faster grade's west-edge ECO is not part of this work.
* The faster top's surviving mutants are those of the base top, argued
  equivalent above.

Revision B
~~~~~~~~~~

Revision B is built and released in release 1.2 (*Releases*). Run 16, a
clean-checkout ``make signoff SIGNOFF_ARGS=--release`` of commit 2656bbb, gave
SIGNOFF PASS with the release bars at all eight levels in one run, with every
own check, proof and release check passing and the figures of runs 14 and 15
(*Plumbago-BSD specification*, section Revision B, and the records of runs
14, 15 and 16). In run 15, sign-off's ``mutants`` check of ``plumbago_eco``
had not started its bench ("Text file busy" on a script that sign-off writes
and runs itself), and that level passed only in a second run.

B1's final netlist is proved equal to the patched RTL by sign-off's ``equiv``
and ``rtl`` checks and, since run 16, by the equivalence checker
(``make plumbago_b1-equivalence``, in CI). The checker's copy of the netlist
gives the 14 spare flops that hold the change's registers their RTL names,
from the ECO's list of the flops that it took; without that it ended without
an answer at its budget (run 16's record).

These items are open:

* B1's hold in shift at FF is +2.3 ps at sign-off (+5.8 ps in the flow),
  made with spare buffers.
* The proof of B1's rules showed that a W1C write whose address and data are
  both taken at edge 0 or 1 of a register bus reset is still carried out one
  edge later, without a response, where *Plumbago-BSD interface*, section
  Resets, said such a beat is lost. The base RTL does the same for bits 5:0.
  The released RTL keeps it, so the interface states it as an erratum of every
  revision and of the eight-lane derivative, with what software should do
  (section Resets, Erratum: a write at the start of a register bus reset).
  Only a later revision of the RTL would remove it.
* B1 used 181 spare gates from the reserve and the groups beside it, and
  took every NOR2, NOR3, AOI21 and AND2 within 60 um of the counters, so a
  second change there would draw on spares farther away.

Eight-lane derivative
~~~~~~~~~~~~~~~~~~~~~

``plumbago8`` fills the south-east lane place in the base outline
(*Plumbago-BSD specification*, section Eight-lane derivative). Run 17 laid it
out in five attempts at full size and gave it a whole sign-off run with
``--record``: every check passed but ``levels``, which read the lane's
verdict from a report made before the define's edit; func setup +28.8 ps at
SS and hold +4.3 ps at FF, 893.5 mW, IR drop 1.53%, every own check of
``make checks-8`` passing with their bad inputs failing, and the equivalence
checker's proof against the eight-lane RTL. Run 18, a clean-checkout ``make
signoff SIGNOFF_ARGS=--release`` of commit ee64de6, rebuilt all nine levels and
gave SIGNOFF PASS with the release bars at each, ``plumbago8`` included with
run 17's figures and GDS, and the eight released levels at release 1.2's GDS
sums; release 1.3 names it (*Releases*).

These items are open:

* The level's worst hold, +4.3 ps at FF into the output buffer's count from
  ``m_axis_tready``, reads 5.6 ps worse at sign-off than in the flow (+9.9 ps).
  The ready's clock there comes about 57 ps before the budget's reference at
  SS and 44 ps after it at FF, so its setup and hold pull against each other.
* The output buffer's fence is about 72% full after placement, so a later
  change in the logic channel has little room.
* The core reset synchronizer stands where its loads draw it, and
  ``m_axis_tvalid``'s margin follows its place (review finding D8, no
  placement region added).
* Sign-off's ``levels`` check takes a lane's report as stale when any RTL file
  of the lane's design description changes, the top's included, so a top's
  run needs its lane's run of the same commit.

Scripts and run times
~~~~~~~~~~~~~~~~~~~~~

* ``tests/unit/*_run.sh`` list their RTL files by hand, and
  ``flow/register_clock.tcl`` tells the register clock mux's inputs apart by
  the tree builder's net names.
* In run 23 a whole sign-off run with ``--release`` took 21 to 31 minutes a
  level, 233 minutes for the nine, one at a time; light own checks ran
  beside some of them.
* A whole ``make signoff`` of all eight levels took 157 minutes in run 15 and
  155 in run 16, one sign-off at a time (13 minutes a lane, about 20 a top, in
  run 15). Two sign-off runs
  side by side don't fit in this machine's 47 GB: a lane's run alone peaks at
  about 34 GB, and two lanes started together were both killed for memory.
  Run 13 took 239 minutes for five levels (42 to 47 minutes a level); why a
  level's run is faster now was not looked into.
* CI runs the levels' flows side by side. ``.ci/run`` in a clean clone of
  commit c9aa57e with an empty HOME took 25 minutes here, 36 passed and 0
  failed, with B1's equivalence by the checker (12 s) and by sign-off (42 s)
  (*Runs*, section Run times). The README of run 16's commit (0b22094) gave CI
  16 minutes at its last landing; no run record holds that figure or names
  that landing's commit. CI leaves the faster levels' coverage, mutants and
  equivalence, and B1's coverage and mutants, to ``make signoff``.
