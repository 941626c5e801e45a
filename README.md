# Aalenian-FLU

Aalenian-FLU is the RoCE tenant flow-lookup block of an 800G DPU. Four identical lookup pipes each hold a replica of a
2,048-entry, four-way d-left match table (SEC-DED protected, eight 256x128 macros) and a 512-entry action table. Together
they take two lookups per cycle at 1.0 GHz, and every result leaves exactly 10 cycles after its request. The top level
keeps the replicas identical: it broadcasts control-plane writes from AXI4-Lite, inserts missed flows in hardware with
the VF's default action, ages idle entries over 8-bit stamps, and queues keys that find no free way. The block is
implemented on ASAP7 with OpenROAD-flow-scripts as a hardened partition (`flu_pipe`, placed four times) and a top level
(`flu_top`), with 43 SRAM macros.

![flu_top routed: the four partitions in a row, the top's logic in the north strip and the exception queue's output side in the column east of pipe 3](doc/images/flu_top_routed.png)

The picture is the routed top (top run 16, `build/flow/results/asap7/flu_top/base/6_final.odb`, commit 6d6ea58's
flow), drawn by `scripts/draw_layout.py`. Partitions and macros are blue, standard cells red by density (fill, tap
and end cells left out). `doc/images/flu_pipe_routed.png` shows the routed partition (run 6).

## Status

The design is **not signed off**. The RTL is frozen at commit f21b45c (`doc/plan.rst`). Both levels are routed to
GDS at full size, and each has a full `signoff run` on its final layout. The partition `flu_pipe` (run 6, signed
off again by `make signoff` at commit c3beb71) passes 24 of its checks and misses hold by 0.2 to 0.5 ps and its
IR-drop share (1.12% against 0.8%). The top `flu_top` is run 16: its final stage now starts from a timing ECO on the
routed layout (`make eco-top`, `flow/eco.tcl`), which writes its database before extracting parasitics (the
router's patches were lost on run 15's ECO); the partition's abstract describes its supply pins as pieces one top
strap period long, so that the drop analysis spreads each partition's current along its pins (it had put all 97 mW
on the pins' centres, 7.2% on run 15); and the clock tree builder can no longer clone a register tap (run 15's
clone clocked three registers 221 ps early). Run 16's full sign-off (`-j 8`, recorded in `runs/signoff.csv`):
24 checks pass, among them IR drop (1.99% and 1.86% against 2.2%), DRC, LVS, routing, the RTL comparison,
equivalence, gate simulation and mutants; open are setup (-21.3 ps, 32 endpoints), hold (-12.3 ps at FF, 21
endpoints), slew (61 pins at SS), clock slew (3 pins at TT) and levels (the partition says OPEN). `ir` reported
FAIL only because its pending row had become stale; the row is removed.

`make -j 2 signoff` has run to its end from a clean clone for the first time (commit c3beb71, 4 h 05 min, no error
from make and `signoff: flu_pipe OPEN, flu_top OPEN`; `runs/make_signoff.rst`). That commit's top still ended on the first
route, so its figures are those of the flow before run 16 (setup -100.8 ps, IR 7.2%, flat skew 358.8 ps); the
commits since then add the ECO to `make final-top`, and `make signoff` has not been run again on them. The misses
are listed in `signoff/pending`. Figures name their run; the records are in `runs/`. SRAM timing rests on
typical-only views, so it is an estimate.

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
| setup WNS, `flu_top`, routed | 0 or better | -21.3 ps at SS on the command block's read data, 32 endpoints (open; -97.7 ps on run 15 without the ECO) | top run 16 sign-off |
| hold WNS, `flu_top`, routed | 0 or better | -12.3 ps at FF (21 endpoints), -5.1 ps at TT (1), the same in shift; SS passes (open; -20.0 ps on run 15) | top run 16 sign-off |
| slew, `flu_top` | 320 ps | 61 pins over at SS, worst 420 ps; TT and FF pass (open; 217 on run 15) | top run 16 sign-off |
| clock slew, `flu_top` | 60 ps at TT on clock pins | 3 of 9,629 pins over, worst the reset register's, 89.4 ps (open) | top run 16 sign-off |
| static IR drop, `flu_top` | 2.2% | 1.99% VDD, 1.86% VSS, at a clock buffer of the north strip, with each partition's 97 mW counted | top run 16 sign-off |
| router violations, `flu_top` | 0 | 0 (791,124 um of wire after the ECO, 0 global-route overflow) | top run 16 |
| DRC, LVS, routing, `flu_top` | clean | clean (DRC on the 385 windows the deck ran) | top run 16 sign-off |
| rule report | zero faults | partition clean; top 197.9 um of trunk wire off M6-M7 in 97 segments (open; 172.4 um on run 15) | `make rule-report` on top run 16 |
| scan chains | shift through every chain | 4 partition and 16 top chains pass, 0 bits wrong (646 s) | `make scan-shift` on the final netlists (top run 16) |
| four-state simulation | no control output unknown after reset | pass | `make four-state` on the final netlists (top run 16) |
| partition utilization | 53% | 53.8% | `make check-targets` |
| channels between partitions | 12 um or less | 10.0 um | `make check-targets` |
| die aspect | about 3:1 | 767.6 x 249.75 um, 3.07:1 | `make check-targets` |
| SLVT share | at most 28% of cells | 0.5% of the block (top 0.6%, 310 of 48,551 cells) | `make check-targets` on top run 16 |
| clock skew and insertion, flat | 100 ps; 600 ps (710 ps through the divider) | 113.2 ps skew at SS, 118.2 ps at FF (open; 362.3 ps on run 15 with its cloned tap); 586.1 ps insertion; 527.6 ps through the divider | `make clock-skew` on top run 16 and partition run 6 |
| setup and hold, flat | met | -49.0 ps setup at SS (into pipe 3's secret gate), -12.3 ps hold at FF in func and shift; SS hold passes (open) | `make flat-timing` on top run 16 |
| cells, `flu_pipe` | 25,000 planned | 22,004 placed (19,358 synthesized) | partition run 6 |
| cells, `flu_top` (partitions as cells) | 15,000 planned, 30,000 limit | 48,551 placed after the ECO (36,955 synthesized by sign-off's count; open) | top run 16 |

What is closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review table (`doc/design_review.rst`,
including the review of the taller north strip), the protocol model check (`make model`), the reference model
(`model/`), the full RTL (frozen), the testbench with coverage and mutants above their bars at both levels, the
constraints, both levels routed to GDS with the partition's views for the top, the top's IR drop, DRC, LVS, routing
and RTL comparison (run 16), the scan chains and the four-state simulation on the final netlists, the block targets,
and `make -j 2 signoff` from a clean clone (commit c3beb71).

What is open is listed in `signoff/pending` with its figure: the top's setup (-21.3 ps, a 97-load select into the
command block's read data) and hold (-12.3 ps), its slew (61 pins) and clock slew (3 pins), flat timing and flat
clock skew, the partition's IR drop and last 0.5 ps of hold, the top's trunk wire off its layers, the top's size
and the exception queue's column. A top sign-off needs about 40 GB, so on this 47 GB machine it runs alone; `make
-j 2 signoff` (about 4 hours) must not share the machine with another sign-off or a detailed route.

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
