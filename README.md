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
in the base's outline and pins. The RTL is frozen at commit c971f57, with one
later edit that takes the lane count from a define.

![Top level, routed: seven lanes in two rows around the spine](doc/images/plumbago_small.png)

## Levels

The figures come from run 18, `make signoff SIGNOFF_ARGS=--release` in a clean
checkout of commit ee64de6, which rebuilt all nine levels, the eight released
ones to the GDS sums of releases 1.0, 1.1 and 1.2, gave SIGNOFF PASS with the
release bars at each, and repeated every figure of runs 16 and 17 to the last
digit. Release 1.3 adds `plumbago8`. Setup is at SS
(0.63 V, 100 C, 5% derates, 10% on the SRAMs, 30 ps of setup uncertainty),
hold at FF, power at TT on the workload. Shift mode has a 10 ns scan clock.
SRAM timing and power are estimates, since the kit's SRAM views are typical
only.

| Level | Clock | Setup WNS, SS, func / shift | Hold WNS, FF, func / shift | Cells | Utilization | IR drop | Power | Verdict | Run |
|---|---|---|---|---|---|---|---|---|---|
| `lane` | 952 ps | +46.6 / +3,064.9 ps | +3.7 / +3.7 ps | 45,745 | — | 0.84% | 109.7 mW | SIGNOFF PASS | 18 |
| `plumbago` | 952 ps | +38.5 / +3,002.6 ps | +9.3 / +9.3 ps | 25,737 | — | 1.52% | 781.4 mW | SIGNOFF PASS | 18 |
| `plumbago_eco` | 952 ps | +38.6 / +3,002.3 ps | +9.3 / +9.3 ps | 25,737 | — | 1.52% | 781.4 mW | SIGNOFF PASS | 18 |
| `lane_fast` | 869 ps | +30.7 / +2,935.3 ps | +5.9 / +5.9 ps | 46,317 | — | 0.92% | 120.4 mW | SIGNOFF PASS | 18 |
| `plumbago_fast` | 869 ps | +4.4 / +2,962.3 ps | +5.5 / +5.3 ps | 25,960 | — | 1.67% | 857.1 mW | SIGNOFF PASS | 18 |
| `lane_b0` | 952 ps | +30.4 / +2,938.9 ps | +6.5 / +6.5 ps | 45,946 + 987 spares | 64.6% | 0.84% | 110.0 mW | SIGNOFF PASS | 18 |
| `plumbago_b0` | 952 ps | +33.4 / +2,988.7 ps | +9.1 / +9.1 ps | 25,753 + 911 spares | 35.9% (spine, run 14) | 1.53% | 782.9 mW | SIGNOFF PASS | 18 |
| `plumbago_b1` | 952 ps | +33.4 / +2,987.9 ps | +6.2 / +2.3 ps | B0's, 195 spares used | — | 1.53% | 782.9 mW | SIGNOFF PASS | 18 |
| `plumbago8` | 952 ps | +28.8 / +2,800.4 ps | +4.3 / +4.5 ps | 26,088 + 911 spares | 37.4% (spine), 59.0% (logic channel) | 1.53% | 893.5 mW | SIGNOFF PASS | 18 |

A top's cells are its own, without its lanes; the ECO has the base's, 82
moved and 8 sized. Utilization counts the spares (64.1% and 35.1% without),
and the records give it for revision B0 and the derivative alone. [Releases](doc/releases.rst) gives every target
of each release with its figure and check.

## Targets not met, and open items

* Cells at all levels: 345,952, 8% over the estimate of about 320,000;
  347,375 and 7,820 spares in revision B; 350,179 in the faster grade.
* Lanes: 7 in the released levels (98 macros). The eight-lane derivative
  has 8 and 112 macros, with 393,656 cells, 23% over the estimate.
* Incompressible data: 278.3 bytes per 1,000 cycles a lane, below the
  estimate; it has no target.
* Four mutants are argued equivalent without a proof. A fifth,
  `lane.sv:199`, is proved by `make formal` but counted by sign-off.
* The ECO's stream budget and clock wires rest on our own checks, and the
  floorplan owner should confirm its pin order.
* Faster grade: thin `m_axis_tready` margins, one waived flow gate item, and
  no west-edge ECO.
* B1's hold in shift at FF is +2.3 ps.
* `plumbago8`'s worst hold is +4.3 ps at FF, at `m_axis_tready`, and its
  output buffer's fence is about 72% full.
* A W1C write taken in the first two edges of a register bus reset is
  carried out: an erratum of every revision
  ([interface](doc/interface.rst), section Resets).
* `make signoff` takes 244 minutes for nine levels, one sign-off at a time for memory.
* CI with the derivative's steps has had no whole dry run: the one of this
  landing ran beside run 18 and was killed for memory. Its new steps passed
  one by one on the working build (run 18's record).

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
| `make ci` (run by `.ci/run`) | CI on every landing: model tests, benches, all nine flows to GDS, floorplan checks, flow gate, `make formal`, own checks with their bad inputs, equivalence by the checker (B1 by sign-off too), early sign-off; the faster levels' coverage, mutants and equivalence, and B1's and `plumbago8`'s coverage and mutants, are left to `make signoff` |
| `make signoff` | all nine levels from a clean checkout to GDS, a whole sign-off run of each, one at a time, the own checks, the proofs and the GDS checks of releases 1.0, 1.1 and 1.2; `SIGNOFF_ARGS=--release` for a release |
| `make LEVEL-final` | one level to GDS; `LEVEL-STAGE` stops at a stage (`synth floorplan pdn place cts route final`); `lane-views`, `lane_fast-views`, `lane_b0-views` give a lane's views |
| `make checks`, `checks-fast`, `checks-b0`, `checks-b1`, `checks-8` | own checks: scan shift, four-state reset, targets, flat timing, the ECO's pins and clock nets, B1's GDS against B0's, the derivative's logic channel |
| `make formal` | proofs: the faster grade's output buffer equals release 1.0's at its ports; the lane mutants at `lane.sv:199` and `pointer_chase.sv:78` equal the RTL; B1's register rules on the patched RTL; each with a bad copy that must fail |
| `make release-check RELEASE=1.2` | the GDS under `build/` against a release's sums (1.0, 1.1, 1.2) |
| `make handoff` | hand-off views of every level, with `build/handoff/MANIFEST.csv` |
| `make worst-paths`, `phases`, `spare-maps`, `model`, `cases` | worst paths of each level, mode and corner (last sign-off's parasitics); the lane's cycles per phase on the RTL; maps of B0's spares from the final DEFs; the Murphi protocol model; regenerates `tests/cases` |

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
