Releases
========

Each release names the commit whose files built its layouts and its sign-off
run, the later commit that holds its records, the run, what it delivers, and
the SHA-256 sum of each level's GDS. ``make release-check RELEASE=N`` compares
the GDS files under ``build/`` with the sums of release N, and fails on any
difference or missing file (``scripts/release_check.py``).

A release is marked here, in a committed file, and not by a repository tag.

Release 1.0
-----------

:Layouts and sign-off run: commit 6d17c74
:Records: commit 99ddbe5 (run record, README and plan after the run). The
   commits between 6d17c74 and 99ddbe5 change only the README and the run
   records.
:Run: run 11 (``runs/011_release.rst``): ``make signoff SIGNOFF_ARGS=--release``
   in a clean checkout, SIGNOFF PASS with the release bars at every level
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
   *Plumbago-BSD interface*, section Revision differences, on B0's spares on
   metal layers alone (M1 to M7 and V1 to V6 differ from B0), with their
   hand-off views (``make handoff``) and the integration notes' section on
   revision B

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
   SS): ``lane_fast`` and ``plumbago_fast``, same die and pins as the base top,
   with their hand-off views (``make handoff``) and the integration notes'
   section on the grade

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
