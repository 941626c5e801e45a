# Aalenian-FLU

Aalenian-FLU is the RoCE tenant flow-lookup block of an 800G DPU. Four identical lookup pipes each hold a replica of a
2,048-entry, four-way d-left match table (SEC-DED protected, eight 256x128 macros) and a 512-entry action table. Together
they take two lookups per cycle at 1.0 GHz, and every result leaves exactly 10 cycles after its request. The top level
keeps the replicas identical: it broadcasts control-plane writes from AXI4-Lite, inserts missed flows in hardware with
the VF's default action, ages idle entries over 8-bit stamps, and queues keys that find no free way. The block is
implemented on ASAP7 with OpenROAD-flow-scripts as a hardened partition (`flu_pipe`, placed four times) and a top level
(`flu_top`), with 43 SRAM macros.

![flu_top routed: the four partitions in a row, the top's logic in the north strip and the exception queue's output side in the column east of pipe 3](doc/images/flu_top_routed.png)

The picture is the routed top of the latest clean build, of commit a4242f3 (`runs/make_signoff.rst`, tenth
attempt), drawn by `scripts/draw_layout.py`. Partitions and macros are blue, standard cells red by density (fill, tap
and end cells left out). `doc/images/flu_pipe_routed.png` shows the routed partition of the same build.

## Status

The latest clean build is of commit a4242f3, made on 27 December 2026 by `make -j 2 signoff SIGNOFF_JOBS=8` on a
fresh clone with an empty `HOME` (`runs/make_signoff.rst`, tenth attempt, 14:11 to 18:09 at eight threads). The
partition `flu_pipe` is **signed off**: its recorded sign-off says SIGNOFF PASS with 27 checks (setup +19.1 ps, hold
+7.4 ps, IR drop 0.52%), and its netlist equals release 1.0's. The top `flu_top`, and so the block, is **not signed
off**. Its recorded sign-off says SIGNOFF FAIL with 26 checks passing and two misses:

- hold: -0.103 ps at FF in both modes on one of 21,063 endpoints, the scan connection into
  `u_update.u_miss.g_buffer[2].entry[26]`. The ECO's hold stage had swapped the capture leaf to SLVT (-2.3 to
  -0.1 ps) and had no further move.
- slew: one pin over the 320 ps limit at SS, `place15893/A` at 339.4 ps, at the end of a 118 um run on M2 from a
  BUFx3 that the ECO neither upsized nor split.

Setup (+1.35 ps at SS, where release 1.0 missed by 2.25 ps), clock slew (39.1 ps), port skew (34.7 ps on `clk`), IR
drop (VDD 1.50%, VSS 1.47%, where release 1.0 read 1.88%), DRC, LVS, routing, levels, equivalence, bench, coverage
and mutants pass at the top. Of the project's own checks, scan shift, four-state simulation, the block targets, the
bump current and the pin order pass. Flat timing now meets setup in both modes (+1.4 ps at SS) and misses hold by
0.1 ps on the same scan connection; flat clock skew (109.3 ps at SS, 83.5 ps at FF) and the rule report (top 91.6 um
of trunk wire off its layers, partition 17.5 um) fail. All of these are listed in `signoff/pending`.

Release 1.0 (commit 2279998, below) stays the release: the hand-off views and the model check were not run on this
build.

The RTL is frozen at commit f21b45c, with four later changes, each from a report (`doc/plan.rst`): the sequencer's
read select as eight kept registers (72f080b), the status block's error flags registered as they arrive (8ff4f90),
the last-error index decoded from registered flags and miss indexes (124ee36), and the partitions' read strobe kept
last in the read clock gates' enable cone (84d8e20, after the tenth attempt).

### After the tenth attempt

These commits on main come after commit a4242f3 and have not been through a clean build. Each has its record.

- 84d8e20: the sequencer gives its completion as `other_done | (read_pending & read_strobe)` over kept nets, so
  that synthesis puts the partitions' late read strobe in the last gates of the read clock gates' enables (12 cells
  to 6 on the synthesized netlist). Yosys proved old and new RTL equivalent; bench, coverage and mutants pass. Top
  run 32 (global route): the worst read gate enable +10.8 to +40.7 ps (`runs/flu_top_read_gate.rst`).
- a366e7a: the clock rebalance takes a stage out ahead of a clock gate only while the gate's enable keeps one
  stage's delay of setup slack. The tenth attempt's ECO repair started at -48.5 ps on a gate's enable after its
  rebalance had moved every such gate 20 ps earlier.
- 415e5d9: the partition's SRAM clock twins hang on true leaves (the action SRAM's bank 0 was the earliest flat sink
  in every partition), lowered partition trunk nets are routed again after the global route, and M2 to M5 are derated
  by 0.18 so that the global route converges. Partition run 22: sign-off probe 27 pass (setup +13.8 ps, hold +7.7
  ps), routed sink spread at SS 95.8 to 44.4 ps, trunk wire off M5-M6 17.5 um to 0.144 um
  (`runs/flu_pipe_twins_and_trunk.rst`). No top has been built on it.
- 68fae92: where the capture leaf's SLVT swap is not enough, the hold stage tries the clock buffers above it. On the
  tenth attempt's database it takes the scan connection from -0.1 to +1.9 ps, with setup at SS unchanged.
- dd1d420: the integration notes' body figures from release 1.0.

The misses are listed in `signoff/pending`. Figures name their run; the records are in `runs/`. SRAM timing rests on
typical-only views, so it is an estimate. The table gives the clean build of commit a4242f3 (tenth attempt) unless it
names another run.

| target | required | measured | from |
|---|---|---|---|
| lookups per cycle (block) | 2.0 | 2.0 | bench run `test=workload` |
| table writes per cycle | 0.5 | 0.5 | bench run `test=workload` |
| result latency | at most 12 cycles, fixed | 10 cycles, no spread | every bench run |
| coverage, lines and branches | 90% | top 100% and 99.2%, partition 100% and 100% | clean build sign-off; `signoff run --only coverage` (CI) |
| mutants caught | 85% (26 of 30), control 14 of 20 | top 29 of 30 and 20 of 20, partition 30 of 30 and 19 of 20 | clean build sign-off |
| setup WNS at SS, `flu_pipe`, routed | 0 or better | +19.1 ps | clean build sign-off |
| hold WNS at FF, `flu_pipe`, routed | 0 or better | +7.4 ps | clean build sign-off |
| clock slew and port skew, `flu_pipe` | 60 ps at TT; port registers within 50 ps of their mean | 40.2 ps; 20.7 ps at SS | clean build sign-off |
| static IR drop, `flu_pipe` | 0.8% (its share of 3%) | 0.52% | clean build sign-off |
| DRC, LVS, routing, `flu_pipe` | clean | clean (0 router violations, 0 DRC markers) | clean build sign-off |
| setup WNS, `flu_top`, routed | 0 or better | +1.35 ps at SS | clean build sign-off |
| hold WNS, `flu_top`, routed | 0 or better | -0.103 ps at FF in func and in shift, one scan connection (open) | clean build sign-off |
| slew, `flu_top` | 320 ps | one pin over, `place15893/A` at 339.4 ps at SS (open) | clean build sign-off |
| clock slew, `flu_top` | 60 ps at TT on clock pins; port registers within 50 ps | 39.1 ps; port skew 34.7 ps at SS on `clk` | clean build sign-off |
| static IR drop, `flu_top` | 2.2% | 1.50% VDD, 1.47% VSS, with each partition's 97 mW counted | clean build sign-off |
| router violations, `flu_top` | 0 | 0 (after the ECO's second route; 0 global-route overflow) | clean build |
| DRC, LVS, routing, `flu_top` | clean | clean | clean build sign-off |
| rule report | zero faults | top 91.6 um of trunk wire off M6-M7 in 55 segments, partition 17.5 um off M5-M6 in 5 (open) | `make rule-report` in the clean build |
| scan chains | shift through every chain | 4 partition and 16 top chains pass, 0 bits wrong, and scan_en changes keep the stated idle cycles | `make scan-shift` in the clean build |
| four-state simulation | no control output unknown after reset | pass | `make four-state` on the RTL and the final netlists in the clean build |
| pin order | the parser's order of `doc/interface.rst` | 910 south and 158 north pins in order | `make pin-order` in the clean build |
| partition utilization | 53% | 54.2% | `make check-targets` in the clean build |
| channels between partitions | 12 um or less | 10.0 um | `make check-targets` in the clean build |
| die aspect | about 3:1 | 767.6 x 249.75 um, 3.07:1 | `make check-targets` in the clean build |
| SLVT share | at most 28% of cells | 0.7% of the block (top 1.2%, 550 of 45,215 cells) | `make check-targets` in the clean build |
| clock skew and insertion, flat | 100 ps; 600 ps (710 ps through the divider) | 109.3 ps skew at SS, 83.5 ps at FF (open); insertion 537.9 ps; 506.5 ps through the divider | `make clock-skew` in the clean build; `runs/clock_skew.rst` |
| setup and hold, flat | met | setup met in both modes (+1.4 ps at SS); hold -0.1 ps at FF on the top's scan connection (open) | `make flat-timing` in the clean build |
| cells, `flu_pipe` | 25,000 planned | 22,341 placed (19,358 synthesized) | clean build sign-off |
| cells, `flu_top` (partitions as cells) | 15,000 estimated by the specification; the plan's corrected size 37,000 synthesized, about 47,000 placed | 45,215 placed (37,331 synthesized) | clean build sign-off |

What is closed: the specification (`doc/plan.rst`, `doc/interface.rst`, with the pin order and the top's corrected
size), the review table (`doc/design_review.rst`), the protocol model check (`make model`), the reference model
(`model/`), the RTL, the testbench with coverage and mutants above their bars at both levels, the constraints, the
partition (SIGNOFF PASS in the clean build), and at the top: setup, clock slew, port skew, IR drop, DRC, LVS,
routing, levels, equivalence, the scan chains and four-state simulation, flat setup, the pin order, the block
targets, and the integration notes (`doc/integration.rst`).

What is open is listed in `signoff/pending` with its figure: the top's hold (-0.103 ps on one scan connection, which
flat timing also reads), one pin over the slew limit at the top, flat clock skew, the trunk wire off its layers at
both levels, and the hand-off, whose `make handoff` writes every view but fails on the rule report. One top mutant
survives (the stamp register file's read clock inverted, which reads the same word half a cycle early in an update
slot; argued equivalent, not proved). A top sign-off needs about 30 GB in its main process, so on this 47 GB machine
it runs alone: during release 1.0's top sign-off the out-of-memory killer stopped every other run on the machine.

## Release 1.0

| item | value |
|---|---|
| version | 1.0 |
| commit | 2279998 |
| built by | `make -j 2 signoff SIGNOFF_JOBS=8` on a fresh clone, empty `HOME`, 27 December 2026 (`runs/make_signoff.rst`, ninth attempt) |
| `flu_pipe` | signed off: SIGNOFF PASS (27 checks recorded, 28 with the release bars) |
| `flu_top` | not signed off: SIGNOFF FAIL, setup -2.25 ps at SS on one endpoint (the other two failures were stale pending rows) |
| listed | the rows of `signoff/pending` at commit 2279998 and the open items of `doc/integration.rst`, each with its best figure and cause |
| views | `make -j 2 handoff` of commit 6103e0c on that build (its scripts are those of 2279998, each model a target of its own): all 25 files in `build/handoff/`, layout check and pin order pass, the target fails on the rule report; `make model-check`: PASS, the top's six models within 0.2 ps of flat timing and the partition's three views within 0.3 ps |

To build the release, check out commit 2279998, run `make -j 2 signoff SIGNOFF_JOBS=8` (about 5 hours, alone on a
47 GB machine), then `make -j 2 handoff` and `make model-check`. The views land in `build/handoff/`, and
`doc/integration.rst` describes them for chip integration.

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (with
`read_slang`), Verilator, Icarus Verilog, Python 3 with pytest (`tests/requirements.txt`), and for `make model` the
Debian package `rumur` and a C compiler.

## Use

| command | what it does |
|---|---|
| `.ci/run` | the test command: installs the Python packages and runs `make ci` |
| `make ci` | in two lanes side by side (about 14 minutes): model tests and `signoff run --only lock,design,bench,coverage` at both levels (mutants at the top), and the partition's flow through placement with its checks and `signoff run --early` at both levels |
| `make place-pipe`, `make place-top` | synthesis, floorplan and placement of each level (the top needs the partition's views, `make abstract-pipe`) |
| `make final-pipe`, `make abstract-pipe` | the partition routed to GDS, and its LEF and one Liberty view per corner for the top |
| `make cts-top`, `make grt-top`, `make final-top` | the top's clock tree, global route and final stage |
| `make -j 2 signoff` | every level rebuilt to GDS, `signoff run --record` on each, and the project's own checks (hours, outside CI) |
| `make release` | after `make signoff`, `signoff run --release` on the same build at each level, into `build/signoff/release/` |
| `make scan-shift`, `four-state`, `check-targets`, `rule-report`, `flat-timing`, `clock-skew`, `pin-order` | the project's own checks on the final layouts, each with a `-bad` twin that must fail |
| `make handoff`, `make model-check` | the views for chip integration in `build/handoff/` and the check of the top's timing models (`doc/flow.rst`) |
| `make model` | Murphi model check of the table-update protocol, about 20 minutes, outside CI |
| `signoff run signoff/flu_top.toml` | the sign-off of a level, once it is routed |

Build results go to `build/`. The flow is described in `doc/flow.rst`.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `flu_pkg.sv` holds the shared constants |
| `tb/` | the self-checking testbench (`flu_tb`) and the register-file macro's model |
| `model/`, `tests/` | Python reference model, its tests and the generated vectors in `tests/cases/` |
| `formal/` | Murphi models of the update protocol |
| `constraints/`, `flow/` | SDC by level and mode, ORFS configuration, hooks and floorplan generator |
| `signoff/`, `designs/` | sign-off configurations (the `*.limits.toml` files are the specification's, locked) |
| `scripts/` | CI steps and the project's own checks |
| `doc/`, `runs/` | documents and run records |
