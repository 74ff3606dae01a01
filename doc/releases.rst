Releases
========

Each release names the commit whose files built its layouts and its sign-off
run, the later commit that holds its records, the run, what it delivers, and
the SHA-256 sum of each level's GDS. ``make release-check RELEASE=N`` compares
the GDS files under ``build/`` with the sums of release N, and fails on any
difference or missing file (``scripts/release_check.py``).

A release is marked here, in a committed file, and not by a repository tag.

Each release also gives its targets, from *Plumbago-BSD specification*, with
the measured figure and the check that judges it. Timing is at SS (0.63 V,
100 C) with 5% derates, 10% on the SRAMs and 30 ps of setup uncertainty, and
hold at FF; shift mode has a 10 ns scan clock. SRAM timing and power are
estimates, since the kit's SRAM views are typical only. Power is sign-off's,
at TT on the workload. Run 16 (``make signoff SIGNOFF_ARGS=--release`` in a
clean checkout of commit 2656bbb) rebuilt the levels of all three releases
and gave every figure of runs 11, 13 and 14 again, to the last digit shown,
and run 18 (the same command at commit ee64de6) did so again beside the
eight-lane derivative of release 1.3.

Every release carries the erratum of *Plumbago-BSD interface*, section
Resets: a write to ``IRQ_STATUS`` taken at edge 0 or 1 of a register bus reset
is carried out.

Releases 1.0 to 1.4 also carry faults of the lane, which every level of
them shares:

* In releases 1.0 to 1.3, a cancel of a lane's newest block could take the
  pointer banks or the 256x128 from an older kept block of the same lane,
  whose bytes then came out wrong. And a block whose end-of-block code lay in
  the last input word that its lane held was taken as running past the next
  marker when no lane was free, so the next block was dropped and a valid
  stream failed.
* In releases 1.0 to 1.4, a cancel that reaches a lane in the cycle after its
  front end hands its newest block to the middle leaves the middle and the
  back end with the cancelled block and the 256x128 held, and in release 1.4
  a cancel in the cycle of the hand-over leaves the pointer banks with the
  cleared middle. Either way the lane never decodes its next block, and the
  stream that reaches it hangs.

Release 1.5 holds the lane of *Lane design*, section Phases, at all nine
levels, and replaces every earlier release. The GDS sums of releases 1.0 to
1.3 are of the lane before both mends, so ``make release-check`` matches them
in a checkout of commit 56d85c1, release 1.4's in a checkout from commit
06671eb to 8b77fea, and release 1.5's from the commit that it names on.

Release 1.0
-----------

:Layouts and sign-off run: commit 6d17c74
:Records: commit 99ddbe5 (run record, README and plan after the run). The
   commits between 6d17c74 and 99ddbe5 change only the README and the run
   records.
:Run: run 11 (``runs/011_release.rst``): ``make signoff SIGNOFF_ARGS=--release``
   in a clean checkout, SIGNOFF PASS with the release bars at every level,
   and every own check passed
:Delivers: the lane, the base top (input stream on the north edge) and the ECO
   top (input stream on the west edge) at 1.05 GHz (952 ps at SS), with their
   hand-off views (``make handoff``) and the integration notes

.. list-table:: Release 1.0, what each revision delivers
   :header-rows: 1

   * - Item
     - Base revision
     - ECO revision
   * - Built by
     - ``make plumbago-final``
     - ``make plumbago_eco-final``, a script on the base's routed database
   * - Routed database, GDS, netlist, SPEF
     - ``build/plumbago/7_final.*``
     - ``build/plumbago_eco/7_final.*``
   * - Sign-off configuration
     - ``signoff/plumbago.toml``
     - ``signoff/plumbago_eco.toml``, with its frozen table and instance goal
   * - Constraints
     - ``flow/plumbago/func.sdc``, ``shift.sdc``
     - ``flow/plumbago_eco/func.sdc`` (stream at 52%), ``shift.sdc``
   * - Verdict, run 11
     - SIGNOFF PASS, 30 checks, release bars
     - SIGNOFF PASS, 31 checks, release bars
   * - Hand-off views
     - ``make handoff``: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF,
       SDC per mode
     - the same, for the ECO

Both revisions carry the same lane (``build/lane/7_final.*`` and its views,
SIGNOFF PASS with 29 checks), placed seven times, and the run records in
``runs/``. SRAM timing and power are estimates, because the kit's SRAM views
are typical only. The open items are those of *Plumbago-BSD status*: four
mutants argued equivalent without a complete proof (a fifth is now proved by
``make formal``), the incompressible rate, and the ECO items that rest on our
own checks rather than on sign-off.

.. list-table:: Release 1.0, GDS of each level
   :header-rows: 1

   * - Level
     - GDS
     - SHA-256
   * - lane
     - build/lane/7_final.gds
     - 61db2c26091991501eab48926cbf756ef577bd4479d3281caba89bf2aed8e6b6
   * - plumbago
     - build/plumbago/7_final.gds
     - b67c2ee80e5af404d440af52d1098929e8c23099727ccda691e975b6a4738beb
   * - plumbago_eco
     - build/plumbago_eco/7_final.gds
     - 538e2db4234d1388249352aa29af5377f977597891c944c6b8c9ebcb300fc1f4

These sums are those of run 11's build, and the working builds of that
machine matched them, as did run 13's. How long a rebuild takes depends on
the machine. Run 11 took 53 minutes on an earlier machine. The same command
in a clean checkout of 99ddbe5 was reported to take 152 minutes, with these
three sums, on another machine of the same kind. Run 13 rebuilt these three
levels among its five on the present machine (below).

.. list-table:: Release 1.0, targets and measured results (run 11)
   :header-rows: 1

   * - Target
     - Specification
     - Base revision
     - ECO revision
     - Check in run 11
   * - Clock
     - 952 ps at SS
     - setup +46.6 ps (lane), +38.5 ps (top)
     - +38.6 ps (top), lane as base
     - sign-off
   * - Hold
     - met at every corner
     - +3.7 ps (lane), +9.3 ps (top), at FF
     - +9.3 ps at FF
     - sign-off
   * - Shift mode (10 ns scan clock)
     - met at every corner
     - setup +3,064.9 ps (lane), +3,002.6 ps (top); hold as above
     - setup +3,002.3 ps, hold +9.3 ps
     - sign-off
   * - Input stream pins
     - north above the west lane (base); west edge, same order (ECO)
     - 75 on the north edge, x = 118.4 to 152.8 um
     - 75 on the west edge at the spine, y = 153.9 to 171.7 um, base order
     - floorplan and targets checks
   * - Input stream budget
     - 40% (base), 52% (ECO) of the period outside
     - 380 ps
     - 495.04 ps
     - targets check (ECO), SDC
   * - ECO instances
     - at most 2,000 added or moved
     -
     - 82 moved, 0 added, 8 sized, 0 removed
     - sign-off goal, frozen
   * - ECO frozen items
     - lanes, clock tree, other pins, outline
     -
     - 0 changes; clock nets' wires and cells equal to the base's
     - sign-off frozen, floorplan check
   * - Equivalence
     - final netlist equal to the frozen RTL
     - proved at both levels
     - proved
     - sign-off ``equiv`` and ``rtl``; the equivalence checker in CI on
       8477836
   * - Outline goal
     - top at most 206,000 um2, lane at most 22,600 um2
     - 202,280 um2 (621.2 x 325.6 um, 1.91:1), lane 22,133 um2
     - same outline
     - sign-off goals
   * - Throughput
     - at least 312.5 sorted bytes per 1,000 cycles a lane
     - 343.1 (2,402 with 7 lanes)
     - same RTL
     - sign-off goal
   * - Incompressible data
     - listed result
     - 208.3 a lane over the 17-block case; 278.3 in steady state (``make
       phases``, on the frozen RTL)
     - same RTL
     - bench
   * - Lanes
     - 8 planned, 5 to 8 accepted
     - 7 (run 1)
     - 7
     -
   * - Cells, all levels
     - about 320,000
     - 345,952 (7 x 45,745 + 25,737), 8% over
     - 345,952
     - targets check
   * - Macros
     - 112 at eight lanes
     - 98 (14 a lane)
     - 98
     - targets check
   * - SLVT share
     - at most 32%
     - 3.0% (lane), 3.5% (top)
     - 3.6% (top)
     - targets check
   * - Static IR drop
     - 1% lane, 2% top
     - 0.84% (lane), 1.52% (top)
     - 1.52% (top)
     - sign-off
   * - Router violations, overflow
     - none
     - 0 and 0 at both levels
     - 0 and 0
     - flow's final stage, sign-off routing
   * - Register bus tree against core tree
     - within 30 ps at the register file
     - 9.5 ps
     - 9.5 ps
     - targets check
   * - Flat timing across the levels
     - no negative slack
     - setup +14.6 ps at SS, hold +1.3 ps at FF
     - not run: no register or lane changed
     - flat timing check
   * - Chase banks' clock
     - one leaf within 20 ps
     - 12.2 ps
     - lane as base
     - targets check
   * - Scan
     - full scan, 4 chains a lane, top chains through the lanes
     - every chain shifted (4 a lane, 28 at the top)
     - not run: chains unchanged
     - scan shift check
   * - Coverage
     - 90% of lines and branches
     - 97.1 / 96.4% (lane), 97.9 / 97.0% (top)
     - 97.9 / 97.0%
     - sign-off
   * - Mutants
     - 85%, and 70% in control
     - 100 / 85% (lane), 96.7 / 95% (top)
     - 96.7 / 95%
     - sign-off

Power at the workload is 109.7 mW a lane and 781.4 mW for the top (base and
ECO).

Release 1.1
-----------

:Layouts and sign-off runs: commit d4a14bc (its layouts are built from the
   same scripts as those of run 12 at commit 1311dd6, to the same GDS)
:Records: the commit that adds run 13's record (``runs/013_release_1_1.rst``),
   README and this list; the commits between change no layout, constraint or
   RTL (the lane mutant proof in ``make formal``, the release 1.1 GDS check in
   ``make signoff``, records)
:Run: run 13 (``runs/013_release_1_1.rst``): ``make signoff
   SIGNOFF_ARGS=--release`` in a clean checkout of d4a14bc, SIGNOFF PASS with
   the release bars at all five levels and every own check passing; run 12
   (``runs/012_faster_grade.rst``) holds the faster grade's closure
:Delivers: release 1.0 unchanged, and the faster grade at 1.15 GHz (869 ps at
   SS): ``lane_fast`` and ``plumbago_fast``, with the base top's function,
   die, pins and budgets outside the block, so that the chip can take either
   grade in one floorplan, with their hand-off views (``make handoff``) and
   the integration notes' section on the grade

Release 1.0 keeps building to the same GDS beside the faster grade. The
faster levels are built by ``make lane_fast-final lane_fast-views
plumbago_fast-final`` and signed off by ``signoff/lane_fast.toml`` and
``signoff/plumbago_fast.toml``. ``make handoff`` adds their views, and nothing
changes at the pins.

.. list-table:: Release 1.1, GDS of each level
   :header-rows: 1

   * - Level
     - GDS
     - SHA-256
   * - lane
     - build/lane/7_final.gds
     - 61db2c26091991501eab48926cbf756ef577bd4479d3281caba89bf2aed8e6b6
   * - plumbago
     - build/plumbago/7_final.gds
     - b67c2ee80e5af404d440af52d1098929e8c23099727ccda691e975b6a4738beb
   * - plumbago_eco
     - build/plumbago_eco/7_final.gds
     - 538e2db4234d1388249352aa29af5377f977597891c944c6b8c9ebcb300fc1f4
   * - lane_fast
     - build/lane_fast/7_final.gds
     - b0669b5e3be86d166bdc8260133a2bcb88c6eefdee1abdcd0b83db79aea5400f
   * - plumbago_fast
     - build/plumbago_fast/7_final.gds
     - 631f5be15788a0f4a9af00c1509bf5a2febeaf6672836858d63eede938ecc2e5

These sums are those of run 13's clean-checkout build, which equal those of
the working builds that run 12 signed off and of a CI rehearsal's build of
commit e10b29c. Run 13 took 239 minutes on the present machine, one of 15
cores and 47 GB (42 to 47 minutes for each level's whole sign-off run).

The table gives the faster grade's figures for the targets and checks of
release 1.0's table, with the clock at 869 ps and the same budgets outside the
block.

.. list-table:: Release 1.1, the faster grade's targets (run 13)
   :header-rows: 1

   * - Target
     - Faster grade at 1.15 GHz
   * - Clock
     - 869 ps: setup +30.7 ps (lane), +4.4 ps (top)
   * - Hold
     - +5.9 ps (lane), +5.3 ps (top), at FF
   * - Shift mode (10 ns scan clock)
     - setup +2,935.3 ps (lane), +2,962.3 ps (top); hold as above
   * - Input stream pins
     - every top pin where the base has it (319 of 319)
   * - Input stream budget
     - 380 ps
   * - ECO instances, ECO frozen items
     - not part of this grade (open)
   * - Equivalence
     - proved at both levels; output buffer proved equal to release 1.0's at
       its ports
   * - Outline goal
     - same die, lane 22,133 um2
   * - Throughput
     - 343.1 a lane, 9.5% more bytes a second
   * - Incompressible data
     - 1,458.1 with 7 lanes over the 17-block case, as release 1.0
   * - Lanes
     - 7
   * - Cells, all levels
     - 350,179 (7 x 46,317 + 25,960)
   * - Macros
     - 98
   * - SLVT share
     - 4.0% (lane), 3.0% (top, run 12's targets check; run 13's record
       gives 3.9%)
   * - Static IR drop
     - 0.92% (lane), 1.67% (top)
   * - Router violations, overflow
     - 0 and 0 at both levels
   * - Register bus tree against core tree
     - 3.2 ps
   * - Flat timing across the levels
     - setup +8.1 ps at SS, hold +4.4 ps at FF (+0.1 ps at SS)
   * - Chase banks' clock
     - 11.5 ps
   * - Scan
     - every chain shifted (4 a lane, 28 at the top)
   * - Coverage
     - 97.1 / 96.4% (lane), 97.9 / 97.1% (top)
   * - Mutants
     - 100 / 85% (lane), 96.7 / 95% (top)

Power at the workload is 120.4 mW a lane and 857.1 mW for the top.

Release 1.2
-----------

:Layouts and sign-off runs: commit 38c40c6 (its layouts are built from the
   same scripts as those of run 14 at commit f34a0e6, to the same GDS)
:Records: the commit that adds run 15's record (``runs/015_release_1_2.rst``),
   README and this list; the commits between 38c40c6 and it change CI's
   step list, the release checks of ``make signoff`` and the records, no
   layout, constraint, script of the flow or RTL
:Run: run 15 (``runs/015_release_1_2.rst``): ``make signoff
   SIGNOFF_ARGS=--release`` in a clean checkout of 38c40c6, SIGNOFF PASS with
   the release bars at seven of the eight levels and every own check, proof
   and earlier release's GDS check passing; ``plumbago_eco``'s ``mutants``
   check could not start its bench (sign-off ran its own script while it was
   still open for writing), so that level's SIGNOFF PASS with the release
   bars comes from a second whole run on the same build, after the first;
   run 16 (``runs/016_release_1_2_one_run.rst``): the same command in a clean
   checkout of 2656bbb, which changes no layout script, constraint or RTL,
   rebuilt all eight levels to these sums and gave SIGNOFF PASS with the
   release bars at all eight in the one run, with every own check, proof and
   release check passing
:Delivers: releases 1.0 and 1.1 unchanged, and revision B at 1.05 GHz (952 ps
   at SS): ``lane_b0`` and ``plumbago_b0`` with spare cells, a drop-in for the
   base revision, and ``plumbago_b1``, the register change of
   *Plumbago-BSD interface*, section Revision B1 (five error counters that
   stop at 0xFFFFFFFF, ``IRQ_STATUS`` and ``IRQ_ENABLE`` bit 6, and the
   revision in ``CONFIG`` bits 7:4), on B0's spares on metal layers alone
   (M1 to M7 and V1 to V6 differ from B0), with their hand-off views (``make
   handoff``) and the integration notes' section on revision B

Releases 1.0 and 1.1 keep building to the same GDS beside revision B
(``make release-check RELEASE=1.0`` and ``RELEASE=1.1`` in run 15: 3 of 3 and
5 of 5 equal). The revision B levels are built by ``make lane_b0-final
lane_b0-views plumbago_b0-final plumbago_b1-final`` and signed off by
``signoff/lane_b0.toml``, ``signoff/plumbago_b0.toml`` and
``signoff/plumbago_b1.toml``.

.. list-table:: Release 1.2, GDS of each level
   :header-rows: 1

   * - Level
     - GDS
     - SHA-256
   * - lane
     - build/lane/7_final.gds
     - 61db2c26091991501eab48926cbf756ef577bd4479d3281caba89bf2aed8e6b6
   * - plumbago
     - build/plumbago/7_final.gds
     - b67c2ee80e5af404d440af52d1098929e8c23099727ccda691e975b6a4738beb
   * - plumbago_eco
     - build/plumbago_eco/7_final.gds
     - 538e2db4234d1388249352aa29af5377f977597891c944c6b8c9ebcb300fc1f4
   * - lane_fast
     - build/lane_fast/7_final.gds
     - b0669b5e3be86d166bdc8260133a2bcb88c6eefdee1abdcd0b83db79aea5400f
   * - plumbago_fast
     - build/plumbago_fast/7_final.gds
     - 631f5be15788a0f4a9af00c1509bf5a2febeaf6672836858d63eede938ecc2e5
   * - lane_b0
     - build/lane_b0/7_final.gds
     - 6ef531f1a2727dd1ae9aaf30d425b4fc1d68463f3333101a4ac17096beb062fe
   * - plumbago_b0
     - build/plumbago_b0/7_final.gds
     - 816c4523be5b29a84615a63a39cc48ef68cbd01da142358e82141971b1979886
   * - plumbago_b1
     - build/plumbago_b1/7_final.gds
     - 91d9a382dca41c3c43884ffc32068e07782abd6536130ff4402fd876a3a34cae

These sums are those of run 15's clean-checkout build, which equal those of
the layouts that run 14 signed off and of run 16's build. Run 15 took 157
minutes on the present machine (15 cores, 47 GB): about 5 minutes of flow, 13
minutes for each lane's whole sign-off run and about 20 for each top's, one at
a time, and the checks. Run 16 took 155 minutes there.

The table gives revision B's figures for the targets and checks of release
1.0's table, at 1.05 GHz. B1 is also held to sign-off's goals of no cell
added, removed, resized or moved.

.. list-table:: Release 1.2, revision B's targets (runs 15 and 16)
   :header-rows: 1

   * - Target
     - Revision B at 1.05 GHz
   * - Clock
     - B0 setup +30.4 ps (lane), +33.4 ps (top); B1 +33.4 ps (top)
   * - Hold
     - B0 +6.5 ps (lane), +9.1 ps (top), at FF; B1 +6.2 ps (top), +2.3 ps in
       shift
   * - Shift mode (10 ns scan clock)
     - B0 setup +2,938.9 ps (lane), +2,988.7 ps (top); B1 +2,987.9 ps (top);
       hold as above
   * - Input stream pins
     - every top pin as the base (319 of 319)
   * - Input stream budget
     - 380 ps
   * - ECO instances
     - B1: 0 added, removed, resized or moved (spares rewired, 195 used)
   * - ECO frozen items
     - B1: base layers, clock tree, pins, outline, M8 and M9 as B0; clock
       wires equal; no layer below M1 differs
   * - Equivalence
     - B0 proved at both levels; B1 by sign-off and by the equivalence
       checker (spare flops named as their registers, run 16's record)
   * - Outline goal
     - same die, lane 22,133 um2
   * - Throughput
     - same RTL (B1: same bench figures)
   * - Incompressible data
     - same RTL
   * - Lanes
     - 7
   * - Cells, all levels
     - 347,375 (7 x 45,946 + 25,753), spares apart (7,820)
   * - Macros
     - 98
   * - SLVT share
     - 4.1% (lane), 1.6% (top), spares counted
   * - Utilization, with and without spares
     - 64.6% and 64.1% (lane), 35.9% and 35.1% (top, spine), run 14
   * - Static IR drop
     - 0.84% (lane), 1.53% (top)
   * - Router violations, overflow
     - 0 and 0 at all three levels
   * - Register bus tree against core tree
     - 17.7 ps (B0), 17.6 ps (B1)
   * - Flat timing across the levels
     - B0 setup +12.1 ps, hold +7.3 ps; B1 +12.0 ps, +7.3 ps
   * - Chase banks' clock
     - 13.8 ps
   * - Scan
     - every chain shifted at all three levels, spare flops in them
   * - Coverage
     - as base (B1 bench: every locked run)
   * - Mutants
     - 100 / 85% (lane), 96.7 / 95% (top), B0

Power at the workload is 110.0 mW a lane and 782.9 mW for each top (B0, B1).

Release 1.3
-----------

:Layouts and sign-off runs: commit ee64de6
:Records: the commit that adds run 18's record (``runs/018_release_1_3.rst``),
   README and this list; the commits between ee64de6 and it change the
   records, documents and the review's text, no layout, constraint, script of
   the flow or RTL
:Run: run 18 (``runs/018_release_1_3.rst``): ``make signoff
   SIGNOFF_ARGS=--release`` in a clean checkout of ee64de6, SIGNOFF PASS with the release bars at all nine
   levels in the one run, with every own check, proof and earlier release's
   GDS check passing
:Delivers: releases 1.0, 1.1 and 1.2 unchanged, and the eight-lane derivative
   ``plumbago8`` at 1.05 GHz (952 ps at SS): the base function with an eighth
   lane in the south-east place, laid out with spare cells around eight B0
   lanes in the base outline and pins, with four more scan chains
   (*Plumbago-BSD specification*, section Eight-lane derivative), its hand-off
   views (``make handoff``) and the integration notes' section on it

Releases 1.0, 1.1 and 1.2 keep building to the same GDS beside the derivative
(``make release-check`` in run 18: 3 of 3, 5 of 5 and 8 of 8 equal). The derivative is built by
``make lane_b0-final lane_b0-views plumbago8-final`` and signed off by
``signoff/plumbago8.toml``.

.. list-table:: Release 1.3, GDS of each level
   :header-rows: 1

   * - Level
     - GDS
     - SHA-256
   * - lane
     - build/lane/7_final.gds
     - 61db2c26091991501eab48926cbf756ef577bd4479d3281caba89bf2aed8e6b6
   * - plumbago
     - build/plumbago/7_final.gds
     - b67c2ee80e5af404d440af52d1098929e8c23099727ccda691e975b6a4738beb
   * - plumbago_eco
     - build/plumbago_eco/7_final.gds
     - 538e2db4234d1388249352aa29af5377f977597891c944c6b8c9ebcb300fc1f4
   * - lane_fast
     - build/lane_fast/7_final.gds
     - b0669b5e3be86d166bdc8260133a2bcb88c6eefdee1abdcd0b83db79aea5400f
   * - plumbago_fast
     - build/plumbago_fast/7_final.gds
     - 631f5be15788a0f4a9af00c1509bf5a2febeaf6672836858d63eede938ecc2e5
   * - lane_b0
     - build/lane_b0/7_final.gds
     - 6ef531f1a2727dd1ae9aaf30d425b4fc1d68463f3333101a4ac17096beb062fe
   * - plumbago_b0
     - build/plumbago_b0/7_final.gds
     - 816c4523be5b29a84615a63a39cc48ef68cbd01da142358e82141971b1979886
   * - plumbago_b1
     - build/plumbago_b1/7_final.gds
     - 91d9a382dca41c3c43884ffc32068e07782abd6536130ff4402fd876a3a34cae
   * - plumbago8
     - build/plumbago8/7_final.gds
     - a0de85cc257bf100993e3defb5fa6b5bc5b341324bd3bce468a903ae0d3b0aeb

Run 18 took 244 minutes on the present machine (15 cores, 47 GB).

.. list-table:: Release 1.3, the derivative's targets (run 18)
   :header-rows: 1

   * - Target
     - ``plumbago8`` at 1.05 GHz
   * - Clock
     - +28.8 ps setup at SS (952 ps)
   * - Hold
     - +4.3 ps at FF (``m_axis_tready`` into the output buffer's count)
   * - Shift mode (10 ns scan clock)
     - setup +2,800.4 ps at SS, hold +4.5 ps at FF
   * - ``m_axis`` ports
     - ``m_axis_tready`` +37.0 ps setup at SS, +4.3 ps hold at FF; outputs +65.2 ps setup at SS, +68.8 ps hold at FF
   * - Outline and pins
     - the base's die (621.216 x 325.62 um) and 319 of 319 pins as the base, 8 new scan pins on the east edge
   * - Lanes, macros
     - 8 lanes of ``lane_b0``, 112 macros
   * - Cells, all levels
     - 393,656 (8 x 45,946 + 26,088), spares apart (8,807, 2.24%)
   * - Utilization
     - spine 37.4% (36.6% without spares), logic channel 59.0%
   * - Channels
     - one logic channel (5.98 um, rows in its lowest 40 um), five plain channels of 5.98 to 6.03 um
   * - Throughput
     - 335.9 sorted bytes per 1,000 cycles a lane (goal 312.5), all eight lanes busy
   * - Power, static IR drop
     - 893.5 mW at the workload; 1.53% (VDD), 1.49% (VSS), limit 2%
   * - Register bus tree against core tree
     - 13.8 ps at the register file (limit 30 ps)
   * - Flat timing across the levels
     - setup +20.0 ps at SS, hold +7.3 ps at FF
   * - Scan
     - 32 chains, 108,759 flops, shifted through every chain
   * - Equivalence
     - sign-off ``equiv`` and ``rtl``, and the equivalence checker, against the RTL at eight lanes
   * - Mutants
     - 100 / 95% (sign-off's draw at the level); the survivor ``lane.sv:199`` is proved by ``make formal``

Release 1.4
-----------

:Layouts and sign-off runs: commit 06671eb (the layouts that commit 6e0e7fb
   builds; the commits between change records and documents alone)
:Records: the commit that adds run 22's record (``runs/022_release_1_4.rst``),
   README and this list
:Run: run 22 (``runs/022_release_1_4.rst``): one whole sign-off run of each
   level with ``--release``, one at a time, in the clean checkout of 06671eb
   that CI's dry run had built (41 of 41 steps passed, own checks and
   ``make formal`` included)
:Delivers: the nine levels of releases 1.0 to 1.3 (lane, base and ECO tops,
   the faster grade, revision B0 and B1, the eight-lane derivative) with the
   mended lane (*Lane design*, section Phases): the same functions, outlines,
   pins and clocks, and the lane's two faults gone

.. list-table:: Release 1.4, GDS of each level
   :header-rows: 1

   * - Level
     - GDS
     - SHA-256
   * - lane
     - build/lane/7_final.gds
     - a9e62df5dab07d23a6a478c5d87f8f5b70ba38bc4212626f2d80143cfedfa44d
   * - plumbago
     - build/plumbago/7_final.gds
     - 51eb677c2588df336f375295baaf1c79e0246baf742b9187e23f7969b09d7e0b
   * - plumbago_eco
     - build/plumbago_eco/7_final.gds
     - f8a402ac91fff50dc4b01d1719039f66f5040ed470d4869974eb3f2fb0b46250
   * - lane_fast
     - build/lane_fast/7_final.gds
     - 354cfc70f3041b464639b6253cb1380a7b316635035cc7b86218cc31c6f37b97
   * - plumbago_fast
     - build/plumbago_fast/7_final.gds
     - b02c1573a0c440749119ce412cefc050b8b8e9b1c1abd92e1e7b136c0248b957
   * - lane_b0
     - build/lane_b0/7_final.gds
     - da7be298ec4f4bbc4b6a2ce29f19a37255d6560c5e50b8cd710e38a694589fee
   * - plumbago_b0
     - build/plumbago_b0/7_final.gds
     - 3f45a4b1c8082152b9ec77f3d7caeb6048609f3e340f18ce676067253db1e082
   * - plumbago_b1
     - build/plumbago_b1/7_final.gds
     - 7c89172a6af0c762b24f0cf909fdb228d6e398fcb96de2340c791b7b42ef6c80
   * - plumbago8
     - build/plumbago8/7_final.gds
     - e9136cc08fe70378cd5174e5b7c91cd4a9a3e2580ef388fc4863ee9b0be9f81f

.. list-table:: Release 1.4, sign-off of each level (run 22)
   :header-rows: 1

   * - Level
     - Clock
     - Setup at SS, func / shift (ps)
     - Hold at FF, func / shift (ps)
     - Placed cells
     - IR drop
     - Power
     - Mutants (all / control)
     - Verdict
   * - lane
     - 952 ps
     - +30.4 / +3,187.3
     - +3.8 / +3.8
     - 45,377
     - 0.84%
     - 110.0 mW
     - 100 / 85%
     - SIGNOFF PASS
   * - plumbago
     - 952 ps
     - +45.5 / +3,031.2
     - +8.5 / +8.5
     - 25,468
     - 1.53%
     - 783.0 mW
     - 93 / 100%
     - SIGNOFF PASS
   * - plumbago_eco
     - 952 ps
     - +25.6 / +3,031.0
     - +8.5 / +8.5
     - 25,468
     - 1.53%
     - 783.0 mW
     - 93 / 100%
     - SIGNOFF PASS
   * - lane_fast
     - 869 ps
     - +23.5 / +3,027.7
     - +6.5 / +6.5
     - 46,045
     - 0.92%
     - 120.4 mW
     - 100 / 85%
     - SIGNOFF PASS
   * - plumbago_fast
     - 869 ps
     - +8.9 / +2,788.4
     - +3.3 / +3.6
     - 26,136
     - 1.67%
     - 857.3 mW
     - 93 / 100%
     - SIGNOFF PASS
   * - lane_b0
     - 952 ps
     - +43.2 / +3,060.5
     - +3.2 / +3.2
     - 46,504
     - 0.84%
     - 110.0 mW
     - 100 / 85%
     - SIGNOFF PASS
   * - plumbago_b0
     - 952 ps
     - +44.7 / +2,834.5
     - +7.7 / +7.7
     - 26,724
     - 1.53%
     - 783.8 mW
     - 93 / 100%
     - SIGNOFF PASS
   * - plumbago_b1
     - 952 ps
     - +45.0 / +2,832.7
     - +7.5 / +7.7
     - 26,724
     - 1.53%
     - 783.8 mW
     - 93 / 100%
     - SIGNOFF PASS
   * - plumbago8
     - 952 ps
     - +40.1 / +3,033.9
     - +4.1 / +4.2
     - 27,380
     - 1.53%
     - 894.3 mW
     - 97 / 100%
     - SIGNOFF PASS

Run 22 took 196 minutes of sign-off runs on the present machine (15
cores, 47 GB), after CI's dry run of the same checkout (36 minutes). The
own checks, proofs and flat timing of the release are those of that dry run
(run 22's record). Release 1.4 changes no target, outline, pin or clock of
releases 1.0 to 1.3; the faster top's and the eight-lane top's ready paths
take the ready ECO of run 21.

Release 1.5
-----------

:Layouts and sign-off runs: commit d0bddc0, and cfd686a for B1's run (the
   layouts that commit cc578f1 builds; the commits between change test cases,
   documents, pictures, the record, the flat timing check and the B1 source
   copy's hash)
:Records: the commit that adds run 23's record (``runs/023_release_1_5.rst``),
   README and this list
:Run: run 23 (``runs/023_release_1_5.rst``): one whole sign-off run of each
   level with ``--release``, one at a time, on the working build of d0bddc0,
   after sign-off's record of the three lanes' figure checks
:Delivers: the nine levels of release 1.4 with the lane of *Lane design*,
   section Phases: the same functions, outlines, pins and clocks, the tops'
   layouts of release 1.4 with the new lanes merged in, and the lane's
   hand-over fault gone

.. list-table:: Release 1.5, GDS of each level
   :header-rows: 1

   * - Level
     - GDS
     - SHA-256
   * - lane
     - build/lane/7_final.gds
     - b196e1f37c45263e674e1cf2e6b3c79af91ba1dc56d6b9ae0157e5894eb3a95b
   * - plumbago
     - build/plumbago/7_final.gds
     - 7bde998feb633cf87b5c8dd328979c3ae7194e848667c025aada5a71ccf06f45
   * - plumbago_eco
     - build/plumbago_eco/7_final.gds
     - 23fcd78e0d6bc1c040f635cb684a8289a281f85b489b5298d1a40db70b1ef835
   * - lane_fast
     - build/lane_fast/7_final.gds
     - e5cb5f7bdbbe06ce7c1437683722a32ef16df48dcc47be9c48d40134d42a1eae
   * - plumbago_fast
     - build/plumbago_fast/7_final.gds
     - b961a2ad0eaebeeb3ad6bb972b586ec5de7af0c90e9ef605d7a69d58a7df1ae9
   * - lane_b0
     - build/lane_b0/7_final.gds
     - f046645e792b9e29229cb1b81105cb7df4cd3ba96458f04342e2aafb43f1aa2a
   * - plumbago_b0
     - build/plumbago_b0/7_final.gds
     - 985c8779e898b536c9a579f022153ce6698ace05bbb235191bd1708963011fcd
   * - plumbago_b1
     - build/plumbago_b1/7_final.gds
     - aa9f16e4377c0f826974626f8a254dc7fbf8245912d0ccaaa6618dd31f4ac4e2
   * - plumbago8
     - build/plumbago8/7_final.gds
     - 21db562a113f20a72adee260b31f469008552fe74ba21ed2eb3a72e5451cf0cd

.. list-table:: Release 1.5, sign-off of each level (run 23)
   :header-rows: 1

   * - Level
     - Clock
     - Setup at SS, func / shift (ps)
     - Hold at FF, func / shift (ps)
     - Placed cells
     - IR drop
     - Power
     - Mutants (all / control)
     - Verdict
   * - lane
     - 952 ps
     - +33.2 / +3,298.4
     - +4.9 / +4.9
     - 45,363
     - 0.84%
     - 110.3 mW
     - 100 / 85%
     - SIGNOFF PASS
   * - plumbago
     - 952 ps
     - +45.5 / +3,031.2
     - +8.5 / +8.5
     - 25,468
     - 1.53%
     - 785.4 mW
     - 93 / 100%
     - SIGNOFF PASS
   * - plumbago_eco
     - 952 ps
     - +25.6 / +3,031.0
     - +8.5 / +8.5
     - 25,468
     - 1.53%
     - 785.5 mW
     - 93 / 100%
     - SIGNOFF PASS
   * - lane_fast
     - 869 ps
     - +33.1 / +3,236.1
     - +6.3 / +6.3
     - 45,387
     - 0.92%
     - 120.2 mW
     - 100 / 85%
     - SIGNOFF PASS
   * - plumbago_fast
     - 869 ps
     - +8.9 / +2,788.4
     - +3.3 / +3.6
     - 26,136
     - 1.67%
     - 856.0 mW
     - 93 / 100%
     - SIGNOFF PASS
   * - lane_b0
     - 952 ps
     - +25.2 / +3,148.9
     - +5.5 / +5.5
     - 46,563
     - 0.84%
     - 110.7 mW
     - 100 / 85%
     - SIGNOFF PASS
   * - plumbago_b0
     - 952 ps
     - +44.7 / +2,834.4
     - +7.7 / +7.7
     - 26,724
     - 1.54%
     - 788.0 mW
     - 93 / 100%
     - SIGNOFF PASS
   * - plumbago_b1
     - 952 ps
     - +45.0 / +2,832.6
     - +7.5 / +7.7
     - 26,724
     - 1.54%
     - 788.0 mW
     - 93 / 100%
     - SIGNOFF PASS
   * - plumbago8
     - 952 ps
     - +40.1 / +3,033.9
     - +4.1 / +4.2
     - 27,380
     - 1.54%
     - 899.2 mW
     - 97 / 100%
     - SIGNOFF PASS

Run 23 took 233 minutes of sign-off runs on the present machine (15
cores, 47 GB), and 28 more for B1's first run, which failed on a stale copy
of the RTL in the working build (run 23's record). Release 1.5 changes no target, outline, pin or clock of the
earlier releases; the tops are laid out against the lanes' timing views of
release 1.4 (*Plumbago-BSD specification*, section Floorplan), and sign-off
times them with the lanes as built.

Pictures
--------

The pictures of the layouts are kept in ``doc/images``. The README shows
``plumbago_small.png``, a smaller copy of ``plumbago_final.png``.

.. list-table:: Pictures of the layouts
   :header-rows: 1

   * - Picture
     - Shows
   * - `plumbago_final.png <images/plumbago_final.png>`__
     - the top level, routed, with seven lanes in two rows around the spine
   * - `plumbago_west.png <images/plumbago_west.png>`__
     - the base revision, west end of the spine
   * - `plumbago_eco_west.png <images/plumbago_eco_west.png>`__
     - the ECO revision, west end of the spine, with the input stream's pins on
       the west edge
   * - `plumbago_eco_final.png <images/plumbago_eco_final.png>`__
     - the whole ECO top
   * - `lane_final.png <images/lane_final.png>`__
     - the lane, routed
   * - `lane_congestion.png <images/lane_congestion.png>`__,
       `plumbago_congestion.png <images/plumbago_congestion.png>`__
     - congestion maps of the lane's and the top's global routes
   * - `plumbago_fast_final.png <images/plumbago_fast_final.png>`__
     - the faster top, routed
   * - `lane_fast_final.png <images/lane_fast_final.png>`__
     - the faster lane
   * - `plumbago_fast_output_before.png <images/plumbago_fast_output_before.png>`__,
       `plumbago_fast_output.png <images/plumbago_fast_output.png>`__
     - the output buffer's corner of the faster top, before and after the
       output pocket
   * - `plumbago_b0_spares.png <images/plumbago_b0_spares.png>`__,
       `lane_b0_spares.png <images/lane_b0_spares.png>`__
     - the spare groups of revision B0 at both levels
   * - `plumbago_b1_final.png <images/plumbago_b1_final.png>`__
     - revision B1, routed (``make build/plumbago_b1/images/7_final.png``,
       scaled to 1,600 px with ImageMagick)
