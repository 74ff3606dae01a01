# Plumbago-BSD

Plumbago-BSD is the block-sort decompressor of an archival storage appliance
controller. It takes compressed streams in bzip2's bitstream layout (sorted blocks
of at most 4,096 symbols) on a 64-bit AXI4-Stream, checks every block CRC and the
combined stream CRC, and returns the bytes on a second 64-bit AXI4-Stream. It is
one hard block in ASAP7 at 1.05 GHz: a top level that finds block markers and
merges results in order, and seven copies of one hardened lane that each decode a
whole block.

![Top level, routed: seven lanes in two rows around the spine](doc/images/plumbago_final.png)

**Status: the base revision is signed off.** `make signoff` from a clean
checkout of commit 870b371 rebuilt both levels to GDS and gave SIGNOFF PASS for
the lane and the top, and every own check passed (runs/009). The ECO revision
is not started. See *Closed and open* below.

## Targets and measured results

Figures come from commit 6528047, whose layouts are those of commit 78b3ca2
(RTL unchanged since c971f57, the lane's layout unchanged since 91f8ec7): the flow's final stage (`make lane-final
plumbago-final`, reports in `build/<level>/reports/`), the project's own checks
(`make checks`), and the whole sign-off runs recorded in runs/009. Timing is at
SS with 5% derates, 10% on the SRAMs and 30 ps of uncertainty. SRAM timing and
power rest on the kit's typical-only fakeram views, so they are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 952 ps at SS, 0.63 V, 100 C | setup slack +46.6 ps (lane), +38.5 ps (top) | sign-off |
| Hold | met at every corner | +3.7 ps (lane), +9.3 ps (top), both at FF | sign-off |
| Throughput | at least 312.5 sorted bytes per 1,000 cycles a lane | 343.1 (2,402 with 7 lanes) | sign-off goal, bench `test=workload` |
| Incompressible data | listed result | 208.3 a lane (1,458.1 with 7 lanes) | bench `test=incompressible` |
| Lanes | 8 planned, 5 to 8 accepted | 7 | runs/001 |
| Cells, all levels | about 320,000 | 345,952 (7 x 45,745 + 25,737), taps and fill aside, 8% over | targets check |
| Macros | 112 at eight lanes | 98 (14 a lane) | targets check |
| SLVT share | at most 32% | 3.0% (lane), 3.5% (top) | targets check |
| Static IR drop | 3% a rail (1% lane, 2% top) | 0.84% (lane), 1.52% (top, with each lane's 110 mW) | sign-off |
| Outline | about 2:1, lanes in two rows, channels at most 12 um | die 621.2 x 325.6 um (1.91:1), lane 148.8 x 148.8 um, channels 6 um | floorplan and targets checks |
| Pin edges | input north, output south, register bus, interrupt and scan east | all 319 top pins on their edges; output stream under the channel beside the empty lane place | floorplan and targets checks |
| Lane utilization | 62% at start | 62% at start, 64.5% final | floorplan, sign-off |
| Router violations, overflow | none | 0 and 0 at both levels | final stage, sign-off |
| Register bus tree against core tree | within 30 ps at the register file | 9.5 ps | targets check |
| Flat timing across the levels | no negative slack | setup +14.6 ps at SS, hold +1.3 ps at FF (functional); shift hold +1.3 ps at FF | flat timing check |
| Chase banks' clock | one leaf within 20 ps | 12.3 ps spread over the nine banks | targets check |
| Scan | full scan, 4 chains a lane, top chains through the lanes | 4 chains of about 3,180 flops a lane, 28 top chains, every chain shifted | scan shift check |
| Coverage | 90% of lines and branches | 97.1% and 96.4% (lane), 97.9% and 97.0% (top) | sign-off |
| Mutants | 85% and 70% in control | 100% and 80% (lane), 96.7% and 90% (top) | sign-off |
| Equivalence | final netlist equal to RTL | proved at both levels | sign-off, CI |

## Closed and open

The RTL is frozen at commit c971f57: later RTL changes need a reason from a
report, a review finding or a failing test. There have been none since.

Closed:

* the specification, interface, lane design, protocol model and review table
  (`doc/`), the reference model and encoder, and generated cases;
* the whole RTL at full size, seven lanes (one lane layout placed seven times);
* the self-checking bench (eleven runs, all passing), coverage and mutants;
* the flow of both levels from synthesis to GDS with no router violation and
  no negative slack at SS or FF in either mode, lane views per corner, and
  equivalence of each final netlist with its RTL;
* the own checks: floorplan, flow gate, scan shift through every chain,
  four-state reset, flat timing and targets, each also failing on its bad
  input (`make check-bad-inputs`);
* sign-off: SIGNOFF PASS of the lane (28 checks) and of the top (29 checks,
  its levels check reading the lane's verdict on the same GDS), with
  `signoff/pending` empty and the figures in `runs/signoff.csv`.

Open:

* Tables for six full 258-symbol alphabets take about 2,040 cycles against the
  plan's 1,600. At one code length a cycle the 1,548 lengths alone leave 52
  cycles for the header, selectors and the last table's enumeration, so the
  plan's figure cannot hold without a faster parser. Text-like blocks are
  within their budget, and the cost shows in the incompressible result.
* Three mutants survive at the top. The selector MTF-order mutant
  (block_header.sv:253) is caught only when a lane starves at the right cycle.
  The column mutant at input_path.sv:392 reads a lane's start offset from the
  neighbouring spine stage. For a lane in an odd column that copy is one cycle
  newer, and the two differ only in the cycle before the lane's start mark
  arrives, when the lane does not read the offset, so by our reading no test
  can tell them apart unless the dispatcher sent one lane two start marks in
  consecutive cycles, which it does not (reasoned, not proved). The ``cancel_back`` mutant
  (lane.sv:199) is taken to be equivalent. None was proved equivalent, since the
  proof ran out of memory.
* The ECO revision (input stream on the west edge) is not started.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers, `lane/`, `top/` |
| `tb/` | the self-checking top-level testbench |
| `model/` | reference model and encoder (Python), protocol model (Murphi) |
| `tests/` | generated test cases, unit benches of each part, bad inputs of the own checks |
| `flow/` | constraints by level and mode, and one script a stage of the flow |
| `tools/` | the tool layer: invocations, synthesis script, versions (see `tools/README.rst`) |
| `scripts/` | the project's own checks and the CI driver |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, lane design, protocol model, review, integration notes |
| `runs/` | run table and run records |

## Building and checking

The project needs the installed tools of its machine: the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, OpenROAD, KLayout,
Verilator, Python 3, and the sign-off command `signoff`, which judges every level.

| Command | What it does |
|---|---|
| `.ci/run`, which runs `make ci` | the test command: model tests, function checks, the flow at full size through routing, floorplan checks, flow gate, the own checks, equivalence and early sign-off of both levels |
| `make lane-final plumbago-final` | the flow of each level to GDS; stages are `synth floorplan pdn place cts route final` |
| `make checks` | the own checks: scan shift, four-state reset, targets and flat timing |
| `make model` | the Murphi protocol model (needs rumur) |
| `make signoff` | every level from a clean checkout to GDS and a whole sign-off run of each |
| `make cases` | regenerates `tests/cases` |

`build/` is where everything is built; keep it a link to a folder outside the
checkout.
