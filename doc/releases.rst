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
:Records: commit 99ddbe5 (run record, README and plan after the run)
:Run: run 11 (``runs/011_release.rst``): ``make signoff SIGNOFF_ARGS=--release``
   in a clean checkout, SIGNOFF PASS with the release bars at every level
:Delivers: the lane, the base top (input stream on the north edge) and the ECO
   top (input stream on the west edge) at 1.05 GHz (952 ps at SS), with their
   hand-off views (``make handoff``) and the integration notes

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
the machine: run 11 took 53 minutes on the machine it ran on, and the same command in a clean checkout of 99ddbe5 was
reported to take 152 minutes, with these three sums, on another machine of
the same kind.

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
commit e10b29c. Run 13 took 239 minutes on a machine of 15 cores and 47 GB
(42 to 47 minutes for each level's whole sign-off run).
