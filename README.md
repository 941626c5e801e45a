# Aalenian-FLU

Aalenian-FLU is the RoCE tenant flow-lookup block of an 800G DPU. Four identical lookup pipes each hold a replica of a
2,048-entry, four-way d-left match table (SEC-DED protected, eight 256x128 macros) and a 512-entry action table. Together
they take two lookups per cycle at 1.0 GHz, and every result leaves exactly 10 cycles after its request. The top level
keeps the replicas identical: it broadcasts control-plane writes from AXI4-Lite, inserts missed flows in hardware with
the VF's default action, ages idle entries over 8-bit stamps, and queues keys that find no free way. The block is
implemented on ASAP7 with OpenROAD-flow-scripts as a hardened partition (`flu_pipe`, placed four times) and a top level
(`flu_top`), with 43 SRAM macros.

![flu_top routed: the four partitions in a row, the top's logic in the north strip and the exception queue's output side in the column east of pipe 3](doc/images/flu_top_routed.png)

The picture is the routed top of the clean build of commit 5ee39d1 (`runs/make_signoff.rst`, eighth attempt),
drawn by `scripts/draw_layout.py`. Partitions and macros are blue, standard cells red by density (fill, tap and end
cells left out). `doc/images/flu_pipe_routed.png` shows the routed partition of the same build.

## Status

The partition `flu_pipe` is **signed off**: `make -j 2 signoff` from a clean clone (commits 124ee36 and 5ee39d1,
`runs/make_signoff.rst`, eighth attempt) rebuilt it and its recorded sign-off says SIGNOFF PASS with 27 checks
(setup +36.5 ps, hold +6.0 ps, IR drop 0.56%). The top `flu_top`, and so the block, is **not signed off**: the same
clean build's recorded sign-off of the top says SIGNOFF FAIL, with 25 checks passing, setup (+1.3 ps) and hold
(+0.4 ps) among them, and three failing:

- electrical: 17 pins of one net over the 320 ps slew limit (341.5 ps at SS, 359.0 ps at FF), on a net that the
  ECO's second route laid anew behind a driver that was already the largest;
- IR drop: 2.47% on VDD (2.2% allowed) at three BUFx24 clock cells at the end of a row below the aging stamp
  register files;
- clocks: only because `signoff/pending` still listed the clock slew of top run 21, which this build cured (clock
  slew 49.7 ps); the row is now removed.

No release has been made, because the top is not closed. The RTL is frozen at commit f21b45c, with three later
changes, each from a report (`doc/plan.rst`): the sequencer's read select as eight kept registers (72f080b), the
status block's error flags registered as they arrive (8ff4f90), and the last-error index decoded from registered
flags and miss indexes (124ee36).

The flow after the clean build's commit (0b4b8a3 to 0da611d) balances the partition's clock tree, measures the
partition's output timing through its wires in its views, rebalances the top's clock on the first route's
extraction, spaces the trunk nets, buffers the partition's north outputs at the tops of its way channels, and fixes
the exception queue's valid register two thirds up its column. It has been run in pieces but not yet as a clean
build:

- Partition run 20 (run 15's floorplan, commit 957bffd's flow): no output over 101 ps at its pin (run 17: 80 over
  250 ps, up to 408 ps), and its full sign-off (a probe, not recorded) says SIGNOFF PASS with 29 checks (setup
  +19.1 ps, hold +7.4 ps, IR drop 0.52%) (`runs/flu_pipe_output_slew.rst`).
- Top run 25 brings the flat clock skew from 140.2 ps (run 21) to 83.9 ps at SS (82.4 ps at FF), with flat hold met
  in `func` (`runs/clock_skew.rst`). It misses flat setup by 13.3 ps into pipe 3's secret clock gate, and its ECO
  ended at -27.9 ps of setup with 48 pins over the slew limit, all of them at partition outputs.
- Top runs 25 to 27 missed setup by 27.6 to 52.2 ps on `rst_n` into `u_exq.exq_valid`, which the specification
  clears straight from the pin 632 um away; the ECO's second route lays that path anew each time. Top run 29, with
  the register moved up its column, reads +61.2 ps there on its first route (`runs/flu_top_eco_route.rst`). That
  run was built on partition run 19's views and timed on run 20's, so its first route's other misses at the update
  inputs (-60.9 ps) do not stand for a clean build. Its ECO, on run 20's views, ended at +4.2 ps of setup with no
  pin over the slew limit; its final stage and sign-off were not run.

The misses are listed in `signoff/pending`. Figures name their run; the records are in `runs/`. SRAM timing rests on
typical-only views, so it is an estimate. The table gives the clean build of commit 5ee39d1 unless it names another
run.

| target | required | measured | from |
|---|---|---|---|
| lookups per cycle (block) | 2.0 | 2.0 | bench run `test=workload` |
| table writes per cycle | 0.5 | 0.5 | bench run `test=workload` |
| result latency | at most 12 cycles, fixed | 10 cycles, no spread | every bench run |
| coverage, lines and branches | 90% | top 100% and 99.2%, partition 100% and 100% | clean build sign-off; `signoff run --only coverage` (CI) |
| mutants caught | 85% (26 of 30), control 14 of 20 | top 29 of 30 and 20 of 20, partition 30 of 30 and 19 of 20 | clean build sign-off |
| setup WNS at SS, `flu_pipe`, routed | 0 or better | +36.5 ps (partition run 20: +19.1 ps) | clean build sign-off |
| hold WNS at FF, `flu_pipe`, routed | 0 or better | +6.0 ps (partition run 20: +7.4 ps) | clean build sign-off |
| clock slew and port skew, `flu_pipe` | 60 ps at TT; port registers within 50 ps of their mean | 31.3 ps; 41.7 ps at SS | clean build sign-off |
| static IR drop, `flu_pipe` | 0.8% (its share of 3%) | 0.51% VDD, 0.56% VSS | clean build sign-off |
| DRC, LVS, routing, `flu_pipe` | clean | clean (0 router violations, 0 DRC markers) | clean build sign-off |
| setup WNS, `flu_top`, routed | 0 or better | +1.3 ps at SS (top runs 25 to 27: -27.6 to -52.2 ps on `rst_n` into the queue's valid register after the ECO; run 29: +61.2 ps there on its first route) | clean build sign-off; `runs/flu_top_eco_route.rst` |
| hold WNS, `flu_top`, routed | 0 or better | +0.4 ps at FF in func and in shift | clean build sign-off |
| slew, `flu_top` | 320 ps | 17 pins of one net over, 341.5 ps at SS and 359.0 ps at FF (open; run 21: none; top run 25: 48 pins at partition outputs, now buffered in the partition) | clean build sign-off |
| clock slew, `flu_top` | 60 ps at TT on clock pins; port registers within 50 ps | 49.7 ps, none over (run 21: 63.9 ps); port skew passes | clean build sign-off |
| static IR drop, `flu_top` | 2.2% | 2.47% VDD (open; run 21: 1.87%), 1.52% VSS, with each partition's 97 mW counted | clean build sign-off |
| router violations, `flu_top` | 0 | 0 (after the ECO's second route; 0 global-route overflow) | clean build |
| DRC, LVS, routing, `flu_top` | clean | clean | clean build sign-off |
| rule report | zero faults | partition clean; top 174.0 um of trunk wire off M6-M7 in 40 segments (open; run 21: 83.4 um in 29) | `make rule-report` in the clean build |
| scan chains | shift through every chain | 4 partition and 16 top chains pass, 0 bits wrong, and scan_en changes keep the stated idle cycles | `make scan-shift` in the clean build |
| four-state simulation | no control output unknown after reset | pass | `make four-state` on the RTL and the final netlists in the clean build |
| pin order | the parser's order of `doc/interface.rst` | 910 south and 158 north pins in order | `make pin-order` in the clean build |
| partition utilization | 53% | 54.1% | `make check-targets` in the clean build |
| channels between partitions | 12 um or less | 10.0 um | `make check-targets` in the clean build |
| die aspect | about 3:1 | 767.6 x 249.75 um, 3.07:1 | `make check-targets` in the clean build |
| SLVT share | at most 28% of cells | 0.8% of the block (top 1.6%, 705 of 45,420 cells) | `make check-targets` in the clean build |
| clock skew and insertion, flat | 100 ps; 600 ps (710 ps through the divider) | 116.9 ps skew at SS, 123.6 ps at FF (open); insertion 575.8 ps; 494.2 ps through the divider. Top run 25 with partition run 17: 83.9 ps and 82.4 ps | `make clock-skew` in the clean build; `runs/clock_skew.rst` |
| setup and hold, flat | met | -13.7 ps setup at SS from the partitions' update read outputs into the command block (open); hold met in both modes (+0.4 ps at FF) | `make flat-timing` in the clean build |
| cells, `flu_pipe` | 25,000 planned | 22,551 placed (19,358 synthesized) | clean build sign-off |
| cells, `flu_top` (partitions as cells) | 15,000 estimated by the specification; the plan's corrected size 37,000 synthesized, about 47,000 placed | 45,420 placed (37,331 synthesized) | clean build sign-off |

What is closed: the specification (`doc/plan.rst`, `doc/interface.rst`, with the pin order and the top's corrected
size), the review table (`doc/design_review.rst`), the protocol model check (`make model`), the reference model
(`model/`), the RTL, the testbench with coverage and mutants above their bars at both levels, the constraints, the
partition (SIGNOFF PASS in the clean build), and at the top: setup, hold, clock slew, port skew, DRC, LVS, routing,
levels, equivalence, the scan chains and four-state simulation, the pin order, the block targets, and the integration
notes (`doc/integration.rst`).

What is open is listed in `signoff/pending` with its figure: the top's slew at 17 pins of one net and its VDD drop
(2.47%) in the clean build, flat timing, flat clock skew (116.9 ps in the clean build; 83.9 ps on top run 25, whose flow
is not yet in a clean build), the top's trunk wire off its layers, `make handoff` (it stops on the rule report) and the
timing-model check. The model check's causes (output tables that left out the wire to the pin, and no arcs for the
ports on the internally generated `clk_cfg` in `func`) are fixed in commit 807709a and were checked on run 21 at the
fast corner only. One top mutant survives (the stamp register file's read clock inverted, which reads the same word
half a cycle early in an update slot; argued equivalent, not proved). A top sign-off needs about 40 GB, so on this
47 GB machine it runs alone; `make -j 2 signoff` (about 5 hours) must not share the machine with another sign-off or
a detailed route.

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
