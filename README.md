# Plumbago-BSD

Plumbago-BSD is the block-sort decompressor of an archival storage appliance
controller. It takes compressed streams in bzip2's bitstream layout (sorted blocks
of at most 4,096 symbols) on a 64-bit AXI4-Stream, checks every block CRC and the
combined stream CRC, and returns the bytes on a second 64-bit AXI4-Stream. It is
one hard block in ASAP7 at 1.05 GHz: a top level that finds block markers and
merges results in order, and seven copies of one hardened lane that each decode a
whole block. It comes in two revisions. The base revision has the input stream's
pins on the north edge. The ECO revision moves them to the west edge, by a script
on the base's routed database. A faster speed grade of the base revision runs at
1.15 GHz (869 ps at SS) with the same function, outline, pins and budgets outside
the block, so that the chip can take either grade in one floorplan.

![Top level, routed: seven lanes in two rows around the spine](doc/images/plumbago_final.png)

| Base: west end of the spine | ECO: the input stream's pins on the west edge |
|---|---|
| ![Base, west end](doc/images/plumbago_west.png) | ![ECO, west end](doc/images/plumbago_eco_west.png) |

The whole ECO top is in [doc/images/plumbago_eco_final.png](doc/images/plumbago_eco_final.png).

**Status.** Release 1.0 (both revisions at 1.05 GHz) is signed off and
released (see [doc/releases.rst](doc/releases.rst)): `make signoff
SIGNOFF_ARGS=--release` in a clean checkout of commit 6d17c74 gave SIGNOFF
PASS with the release bars for the lane, the base top and the ECO top, and
every own check passed (run 11). Release 1.1 adds the faster grade at 1.15
GHz and is released too: `make signoff SIGNOFF_ARGS=--release` in a clean
checkout of commit d4a14bc rebuilt all five levels (release 1.0's three, with
unchanged GDS, and `lane_fast` and `plumbago_fast`) and gave SIGNOFF PASS with
the release bars at each, with every own check passing (run 13); the faster
levels have setup +30.7 ps (lane) and +4.4 ps (top) at 869 ps. See *Closed
and open* and *Releases* below.

![Faster top, routed](doc/images/plumbago_fast_final.png)

The faster lane is in [doc/images/lane_fast_final.png](doc/images/lane_fast_final.png), and the output buffer's corner of the faster top before and after the output pocket in [doc/images/plumbago_fast_output_before.png](doc/images/plumbago_fast_output_before.png) and [doc/images/plumbago_fast_output.png](doc/images/plumbago_fast_output.png).

## Targets and measured results

Every figure of release 1.0 comes from run 11, `make signoff SIGNOFF_ARGS=--release` in a clean
checkout of commit 6d17c74: its whole sign-off runs (sign-off), the project's own
checks that it ran (`make checks`: targets, floorplan, scan, four-state and flat
timing), and the flow's final stage, except where another run is named. Timing is at SS (0.63 V,
100 C) with 5% derates, 10% on the SRAMs and 30 ps of setup uncertainty, and hold
at FF. SRAM timing and power rest on the kit's typical-only views, so they are
estimates. The faster grade's figures come from run 13, `make signoff
SIGNOFF_ARGS=--release` in a clean checkout of commit d4a14bc: the whole
sign-off runs of `lane_fast` and `plumbago_fast`, the own checks `make
checks-fast`, and the flow's final stage. Run 13 also repeated every figure
of release 1.0's three levels to the last digit shown, and every faster-grade
figure of run 12.
Power at the workload (sign-off, TT): lane 109.7 mW, top 781.4 mW at 1.05 GHz;
lane 120.4 mW, top 857.1 mW at 1.15 GHz.

| Target | Specification | Base revision | ECO revision | Run 11 check | Faster grade, 1.15 GHz (run 13, clean checkout of d4a14bc) |
|---|---|---|---|---|---|
| Clock | 952 ps at SS | setup +46.6 ps (lane), +38.5 ps (top) | +38.6 ps (top), lane as base | sign-off | 869 ps: setup +30.7 ps (lane), +4.4 ps (top) |
| Hold | met at every corner | +3.7 ps (lane), +9.3 ps (top), at FF | +9.3 ps at FF | sign-off | +5.9 ps (lane), +5.3 ps (top), at FF |
| Shift mode (10 ns scan clock) | met at every corner | setup +3,064.9 ps (lane), +3,002.6 ps (top); hold as above | setup +3,002.3 ps, hold +9.3 ps | sign-off | setup +2,935.3 ps (lane), +2,962.3 ps (top); hold as above |
| Input stream pins | north above the west lane (base); west edge, same order (ECO) | 75 on the north edge, x = 118.4 to 152.8 um | 75 on the west edge at the spine, y = 153.9 to 171.7 um, base order | floorplan and targets checks | every top pin where the base has it (319 of 319) |
| Input stream budget | 40% (base), 52% (ECO) of the period outside | 380 ps | 495.04 ps | targets check (ECO), SDC | 380 ps |
| ECO instances | at most 2,000 added or moved | | 82 moved, 0 added, 8 sized, 0 removed | sign-off goal, frozen | not part of this grade (open) |
| ECO frozen items | lanes, clock tree, other pins, outline | | 0 changes; clock nets' wires and cells equal to the base's | sign-off frozen, floorplan check | not part of this grade (open) |
| Equivalence | final netlist equal to the frozen RTL | proved at both levels | proved | sign-off equiv and rtl; the equivalence checker in CI on 8477836 | proved at both levels; output buffer proved equal to release 1.0's at its ports |
| Outline goal | top at most 206,000 um2, lane at most 22,600 um2 | 202,280 um2 (621.2 x 325.6 um, 1.91:1), lane 22,133 um2 | same outline | sign-off goals | same die, lane 22,133 um2 |
| Throughput | at least 312.5 sorted bytes per 1,000 cycles a lane | 343.1 (2,402 with 7 lanes) | same RTL | sign-off goal | 343.1 a lane, 9.5% more bytes a second |
| Incompressible data | listed result | 208.3 a lane over the 17-block case; 278.3 in steady state (`make phases`, on the frozen RTL) | same RTL | bench | 1,458.1 with 7 lanes over the 17-block case, as release 1.0 |
| Lanes | 8 planned, 5 to 8 accepted | 7 (run 1) | 7 | | 7 |
| Cells, all levels | about 320,000 | 345,952 (7 x 45,745 + 25,737), 8% over | 345,952 | targets check | 350,179 (7 x 46,317 + 25,960) |
| Macros | 112 at eight lanes | 98 (14 a lane) | 98 | targets check | 98 |
| SLVT share | at most 32% | 3.0% (lane), 3.5% (top) | 3.6% (top) | targets check | 4.0% (lane), 3.0% (top) |
| Static IR drop | 1% lane, 2% top | 0.84% (lane), 1.52% (top) | 1.52% (top) | sign-off | 0.92% (lane), 1.67% (top) |
| Router violations, overflow | none | 0 and 0 at both levels | 0 and 0 | flow's final stage, sign-off routing | 0 and 0 at both levels |
| Register bus tree against core tree | within 30 ps at the register file | 9.5 ps | 9.5 ps | targets check | 3.2 ps |
| Flat timing across the levels | no negative slack | setup +14.6 ps at SS, hold +1.3 ps at FF | not run: no register or lane changed | flat timing check | setup +8.1 ps at SS, hold +4.4 ps at FF (+0.1 ps at SS) |
| Chase banks' clock | one leaf within 20 ps | 12.2 ps | lane as base | targets check | 11.5 ps |
| Scan | full scan, 4 chains a lane, top chains through the lanes | every chain shifted (4 a lane, 28 at the top) | not run: chains unchanged | scan shift check | every chain shifted (4 a lane, 28 at the top) |
| Coverage | 90% of lines and branches | 97.1 / 96.4% (lane), 97.9 / 97.0% (top) | 97.9 / 97.0% | sign-off | 97.1 / 96.4% (lane), 97.9 / 97.1% (top) |
| Mutants | 85%, and 70% in control | 100 / 85% (lane), 96.7 / 95% (top) | 96.7 / 95% | sign-off | 100 / 85% (lane), 96.7 / 95% (top) |

## Closed and open

The RTL is frozen at commit c971f57, and no RTL change has followed. The
measured lane schedule (*Plumbago-BSD specification*, section Lane schedule)
showed one phase, the table enumerator, that the RTL could bring closer to the
plan, but only for incompressible data, which has no target, so the RTL stays as
signed off.

Closed:

* the specification, interface, lane design, protocol model and review tables
  (`doc/`), the reference model and encoder, and generated cases;
* the whole RTL at full size, seven lanes (one lane layout placed seven times);
* the self-checking bench (twelve runs, all passing), coverage and mutants;
* the flow of both levels from synthesis to GDS, lane views per corner, and
  equivalence of each final netlist with its RTL;
* the ECO revision: a script on the base's routed top database (`make
  plumbago_eco-final`) with its own constraints, sign-off configuration with a
  frozen table and an instance goal, equivalence proof, and own checks of its
  pins, clock nets and budget; its plan was reviewed (E1 to E7 in
  *Plumbago-BSD design review*);
* the outline goals of the locked limits, judged at both levels;
* the own checks: floorplan, flow gate, scan shift through every chain,
  four-state reset, flat timing and targets, each also failing on its bad
  input (`make check-bad-inputs`);
* hand-off views of both revisions and the lane with their manifest (`make
  handoff`) and the integration notes;
* sign-off of every level of both revisions, with the pending list empty
  (it now stands in `tb/pending`).
* the faster grade (`lane_fast`, `plumbago_fast`, 869 ps): release 1.0's
  layouts timed at 869 ps and sorted into classes (run 12), the plan section
  *Faster speed grade* with its review (F1 to F11 in *Plumbago-BSD design
  review*), the lane's netlist laid out again, the faster top with its own
  output buffer (`rtl/fast`, proved equal at its ports, `make formal`), its
  output pocket and its scripted ECO on the routed database, the same die and
  every pin as the base top, whole sign-off runs of both levels in the working
  tree (SIGNOFF PASS, run 12), the own checks of both levels, equivalence, and
  hand-off views with the integration notes' section;
* release 1.1: one clean-checkout `make signoff SIGNOFF_ARGS=--release` of all
  five levels (run 13), SIGNOFF PASS with the release bars at each, every own
  check passing, and all five GDS files equal to the sums in the release list
  (release 1.0's three unchanged).

Open, and noticed:

* Three lane mutants and one top mutant survive, each argued equivalent in
  writing, with no formal proof. Sign-off's own attempt at the top ran out of
  memory, and ours on the whole lane ran out of time after 25 minutes, while
  the equivalence checker refused the mutated netlist:
  * lane, block_header.sv:201 (no reset for `header_valid`): it can differ only
    in the one cycle after the lane's reset falls, and the lane's reset is
    `rst_n` delayed by five flops while the interface asks for 16 cycles, so
    that cycle lies inside the reset, and the next header reloads what it
    touches before it is read;
  * lane, symbol_counts.sv:181 (`row` not held during a cancel): the cancel puts
    the state in IDLE, which writes `row` to 0 on every edge, so the difference
    reaches only the counts bank's read address while its read is disabled;
  * lane, pointer_chase.sv:98 (`emit_valid` set by reset or cancel): the extra
    fetch, row write and chase end come after the back end has handed the
    stores to the front end, with no symbols left to drain, and the next
    vector build clears what they touched;
  * top, input_path.sv:392 (lane 1's start bit read from spine column 0): that
    column holds the value one cycle early, and the dispatcher never changes a
    lane's start bit in the cycle after it starts that lane.
  A fifth, top lane.sv:199 (`cancel_back` dropped from the bank owner's clear),
  is proved equal to the lane as written by `make formal`
  (`tests/formal/lane_equiv.sh`: the whole lane read twice, once with that
  line changed, every matched register and net proved equal over two cycles
  of its cone; 20,867 of 20,867 proved, and a bad copy that clears on
  `cancel_back` alone leaves 2 unproven and fails, as it must). Sign-off still
  counts it as a survivor, since its own proof does not finish at the top.
  The other two survivors are killed by new bench cases (`open_codes`, and the
  `starved` run).
* Incompressible data runs at 278.3 bytes per 1,000 cycles a lane in steady
  state (14,406 cycles a block, against about 12,500 in the requirements'
  estimate), and the bench's 17-block case reads 208.3. An enumerator taking two
  symbols a cycle would save about 220 cycles a random block.
* Sign-off's SDC check holds the ECO's stream ports to the locked limits'
  380 ps entry, which is matched first, so the ECO's 52% entry binds nothing;
  our targets check holds the ECO's SDC to 495.04 ps instead.
* Sign-off's frozen check compares the clock tree's cells, places and sinks but
  not its wires, and its exception list covers every kept item; our floorplan
  check compares the ECO's clock nets, pin order and other pins with the base.
* The ECO's repair also sized one cell off the stream's paths (a full adder on
  the scanner's `expect_start` path, 28.9 ps in the base), since its setup
  margin applies to every endpoint.
* The reading of "in the same order" (the base's order from the west becomes
  the order from the south) suits an engine turned 90 degrees; a mirrored
  engine would need the reverse, which the chip's floorplan owner should
  confirm.
* The scan shift, four-state and flat timing checks run on the base only; the
  ECO changes no register, chain or lane.
* tests/unit/*_run.sh list their RTL files by hand, and register_clock.tcl tells
  the register clock mux's inputs apart by the tree builder's net names.
* A whole `make signoff` takes long on this machine: run 13 took 239
  minutes (42 to 47 minutes a level), where run 11 took 53 for three levels
  on an earlier machine. CI takes longer here too: `.ci/run` in a clean clone
  of commit 0ec909b with an empty HOME passed (22 passed, 0 failed) in 54
  minutes, over the 45 minutes that the faster grade's steps were meant to
  fit in; the same steps took 24 minutes on the earlier machine. It leaves
  the faster levels' coverage, mutants and equivalence to `make signoff`.
* The flow gate lets one item of the flow's own reports miss, listed with its
  reason in `flow/flow_gate.pending`: the faster top's shift-mode hold at SS,
  which the flow's report reads -4.7 ps and sign-off +9.4 ps.
* The faster top's margins on the `m_axis_tready` paths are thin: +4.4 ps of
  setup and +5.3 ps of hold at sign-off. The 620 ps budget outside leaves a
  window of 10 to 25 ps between setup at SS and hold at FF once the clock
  tree's variation is taken, and it scales with the tree's 400 ps insertion
  delay (*Plumbago-BSD specification*, section Faster speed grade).
* The output pocket holds the output pins' port buffers, and the output
  registers stay in the channel beside it, 20 um nearer their pins than
  before. A region for the output buffer would give more margin.
* The faster grade's west-edge ECO is not part of this work.
* The faster top's two surviving mutants are those of the base top
  (input_path.sv:392, argued equivalent above, and lane.sv:199, proved
  equal by `make formal`).

## Releases

### Release 1.0

Release 1.0 is marked in the release list, `doc/releases.rst`, with the
SHA-256 sum of each level's GDS (`make release-check RELEASE=1.0` compares a
rebuild with them). Its layouts and sign-off runs are those of commit 6d17c74
(run 11), and its records those of commit 99ddbe5; the commits between them
change only the README and the run records. Run 11 took 53 minutes on the
machine it ran on; how long `make signoff` takes depends on the machine (about 150
minutes was reported for the same run on another machine of the same kind, and
run 13 of all five levels took 239 minutes on the present one). For each revision it delivers:

| | Base revision | ECO revision |
|---|---|---|
| Built by | `make plumbago-final` | `make plumbago_eco-final`, a script on the base's routed database |
| Routed database, GDS, netlist, SPEF | `build/plumbago/7_final.*` | `build/plumbago_eco/7_final.*` |
| Sign-off configuration | `signoff/plumbago.toml` | `signoff/plumbago_eco.toml`, with its frozen table and instance goal |
| Constraints | `flow/plumbago/func.sdc`, `shift.sdc` | `flow/plumbago_eco/func.sdc` (stream at 52%), `shift.sdc` |
| Verdict, run 11 | SIGNOFF PASS, 30 checks, release bars | SIGNOFF PASS, 31 checks, release bars |
| Hand-off views | `make handoff`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC per mode | the same, for the ECO |

Both revisions carry the same lane (`build/lane/7_final.*` and its views, SIGNOFF
PASS, 29 checks), placed seven times, and the run records in `runs/`. SRAM timing and
power are estimates, since the kit's SRAM views are typical only. The open items are those under *Closed and open*: four mutants argued
equivalent without a complete proof (a fifth is now proved by `make formal`), the incompressible rate, and the ECO items
that rest on our own checks rather than on sign-off.

### Release 1.1

Release 1.1 adds the faster grade at 1.15 GHz beside release 1.0, which stays
as it is and keeps building to the same GDS. Its levels, `lane_fast` and
`plumbago_fast`, are built by `make lane_fast-final lane_fast-views
plumbago_fast-final` and signed off by `signoff/lane_fast.toml` and
`signoff/plumbago_fast.toml`; `make handoff` adds their views, and the
integration notes have a section on the grade (nothing changes at the pins).
Its layouts and sign-off runs are those of commit d4a14bc (run 13: `make
signoff SIGNOFF_ARGS=--release` in a clean checkout, SIGNOFF PASS with the
release bars at all five levels), and `doc/releases.rst` gives the SHA-256
sum of each level's GDS (`make release-check RELEASE=1.1`). The commits after
d4a14bc add the lane mutant proof to `make formal`, the release 1.1 GDS check
to `make signoff`, and records; none changes a layout.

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
| `.ci/run`, which runs `make ci` | the test command: model tests, function checks (the faster top's bench, its coverage and mutants left to `make signoff`), the flow at full size through routing for all five levels, floorplan checks, flow gate, the output buffer and lane mutant proofs (`make formal`), the own checks of both grades and their bad inputs, equivalence of release 1.0's levels (the faster levels' equivalence is left to `make signoff`, whose `equiv` and `rtl` checks cover it too) and early sign-off of every level |
| `make lane-final plumbago-final` | the flow of each level to GDS; stages are `synth floorplan pdn place cts route final` |
| `make lane_fast-final lane_fast-views plumbago_fast-final` | the faster grade's levels to GDS |
| `make checks-fast` | the own checks of the faster grade |
| `make formal` | the proof that the faster grade's output buffer equals release 1.0's at its ports, and its two bad copies; the proof that the lane mutant at lane.sv line 199 equals the lane, and its bad copy |
| `make release-check RELEASE=1.0` (or 1.1) | the GDS files under `build/` against a release's sums |
| `make plumbago_eco-final` | the ECO revision, a script on the base top's routed database |
| `make checks` | the own checks: scan shift, four-state reset, targets, flat timing, and the ECO's pins and clock nets |
| `make signoff` | all five levels from a clean checkout to GDS, a whole sign-off run of each, the own checks of both grades, the proofs and the GDS checks of releases 1.0 and 1.1 (`SIGNOFF_ARGS=--release` for a release) |
| `make handoff` | the hand-off views of both revisions and the lane, with `build/handoff/MANIFEST.csv` |
| `make worst-paths` | the worst endpoints and paths of each level, mode and corner, with the last sign-off run's parasitics |
| `make phases` | the lane's cycles per phase on full blocks, on the RTL |
| `make model` | the Murphi protocol model (needs rumur) |
| `make cases` | regenerates `tests/cases` |

`build/` is where everything is built; keep it a link to a folder outside the
checkout.
