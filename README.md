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

After release 1.3 the lane was mended for two faults that all nine levels
shared: a cancel of a lane's newest block could take the memories of an older
kept block, and a block whose end code lay in the last word that its lane held
looked as if it ran past the next marker, so that block was dropped. The
bench now has a stream for each case, and every level was laid out again
around the mended lane (run 19). Release 1.4 (run 22) holds the mended lane
at all nine levels. Apart from the mend and the derivative's lane-count
define, the RTL is that of commit c971f57.

![Top level, routed: seven lanes in two rows around the spine](doc/images/plumbago_small.png)

## Levels

The figures come from run 22, release 1.4: one whole sign-off run of each
level with the release bars (`--release`), one at a time, in a clean
checkout of commit 06671eb, whose nine layouts are those that commit 6e0e7fb
builds. They equal those of the recording runs 20 and 21 on the same
layouts. Setup is at SS (0.63 V, 100 C, 5% derates, 10% on the SRAMs,
30 ps of setup uncertainty), hold at FF, power at TT on the workload. Shift
mode has a 10 ns scan clock. SRAM timing and power are estimates, since the
kit's SRAM views are typical only.

| Level | Clock | Setup WNS, SS, func / shift | Hold WNS, FF, func / shift | Placed cells | IR drop | Power | Verdict | Run |
|---|---|---|---|---|---|---|---|---|
| `lane` | 952 ps | +30.4 / +3,187.3 ps | +3.8 / +3.8 ps | 45,377 | 0.84% | 110.0 mW | SIGNOFF PASS | 22 |
| `plumbago` | 952 ps | +45.5 / +3,031.2 ps | +8.5 / +8.5 ps | 25,468 | 1.53% | 783.0 mW | SIGNOFF PASS | 22 |
| `plumbago_eco` | 952 ps | +25.6 / +3,031.0 ps | +8.5 / +8.5 ps | 25,468 | 1.53% | 783.0 mW | SIGNOFF PASS | 22 |
| `lane_fast` | 869 ps | +23.5 / +3,027.7 ps | +6.5 / +6.5 ps | 46,045 | 0.92% | 120.4 mW | SIGNOFF PASS | 22 |
| `plumbago_fast` | 869 ps | +8.9 / +2,788.4 ps | +3.3 / +3.6 ps | 26,136 | 1.67% | 857.3 mW | SIGNOFF PASS | 22 |
| `lane_b0` | 952 ps | +43.2 / +3,060.5 ps | +3.2 / +3.2 ps | 46,504 | 0.84% | 110.0 mW | SIGNOFF PASS | 22 |
| `plumbago_b0` | 952 ps | +44.7 / +2,834.5 ps | +7.7 / +7.7 ps | 26,724 | 1.53% | 783.8 mW | SIGNOFF PASS | 22 |
| `plumbago_b1` | 952 ps | +45.0 / +2,832.7 ps | +7.5 / +7.7 ps | 26,724 | 1.53% | 783.8 mW | SIGNOFF PASS | 22 |
| `plumbago8` | 952 ps | +40.1 / +3,033.9 ps | +4.1 / +4.2 ps | 27,380 | 1.53% | 894.3 mW | SIGNOFF PASS | 22 |

Placed cells are sign-off's count at the level, without its lanes for a top.
[Releases](doc/releases.rst) gives every release's targets, figures, checks
and GDS sums; the GDS of releases 1.0 to 1.3 are of the lane before the
mend.

## Targets not met, and open items

* Releases 1.0 to 1.3 carry the lane's two faults; release 1.4 replaces them.
* The ready's hold at the two fast-reading tops rests on ECO margins of 6 ps
  (`plumbago_fast`) and 10 ps (`plumbago8`) against sign-off's extraction,
  which reads these paths 2 to 7 ps below the flow's (run 21).
* Cells at all levels: 345,952 in release 1.0, 8% over the estimate of about
  320,000; the eight-lane derivative has 390,752 (CI's dry run of 06671eb) and 112
  macros.
* Incompressible data: 278.3 bytes per 1,000 cycles a lane at seven lanes and
  248.6 at eight (run 19), below the estimate; it has no target.
* Five mutants survive sign-off's draw (three in the lane, two at the top),
  each argued equivalent without a proof ([status](doc/status.rst)).
* The ECO level's global route leaves three edges over their adjusted
  capacity, each with free tracks; the flow gate lists it with its reason.
* The ECO's stream budget and clock wires rest on our own checks, and the
  floorplan owner should confirm its pin order.
* Faster grade: `m_axis_tready` margins of a few ps (sign-off +8.9 ps setup
  at SS and +3.3 ps hold at FF; our flat timing +7.3 and +4.2 ps in CI's
  dry run of commit 06671eb), and no west-edge ECO.
* `plumbago8`'s output buffer fence is about 72% full.
* A W1C write taken in the first two edges of a register bus reset is
  carried out: an erratum of every revision
  ([interface](doc/interface.rst), section Resets).
* A whole sign-off run takes 20 to 32 minutes a level, one at a time for
  memory (runs 20 and 21), so nine levels take about four hours.
* CI's whole dry run of commit 06671eb (`.ci/run` in a clean clone, empty
  HOME) passed 41 of 41 steps in 36 minutes, and the nine GDS files that it
  built equal those of the working build that runs 20 and 21 signed off.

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
| `make formal` | proofs: the faster grade's output buffer equals release 1.0's at its ports; the lane mutant at `pointer_chase.sv:78` equals the RTL; B1's register rules on the patched RTL; each with a bad copy that must fail. `tests/formal/lane_equiv.sh`, which proved the old bank owner mutant (`lane.sv:199`) equal to the lane before the mend, is outside make and CI; it runs as `make formal-lane` at commit 56d85c1 |
| `make release-check RELEASE=1.3` | the GDS under `build/` against a release's sums; release 1.4 matches a build of commit 06671eb and later, releases 1.0 to 1.3 only a build of commit 56d85c1, the last before the lane's mend, where `make formal` also runs the proof of the old bank owner mutant |
| `make handoff` | hand-off views of every level, with `build/handoff/MANIFEST.csv` |
| `make worst-paths`, `phases`, `spare-maps`, `model`, `cases` | worst paths of each level, mode and corner, with the lane views that the level was laid out around (last sign-off's parasitics); the lane's cycles per phase on the RTL (`DESIGN=designs/plumbago8.json` for eight lanes); maps of B0's spares from the final DEFs; the Murphi protocol model; regenerates `tests/cases` |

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
