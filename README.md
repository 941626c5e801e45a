# Aalenian-FLU

Aalenian-FLU is the RoCE tenant flow-lookup block of an 800G DPU. Four identical lookup pipes each hold a replica of a
2,048-entry, four-way d-left match table (SEC-DED protected, eight 256x128 macros) and a 512-entry action table. Together
they take two lookups per cycle at 1.0 GHz, and every result leaves exactly 10 cycles after its request. The top level
keeps the replicas identical: it broadcasts control-plane writes from AXI4-Lite, inserts missed flows in hardware with
the VF's default action, ages idle entries over 8-bit stamps, and queues keys that find no free way. The block is
implemented on ASAP7 with OpenROAD-flow-scripts as a hardened partition (`flu_pipe`, placed four times) and a top level
(`flu_top`), with 43 SRAM macros.

![flu_top routed: the four partitions in a row, the top's logic in the north strip and the exception queue's output side in the column east of pipe 3](doc/images/flu_top_routed.png)

The picture is the routed top (top run 15, `build/flow/results/asap7/flu_top/base/6_final.odb`), drawn by
`scripts/draw_layout.py`. Partitions and macros are blue, standard cells red by density (fill, tap and end cells
left out). `doc/images/flu_pipe_routed.png` shows the routed partition (run 6).

## Status

The design is **not signed off**. The RTL is frozen at commit f21b45c (`doc/plan.rst`). Both levels are routed to
GDS at full size, and each has had a full `signoff run`. The partition `flu_pipe` (run 6, signed off again in full
at commit 5513885) passes 25 of its checks and misses hold by 0.5 ps on two input paths and its IR-drop share (1.12%
against 0.8%). The top `flu_top` is now run 15 (flow of commit 063018c, partition run 6's views): its synthesis keeps
the RTL's register arrays (the RTL comparison failed on run 14), its M7 straps end past their last V7 cuts (76
V7.M7.EN.1 markers on run 14), the clock mux's shift leg is delayed like the divider (shift hold -55 ps on run 14)
and its global route puts the most critical nets on the upper layers (`rst_n` to `exq_valid` missed by 116 ps on
run 14). It routes with no overflow and no router violations. Its full sign-off was stopped by the out-of-memory
killer after 22 checks (a CI trial had started beside it): 19 pass, among them LVS, equivalence, gate simulation,
structure and the bench; `slack`, `electrical` and `clocks` are open; `ir`, `routing`, `rtl`, `mutants` and `levels` were
not reached on this layout, and `drc`, run apart (`--only drc`), is clean on the windows it ran. On the ECO variant of run 15 (below), whose netlist differs only by the
ECO's buffers and sizes, `rtl` passes in full and `drc` has no V7.M7.EN.1 marker, while `ir` fails at 7.2%: this was
the first top sign-off with the partitions' own power counted (97.02 mW each), which run 14's 1.47% left out.

An ECO on the routed top (`make eco-top`, `flow/eco.tcl`) brought run 15 to -5.4 ps of setup and -8.8 ps of hold at
sign-off, but its second detailed route left some 60,000 via zigzags that fail sign-off's routing check (46,452
violations) and 11 wires missing from the GDS; the final stage therefore starts from the first route, and the ECO is
open. The misses are listed in `signoff/pending`. Figures name their run; the records are in `runs/`. SRAM timing rests
on typical-only views, so it is an estimate.

| target | required | measured | from |
|---|---|---|---|
| lookups per cycle (block) | 2.0 | 2.0 | bench run `test=workload` |
| table writes per cycle | 0.5 | 0.5 | bench run `test=workload` |
| result latency | at most 12 cycles, fixed | 10 cycles, no spread | every bench run |
| coverage, lines and branches | 90% | top 100% and 99.2%, partition 100% and 100% | `signoff run --only coverage` (CI) |
| mutants caught | 85% (26 of 30), control 14 of 20 | top 28 of 30 and 20 of 20, partition 30 of 30 and 19 of 20 | `signoff run --only mutants` |
| setup WNS at SS, `flu_pipe`, routed | 0 or better | +15.0 ps | partition run 6 sign-off |
| hold WNS at FF, `flu_pipe`, routed | 0 or better | -0.5 ps (2 endpoints, open) | partition run 6, `--only slack` with the present constraints |
| clock skew and port skew, `flu_pipe` | 100 ps; port registers within 50 ps | 50 ps; 32 ps | partition run 6 sign-off |
| static IR drop, `flu_pipe` | 0.8% (its share of 3%) | 1.12% VDD, 1.02% VSS (open) | partition run 6 sign-off |
| DRC, LVS, routing, `flu_pipe` | clean | clean (0 router violations, 65 of 324 DRC windows) | partition run 6 sign-off |
| setup WNS, `flu_top`, routed | 0 or better | -97.7 ps at SS on the command block's read data, 75 endpoints (open; -116.1 ps on run 14; -5.4 ps after the ECO) | top run 15 sign-off |
| hold WNS, `flu_top`, routed | 0 or better | -20.0 ps at FF in func (413 endpoints), -18.8 ps in shift (open; -31.2 and -55.1 ps on run 14) | top run 15 sign-off |
| slew, `flu_top` | 320 ps | 217 pins over at SS, worst 456 ps (open; 277 on run 14, 72 after the ECO) | top run 15 sign-off |
| clock slew, `flu_top` | 60 ps at TT on clock pins | 1 of 9,629 pins over, the reset register's, 89.6 ps (open; 16 on run 14) | top run 15 sign-off |
| static IR drop, `flu_top` | 2.2% | 7.21% VDD, 7.20% VSS at the partitions' supply pins, with their power counted (open; run 14's 1.47% counted none) | sign-off of run 15's ECO layout; not reached on the final layout |
| router violations, `flu_top` | 0 | 0 (790,378 um of wire, 0 global-route overflow) | top run 15 |
| DRC and LVS, `flu_top` | clean | LVS passes; DRC clean on the 385 windows the deck ran (run 14 had 76 markers of V7.M7.EN.1) | top run 15 sign-off, drc by `--only drc` |
| rule report | zero faults | partition clean; top 172.4 um of trunk wire off M6-M7 in 130 segments (open; 333 um on run 14) | `make rule-report` on top run 15 |
| scan chains | shift through every chain | 4 partition and 16 top chains pass, 0 bits wrong | `make scan-shift` on the final netlists (top run 15) |
| four-state simulation | no control output unknown after reset | pass | `make four-state` on the final netlists (top run 15) |
| partition utilization | 53% | 53.8% | `make check-targets` |
| channels between partitions | 12 um or less | 10.0 um | `make check-targets` |
| die aspect | about 3:1 | 767.6 x 249.75 um, 3.07:1 | `make check-targets` |
| SLVT share | at most 28% of cells | 0.4% of the block (top 0.5%, 242 of 47,197 cells) | `make check-targets` on top run 15 |
| clock skew and insertion, flat | 100 ps; 600 ps (710 ps through the divider) | 362.3 ps skew at SS, three registers on a cloned tap buffer; 111 ps without them (open; 125.4 ps on run 14); 583.2 ps insertion; 525.2 ps through the divider | `make clock-skew` on top run 15 and partition run 6 |
| setup and hold, flat | met | -97.7 ps setup at SS, -15.3 ps hold at SS and -20.0 ps at FF in func, -18.8 ps in shift (open) | `make flat-timing` on top run 15 |
| cells, `flu_pipe` | 25,000 planned | 22,004 placed (19,358 synthesized) | partition run 6 |
| cells, `flu_top` (partitions as cells) | 15,000 planned, 30,000 limit | 47,197 routed (36,962 in the synthesis report; sign-off counted 36,595 logic cells on run 14; open) | top run 15 |

What is closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review table (`doc/design_review.rst`,
including the review of the taller north strip), the protocol model check (`make model`), the reference model
(`model/`), the full RTL (frozen), the testbench with coverage and mutants above their bars at both levels, the
constraints, both levels routed to GDS with the partition's views for the top, the top's RTL comparison (on run 15's
ECO netlist) and its DRC (run 15), the scan chains and the four-state simulation on the final
netlists, and the block targets.

What is open is listed in `signoff/pending` with its figure: the top's setup (the command block's read data) and
hold, slew and one clock pin's slew, the top's IR drop once the partitions' current is counted (the grid that feeds
them must be reworked), flat timing and flat clock skew, the partition's IR drop and last 0.5 ps of hold, the top's
trunk wire off its layers, the top's size and the exception queue's column. The ECO (`make eco-top`) closes most of
the top's timing but its second route fails the routing check, so it is not in the final stage. `make -j 2 signoff`
has been run from clean clones five times and has never run to its end: the fifth (commit 5d5b8b3) built both levels
to GDS and signed off the partition, and its top sign-off was stopped by the out-of-memory killer when a detailed
route ran beside it; a top sign-off needs about 40 GB, so it must run alone on this machine (`runs/make_signoff.rst`).

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (with
`read_slang`), Verilator, Icarus Verilog, Python 3 with pytest (`tests/requirements.txt`), and for `make model` the
Debian package `rumur` and a C compiler.

## Use

| command | what it does |
|---|---|
| `.ci/run` | the test command: installs the Python packages and runs `make ci` |
| `make ci` | model tests, `signoff run --only lock,design,bench,coverage` at both levels (mutants at the top), the partition's flow through placement with its checks, `signoff run --early` at both levels |
| `make place-pipe`, `make place-top` | synthesis, floorplan and placement of each level (the top needs the partition's views, `make abstract-pipe`) |
| `make final-pipe`, `make abstract-pipe` | the partition routed to GDS, and its LEF and one Liberty view per corner for the top |
| `make cts-top`, `make grt-top`, `make final-top` | the top's clock tree, global route and final stage |
| `make -j 2 signoff` | every level rebuilt to GDS, `signoff run --record` on each, and the project's own checks (hours, outside CI) |
| `make scan-shift`, `four-state`, `check-targets`, `rule-report`, `flat-timing`, `clock-skew` | the project's own checks on the final layouts, each with a `-bad` twin that must fail |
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
