# Plumbago-BSD

Plumbago-BSD is the block-sort decompressor of an archival storage appliance
controller. It takes compressed streams in bzip2's bitstream layout (sorted blocks
of at most 4,096 symbols) on a 64-bit AXI4-Stream, checks every block CRC and the
combined stream CRC, and returns the bytes on a second 64-bit AXI4-Stream. It is
one hard block in ASAP7 at 1.05 GHz: a top level that finds block markers and
merges results in order, and eight copies of one hardened lane that each decode a
whole block.

![Top level after placement](doc/images/plumbago_place.png)

**Status: not signed off.** See *Closed and open* below.

## Targets and measured results

FIGURES_TABLE

## Closed and open

STATUS_TEXT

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
| `.ci/run` (calls `make ci`) | the test command: model tests, function checks, the flow at full size through routing, floorplan checks, flow gate, equivalence and early sign-off of both levels |
| `make lane-route plumbago-route` | the flow of each level; stages are `synth floorplan pdn place cts route` |
| `make model` | the Murphi protocol model (needs rumur) |
| `make signoff` | every level from a clean checkout to GDS and a whole sign-off run of each |
| `make cases` | regenerates `tests/cases` |

`build/` is where everything is built; keep it a link to a folder outside the
checkout.
