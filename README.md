# Aalenian-FLU

Aalenian-FLU is the RoCE tenant flow-lookup block of an 800G DPU. Four identical lookup pipes each hold a replica of a
2,048-entry, four-way d-left match table (SEC-DED protected, eight 256x128 macros) and a 512-entry action table. Together
they take two lookups per cycle at 1.0 GHz, and every result leaves exactly 10 cycles after its request. The top level
keeps the replicas identical: it broadcasts control-plane writes from AXI4-Lite, inserts missed flows in hardware with
the VF's default action, ages idle entries over 8-bit stamps, and queues keys that find no free way. The block is
implemented on ASAP7 with OpenROAD-flow-scripts as a hardened partition (`flu_pipe`, placed four times) and a top level
(`flu_top`), with 43 SRAM macros.

![flu_top routed: the four partitions in a row, the top's logic in the north strip and the exception queue's output side in the column east of pipe 3](doc/images/flu_top_routed.png)

The picture is the routed top (top run 21, `build/flow/results/asap7/flu_top/base/6_final.odb`, flow of commit
4e2d794), drawn by `scripts/draw_layout.py`. Partitions and macros are blue, standard cells red by density (fill, tap
and end cells left out). `doc/images/flu_pipe_routed.png` shows the routed partition (run 15).

## Status

The partition `flu_pipe` is **signed off**: its recorded sign-off (partition run 15) says SIGNOFF PASS with 28
checks, and `make -j 2 signoff` from a clean clone (commit 2806b33) rebuilt it to the same figures and passed both its
recorded sign-off and `signoff run --release`. The top `flu_top`, and so the block, is **not signed off**: its
recorded sign-off (top run 21) says SIGNOFF OPEN, 28 checks passing and one open, the clock slew at 4 register clock
pins (63.9 ps at TT, 60 allowed). No release has been made yet, because the clean build's top did not finish in its
session (see below).

The RTL is frozen at commit f21b45c, with two later changes, each from a report (`doc/plan.rst`): the sequencer's
read select is eight kept registers (commit 72f080b), and the status block registers the pipes' error flags as they
arrive and counts them after the register, in the same cycle as before (commit 8ff4f90).

The partition is run 15 (`runs/flu_pipe_route_and_signoff.rst`): run 13's route with the committed ECO, in which the
reset register's clock buffer is fed one level above its leaf. Setup +25.2 ps, hold +5.5 ps, IR drop 0.52% and
0.56% against its 0.8% share, clock slew 42.5 ps, port skew 42.1 ps, DRC, LVS and routing clean.

The top is run 21 (`runs/flu_top_clock_and_route.rst`): built from synthesis with the flow of commit 0748742 on
partition run 13's views (its sign-off reads run 15's views and GDS, which differ at the reset register only), then
the ECO, the ECO's SLVT swaps on its second route (133 cells; setup -48.2 to +0.9 ps in its own timing), and the
hold stage timed as sign-off times it (`flow/eco_signoff.tcl`, one swap). Its recorded sign-off (`-j 8`,
`runs/signoff.csv`) passes setup (+1.4 ps) and hold (+0.4 ps) in both modes at every corner, slew, IR drop (1.87%
and 1.47% against 2.2%), DRC, LVS, routing, levels (the partition's PASS), the RTL comparison, equivalence, gate
simulation and mutants. Open is the clock slew at the miss arbiter's `winner` registers, whose leaf driver the tree
builder had left 80 um away from them.

Since run 21 (commit 7b7b194 and later), the top's ECO moves every clock leaf driver that stands more than 30 um from
its registers onto them (`flow/clock_leaves.tcl`), and the hold stage reads the parasitics before the constraints,
whose port budgets start at the clock's mean arrival. Two probes on run 20's first route, each signed off for the
groups slack, clocks and electrical only and not recorded, show the effect (`runs/flu_top_clock_and_route.rst`):
top run 22 cures the clock slew (57.1 ps, no pin over) but misses hold by 2.0 ps on `exq_ready` into the exception
queue, and top run 23 (the corrected hold stage) misses hold by 0.5 ps on 13 request inputs into pipe 1's view.
Neither is a recorded sign-off, so run 21 stays the top of record.

### Clean build

`make -j 2 signoff SIGNOFF_JOBS=8` ran on a fresh clone with an empty `HOME` from 14:17 (commit 7b7b194, restarted in
the same clone on 2806b33, which only corrects the Makefile's release step; `runs/make_signoff.rst`). The partition
was rebuilt with figures equal to run 15's record, and both `signoff run --record` and `signoff run --release` said
SIGNOFF PASS. The top was built to its first route with 0 violations; its ECO's second detailed route still held 2
violations after 49 of its 64 iterations, and its 50th iteration had run 32 minutes when the make was stopped at
19:14 so that the session could land, so the top's clean build, its sign-off, the own checks and `make release` have not run. Release 1.0 therefore waits for a
`make -j 2 signoff` and `make release` that run to their end. The only run of `make -j 2 signoff` to its end so far
is that of commit c3beb71, on an older flow.

The misses are listed in `signoff/pending`. Figures name their run; the records are in `runs/`. SRAM timing rests on
typical-only views, so it is an estimate.

| target | required | measured | from |
|---|---|---|---|
| lookups per cycle (block) | 2.0 | 2.0 | bench run `test=workload` |
| table writes per cycle | 0.5 | 0.5 | bench run `test=workload` |
| result latency | at most 12 cycles, fixed | 10 cycles, no spread | every bench run |
| coverage, lines and branches | 90% | top 100% and 99.2%, partition 100% and 100% | `signoff run --only coverage` (CI) |
| mutants caught | 85% (26 of 30), control 14 of 20 | top 27 of 30 and 20 of 20 on run 21; 29 of 30 and 20 of 20 with the testbench of commit 68c9846; partition 30 of 30 and 19 of 20 | `signoff run` of top run 21 and partition run 15; `signoff run --only bench,mutants` on the working tree |
| setup WNS at SS, `flu_pipe`, routed | 0 or better | +25.2 ps | partition run 15 sign-off |
| hold WNS at FF, `flu_pipe`, routed | 0 or better | +5.5 ps | partition run 15 sign-off |
| clock slew and port skew, `flu_pipe` | 60 ps at TT; port registers within 50 ps of their mean | 42.5 ps (the reset register); 42.1 ps at SS | partition run 15 sign-off |
| static IR drop, `flu_pipe` | 0.8% (its share of 3%) | 0.52% VDD, 0.56% VSS | partition run 15 sign-off |
| DRC, LVS, routing, `flu_pipe` | clean | clean (0 router violations, 0 DRC markers) | partition run 15 sign-off |
| setup WNS, `flu_top`, routed | 0 or better | +1.4 ps at SS (run 19: -66.9 ps) | top run 21 sign-off |
| hold WNS, `flu_top`, routed | 0 or better | +0.4 ps at FF in func, +0.6 ps in shift (run 19: -3.6 ps) | top run 21 sign-off |
| slew, `flu_top` | 320 ps | 0 pins over at every corner (run 19: 17) | top run 21 sign-off |
| clock slew, `flu_top` | 60 ps at TT on clock pins; port registers within 50 ps | 63.9 ps at 4 of 9,665 clock pins, the miss arbiter's `winner` registers (open); port skew passes. Probes with the leaf drivers moved: 57.1 ps, none over | top run 21 sign-off; runs 22 and 23, `--only clocks` |
| static IR drop, `flu_top` | 2.2% | 1.87% VDD, 1.47% VSS, with each partition's 97 mW counted | top run 21 sign-off |
| router violations, `flu_top` | 0 | 0 (after the ECO's second route; 0 global-route overflow) | top run 21 |
| DRC, LVS, routing, `flu_top` | clean | clean | top run 21 sign-off |
| rule report | zero faults | partition clean; top 83.4 um of trunk wire off M6-M7 in 29 segments (open; 131.9 um on run 19) | `make rule-report` on top run 21 and partition run 15 |
| scan chains | shift through every chain | 4 partition and 16 top chains pass, 0 bits wrong, and scan_en changes keep the stated idle cycles | `make scan-shift` on the final netlists (top run 21, partition run 15) |
| four-state simulation | no control output unknown after reset | pass | `make four-state` on the RTL and the final netlists (top run 21, partition run 15) |
| pin order | the parser's order of `doc/interface.rst` | 910 south and 158 north pins in order | `make pin-order` on top run 21 |
| partition utilization | 53% | 54.1% | `make check-targets` on partition run 15 |
| channels between partitions | 12 um or less | 10.0 um | `make check-targets` |
| die aspect | about 3:1 | 767.6 x 249.75 um, 3.07:1 | `make check-targets` |
| SLVT share | at most 28% of cells | 0.8% of the block (top 1.7%, 775 of 45,556 cells) | `make check-targets` on top run 21 |
| clock skew and insertion, flat | 100 ps; 600 ps (710 ps through the divider) | 140.2 ps skew at SS, 120.9 ps at FF (open); insertion 595.2 ps; 513.9 ps through the divider | `make clock-skew` on top run 21 and partition run 15 |
| setup and hold, flat | met | -15.8 ps setup at SS (pipe 3's err_uncorr into the last-error index), -4.7 ps hold at FF on request inputs into the partitions (open) | `make flat-timing` on top run 21 and partition run 15 |
| cells, `flu_pipe` | 25,000 planned | 22,496 placed (19,358 synthesized) | partition run 15 sign-off |
| cells, `flu_top` (partitions as cells) | 15,000 estimated by the specification; the plan's corrected size 37,000 synthesized, about 47,000 placed | 45,556 placed (37,132 synthesized) | top run 21 |

What is closed: the specification (`doc/plan.rst`, `doc/interface.rst`, with the pin order and the top's corrected
size), the review table (`doc/design_review.rst`, including the reviews of the taller north strip and of the
exception queue's column), the protocol model check (`make model`), the reference model (`model/`), the RTL, the
testbench with coverage and mutants above their bars at both levels, the constraints, the partition (SIGNOFF PASS,
run 15, rebuilt from a clean clone and passing `signoff run --release`), and at the top: setup, hold, slew, IR drop,
DRC, LVS, routing and levels (run 21), the scan chains and four-state simulation, the pin order, the block targets,
and the integration notes (`doc/integration.rst`).

What is open is listed in `signoff/pending` with its figure: the top's clock slew at 4 register clock pins (63.9 ps
at TT on run 21; cured in the probes, which miss hold by 0.5 to 2.0 ps instead), flat timing (-15.8 ps setup into the
last-error index, -4.7 ps hold on request inputs into the partitions), flat clock skew (140.2 ps at SS), the top's
trunk wire off its layers (83.4 um), `make handoff` (on run 21 it writes all 22 views and its layout check passes,
but it stops on the rule report) and the timing-model check (on run 21: setup and hold within 0.01 ps;
clock-to-output up to 16.8 ps short, and no arcs for the ports on the internally generated `clk_cfg` in func). One
top mutant survives the bench of commit 68c9846 (the stamp register file's read clock inverted, which reads the same
word half a cycle early in an update slot; argued equivalent, not proved). No release has been made (see Clean
build). A top sign-off needs about 40 GB, so on this 47 GB machine it runs alone; `make -j 2 signoff` (5 hours or
more with the ECO stages) must not share the machine with another sign-off or a detailed route.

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
