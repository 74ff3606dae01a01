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

These sums are those of run 11's build, and the working builds of this
machine match them. How long a rebuild takes depends on the machine: run 11
took 53 minutes here, and the same command in a clean checkout of 99ddbe5 was
reported to take 152 minutes, with these three sums, on another machine of
the same kind.
