# Aalenian-FLU

Aalenian-FLU is the RoCE tenant flow-lookup block of an 800G DPU. Four identical lookup pipes each hold a replica of a
2,048-entry, four-way d-left match table (SEC-DED protected, eight 256x128 macros) and a 512-entry action table. Together
they take two lookups per cycle at 1.0 GHz, and every result leaves exactly 10 cycles after its request. The top level
keeps the replicas identical: it broadcasts control-plane writes from AXI4-Lite, inserts missed flows in hardware with
the VF's default action, ages idle entries over 8-bit stamps, and queues keys that find no free way. The block is
implemented on ASAP7 with OpenROAD-flow-scripts as a hardened partition (`flu_pipe`, placed four times) and a top level
(`flu_top`), with 43 SRAM macros.

![flu_top routed: the four partitions in a row, the top's logic in the north strip and the exception queue's output side in the column east of pipe 3](doc/images/flu_top_routed.png)

The picture is the routed top (top run 14, `build/flow/results/asap7/flu_top/base/6_final.odb`), drawn by
`scripts/draw_layout.py`. Partitions and macros are blue, standard cells red by density (fill, tap and end cells
left out). `doc/images/flu_pipe_routed.png` shows the routed partition (run 6).

## Status

The design is **not signed off**. The RTL is frozen at commit f21b45c (`doc/plan.rst`). Both levels are routed to
GDS at full size, and each has had a full `signoff run`. The partition `flu_pipe` (run 6, signed off again in full at commit 5513885) passes 25
of its checks and misses hold by 0.5 ps on two input paths and its IR-drop share (1.12% against 0.8%). The top `flu_top` (run 14,
flow of commit a3581c7 with partition run 6) routes with no overflow and no router violations. Its full sign-off
says `SIGNOFF FAIL`: 23 checks pass (IR drop, LVS, routing, equivalence, gate simulation, mutants, structure among
them); `slack`, `electrical` and `clocks` are open; `drc` fails on 76 via-enclosure markers at the north edge, `rtl`
on the aging activity map's registers (cause not found) and `levels` because no partition sign-off stood beside it
(after a new full sign-off of partition run 6, which says OPEN, `levels` is open).
The misses are listed in `signoff/pending`, and no ECO has been run on the routed top. Figures name their run; the
records are in `runs/`. SRAM timing rests on typical-only views, so it is an estimate.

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
| setup WNS, `flu_top`, routed | 0 or better | -116.1 ps at SS, -29.2 ps at TT, on `rst_n` to `exq_valid` (open) | top run 14 sign-off |
| hold WNS, `flu_top`, routed | 0 or better | -31.2 ps at FF in func, -55.1 ps in shift, scan inputs (open) | top run 14 sign-off |
| slew, `flu_top` | 320 ps | 277 pins over at SS, worst 460 ps (open) | top run 14 sign-off |
| clock slew, `flu_top` | 60 ps at TT on clock pins | 16 of 9,629 pins over, worst 100.8 ps (open) | top run 14 sign-off |
| static IR drop, `flu_top` | 2.2% | 1.47% VDD, 1.46% VSS (2.55% on run 9) | top run 14 sign-off |
| router violations, `flu_top` | 0 | 0 (795,245 um of wire, 0 global-route overflow) | top run 14 |
| DRC and LVS, `flu_top` | clean | LVS passes; DRC 76 markers of V7.M7.EN.1 at the north edge (open) | top run 14 sign-off |
| rule report | zero faults | partition clean; top 333 um of trunk wire off M6-M7 (open) | `make rule-report` on top run 14 |
| scan chains | shift through every chain | 4 partition and 16 top chains pass, 0 bits wrong | `make scan-shift` on the final netlists (top run 14) |
| four-state simulation | no control output unknown after reset | pass | `make four-state` on the final netlists (top run 14) |
| partition utilization | 53% | 53.8% | `make check-targets` |
| channels between partitions | 12 um or less | 10.0 um | `make check-targets` |
| die aspect | about 3:1 | 767.6 x 249.75 um, 3.07:1 | `make check-targets` |
| SLVT share | at most 28% of cells | 0.4% of the block (top 0.6%, 267 of 47,877 cells) | `make check-targets` on top run 14 |
| clock skew and insertion, flat | 100 ps; 600 ps (710 ps through the divider) | 125.4 ps skew at SS (open); 596.4 ps insertion; 555.1 ps through the divider | `make clock-skew` on top run 14 and partition run 6 |
| setup and hold, flat | met | -109.0 ps setup at SS, -34.7 ps hold at SS and -21.7 ps at FF in func, -55.1 ps in shift (open) | `make flat-timing` on top run 14 |
| cells, `flu_pipe` | 25,000 planned | 22,004 placed (19,358 synthesized) | partition run 6 |
| cells, `flu_top` (partitions as cells) | 15,000 planned, 30,000 limit | 47,877 routed (36,595 synthesized, open) | top run 14 |

What is closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review table (`doc/design_review.rst`,
including the review of the taller north strip), the protocol model check (`make model`), the reference model
(`model/`), the full RTL (frozen), the testbench with coverage and mutants above their bars at both levels, the
constraints, both levels routed to GDS with the partition's views for the top, the top's IR drop with M5 straps
every 5.4 um, the scan chains and the four-state simulation on the final netlists, and the block targets.

What is open is listed in `signoff/pending` with its figure: the top's DRC markers and its RTL comparison of the
aging activity map, the top's setup (the exception queue's valid, which the
specification clears straight from `rst_n`, 630 um from the pin), hold on scan inputs, slew and clock slew, flat
timing and flat clock skew, the partition's IR drop and last 0.5 ps of hold, the top's trunk wire off its layers, the
top's size and the exception queue's column. An ECO stage on the routed top (`flow/eco.tcl`) has not been run to its
end. `make -j 2 signoff` was run from a clean clone at commit 1a5a1fd (one commit before the divider's reset fix);
it rebuilt both levels to GDS from the clone alone in 2 hours 10 minutes on six threads and gave the partition's sign-off (OPEN), but its top sign-off was stopped by the out-of-memory killer when a second top sign-off ran beside it, so `make signoff` has not yet run to its end (`runs/make_signoff.rst`).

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
