# Plumbago-BSD

Plumbago-BSD is the block-sort decompressor of an archival storage appliance
controller. It takes compressed streams in bzip2's bitstream layout (sorted
blocks of at most 4,096 symbols) on a 64-bit AXI4-Stream, checks every block
CRC and the combined stream CRC, and returns the bytes on a second 64-bit
AXI4-Stream. It is one hard block in ASAP7 at 1.05 GHz, in which a top level
finds block markers and merges results in order, and seven copies of one
hardened lane each decode a whole block. The ECO revision moves the input
stream's pins from the north to the west edge, the faster grade runs at
1.15 GHz in the same die and pins, and revision B adds spare cells (B0) and a
register change on them on metal layers alone (B1). The eight-lane derivative
`plumbago8` puts an eighth lane into the place that the others leave empty,
in the base's outline and pins.

Releases 1.0 to 1.4 carry faults of the lane that all their levels share,
and release 1.5 replaces them ([Releases](doc/releases.rst)). In releases 1.0
to 1.3 a cancel of a lane's newest block could take the memories of an older
kept block, and after a block whose end code lay in the last word that its
lane held, the next block could be dropped. In releases 1.0 to 1.4 a cancel that reaches a lane in the cycle
after its front end hands its block to the middle hangs that lane, and in
release 1.4 so does a cancel in the cycle of the hand-over. Release 1.5 holds
the lane of [Lane design](doc/lane.rst), section Phases, at all nine levels.
Its tops keep release 1.4's layouts, which are laid out against the lanes'
timing views of release 1.4, and take the new lanes' layouts in their GDS.
Apart from the lane and the derivative's lane-count define, the RTL is that of
commit c971f57.

![Top level, routed: seven lanes in two rows around the spine](doc/images/plumbago_small.png)

## Levels

The figures come from run 23, release 1.5: one whole sign-off run of each
level with the release bars (`--release`), one at a time, on the working
build of commit d0bddc0, whose nine layouts are those that commit cc578f1
builds; B1's passing run followed commit cfd686a, after its first run had
read a stale copy of the RTL in the working build (run 23's record). Setup is
at SS (0.63 V, 100 C, 5% derates, 10% on the SRAMs,
30 ps of setup uncertainty), hold at FF, power at TT on the workload. Shift
mode has a 10 ns scan clock. SRAM timing and power are estimates, since the
kit's SRAM views are typical only.

| Level | Clock | Setup WNS, SS, func / shift | Hold WNS, FF, func / shift | Placed cells | IR drop | Power | Verdict | Run |
|---|---|---|---|---|---|---|---|---|
| `lane` | 952 ps | +33.2 / +3,298.4 ps | +4.9 / +4.9 ps | 45,363 | 0.84% | 110.3 mW | SIGNOFF PASS | 23 |
| `plumbago` | 952 ps | +45.5 / +3,031.2 ps | +8.5 / +8.5 ps | 25,468 | 1.53% | 785.4 mW | SIGNOFF PASS | 23 |
| `plumbago_eco` | 952 ps | +25.6 / +3,031.0 ps | +8.5 / +8.5 ps | 25,468 | 1.53% | 785.5 mW | SIGNOFF PASS | 23 |
| `lane_fast` | 869 ps | +33.1 / +3,236.1 ps | +6.3 / +6.3 ps | 45,387 | 0.92% | 120.2 mW | SIGNOFF PASS | 23 |
| `plumbago_fast` | 869 ps | +8.9 / +2,788.4 ps | +3.3 / +3.6 ps | 26,136 | 1.67% | 856.0 mW | SIGNOFF PASS | 23 |
| `lane_b0` | 952 ps | +25.2 / +3,148.9 ps | +5.5 / +5.5 ps | 46,563 | 0.84% | 110.7 mW | SIGNOFF PASS | 23 |
| `plumbago_b0` | 952 ps | +44.7 / +2,834.4 ps | +7.7 / +7.7 ps | 26,724 | 1.54% | 788.0 mW | SIGNOFF PASS | 23 |
| `plumbago_b1` | 952 ps | +45.0 / +2,832.6 ps | +7.5 / +7.7 ps | 26,724 | 1.54% | 788.0 mW | SIGNOFF PASS | 23 |
| `plumbago8` | 952 ps | +40.1 / +3,033.9 ps | +4.1 / +4.2 ps | 27,380 | 1.54% | 899.2 mW | SIGNOFF PASS | 23 |

Placed cells are sign-off's count at the level, without its lanes for a top.
[Releases](doc/releases.rst) gives every release's targets, figures, checks
and GDS sums; the GDS of releases 1.0 to 1.4 are of the lanes before their
mends.

## Targets not met, and open items

* Releases 1.0 to 1.4 carry the lane faults above; release 1.5 replaces them.
* Every top is laid out against the lanes' timing views of release 1.4
  ([specification](doc/plan.rst), section Floorplan), and keeps release
  1.4's layout; sign-off and our flat timing time it with the lanes as
  built. The faster lane's clock reaches its registers 7.4 ps later on
  average at SS than release 1.4's, so a further change of a lane's port
  timing would call for new views and new top layouts.
* The ready's hold at the two fast-reading tops rests on ECO margins of 6 ps
  (`plumbago_fast`) and 10 ps (`plumbago8`) against sign-off's extraction,
  which reads these paths 2 to 7 ps below the flow's: sign-off gives +3.3 and
  +4.1 ps at FF (run 23).
* Cells at all levels: 345,952 in release 1.0, 8% over the estimate of about
  320,000; the eight-lane derivative has 391,056 (`make checks-8` on the build of run 23) and 112 macros.
* Incompressible data: 278.3 bytes per 1,000 cycles a lane at seven lanes and
  248.6 at eight (run 19), below the estimate; it has no target.
* Five mutants survive sign-off's draw (three in the lane, two at the top),
  each argued equivalent without a proof ([status](doc/status.rst)).
* The hand-over streams of the `errors` case reach their two cycles only with
  the present cycle timing of the lane, the spine and the resolver; the bench
  does not check that they still do.
* The ECO level's global route leaves three edges over their adjusted
  capacity, each with free tracks; the flow gate lists it with its reason.
* The ECO's stream budget and clock wires rest on our own checks, and the
  floorplan owner should confirm its pin order.
* Faster grade: `m_axis_tready` margins of a few ps (sign-off +8.9 ps setup
  at SS and +3.3 ps hold at FF in run 23; our flat timing +5.6 and +4.7 ps on
  the same build), and no west-edge ECO.
* `plumbago8`'s output buffer fence is about 72% full.
* A W1C write taken in the first two edges of a register bus reset is
  carried out: an erratum of every revision
  ([interface](doc/interface.rst), section Resets).
* A whole sign-off run takes 21 to 31 minutes a level, one at a time for
  memory (run 23), so nine levels take about three and a half hours.
* CI's whole dry run of commit 3c0ed24 (`.ci/run` in a clean clone, empty
  HOME) passed 41 of 41 steps in 44 minutes, and the nine GDS files that it
  built equal release 1.5's (`make release-check RELEASE=1.5`: 9 of 9).

[Plumbago-BSD status](doc/status.rst) gives the closed and open items in full.

## Building and signing off

The project needs the tools of its machine: `signoff`, the sign-off command
that judges every level; the synthesis tool, router, simulator and
equivalence checker that `tools/` calls ([Tools](tools/README.rst)); OpenROAD,
KLayout, Verilator and Python 3; SymbiYosys and Yosys for `make formal`, rumur
for `make model` and ImageMagick for `make spare-maps`. Keep `build/` a link
to a folder outside the checkout.

| Command | What it does |
|---|---|
| `make ci` (run by `.ci/run`) | CI on every landing: model tests, benches, all nine flows to GDS (the levels of `flow/levels`), floorplan checks, flow gate, `make formal`, own checks with their bad inputs, equivalence by the checker (B1 by sign-off too), early sign-off; the faster levels' coverage, mutants and equivalence, and B1's and `plumbago8`'s coverage and mutants, are left to `make signoff` |
| `make signoff` | all nine levels from a clean checkout to GDS, a whole sign-off run of each, one at a time, the own checks and the proofs; `SIGNOFF_ARGS=--release` for a release, `--record` to write `runs/signoff.csv` |
| `make LEVEL-final` | one level to GDS; `LEVEL-STAGE` stops at a stage (`synth floorplan pdn place cts route final`); `lane-views`, `lane_fast-views`, `lane_b0-views` give a lane's views |
| `make checks`, `checks-fast`, `checks-b0`, `checks-b1`, `checks-8` | own checks: scan shift, four-state reset, targets, flat timing, the ECO's pins and clock nets, B1's GDS against B0's, the derivative's logic channel |
| `make formal` | proofs: the faster grade's output buffer equals release 1.0's at its ports; the lane mutant at `pointer_chase.sv:78` equals the RTL; B1's register rules on the patched RTL; each with a bad copy that must fail |
| `make release-check RELEASE=1.5` | the GDS under `build/` against a release's sums; release 1.5 matches a build of commit d0bddc0 and later, release 1.4 a build of commits 06671eb to 8b77fea, releases 1.0 to 1.3 a build of commit 56d85c1 |
| `make handoff` | hand-off views of every level, with `build/handoff/MANIFEST.csv` |
| `make worst-paths`, `phases`, `spare-maps`, `model`, `cases` | worst paths of each level, mode and corner, with the lane views that the level was laid out around (last sign-off's parasitics); the lane's cycles per phase on the RTL (`DESIGN=designs/plumbago8.json` for eight lanes); maps of B0's spares from the final DEFs; the Murphi protocol model; regenerates `tests/cases` |

Scripts that the present layouts and proofs no longer run stay in the tree,
outside make and CI: `tests/formal/lane_equiv.sh`, which proved the bank owner
mutant at `lane.sv:199` equal to the lane of releases 1.0 to 1.3, runs as
`make formal-lane` at commit 56d85c1, and `flow/lane_fast/routed_1_4.tcl`,
release 1.4's routed ECO of the faster lane, runs as `flow/lane_fast/routed.tcl`
in `make lane_fast-final` at commit 8b77fea.

Folders: `rtl/` (`common/` wrappers, `lane/`, `top/`, and `fast/`, the
faster output buffer); `tb/`, the locked top bench and `tb/pending`; `model/`,
reference model, encoder and Murphi model; `tests/`, cases, unit benches, bad
inputs and proofs (`formal/`); `flow/`, constraints and a script a stage;
`tools/`, the tool layer; `scripts/`, own checks and CI; `signoff/`,
configuration and locked limits; `doc/`; `runs/`.

## Documents

* [Plumbago-BSD specification](doc/plan.rst)
* [Plumbago-BSD interface](doc/interface.rst)
* [Lane design](doc/lane.rst)
* [Plumbago-BSD protocol model](doc/protocol_model.rst)
* [Plumbago-BSD design review](doc/design_review.rst)
* [Plumbago-BSD integration notes](doc/integration.rst)
* [Releases](doc/releases.rst): per-release targets, GDS sums, deliverables, pictures
* [Plumbago-BSD status](doc/status.rst): closed and open items, run times
* [Runs](runs/README.rst): the run table and run records
* [Tools](tools/README.rst): versions, and which tool runs each step
