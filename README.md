# Plumbago-BSD

Plumbago-BSD is the block-sort decompressor of an archival storage appliance
controller. It takes compressed streams in bzip2's bitstream layout (sorted
blocks of at most 4,096 symbols) on a 64-bit AXI4-Stream, checks every block
CRC and the combined stream CRC, and returns the bytes on a second 64-bit
AXI4-Stream. It is one hard block in ASAP7 at 1.05 GHz, in which a top level
finds block markers and merges results in order, and seven copies of one
hardened lane each decode a whole block.

![Top level, routed: seven lanes in two rows around the spine](doc/images/plumbago_small.png)

## Targets and measured results

The base revision has the input stream's pins on the north edge, and the ECO
revision moves them to the west edge by a script on the base's routed database.
The faster grade of the base revision runs at 1.15 GHz (869 ps at SS) with the
same function, outline, pins and budgets outside the block, so the chip can take
either grade in one floorplan. Revision B lays the base grade out again with
spare cells (B0, a drop-in for the base) and makes a first register change on
those spares on metal layers alone (B1): five error counters that stop at
0xFFFFFFFF, `IRQ_STATUS` and `IRQ_ENABLE` bit 6, and the revision in `CONFIG`
bits 7:4 ([interface](doc/interface.rst), [plan](doc/plan.rst)).

Release 1.0's figures are from run 11 (clean checkout of 6d17c74), the faster
grade's from run 13 (clean checkout of d4a14bc) and revision B's from run 15
(clean checkout of 38c40c6), each `make signoff SIGNOFF_ARGS=--release`, except
where another run is named. Runs 15 and 16 (clean checkout of 2656bbb) rebuilt
every level and gave each figure of runs 11, 13 and 14 again, to the last
digit. Timing is at SS
(0.63 V, 100 C) with 5% derates, 10% on the SRAMs and 30 ps of setup
uncertainty, and hold at FF. SRAM timing and power are estimates, since the
kit's SRAM views are typical only. Power at the workload (sign-off, TT) is
109.7 mW a lane and 781.4 mW for the top at 1.05 GHz, and 120.4 mW and
857.1 mW at 1.15 GHz.

| Target | Specification | Base revision | ECO revision | Run 11 check | Faster grade, 1.15 GHz (run 13, clean checkout of d4a14bc) | Revision B at 1.05 GHz (runs 15 and 16, clean checkouts of 38c40c6 and 2656bbb) |
|---|---|---|---|---|---| --- |
| Clock | 952 ps at SS | setup +46.6 ps (lane), +38.5 ps (top) | +38.6 ps (top), lane as base | sign-off | 869 ps: setup +30.7 ps (lane), +4.4 ps (top) | B0 setup +30.4 ps (lane), +33.4 ps (top); B1 +33.4 ps (top) |
| Hold | met at every corner | +3.7 ps (lane), +9.3 ps (top), at FF | +9.3 ps at FF | sign-off | +5.9 ps (lane), +5.3 ps (top), at FF | B0 +6.5 ps (lane), +9.1 ps (top), at FF; B1 +6.2 ps (top), +2.3 ps in shift |
| Shift mode (10 ns scan clock) | met at every corner | setup +3,064.9 ps (lane), +3,002.6 ps (top); hold as above | setup +3,002.3 ps, hold +9.3 ps | sign-off | setup +2,935.3 ps (lane), +2,962.3 ps (top); hold as above | B0 setup +2,938.9 ps (lane), +2,988.7 ps (top); hold as above |
| Input stream pins | north above the west lane (base); west edge, same order (ECO) | 75 on the north edge, x = 118.4 to 152.8 um | 75 on the west edge at the spine, y = 153.9 to 171.7 um, base order | floorplan and targets checks | every top pin where the base has it (319 of 319) | every top pin as the base (319 of 319) |
| Input stream budget | 40% (base), 52% (ECO) of the period outside | 380 ps | 495.04 ps | targets check (ECO), SDC | 380 ps | 380 ps |
| ECO instances | at most 2,000 added or moved | | 82 moved, 0 added, 8 sized, 0 removed | sign-off goal, frozen | not part of this grade (open) | B1: 0 added, removed, resized or moved (spares rewired, 195 used) |
| ECO frozen items | lanes, clock tree, other pins, outline | | 0 changes; clock nets' wires and cells equal to the base's | sign-off frozen, floorplan check | not part of this grade (open) | B1: base layers, clock tree, pins, outline, M8 and M9 as B0; clock wires equal; no layer below M1 differs |
| Equivalence | final netlist equal to the frozen RTL | proved at both levels | proved | sign-off equiv and rtl; the equivalence checker in CI on 8477836 | proved at both levels; output buffer proved equal to release 1.0's at its ports | B0 proved at both levels; B1 by sign-off and by the equivalence checker (spare flops named as their registers, run 16's record) |
| Outline goal | top at most 206,000 um2, lane at most 22,600 um2 | 202,280 um2 (621.2 x 325.6 um, 1.91:1), lane 22,133 um2 | same outline | sign-off goals | same die, lane 22,133 um2 | same die, lane 22,133 um2 |
| Throughput | at least 312.5 sorted bytes per 1,000 cycles a lane | 343.1 (2,402 with 7 lanes) | same RTL | sign-off goal | 343.1 a lane, 9.5% more bytes a second | same RTL (B1: same bench figures) |
| Incompressible data | listed result | 208.3 a lane over the 17-block case; 278.3 in steady state (`make phases`, on the frozen RTL) | same RTL | bench | 1,458.1 with 7 lanes over the 17-block case, as release 1.0 | same RTL |
| Lanes | 8 planned, 5 to 8 accepted | 7 (run 1) | 7 | | 7 | 7 |
| Cells, all levels | about 320,000 | 345,952 (7 x 45,745 + 25,737), 8% over | 345,952 | targets check | 350,179 (7 x 46,317 + 25,960) | 347,375 (7 x 45,946 + 25,753), spares apart (7,820) |
| Macros | 112 at eight lanes | 98 (14 a lane) | 98 | targets check | 98 | 98 |
| SLVT share | at most 32% | 3.0% (lane), 3.5% (top) | 3.6% (top) | targets check | 4.0% (lane), 3.0% (top) | 4.1% (lane), 1.6% (top), spares counted |
| Static IR drop | 1% lane, 2% top | 0.84% (lane), 1.52% (top) | 1.52% (top) | sign-off | 0.92% (lane), 1.67% (top) | 0.84% (lane), 1.53% (top) |
| Router violations, overflow | none | 0 and 0 at both levels | 0 and 0 | flow's final stage, sign-off routing | 0 and 0 at both levels | 0 and 0 at all three levels |
| Register bus tree against core tree | within 30 ps at the register file | 9.5 ps | 9.5 ps | targets check | 3.2 ps | 17.7 ps (B0), 17.6 ps (B1) |
| Flat timing across the levels | no negative slack | setup +14.6 ps at SS, hold +1.3 ps at FF | not run: no register or lane changed | flat timing check | setup +8.1 ps at SS, hold +4.4 ps at FF (+0.1 ps at SS) | B0 setup +12.1 ps, hold +7.3 ps; B1 +12.0 ps, +7.3 ps |
| Chase banks' clock | one leaf within 20 ps | 12.2 ps | lane as base | targets check | 11.5 ps | 13.8 ps |
| Scan | full scan, 4 chains a lane, top chains through the lanes | every chain shifted (4 a lane, 28 at the top) | not run: chains unchanged | scan shift check | every chain shifted (4 a lane, 28 at the top) | every chain shifted at all three levels, spare flops in them |
| Coverage | 90% of lines and branches | 97.1 / 96.4% (lane), 97.9 / 97.0% (top) | 97.9 / 97.0% | sign-off | 97.1 / 96.4% (lane), 97.9 / 97.1% (top) | as base (B1 bench: every locked run) |
| Mutants | 85%, and 70% in control | 100 / 85% (lane), 96.7 / 95% (top) | 96.7 / 95% | sign-off | 100 / 85% (lane), 96.7 / 95% (top) | 100 / 85% (lane), 96.7 / 95% (top), B0 |

## Status

Release 1.0 (both revisions at 1.05 GHz) and release 1.1, which adds the faster
grade, are signed off and released ([Releases](doc/releases.rst)). Run 11 at
commit 6d17c74 gave SIGNOFF PASS with the release bars for the lane, the base
top and the ECO top. Run 13 at commit d4a14bc rebuilt all five levels, release
1.0's three to unchanged GDS, and gave SIGNOFF PASS with the release bars at
each. Every own check passed in both runs. The RTL is frozen at commit c971f57.
[Plumbago-BSD status](doc/status.rst) gives both lists below in full.

Release 1.2 adds revision B (spare cells at both levels, B0, and a register
change on metal layers alone, B1). Run 16, `make signoff SIGNOFF_ARGS=--release`
in a clean checkout of commit 2656bbb, rebuilt all eight levels to the GDS
sums of releases 1.0, 1.1 and 1.2 and gave SIGNOFF PASS with the release bars
at all eight in one run (B1: no cell added, removed, resized or moved, no
layer below M1 changed), with every own check and proof passing. Run 15 at
38c40c6 had the same figures, but there sign-off's `mutants` check of
`plumbago_eco` could not start its bench ("Text file busy" on its own script)
and that level passed only in a second run.

Closed:

* documents, reference model and encoder, generated cases
* the whole RTL at full size, seven lanes from one lane layout
* the bench (twelve runs, all passing), coverage and mutants
* the flow of both levels to GDS, lane views, equivalence with the RTL
* the ECO revision, scripted on the base's routed database
* the outline goals at both levels
* the own checks, each failing on its bad input
* hand-off views with their manifest, and the integration notes
* sign-off of every level of both revisions, with `tb/pending` empty
* the faster grade, with its own output buffer and output pocket
* release 1.1, one clean-checkout release run of all five levels
* revision B: spare plan, B0 at both levels, the B1 change on B0's spares with its proof, bench and model, the review of its plan
* release 1.2: one `make signoff` of all eight levels with SIGNOFF PASS at each (run 16), and `make release-check RELEASE=1.2`
* B1's final netlist proved equal to the patched RTL by the equivalence checker, in CI

Open:

* Four mutants are argued equivalent without a proof, because the proofs ran out of memory or time.
* The top mutant at lane.sv:199 is proved by `make formal`, but sign-off counts it, as its own proof does not finish.
* Incompressible data runs at 278.3 bytes per 1,000 cycles a lane, below the estimate, and has no target.
* Sign-off holds the ECO's stream ports to 380 ps, so our targets check holds the ECO's SDC to 495.04 ps.
* Sign-off's frozen check skips clock wires, so our floorplan check compares the ECO's clock nets.
* The ECO sized one cell off the stream's paths, since its setup margin applies to every endpoint.
* "In the same order" suits an engine turned 90 degrees, which the floorplan owner should confirm.
* Scan, four-state and flat timing checks run on the base only, as the ECO changes no register.
* Unit benches list their RTL by hand, and register_clock.tcl relies on the tree's net names.
* `make signoff` of all eight levels took 155 minutes here (run 16), one sign-off at a time, since two side by side run out of memory; CI took 16 minutes at its last landing.
* The flow gate waives the faster top's shift hold at SS, which sign-off reads +9.4 ps.
* The faster top's `m_axis_tready` margins are thin, as its 620 ps budget outside leaves a 10 to 25 ps window.
* The faster top's output registers stay beside the output pocket, and a region would give more margin.
* The faster grade's west-edge ECO is not part of this work.
* The faster top's two surviving mutants are the base top's.
* B1's hold in shift at FF is +2.3 ps at sign-off, made with spare buffers only.
* A W1C write taken in the first two edges of a register bus reset is still carried out, where the interface says such a beat is lost (base RTL, seen by the B1 proof).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers, `lane/`, `top/`, and `fast/`, the faster grade's output buffer |
| `tb/` | the self-checking top-level testbench (locked, as released) and the pending list `tb/pending` |
| `model/` | reference model and encoder (Python), protocol model (Murphi) |
| `tests/` | generated test cases, unit benches of each part, bad inputs of the own checks, the output buffer and lane mutant proofs (`formal/`) |
| `flow/` | constraints by level and mode, and one script a stage of the flow |
| `tools/` | the tool layer: invocations, synthesis script, versions (see `tools/README.rst`) |
| `scripts/` | the project's own checks and the CI driver |
| `signoff/` | sign-off configuration and locked limits |
| `doc/` | specification, interface, lane design, protocol model, review, integration notes |
| `runs/` | run table and run records |

## Building and checking

The project needs the installed tools of its machine: the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, OpenROAD, KLayout,
Verilator, Python 3, and the sign-off command `signoff`, which judges every level.

| Command | What it does |
|---|---|
| `.ci/run`, which runs `make ci` | the test command: model tests, function checks (the faster top's and B1's benches, their coverage and mutants left to `make signoff`), the flow at full size to GDS for all eight levels (B1's script included), floorplan checks, flow gate, the proofs (`make formal`), the own checks of both grades and of revision B and their bad inputs, equivalence of release 1.0's levels and of B0 by the equivalence checker, of B1 by sign-off's `equiv` and `rtl` checks (the faster levels' is left to `make signoff`) and early sign-off of every level |
| `make lane-final plumbago-final` | the flow of each level to GDS; stages are `synth floorplan pdn place cts route final` |
| `make lane_fast-final lane_fast-views plumbago_fast-final` | the faster grade's levels to GDS |
| `make checks-fast` | the own checks of the faster grade |
| `make formal` | the proof that the faster grade's output buffer equals release 1.0's at its ports, and its two bad copies; the proofs that the lane mutants at lane.sv line 199 and pointer_chase.sv line 78 are equal to the RTL; B1's register rules on the patched RTL; each with its bad copy |
| `make release-check RELEASE=1.0` (or 1.1, 1.2) | the GDS files under `build/` against a release's sums |
| `make plumbago_eco-final` | the ECO revision, a script on the base top's routed database |
| `make lane_b0-final lane_b0-views plumbago_b0-final plumbago_b1-final` | revision B: both levels with spares, and B1's change on B0's routed database |
| `make checks-b0`, `make checks-b1` | the own checks of revision B, with B1's GDS against B0's layer by layer |
| `make spare-maps` | maps of the B0 spares from the final DEFs |
| `make checks` | the own checks: scan shift, four-state reset, targets, flat timing, and the ECO's pins and clock nets |
| `make signoff` | all eight levels from a clean checkout to GDS, a whole sign-off run of each, one at a time, the own checks of both grades and revision B, the proofs and the GDS checks of releases 1.0, 1.1 and 1.2 (`SIGNOFF_ARGS=--release` for a release) |
| `make handoff` | the hand-off views of every top revision and lane, with `build/handoff/MANIFEST.csv` |
| `make worst-paths` | the worst endpoints and paths of each level, mode and corner, with the last sign-off run's parasitics |
| `make phases` | the lane's cycles per phase on full blocks, on the RTL |
| `make model` | the Murphi protocol model (needs rumur) |
| `make cases` | regenerates `tests/cases` |

`build/` is where everything is built; keep it a link to a folder outside the
checkout.

## Documents

* [Plumbago-BSD specification](doc/plan.rst)
* [Plumbago-BSD interface](doc/interface.rst)
* [Lane design](doc/lane.rst)
* [Plumbago-BSD protocol model](doc/protocol_model.rst)
* [Plumbago-BSD design review](doc/design_review.rst)
* [Plumbago-BSD integration notes](doc/integration.rst)
* [Releases](doc/releases.rst): GDS sums, deliverables and the layout pictures
* [Plumbago-BSD status](doc/status.rst): the closed and open items in full
* [Runs](runs/README.rst): the run table, CI time and run records
* [Tools](tools/README.rst): versions, and which tool runs each step
