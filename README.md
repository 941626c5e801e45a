# Aalenian-FLU

Aalenian-FLU is the RoCE tenant flow-lookup block of an 800G DPU. Four identical lookup pipes each hold a replica of a
2,048-entry, four-way d-left match table (SEC-DED protected, eight 256x128 macros) and a 512-entry action table. Together
they take two lookups per cycle at 1.0 GHz, and every result leaves exactly 10 cycles after its request. The top level
keeps the replicas identical: it broadcasts control-plane writes from AXI4-Lite, inserts missed flows in hardware with
the VF's default action, ages idle entries over 8-bit stamps, and queues keys that find no free way. The block is
implemented on ASAP7 with OpenROAD-flow-scripts as a hardened partition (`flu_pipe`, placed four times) and a top level
(`flu_top`), with 43 SRAM macros.

![flu_top after placement: the four partitions in a row, the top's logic and macros in the north strip](doc/images/flu_top_placed.png)

The picture is the placed top (`make place-top`, commit and run as in the table below), drawn by
`scripts/draw_layout.py`. Macros and partitions are blue, standard cells red by density.

## Status

The design is **not signed off**. Both levels are synthesized and placed at full size, and every testbench run passes
on the RTL. The partition has a clock tree and a global route with no overflow (`runs/flu_pipe_clock_and_route.rst`),
but its detailed route was stopped at 513 violations. Routing of both levels, GDS and the full `signoff run` are the
next milestone. Figures below come from the commit that holds this README and the runs
recorded in `runs/runs.rst`. Timing at placement rests on placement parasitics, ideal clocks and typical-only SRAM
views, so it is an estimate.

| target | required | measured | from |
|---|---|---|---|
| lookups per cycle (block) | 2.0 | 2.0 | bench run `test=workload` (`signoff run --only bench`) |
| table writes per cycle | 0.5 | 0.5 | bench run `test=workload` |
| result latency | at most 12 cycles, fixed | 10 cycles, no spread | every bench run |
| setup WNS at SS, placed, `flu_pipe` | -50 ps or better at placement | +97 ps | `runs/flu_pipe_first_placement.rst` |
| setup WNS at SS, placed, `flu_top` | -50 ps or better at placement | +2 ps | `runs/flu_top_first_placement.rst` |
| partition utilization | 53% | 53.0% | `scripts/check_floorplan.py` |
| channels between partitions | 12 um or less | 10 um | floorplan (`flow/floorplan.py`) |
| die aspect | about 3:1 | 767.6 x 225.7 um (3.4:1) | floorplan |
| SLVT share | at most 28% of cells | 0% at placement | `scripts/check_floorplan.py` |
| cells, `flu_pipe` | 25,000 planned | 24,943 placed (19,358 synthesized) | flow run |
| cells, `flu_top` (partitions as cells) | 15,000 planned, 30,000 limit | 48,209 placed (36,294 synthesized) | flow run |
| clock skew, insertion delay, `flu_pipe` alone | 100 ps, 600 ps (710 through the divider) | registers 75 ps, 340 ps at SS; 152 ps with the SRAM clock pins (open) | `runs/flu_pipe_clock_and_route.rst`, estimate |
| clock skew and insertion flat across both levels | as above | not run yet | |
| setup and hold at SS and FF, routed | met | not run yet | |
| static IR drop | 0.8% partition, 2.2% top | estimate only (`doc/flow.rst`) | |
| rule report (reserved tracks, trunk layers, padding) | zero faults | not run on a routed database yet | |

What is closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review table (`doc/design_review.rst`), the
protocol model check (`make model`, `doc/model_check.rst`), the reference model (`model/`), the full RTL, the
testbench, the constraints, and placement of both levels. `signoff run --only lock,design,bench` is run in CI at both
levels, and `signoff run --early` passes at both levels.

What is open is listed in `signoff/pending`, with the reasons. In short: routing, GDS and the full sign-off of both
levels; coverage; the `rst_n` budget of the partition, which cannot meet setup and hold at once after the clock tree;
the SRAM clock pins, which sit up to 62 um from their tree leaf; the top is larger than planned (its write history and filter hold 16 full
keys each, and its activity map is 2,048 flops); the exception queue sits beside pipe 3's channel rather than in its own
column east of pipe 3.

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (with
`read_slang`), Verilator, Icarus Verilog, Python 3 with pytest (`tests/requirements.txt`), and for `make model` the
Debian package `rumur` and a C compiler.

## Use

| command | what it does |
|---|---|
| `.ci/run` | the test command: installs the Python packages and runs `make ci` |
| `make ci` | model tests, `signoff run --only lock,design,bench` at both levels (mutants at the top), the partition's flow through placement with its checks, `signoff run --early` at both levels |
| `make place-pipe`, `make place-top` | synthesis, floorplan and placement of each level (the top needs the partition's views, `make abstract-pipe`) |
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
