# Plumbago-BSD

Plumbago-BSD is the block-sort decompressor of an archival storage appliance
controller. It takes compressed streams in bzip2's bitstream layout (sorted blocks
of at most 4,096 symbols) on a 64-bit AXI4-Stream, checks every block CRC and the
combined stream CRC, and returns the bytes on a second 64-bit AXI4-Stream. It is
one hard block in ASAP7 at 1.05 GHz: a top level that finds block markers and
merges results in order, and seven copies of one hardened lane that each decode a
whole block.

![Top level, routed: seven lanes in two rows around the spine](doc/images/plumbago_final.png)

**Status: not signed off.** See *Closed and open* below.

## Targets and measured results

Figures come from commit c971f57 unless a row says otherwise: the flow's final
stage (`make lane-final plumbago-final`, reports in `build/<level>/reports/`), the
bench as the sign-off command runs it, and the lane's whole sign-off run of
commit c8e7362 (before input buffers were added, so its cell count is 617 higher).
Timing is at SS with 5% derates, 10% on the SRAMs and 30 ps of uncertainty. SRAM
timing and power rest on the kit's typical-only fakeram views, so they are
estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 952 ps at SS, 0.63 V, 100 C | setup slack +32.8 ps (lane), +6.4 ps (top) | final stage |
| Hold | met at every corner | +7.8 ps (lane), +7.6 ps (top) at FF; lane sign-off +2.1 ps at FF | final stage; lane sign-off |
| Throughput | at least 312.5 sorted bytes per 1,000 cycles a lane | 343.1 (2,402 with 7 lanes) | bench `test=workload` |
| Incompressible data | listed result | 208.3 a lane (1,458.1 with 7 lanes) | bench `test=incompressible` |
| Lanes | 8 planned, 5 to 8 accepted | 7 | runs/001 |
| Cells, all levels | about 320,000 | 384,173 (7 x 51,091 + 26,536), taps and fill aside; 330,500 at placement | final DEFs |
| Macros | 112 at eight lanes | 98 (14 a lane) | final DEFs |
| SLVT share | at most 32% | 3.4% (lane), 3.3% (top) | final DEFs |
| Static IR drop | 3% a rail (1% lane, 2% top) | 0.84% (lane) | lane sign-off |
| Outline | about 2:1, lanes in two rows, channels at most 12 um | die 621.2 x 325.6 um (1.91:1), lane 148.8 x 148.8 um, channels 6 um | check_floorplan |
| Lane utilization | 62% at start | 62% at start, 66.7% final | floorplan, lane sign-off |
| Router violations, overflow | none | 0 and 0 at both levels | final stage |
| Register bus tree against core tree | within 30 ps at the register file | 3.6 ps | final stage |
| Flat timing across the levels | no negative slack | hold met at SS and FF; setup -17.1 ps at SS on m_axis_tready (port budget counted over all levels' registers), +6.4 ps in the top alone | check-flat-timing |
| Chase banks' clock | one leaf within 20 ps | 9.4 ps spread over the nine banks | measure_targets (final lane) |
| Coverage | 90% of lines and branches | 97.1% and 96.4% | lane sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30 and 16 of 20 (lane) | lane sign-off |
| Equivalence | final netlist equal to RTL | proved at both levels | CI (`make lane-equivalence plumbago-equivalence`) |

## Closed and open

The RTL is frozen at commit c971f57: later RTL changes need a reason from a
report, a review finding or a failing test.

Closed:

* the specification, interface, lane design, protocol model and review table
  (`doc/`), the reference model and encoder, and generated cases;
* the whole RTL at full size, seven lanes (one lane layout placed seven times);
* the self-checking bench (eleven runs, all passing), coverage and mutants;
* the flow of both levels from synthesis to GDS with no router violation and
  no negative slack at SS or FF in either mode, lane views per corner, and
  equivalence of each final netlist with its RTL;
* the own checks: floorplan, flow gate, scan shift through every chain,
  four-state reset, flat timing, and targets.

Open (each in `signoff/pending` with its figure):

* The design is not signed off. The top's whole sign-off run (runs/007) passed
  22 checks, including slack, gatesim, mutants, equivalence, routing and IR
  drop, and failed electrical (six register bus outputs without a buffer), LVS
  and structure. LVS failed because the GDS merge read the lane's abstract by a
  relative path and placed the mirrored lanes 148.77 um low; with absolute paths
  LVS and the DRC deck pass (commit 5765e38). The structure items are allowed since, with
  the interface's reason. The lane's last whole run was
  on the layout before input buffers were added.
* The placed cell count is 384,173, 20% above the planned 320,000, because
  hold repair added about 7,700 buffers a lane, mostly on the SRAM inputs at
  the fast corner (the plan carried 2,500).
* Tables for six full 258-symbol alphabets take about 2,040 cycles against a
  budget of 1,600 (text-like blocks are within theirs).
* Flat timing across the levels misses setup by 17.1 ps at SS on
  ``m_axis_tready``, whose budget the flat run counts over every level's
  registers; the top alone meets it with 6.4 ps.
* One top-level mutant in the selector decoding survives except when a lane is
  starved at the right cycle.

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
| `.ci/run`, which runs `make ci` | the test command: model tests, function checks, the flow at full size through routing, floorplan checks, flow gate, equivalence and early sign-off of both levels |
| `make lane-route plumbago-route` | the flow of each level; stages are `synth floorplan pdn place cts route` |
| `make model` | the Murphi protocol model (needs rumur) |
| `make signoff` | every level from a clean checkout to GDS and a whole sign-off run of each |
| `make cases` | regenerates `tests/cases` |

`build/` is where everything is built; keep it a link to a folder outside the
checkout.
