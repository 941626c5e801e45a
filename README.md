# Aalenian-FLU

Aalenian-FLU is the RoCE tenant flow-lookup block of an 800G DPU. Four identical lookup pipes each hold a replica of a
2,048-entry, four-way d-left match table (SEC-DED protected, eight 256x128 macros) and a 512-entry action table. Together
they take two lookups per cycle at 1.0 GHz, and every result leaves exactly 10 cycles after its request. The top level
keeps the replicas identical: it broadcasts control-plane writes from AXI4-Lite, inserts missed flows in hardware with
the VF's default action, ages idle entries over 8-bit stamps, and queues keys that find no free way. The block is
implemented on ASAP7 with OpenROAD-flow-scripts as a hardened partition (`flu_pipe`, placed four times) and a top level
(`flu_top`), with 43 SRAM macros.

![flu_top after its clock tree: the four routed partitions in a row, the top's logic packed into the middle of the north strip](doc/images/flu_top_cts.png)

The picture is the top after its clock tree (top run 5, `build/flow/results/asap7/flu_top/base/4_cts.odb`), drawn by
`scripts/draw_layout.py`; the top is not routed yet. Macros and partitions are blue, standard cells red by density.
The top's cells fill the middle 340 um of the 48 um north strip, which is where its global route overflows.
`doc/images/flu_pipe_routed.png` shows the routed partition (run 6).

## Status

The design is **not signed off**, and the RTL is not frozen yet. The partition `flu_pipe` is routed to GDS and its
full `signoff run` passes 25 checks and fails two (hold on one reset path, and IR drop). The top `flu_top` has its
clock tree as planned, but its global route does not converge in the middle of the north strip, where the
partitions' miss and hit buses meet the update path, so the top has no routed database, GDS or full sign-off yet.
The strip lacks horizontal tracks: a global-route probe of the placed top has no overflow with the strip raised from
48 to 72 um, and the floorplan now uses 72 um, but the top has not been rebuilt on it yet. Partition figures come from partition run 6 (`runs/flu_pipe_route_and_signoff.rst`), built with the
scripts of commit cc6ed3d; top figures from top run 5 (`runs/flu_top_clock_and_route.rst`); bench figures from
`signoff run` at the commit that holds this README. SRAM timing rests on typical-only views, so it is an estimate.

| target | required | measured | from |
|---|---|---|---|
| lookups per cycle (block) | 2.0 | 2.0 | bench run `test=workload` |
| table writes per cycle | 0.5 | 0.5 | bench run `test=workload` |
| result latency | at most 12 cycles, fixed | 10 cycles, no spread | every bench run |
| coverage, lines and branches | 90% | top 100% and 99.2%, partition 100% and 100% | `signoff run --only coverage` (CI) |
| mutants caught | 85% (26 of 30), control 14 of 20 | top 28 of 30 and 20 of 20, partition 30 of 30 and 19 of 20 | `signoff run --only mutants` |
| setup WNS at SS, `flu_pipe`, routed | 0 or better | +15.0 ps | partition run 6 sign-off |
| hold WNS at FF, `flu_pipe`, routed | 0 or better | -14.7 ps (`rst_n` to `block_rst_n`, open) | partition run 6 sign-off |
| clock skew and port skew, `flu_pipe` | 100 ps; port registers within 50 ps | 50 ps; 32 ps | partition run 6 sign-off |
| static IR drop, `flu_pipe` | 0.8% (its share of 3%) | 1.12% VDD, 1.02% VSS (open) | partition run 6 sign-off |
| DRC, LVS, routing, `flu_pipe` | clean | clean (0 router violations, 65 of 324 DRC windows) | partition run 6 sign-off |
| rule report, `flu_pipe` | zero faults | 0 reserved-track shapes, 0 trunk wire off M5-M6, 0 padding faults | `scripts/rule_report.py` on run 6 |
| scan chains, `flu_pipe` | shift through every chain | 4 chains of 825 and 826 flops pass | `scripts/scan_shift.py` on run 6 |
| partition utilization | 53% | 53.8% | partition run 6 sign-off |
| channels between partitions | 12 um or less | 10.0 um | `scripts/check_targets.py`, top after its tree |
| die aspect | about 3:1 | 767.6 x 225.7 um (3.40:1) as built; 767.6 x 249.75 um (3.07:1) in the committed floorplan | `scripts/check_targets.py`; `flow/floorplan.py` |
| SLVT share | at most 28% of cells | 0.6% of the block | `scripts/check_targets.py` |
| clock insertion, flat | 600 ps (710 ps through the divider) | 584 ps (693 ps), top before routing (estimate) | `scripts/clock_skew.py` |
| clock skew, flat | 100 ps | 251 ps at SS, 166 ps at FF, top before routing (open) | `scripts/clock_skew.py` |
| setup and hold, `flu_top` | met | -194 ps setup, -278 ps hold after the tree (open) | top run 5 |
| static IR drop, `flu_top` | 2.2% | not run, no routed top | |
| cells, `flu_pipe` | 25,000 planned | 22,004 placed (19,358 synthesized) | partition run 6 |
| cells, `flu_top` (partitions as cells) | 15,000 planned, 30,000 limit | 49,590 after the tree (36,294 synthesized, open) | top run 5 |

What is closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review table (`doc/design_review.rst`),
the protocol model check (`make model`), the reference model (`model/`), the full RTL, the testbench with coverage
and mutants above their bars at both levels, the constraints, the partition's route to GDS with its views for the
top, and the project's own checks (scan shift, four-state simulation, block targets, rule report, flat timing and
flat skew), each seen to fail on a bad input.

What is open is listed in `signoff/pending` with its figure: the top's route and everything that reads it, the
partition's reset-path hold and IR drop, the flat clock skew, the top's size, and the exception queue's column. The
ECO stage (`flow/eco.tcl`) crashed in detailed route on its first trial and is not part of the final stage. `make
signoff` was started from a clean clone once; its record is in `runs/make_signoff.rst`.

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
