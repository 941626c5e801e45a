# Aalenian-FLU

Aalenian-FLU is the RoCE tenant flow-lookup block of an 800G DPU. Four identical lookup pipes each hold a replica of a
2,048-entry, four-way d-left match table (SEC-DED protected, eight 256x128 macros) and a 512-entry action table. Together
they take two lookups per cycle at 1.0 GHz, and every result leaves exactly 10 cycles after its request. The top level
keeps the replicas identical: it broadcasts control-plane writes from AXI4-Lite, inserts missed flows in hardware with
the VF's default action, ages idle entries over 8-bit stamps, and queues keys that find no free way. The block is
implemented on ASAP7 with OpenROAD-flow-scripts as a hardened partition (`flu_pipe`, placed four times) and a top level
(`flu_top`), with 43 SRAM macros.

![flu_top routed: the four partitions in a row, the top's logic in the north strip and the exception queue's output side in the column east of pipe 3](doc/images/flu_top_routed.png)

The picture is the routed top (top run 19, `build/flow/results/asap7/flu_top/base/6_final.odb`, flow of commit
cb70804), drawn by `scripts/draw_layout.py`. Partitions and macros are blue, standard cells red by density (fill, tap
and end cells left out). `doc/images/flu_pipe_routed.png` shows the routed partition (run 13).

## Status

The design is **not signed off**. The RTL is frozen at commit f21b45c, with one later change from a report: the
sequencer's read select is eight kept registers, one for each 16 read data bits (commit 72f080b, `doc/plan.rst`).

The top `flu_top` is run 19 (flow of commit cb70804, ECO of 472d31c, partition run 11's views and run 13's layout;
`runs/flu_top_clock_and_route.rst`), whose final stage starts from the ECO on its routed layout. Its scan segments
go one clock group at a time with placed delay stages between groups, which took the hold misses from 70 endpoints
(-15.7 ps, run 17) to 2 (-3.6 ps). Its full sign-off (`-j 8`, recorded in `runs/signoff.csv`) says
FAIL only on a bookkeeping row: 25 checks pass, among them IR drop (1.54% and 1.47% against 2.2%), DRC, LVS,
routing, the RTL comparison, equivalence, gate simulation and mutants, and its clocks check passes every item (clock
slew, port skew) but the run 17 pending row for clocks, which was still listed when the run read it and is now removed.
Open are setup (-66.9 ps at SS on the partitions' `err_uncorr` outputs into the status counters, 25
endpoints: the ECO's second route laid long nets anew after its repair had reached +4.7 ps), hold (-3.6 ps at FF, 2
endpoints), slew (17 loads of one net at every corner, 383 ps), and levels (the
partition's sign-off is OPEN).

The partition `flu_pipe` that `build/` signs off, and whose layout and views the top's sign-off reads, is run 13 (run
11, the committed flow from synthesis, with the ECO's reset-register clock buffer; `runs/flu_pipe_route_and_signoff.rst`).
The top was built on run 11's views, which differ from run 13's only at the reset register. Its recorded sign-off says
OPEN with 27 checks passing, among them setup (+25.1 ps), hold (+4.3 ps), IR drop (0.52% and 0.53% against its 0.8%
share), DRC, LVS and routing. One check is open: the reset register, which stands by the `rst_n` pin 90 um from the
nearest register leaf, is clocked 77.7 ps after the mean of the registers on port paths at SS (50 allowed). Three
attempts are recorded: on the leaf's long wire its clock slew was 93.1 ps (run 11), with a buffer of its own the
port skew misses (run 13), and moved beside its leaf it missed setup from `rst_n` by 63.3 ps (run 14).

`make -j 2 signoff` has run to its end from a clean clone once (commit c3beb71, 4 h 05 min; `runs/make_signoff.rst`)
and has not been repeated on the flow of the last sessions: the figures here come from the runs named, built stage by
stage with the committed scripts. The misses are listed in `signoff/pending`. Figures name their run; the records are
in `runs/`. SRAM timing rests on typical-only views, so it is an estimate.

| target | required | measured | from |
|---|---|---|---|
| lookups per cycle (block) | 2.0 | 2.0 | bench run `test=workload` |
| table writes per cycle | 0.5 | 0.5 | bench run `test=workload` |
| result latency | at most 12 cycles, fixed | 10 cycles, no spread | every bench run |
| coverage, lines and branches | 90% | top 100% and 99.2%, partition 100% and 100% | `signoff run --only coverage` (CI) |
| mutants caught | 85% (26 of 30), control 14 of 20 | top 28 of 30 and 20 of 20, partition 30 of 30 and 19 of 20 | `signoff run --only mutants` |
| setup WNS at SS, `flu_pipe`, routed | 0 or better | +25.1 ps | partition run 13 sign-off |
| hold WNS at FF, `flu_pipe`, routed | 0 or better | +4.3 ps | partition run 13 sign-off |
| clock slew and port skew, `flu_pipe` | 60 ps at TT; port registers within 50 ps of their mean | 34.8 ps; 77.7 ps at SS at the reset register, 1 of 1,065 port registers (open) | partition run 13 sign-off |
| static IR drop, `flu_pipe` | 0.8% (its share of 3%) | 0.52% VDD, 0.53% VSS | partition run 13 sign-off |
| DRC, LVS, routing, `flu_pipe` | clean | clean (0 router violations, 65 of 324 DRC windows) | partition run 13 sign-off |
| setup WNS, `flu_top`, routed | 0 or better | -66.9 ps at SS, the partitions' `err_uncorr` outputs into the status counters, 25 endpoints (open; -15.9 ps on run 17) | top run 19 sign-off |
| hold WNS, `flu_top`, routed | 0 or better | -3.6 ps at FF, 2 endpoints, in func and shift (open; -15.7 ps and 70 endpoints on run 17) | top run 19 sign-off |
| slew, `flu_top` | 320 ps | 17 pins over at every corner, the loads of one net, worst 383 ps (open; 5 pins on run 17) | top run 19 sign-off |
| clock slew, `flu_top` | 60 ps at TT on clock pins; port registers within 50 ps | pass (16 of 17 items; the 17th failed only because the run 17 pending row for it was still listed) | top run 19 sign-off |
| static IR drop, `flu_top` | 2.2% | 1.54% VDD, 1.47% VSS, with each partition's 97 mW counted | top run 19 sign-off |
| router violations, `flu_top` | 0 | 0 (after the ECO's second route; 0 global-route overflow) | top run 19 |
| DRC, LVS, routing, `flu_top` | clean | clean | top run 19 sign-off |
| rule report | zero faults | partition clean; top 131.9 um of trunk wire off M6-M7 in 53 segments (open; 297.2 um on run 17) | `make rule-report` on top run 19 and partition run 13 |
| scan chains | shift through every chain | 4 partition and 16 top chains pass, 0 bits wrong, and scan_en changes keep the stated idle cycles | `make scan-shift` on the final netlists (top run 19, partition run 13; run again alone after its first run beside the sign-off was stopped by the out-of-memory killer) |
| four-state simulation | no control output unknown after reset | pass | `make four-state` on the RTL and the final netlists (top run 19) |
| pin order | the parser's order of `doc/interface.rst` | 910 south and 158 north pins in order, all on M5 | `make pin-order` on top run 19 |
| partition utilization | 53% | 53.8% | `make check-targets` |
| channels between partitions | 12 um or less | 10.0 um | `make check-targets` |
| die aspect | about 3:1 | 767.6 x 249.75 um, 3.07:1 | `make check-targets` |
| SLVT share | at most 28% of cells | 0.7% of the block (top 1.4%, 643 of 45,964 cells) | `make check-targets` on top run 19 |
| clock skew and insertion, flat | 100 ps; 600 ps (710 ps through the divider) | 146.8 ps skew at SS, 128.8 ps at FF; insertion 605.4 ps at pipe 1's reset register (open); 490.8 ps through the divider | `make clock-skew` on top run 19 and partition run 13 |
| setup and hold, flat | met | -95.1 ps setup at SS (pipe 2's err_uncorr into the status counters), -1.9 ps hold at FF (open) | `make flat-timing` on top run 19 |
| cells, `flu_pipe` | 25,000 planned | 22,496 placed (19,358 synthesized) | partition run 13 sign-off |
| cells, `flu_top` (partitions as cells) | 15,000 estimated by the specification; the plan's corrected size 37,000 synthesized, about 47,000 placed | 45,964 placed (37,172 synthesized) | top run 19 |

What is closed: the specification (`doc/plan.rst`, `doc/interface.rst`, with the pin order and the top's corrected
size), the review table (`doc/design_review.rst`, including the reviews of the taller north strip and of the
exception queue's column), the protocol model check (`make model`), the reference model (`model/`), the RTL, the
testbench with coverage and mutants above their bars at both levels, the constraints, both levels routed to GDS with
the partition's views for the top, the partition's setup, hold and IR drop (run 13), the top's clock slew and port
skew, IR drop, DRC, LVS and routing (run 19), the scan chains and four-state simulation on run 19, the pin order, the block targets, the integration notes
(`doc/integration.rst`), and `make -j 2 signoff` from a clean clone (commit c3beb71).

What is open is listed in `signoff/pending` with its figure: the top's setup (-66.9 ps), hold (-3.6 ps) and slew
(17 pins of one net), the partition's reset register (port skew 77.7 ps), flat timing (-95.1 ps setup on the
partitions' `err_uncorr` outputs into the status counters) and flat clock skew and insertion (146.8 ps, 605.4 ps at
a partition's reset register), the top's trunk wire off its layers (131.9 um), `make handoff` (on run 19 it writes
all 22 views and its layout check passes, but it stops on the rule report) and the timing-model check (last run on
top run 16). A top sign-off needs about 40 GB, so on this 47 GB machine it
runs alone; `make -j 2 signoff` (about 4 hours) must not share the machine with another sign-off or a detailed route.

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
