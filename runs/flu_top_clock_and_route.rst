flu_top clock tree and routing
==============================

The top was taken from placement through clock tree synthesis into global routing, with the partition's routed
views in ``build/flow/flu_pipe/base/abstract/`` (version 2 from run 3 on). Global routing did not converge, so no
routed database, final database or GDS of the top exists yet. You can rebuild each stage with ``make cts-top``,
``make grt-top``, ``make route-top`` and ``make final-top``, and read the clock and timing figures of a built stage
again with ``make clock-report-top TOP_STAGE=4_cts`` (or ``5_1_grt``, ``6_final``). Every run used eight threads.
The partition is timed by its Liberty views and the SRAMs by typical-only views, so all timing figures are
estimates.

Clock tree
----------

``flow/top_before_cts.tcl`` builds the trunk before the tree builder runs. A root buffer sits under the ``clk`` pin
at the north-edge centre, and an H-tree of ``BUFx12f`` buffers runs along the middle of the north strip
(y = 201.1 um). It splits at the middle of the four clock pins and again between each pair of partitions (x = 185.8 and 562.4 um), and ends
in a buffer 2 um above each partition's ``clk`` pin, so that the only net the layer rule does not hold is a few um
long. A repeater goes in at least every 120 um. The divider and the clock mux sit beside the root.

The top's own sinks hang on taps. All 59 clock gates share one tap fed from the centre of the trunk (a second one
serves the gates in a channel, if any), and the registers get one tap for each column, fed from a buffer beside each
branch buffer so that they do not load the partitions' trunk. The tree builder is run with ``-clk_nets`` on the taps
and on every gate's output net, and builds nothing above them. It moves the driver of each listed net to the centre
of its sinks, so each tap is placed there from the start and fed by a repeated trunk of its own.

The SRAM and register file clock pins are taken off ``clk`` before the tree and hung on the nearest register leaf
afterwards, as in the partition. The leaf search in ``flow/top_after_cts.tcl`` starts from the register taps, so it
can never pick a partition's trunk.

Balance across the levels
~~~~~~~~~~~~~~~~~~~~~~~~~

The views carry the partition's internal latency as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on
``clk``. The tree builder would take such arcs into account for a macro among the sinks of a net it builds (its
``-no_insertion_delay`` switch turns that off), but the partitions hang on the hand-built trunk and never reach it,
so ``flow/top_after_cts.tcl`` does the balance itself. It aims the top's registers 50 ps ahead of the
partitions' latest register (clock pin arrival plus the latest arc), half the skew limit. It then puts a chain of
``BUFx2`` stages ahead of every register tap, the configuration clock's tap and every clock gate, measures the mean
latency of each group's registers at the slow corner, and adds or removes stages until each group is within half a
stage of the target. The gates' tap first gets the delay that all its gates share.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - view
     - slow corner (ps)
     - fast corner (ps)
   * - earliest arc, version 1
     - 187.5
     - not read
   * - latest arc, version 1
     - 349.7
     - 265.0
   * - earliest arc, version 2
     - 217.0
     - 145.1
   * - latest arc, version 2
     - 345.9
     - 256.2
   * - ``clk`` pin capacitance, placed / routed views
     - 1529 fF / 19.6 fF (v1), 9.8 fF (v2)
     -

Timing of the tree
~~~~~~~~~~~~~~~~~~

Run 1 balanced each register tap with a single chain, and the clock gates behind the gates' tap sat more than
100 ps apart. Some chains overshot in the second round and could not be taken back::

    clock: round 2 group means 496.4 to 684.2 ps slow, 28 stages added
    clock: corner slow top registers 9513 insertion 528.5 to 689.8 ps skew 161.2 ps

With one group for each gate, a shared stage count on the gates' tap and removal of surplus stages, run 2 converged
in three rounds with 333 stages::

    clock: round 3 group means 533.6 to 550.3 ps slow, 0 stages changed
    clock: corner slow top registers 9513 insertion 525.1 to 557.2 ps skew 32.0 ps
    clock: corner slow top registers and partitions' latest 525.1 to 594.1 ps skew 69.0 ps

With several corners in one session, OpenSTA mixes the corners in the latency of the divided clock. In run 2
``clk_cfg`` sat 128 ps late at the fast corner (490 ps against 362 ps in a session with the fast corner alone), and
hold repair then filled the ``clk`` to ``clk_cfg`` paths with up to 30 hold buffers, which broke their setup at the
slow corner by 72 ps. From run 3 the divider and the mux are clocked straight from the ``clk`` net and the
configuration clock is delayed after the mux. This did not remove the error. In run 5 the registers of ``clk_cfg``
read 550 ps at the slow corner in the flow's session but 662 ps in a session with the slow corner alone, which is
how sign-off times them, and 499 ps against 382 ps at the fast corner.

In run 5 the tree builder also cloned the gates' tap (``clone_1_clock_gates``) to drive the seven gates of the
exception queue in the column east of pipe 3. The clone hangs beside the tap, so the search below the tap missed
those gates, and their 798 registers got no delay chain. They are neither balanced nor counted in the figures
below. The search must also start from every clone of a tap.

Hold repair after the tree stopped the stage twice at the flow's buffer limit (RSZ-0060), with 9,990 buffers at a
margin of 10 ps (5,005 endpoints) and 9,982 buffers at 0 ps (3,121 endpoints)::

    [INFO RSZ-0046] Found 3121 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 9982 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The top now repairs hold to 0 ps (``HOLD_SLACK_MARGIN``), ``flow/top_after_cts.tcl`` bounds hold repair to 6% of the
cells and catches its stop, and global routing repairs nothing (``SKIP_INCREMENTAL_REPAIR``), since its own hold
repair is not bounded. Most of the endpoints left after the 2,995 buffers of run 5 are scan inputs of ``clk_cfg``
registers fed from ``clk`` registers, which see the latency error above, and scan inputs in the exception queue fed
from its unbalanced gated registers.

Power grid
----------

``check_power_grid`` finds every shape of VDD and VSS connected, with the partitions and the three top macros on the
grid. ``flow/power_lines.tcl`` places 16,896 V6 vias on each net between the top's M7 lines and the partitions' M6
pins. The M6 to M7 vias of pdngen now use ``-cut_pitch {0.34 0.08}``, three 32 nm cuts 48 nm apart along the strap,
against the 34 nm of the default. ``flow/top_before_final_report.tcl`` gives M8 and M9 the extraction rules'
resistance (8.4e-3 and 8.9e-3), so that the final report's drop analysis runs.

Placement and global route
--------------------------

The first global route of the built tree (run 2) did not converge. After 44 minutes it had run all 30 extra
iterations, started them again and dropped the non-default rule of clock nets one by one::

    [INFO GRT-0102] Start extra iteration 29/30
    [INFO GRT-0102] Start extra iteration 1/30
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clock_gates

The placement showed the cause. The placer had put 4,911 of the top's cells in the 10 um channel between pipe 2 and
pipe 3, 4,005 of the update path and 914 of the exception queue, and all their nets had to climb that channel to
the north strip. ``flow/top_channels.tcl`` now places a soft blockage over each of the three channels before global
placement. A hard one also covers the end cells of the channel's rows and fails the placement check. With the
blockages the channels are empty, and 1,406 cells (472 of them the exception queue's) sit in the 21 um column east of
pipe 3, by the queue's pins.

The placement optimizer after legalization (``ENABLE_DPO``) then left one padding fault between two padded cells,
which stops the flow, so it is off for the top.

The global route of run 5 still did not converge. Every overflowing gcell lies in the north strip between x = 300
and 500 um, where the partitions' miss and hit buses meet the update path, or on the horizontal layers over pipe 2
next to it. The overflowing gcells at the congestion report's 5th, 10th and 15th extra iteration were 5,792, 5,616
and 8,234::

    violation type: Horizontal congestion
            comment: capacity:6 usage:13 overflow:7
            bbox = (464.5500, 197.2200) - (465.1200, 197.7900) on Layer -

Run 6 routed run 5's tree again with the derating of M2 to M6 lowered from 0.25 to 0.15 in
``flow/top_before_global_route.tcl``, and from the command line only with ``GLOBAL_ROUTE_ARGS="-congestion_iterations
15 -congestion_report_iter_step 5 -allow_congestion -verbose"``. The overflow fell to 3,934 gcells (22,276 tracks of
overflow in all) by the 10th iteration. The router then started round after round of iterations, dropping
non-default rules from clock nets each time, and the overflow stayed between 3,927 and 4,053 gcells (19,731 to 21,901
tracks). Run 6 was stopped in its seventh round after 52 minutes.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * -
     - run 2
     - run 5
     - run 6
   * - change
     - one chain per gate, removal of surplus stages
     - channels blocked, views version 2, hold repair bounded
     - M2 to M6 derated by 0.15
   * - cells after the tree
     - not read
     - 49,590 (7,456 um2 of cells, 76.5% with the partitions)
     - as run 5
   * - delay stages, hold buffers after the tree
     - 333, 23
     - 300, 2,995
     - as run 5
   * - top register insertion, slow (ps)
     - 532 to 571
     - 518 to 560 (flow session), 518 to 663 (slow alone)
     - as run 5
   * - top register skew, slow / fast (ps)
     - 39 / 39 (fast alone)
     - 41 (flow session), 144 (slow alone) / 66 (fast alone)
     - as run 5
   * - partitions' clock pin, slow / fast (ps)
     - 235 to 244 / 159 to 169
     - 233 to 235 / 158 to 161
     - as run 5
   * - partitions' latest register, slow / fast (ps)
     - 584 to 594 / 424 to 434
     - 579 to 581 / 414 to 417
     - as run 5
   * - top registers against the partitions' latest, slow / fast (ps)
     - 62 / 108
     - 62 (flow session), 144 (slow alone) / 101 (fast alone)
     - as run 5
   * - setup WNS / TNS after the tree, slow (ps)
     - -125 / -11,214
     - -194 / -2,554 (slow alone)
     - as run 5
   * - hold WNS / TNS after the tree, fast (ps)
     - -157 / -1,458 (fast alone)
     - -199 / -22,958 (fast alone)
     - as run 5
   * - global route
     - stopped after 44 min, not converging
     - stopped after 22 min, 8,234 gcells at iteration 15
     - stopped after 52 min, about 4,000 gcells in every round
   * - detailed route, DRC count
     - not reached
     - not reached
     - not reached

Runs 1, 3 and 4 are left out of the table. Run 1 stopped in repair after the tree, and runs 3 and 4 stopped at the
buffer limit. Cell counts and timing after placement of run 5 were 48,172 instances and a setup WNS of -3.9 ps
(``u_pipe0/rst_n``) with ideal clocks. Run times of run 5 were 99 s of synthesis, 99 s of floorplan, 10.5 min of
placement and 7.3 min for the tree with its repair.

Open points
-----------

The top does not route. The centre of the north strip carries more horizontal wiring than its 48 um hold at the
present placement density, and no derating setting tried here closes the gap. A taller strip, a lower density over the
update path, or narrower buses at the partitions' north edge are the candidates, and each needs a new floorplan.

The latency that OpenSTA gives ``clk_cfg`` depends on which corners are loaded, by up to 112 ps at the slow corner.
The flow's repair works on the wrong figure, and the configuration clock's chain is set on it. A generated clock
defined without the register in its source path (``-combinational`` on the mux, as the master of the divided clock)
would need a change to ``constraints/flu_top.sdc``, and that file is not part of this work.

The shared ``flow/scan_timing.tcl`` counts ``set_multicycle_path -hold 9`` from ``scan_en`` in launch cycles of
``clk``, which puts the hold check of a ``clk_cfg`` register 9 ns after the launch edge (-9.2 ns of hold slack).
``flow/top_after_cts.tcl`` and ``flow/top_clock_report.tcl`` add ``-hold 9 -end`` for ``clk_cfg`` endpoints. The
shared file should say ``-end`` itself.

``rst_n`` runs from the top's pin straight to the four partitions against a budget of half the period, and misses
setup by up to 106 ps after the tree at ``u_pipe0/rst_n`` (run 2, version 1 views). The budget needs a look
together with the partition's own.

Clock gate enables lose about 200 ps against the registers they gate, because each gate drives its own tree. The
worst enable paths (``u_update.u_miss.u_winner_gate``, the gates of the exception queue) missed setup by up to 168 ps
after the tree in run 2.

The flat skew of 100 ps cannot be shown from the views alone. The view's earliest arc lies 129 ps ahead of its
latest (version 2, slow corner), and whether it is a register is not known here. The figures above count the top's
registers against the partitions' latest register only. The partition's insertion delay of 579 to 581 ps at the slow
corner is within 600 ps.

The exception queue was not fenced into its column. With the channels blocked, the placer put 472 of its cells and
934 others into the column east of pipe 3 by itself.

Not checked: the trunk-layer and reserved-track rule report, sign-off timing with extracted parasitics, IR drop,
DRC and LVS, since no routed database exists.

Sign-off of the unrouted top
----------------------------

A full ``signoff run signoff/flu_top.toml --record`` was made on the unrouted top (commit a80a223, four threads,
13 minutes), so that every check has a first figure. The checks that read sources passed, and every check that
reads the final database stopped, because none exists::

    PASS  bench        13 of 13 items passed, 295 s
    PASS  coverage     3 of 3 items passed, 300 s
    PASS  mutants      2 of 2 items passed, 754 s
            note: survivor 4 (all): rtl/flu_write_history.sv:54: 'slot & record_write' stuck at 1 ...
            note: survivor 17 (all): rtl/flu_regfile_128x64.sv:13: ... inverted at pin rclk of u_aging.u_stamp0.u_ram
    ERROR slack        0 of 1 items passed, 0 s
            error run: files.odb: there is no file build/flow/results/asap7/flu_top/base/6_final.odb
    SIGNOFF FAIL flu_top (not signed off): 7 passed; failed: gatesim, equiv, rtl, structure, crossings, ...

Lock, size (36,497 synthesized cells), design, bench, coverage, mutants (28 of 30, control 20 of 20) and goals
passed. Gate simulation passed on the synthesized netlist and stopped on the final one.

Congestion probes
-----------------

To find what the north strip needs, the placed top was routed globally without its clock tree (ten extra
iterations, congestion allowed, four threads) in three variants. The overflow lies on the horizontal layers M2, M4
and M6, while M7, the only layer the top has over the partitions, carries 0.4% of its capacity, because it runs
north to south::

    variant                          M2      M4      M6    total overflow
    strip 48 um, density 0.55      2,474   7,008   1,517   11,202
    strip 48 um, density 0.30      5,620   9,452   1,697   17,055

    strip 72 um, density 0.55          0       0       0        0

Spreading the top's cells along the strip made the east-west wiring longer and the overflow worse, so the strip
lacked horizontal tracks rather than room for cells. With the strip raised to 72 um (``NORTH_STRIP`` in
``flow/floorplan.py``, die 767.6 by 249.75 um) the same probe has no overflow on any layer, at 11.9% of the routing
resources. The floorplan now uses 72 um. The top has not yet been built through its clock tree and route on that
floorplan, and the taller strip has not been through the design review that architecture changes get.

Runs 7 to 10 on the 72 um strip
-------------------------------

Run 7 rebuilt the top from synthesis on the 72 um floorplan with the partition's run 6 views. Its tree balanced as
before, but a session with the slow corner alone read a hold WNS of -336.6 ps, and the global route again ran all 30
extra iterations and started over. Three causes showed in the reports.

The configuration clock's latency was mixed across the corners. With both corners loaded, OpenSTA gave the generated
clock the earliest source latency of all corners as its early latency and the latest as its late one, so the mux
output read 320 ps at both corners, against 411 ps at the slow corner and 217 ps at the fast corner one corner at a
time::

    probe u_cfg_clock_mux.u_mux/Y clk_cfg {slow 4.109e-10}                  (slow corner alone)
    probe u_cfg_clock_mux.u_mux/Y clk_cfg {fast 2.173e-10}                  (fast corner alone)
    probe u_cfg_clock_mux.u_mux/Y clk_cfg {slow 3.203e-10 fast 3.203e-10}   (both)

Hold repair therefore saw false misses of up to 190 ps on every path into ``clk_cfg`` and spent its 6% of buffers
on them (3,074, stopped by RSZ-0060), while real misses stayed. The mode ``flow`` of ``constraints/flu_top.sdc`` now
defines ``clk_cfg`` on the gate after the divider once the tree is built, and ``flow/top_before_cts.tcl`` upsizes
the divider (``SDFHx4``) and that gate (``INVx4``), so that only the divider's clock-to-output is mixed. In run 9
the configuration registers read 540 and 349 ps in the flow's session against 565 and 320 ps one corner at a time.

The divider sat in a scan chain. Clocked at the root, 500 ps ahead of its neighbours, it missed hold by 231 ps at
the next flop, and the chain loaded its output. It is now left out of the chains (``FLU_SCAN_EXCLUDE``), with its
scan input on its data input.

The update path's gated clock trees carried the overflow. The congestion reports of runs 7 and 8 name the root nets
of the gates in the update path, all within about 150 um of the north strip, with a usage of about 200 against a
capacity of 16 to 24 in single gcells. The tree builder gives root nets a wide-spacing rule, and the router dropped
it net by net without converging. The trees are now built with ``-apply_ndr none``, and the gates get one tap for each
column like the registers. One tap for all gates had let the tree builder clone it for the exception queue's gates
300 um away, and the clone's gates were never balanced.

Run 8 took the first two fixes, run 9 all three. Run 9 also anchors the exception queue's output register, valid,
read pointer and count in the column east of pipe 3 during global placement (``flow/top_anchors.tcl``), because the
placer had put the queue in the north strip, 200 um from ``exq_ready``. A placement region for the queue made the
placer diverge (GPL-0305) with both inclusive and exclusive regions. Slew is now repaired after the tree, since the
``rst_n`` feed-through reached pipe 0 through a ``BUFx3`` on 43 fF with 398 ps of slew, and hold repair may use 10%
of the cells.

Run 10 repeated run 9's tree with the column's register tap aimed 40 ps late, to give ``exq_ready`` the time that the
5% derate takes from it. Setup improved to -15.3 ps, but hold repair stopped after 426 buffers with -62.5 ps left on
the queue's scan inputs and about -20 ps on many others, so the top went on from run 9.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - after the tree, one corner a session
     - run 7
     - run 8
     - run 9
   * - setup WNS / TNS, slow (ps)
     - -55.9 / -5,301
     - -72.2 / -7,435
     - -43.8 / -3,228
   * - hold WNS / TNS, fast (ps)
     - -230.9 / -12,395
     - -56.4 / -6,872
     - -4.2 / -163
   * - hold WNS, slow (ps)
     - -336.6
     - -74.6
     - -4.1
   * - top register skew, slow / fast (ps)
     - 110.8 / 51.4
     - 96.0 / 59.7
     - 58.1 / 51.2
   * - with the partitions' latest register, slow / fast (ps)
     - 110.8 / 92.7
     - 96.0 / 101.0
     - 64.8 / 101.1
   * - hold buffers
     - 3,074 (limit)
     - 3,074 (limit)
     - 3,093
   * - global route
     - stopped, not converging
     - stopped, not converging
     - 0 overflow, 4.3 min, 12.4% of resources

Run 9's worst setup path is ``exq_ready`` to the queue's output register. The port's budget leaves 450 ps, the 5%
derates take about 50 ps of it on the two clock paths, and the ready signal fans out to 114 flops.

Route and final stage of run 9
------------------------------

Run 9 routed globally in 4.3 minutes with no overflow and in detail in 74 minutes on four threads (the partition's
run 8 shared the machine), from 27,519 violations after the first pass to 0 after the eighth::

    M2   2117844   370917   17.51%   0 / 0 / 0
    M6   1282468   206963   16.14%   0 / 0 / 0
    M7    816734     6773    0.83%   0 / 0 / 0
    Total wire length = 784893 um.   Total number of vias = 653010.

The final stage merged the partition's run 6 GDS into the top's (``6_final.gds``, 143 MB) and extracted the top.
Global routing repairs nothing at the top (``SKIP_INCREMENTAL_REPAIR``), so the longer routed wires show first in the
final report: the flow's two-corner report gives -150.2 ps of setup on ``exq_ready`` to the queue's output register.
The route stretched that path's two long nets (45 and 60 ps of wire, 138 and 183 ps of slew): the queue's read
multiplexer sits by its entries in the north half of the column, 150 um from the anchored output register.

Sign-off of run 9
~~~~~~~~~~~~~~~~~

The first full ``signoff run signoff/flu_top.toml --record`` on the routed top (commit 36052fc with the partition's
run 6) was stopped with every other run on the machine after its first twelve checks. It had passed lock, size,
placement, grid, crossings, design, parasitics and corners, and failed four::

    FAIL  structure    fail constant_output: 18 constant outputs not listed ...: exq_data[114], ... and 13 more
                       fail unread_input: 10 unread inputs not listed ...: s_axi_araddr[0], s_axi_araddr[1], ...
    FAIL  electrical   fail slew/func/SS: 306 pins over; worst u_cfg_clock_mux.u_select/A 0.6894 ns (at most 0.32)
    FAIL  slack        fail setup/func/SS: -0.1308 ns, exq_ready to u_exq.exq_data[50]$_DFFE_PP_/D; 230 endpoints
                       fail hold/func/SS: -0.043238 ns, ... to u_update.u_miss.winner[100]$_DFF_P_/SI; 156 endpoints
                       fail hold/func/FF: -0.035468 ns, ... to u_update.u_miss.winner[130]$_DFF_P_/SI; 836 endpoints
                       fail hold/shift/SS: -0.077351 ns, ... to u_status.exceptions[3]$_SDFF_PN0_/SI; 417 endpoints
    FAIL  equiv        fail macros: 16 of 1463 macro inputs differ from the synthesised netlist: u_pipe3/scan_in[0] ...

The constant outputs are the exception record's reserved bits, and the unread inputs the AXI4-Lite address bits below
the word and the protection bits; both need ``[[allow]]`` entries with their reasons. The macro inputs are the
partitions' scan inputs, which the top's stitching rewires. ``test_mode`` reaches the clock mux's select without a
buffer, because the flow's port buffering skips an input under case analysis. The hold misses are on scan inputs
after routing, where the tree's estimate and the routed clock wires differ. No routed repair or ECO has been run on
the top. A second full run from the same files stopped after seven checks. A third, with the allow and hold entries
of commit 043a683 and fourteen threads, had reported 22 passing checks (structure, equiv, gatesim, mutants, lvs,
routing among them) and four failing when the session ended, with rtl and drc still running::

    OPEN  slack        28 of 36 items passed
    OPEN  electrical   7 of 13 items passed
    FAIL  clocks       fail slew/func/TT: 203.73 ps (at most 60), u_update.u_miss.winner[33]$_DFF_P_/CLK; 74 of 9514 pins over
    FAIL  ir           fail drop/VDD: 2.548 % (at most 2.2), 17.8 mV at clkbuf_4_7__f_clock_registers2 (462.132, 233.55)
                       fail drop/VSS: 2.3436 % (at most 2.2), 16.4 mV at clkbuf_4_7__f_clock_registers2 (462.132, 233.82)

So no full sign-off of the routed top has finished yet.

Project checks on the routed levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - check
     - result
     - figures
   * - ``make check-targets``
     - pass
     - partition utilization 53.8%, SLVT 0.4% (partition), 1.4% (top), 0.7% (block); channels 9.996 um; aspect
       3.07 to 1 (767.6 by 249.8 um)
   * - ``make rule-report``
     - fail (top)
     - partition clean; top: 0 reserved-track shapes, 0 padding faults, 196.2 um of trunk wire off M6 and M7 in 87
       segments (1,666 um on M6 and M7)
   * - ``make scan-shift``
     - pass
     - 4 partition chains of 825 and 826 flops; 16 top chains of 1,419 to 1,421 flops through all 16 partition
       chains, 0 bits wrong; the divider left out by design
   * - ``make four-state``
     - pass
     - no control output unknown after reset, 0 unknown samples of qualified data, on both final netlists
   * - ``make bumps-current``
     - pass
     - the committed bump file matches the floorplan (80 VDD and 75 VSS bumps)
   * - ``make flat-timing``
     - fail
     - the four sessions first stopped in the clock source trace (a partition boundary pin gave two instances), fixed
       in ``scripts/flat_timing.tcl``. Then, in func: setup -106.3 ps at SS (into pipe 0 -46.6 ps from the update
       bus, out of pipe 3 -70.7 ps to the status counters) and +47.7 ps at FF; hold -47.9 ps at SS and -35.5 ps at FF,
       -23.4 ps on reports out of pipe 2. In shift: hold -69.6 ps at FF
   * - ``make clock-skew``
     - fail
     - skew 304.1 ps at SS in func over 22,509 pins, earliest 306.1 ps at the exception queue's write pointer and
       latest 610.2 ps in the miss arbiter; insertion 610.2 ps against 600; ``clk_cfg`` insertion 554.1 ps against
       710

Runs 11 to 13: the tree balanced and repaired after global routing
------------------------------------------------------------------

Run 9's routed layout showed why its timing and slew failed at sign-off. The flow's clock report on
``6_final`` (``make clock-report-top TOP_STAGE=6_final``, slow corner alone) had the groups' mean latencies at 460
to 522 ps, where the tree stage had put them at 504 to 549 ps on placement estimates: long trunks read later in the
estimate than on the routed wires. The exception queue's register tap was the earliest group (460 ps), so its
output register captured ``exq_ready`` early. Three of the queue's registers (``u_exq.write_place``) sat on
``clone_1_clock_registers_channel4``, a copy of the tap buffer that setup repair after the tree had made (RSZ-0049,
8 clones) and that drove them around the tap's delay chain at 306 ps. Clock slew over the limit came from the leaves
of the miss arbiter's gated trees, which lie up to 90 um wide along the partitions' north edge (202 ps at the slow
corner on global-route parasitics). ``test_mode`` was unbuffered over 560 um.

The flow now holds every clock buffer and inverter while timing is repaired, buffers ``test_mode`` at its port and
repairs slew with its case lifted, splits clock leaves over 50 ps after the tree, and runs
``flow/top_after_global_route.tcl`` after global routing: leaves over 55 ps are split, the groups balanced again on
the global route's parasitics, and slew, setup and hold (to 5 ps, at most 5% of the cells) repaired there. The top's
M5 straps stand every 5.4 um. The hook was first tried on run 9's tree (variant ``t9``): it split 24 leaves, moved
180 delay stages to bring the group means to 482-503 ps against a target of 491 ps (register skew 69.6 ps at the slow
corner, from 94.0), and left hold at -2.4 ps and setup at -42.9 ps, on ``exq_ready`` to the queue's output register.

That path is in the RTL's structure: synthesis had merged the output register's enable into the queue's read
multiplexer (an ``OA211`` with ``load_head`` on one input beside the entries, 120 um north of the register), so
``exq_ready`` ran up to the entries and back. Commit 22a513f keeps the head record as a net of its own, and the enable
now ends in one multiplexer beside each output register.

Run 11 (the flow changes with the old RTL) was stopped at global routing for that RTL change. Run 12 (commit
22a513f) then showed the next path in the queue: its entry gates missed setup by 260 ps after the tree and by 141.7
ps after the repair at global routing. ``exq_push`` leaves the insertion's key compares at about 890 ps and crosses
some 400 um of the north strip to the column, where the gates' clock arrives 175 ps before the registers'::

    u_update.u_filter.key_match_q[8]$_DFF_P_/CLK    545.2
    ... AND4, AND5, AND4, AND4, OR4, OR3            893.1   (exq_push)
    place10912 ... place10907, 5 buffers           1352.5   (across the strip)
    u_exq.g_entry[5].u_entry_gate.u_icg/ENA        1561.8   required 1301.8, slack -260.0 (after the tree)

Commit f21b45c registers the push and the record at the queue's input. The arriving record counts as queued, so the
eight places, ``exq_full`` and the output timing are unchanged, and a record that finds the queue empty goes to the
output from the input register (bench and coverage pass). Run 12's global route also left one slew miss (605 ps at
``place10898/A``) on a long net whose buffers setup repair had removed, so slew is repaired again after the timing
repairs (commit 1a5a1fd). Run 12 left global routing with hold at +3.4 ps and was stopped there.

Run 13 (commit 1a5a1fd, from synthesis) had three setup endpoints left after the repair at global routing, worst
-120.7 ps on the divider's D pin: the divider is clocked at the root, some 475 ps ahead of the registers, and its
synchronous reset came from ``u_reset.rst_q_n`` through the reset tree's buffers (152 and 119 ps stages). Run 13 was
stopped at global routing. From commit a3581c7 the reset register stands beside the divider before the tree, and the
gate before the divider's D pin takes the reset through an inverter of its own (``divider_reset``) from the
register's QN. Run 14 took run 13's placement through the tree and global routing with that change:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - flow's own timing, slow corner for setup (ps)
     - run 12
     - run 13
     - run 14
   * - after the tree: setup WNS / hold WNS
     - -260.0 / -15.3
     - -176.5 / -9.3
     - -85.8 / -9.3
   * - worst setup endpoint after the tree
     - entry gate ENA
     - divider D
     - ``exq_valid`` D
   * - global route, before its repair: setup / hold
     - -166.4 / -60.0
     - -269.6 / -65.2
     - -145.3 / -58.1
   * - after setup repair at global route
     - -141.4 (11 endpoints)
     - -120.7 (3)
     - -61.6 (2)
   * - leaving global route: setup / hold
     - -141.7 / +3.4
     - stopped
     - -79.2 / -14.0
   * - top register latency, slow, leaving global route
     - 472.2-577.5
     - 472.3-601.0
     - 472.6-601.2

Run 14's last setup misses at global routing are ``rst_n`` to ``exq_valid`` and to pipe 0's ``rst_n``. The
exception queue clears ``exq_valid`` straight from the pin, as the specification requires, and the pin stands at the
north edge's centre, about 630 um from the register at the die's south-east corner, with half the period as its
budget. Hold repair at global routing stopped with RSZ-0064 at -14.6 ps on a scan input of the miss arbiter, after
some 1,700 endpoints. The latest top registers (582-598 ps at the slow corner after the tree) are the queue's new
input register: its 128 flops lie along the push's path across the strip, and repair buffered their clock leaves as
long wires (``wire15243``, ``net15227``-``net15229``), which the hold on clock drivers does not prevent.

Route, final stage and sign-off of run 14
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 14 routed globally with no overflow (12.7% of the resources; M2 17.5%, M4 17.5%, M6 16.7%, M7 1.1%) and in
detail in 34 minutes on eight threads to 0 violations (795,245 um of wire, 695,148 vias). The global-route stage
took 22 minutes, 20 of them in ``flow/top_after_global_route.tcl``. The flow's clock report on ``6_final``, slow
corner alone, has the top's registers at 469.6 to 557.8 ps (88.2 ps) and 91.3 ps with the partitions' latest
register, against 459.3 to 567.5 ps (108.3 ps) on run 9.

The first ``signoff run signoff/flu_top.toml --record -j 8`` on run 14 passed 20 checks and was stopped by the
kernel's out-of-memory killer during drc (96 of 385 windows), while a second top sign-off ran beside it. Run alone
with ``-j 14`` (08:07, 1,617 s), the full sign-off of run 14 (sign-off 1.6d) gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 26 s
    PASS  placement    4 of 4 items passed, 47 s
    PASS  structure    7 of 7 items passed, 53 s
    PASS  crossings    4 of 4 items passed, 62 s
    PASS  design       14 of 14 items passed, 68 s
    PASS  equiv        6 of 6 items passed, 88 s
    PASS  grid         7 of 7 items passed, 99 s
    PASS  bench        13 of 13 items passed, 111 s
    PASS  coverage     3 of 3 items passed, 131 s
    PASS  macros       15 of 15 items passed, 172 s
    PASS  parasitics   3 of 3 items passed, 246 s
    OPEN  electrical   7 of 13 items passed, 258 s
    OPEN  slack        28 of 36 items passed, 263 s
    PASS  corners      11 of 11 items passed, 263 s
    PASS  gatesim      20 of 20 items passed, 352 s
    PASS  power        3 of 3 items passed, 353 s
    PASS  mutants      2 of 2 items passed, 477 s
    PASS  exceptions   3 of 3 items passed, 637 s
    OPEN  clocks       14 of 16 items passed, 638 s
    PASS  constrained  19 of 19 items passed, 638 s
    PASS  sdc          20 of 20 items passed, 642 s
    PASS  ir           2 of 2 items passed, 791 s
    PASS  lvs          7 of 7 items passed, 926 s
    PASS  routing      5 of 5 items passed, 1206 s
    FAIL  rtl          5 of 6 items passed, 1496 s
    FAIL  drc          3 of 4 items passed, 1617 s
    FAIL  levels       0 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF FAIL flu_top (not signed off): 23 passed; failed: rtl, drc, levels; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The drc failure is 76 markers of V7.M7.EN.1 (V7 enclosure by M7) along y = 246.66 um at the north edge; run 9's
sign-off never reached drc, so whether earlier layouts had them is not known. The rtl failure is the aging activity
map: 512 of 9,778 registers whose next states differ from the RTL and 384 final registers of the map without a
partner, while equiv (synthesis to layout), gatesim and the bench pass; its cause has not been found. levels failed
because no sign-off of the partition's GDS stood under ``build/signoff/flu_pipe``. After a full
``signoff run signoff/flu_pipe.toml --record`` of partition run 6 at commit 5513885 (``SIGNOFF OPEN flu_pipe``, 25
passed; hold -0.5 ps at FF on ``upd_data[108]``, 2 endpoints; IR 1.1169% and 1.0184%), ``--only levels`` at the top
reports OPEN (the partition's run says OPEN), under its pending row.

IR drop passes with the M5 straps every 5.4 um: 1.467% on VDD and 1.457% on VSS at the stamp SRAM
``u_aging.u_stamp0`` (2.55% and 2.34% on run 9); in the first run its third item only asked to remove the stale
pending row. Structure passed once the 14 record bits were taken off its ``[[allow]]`` list (a
separate ``--only structure`` run): the queue's input register now drives them, so they are no longer constant in the
netlist. Setup misses on ``rst_n`` to ``exq_valid``, which the specification clears straight from the pin: the pin
stands at the north edge's centre and the register at the die's south-east corner, about 630 um apart, with half the
period as the pin's budget. Hold misses on scan inputs (5 endpoints at SS, 291 at FF in func, 519 in shift), where
hold repair at global routing stopped with RSZ-0064. Clock slew misses on 16 pins of the queue's input register,
whose leaves repair buffered as long wires.

Project checks on run 14 (with partition run 6):

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - check
     - result
     - figures
   * - ``make check-targets``
     - pass
     - partition utilization 53.8%; SLVT 0.4% (partition), 0.6% (top, 267 of 47,877 cells), 0.4% (block);
       channels 9.996 um; aspect 3.07 to 1
   * - ``make rule-report``
     - fail (top)
     - 0 reserved-track shapes, 0 padding faults, 333.4 um of trunk wire off M6 and M7 in 107 segments (1,457.6 um
       on M6 and M7, 193.6 um of pin access)
   * - ``make scan-shift``
     - pass
     - 16 top chains of 1,426 to 1,428 flops through all 16 partition chains, 0 bits wrong (755 s)
   * - ``make four-state``
     - pass
     - no control output unknown after reset
   * - ``make bumps-current``
     - pass
     - the committed bump file matches the floorplan
   * - ``make flat-timing``
     - fail
     - func: setup -109.0 ps at SS, hold -34.7 ps at SS and -21.7 ps at FF; shift: hold -44.5 ps at SS and -55.1 ps
       at FF, -7.4 ps and -6.2 ps on requests into pipes 2 and 3
   * - ``make clock-skew``
     - fail
     - skew 125.4 ps at SS (471.0 ps in pipe 0 to 596.4 ps at the queue's input register) and 122.3 ps at FF,
       against 304.1 ps on run 9; insertion 596.4 ps (600), ``clk_cfg`` 555.1 ps (710)

Run 15: names of the activity map, via rows, the shift leg, a resistance-aware route and the first ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 15 (commit 52b967a, from synthesis, eight threads, partition run 6's views) answers four of run 14's misses:

- rtl: synthesis had widened the aging activity map (128 words of 16 bits) into 32 words of 64 bits
  (``OPT_MEM_WIDEN``), so that the final netlist's ``activity[0..31][0..63]`` carried names of other bits. The top's
  synthesis now maps register arrays to flip-flops before it reshapes them (``flow/top_synth_memories.tcl``), and
  the netlist holds ``activity[0..127][0..15]`` as the RTL does (36,962 cells against 37,062 in ``synth_stat``).
- drc: pdngen ends each M7 strap at the far edge of the last M8 strap it meets, and the 21-row V7 array left its
  outermost cut 4 nm inside the strap's end at the north edge (y = 246.676 um, the strap ends at 246.680). The M7 to
  M8 connection now has at most 19 rows, centred, which leaves 82 nm.
- shift hold: the clock mux's shift leg passed ``clk`` past the divider flop and its inverter, so the configuration
  registers were clocked 72 ps (slow) and 34 ps (fast) earlier in shift than in func (run 14's sign-off reports:
  ``u_cfg_clock_mux.u_mux/Y`` at 67.8 against 139.8 ps at SS, 35.8 against 70.2 ps at FF). Four ``BUFx2`` now delay
  the leg.
- setup on ``rst_n`` to ``exq_valid``: in run 14 one repeater of that 630 um path drove 102 um of wire, nearly all
  on M2, in 138 ps. The global route is now resistance-aware for the 2% most critical nets.

The global route (3.9 minutes) had no overflow and used 12.6% of the resources (M2 17.7%, M3 12.0%, M4 17.8%, M5
4.8%, M6 16.0%, M7 1.9%). In the repair after it, setup on the global route's parasitics started at -61.6 ps, on a
clock gate's enable in the command block, with ``exq_valid`` no longer among the worst, and ended at +1.0 ps; hold
ended at +3.5 ps (the margin is 5 ps), and the top's register skew at 42.1 ps slow and 53.8 ps fast. Detailed
routing took 38 minutes on eight threads to 0 violations and 790,378 um of wire.

The first ECO
^^^^^^^^^^^^^

``flow/eco.tcl`` was first tried on run 14's routed database (variant ``eco14``). It ran to its end (0 router
violations) but made setup worse, -237.6 ps against -129.0 ps in the flow's own timing: its session had not set the
cells kept out, and slew repair drove long wires with ``HB1xp67`` hold cells (230 ps and 566 ps of slew on one net).
Its parasitics had also lost the wires of 269 nets that share a name with an instance (STA-1652). Both are mended
in commit 52b967a.

On run 15 the ECO read setup at -97.7 ps and hold at -25.4 ps on the extracted routed wires (mode flow, both
corners), repaired 134 slew violations, brought setup to +0.4 ps (58 cells resized) and hold to +0.01 ps (325 hold
buffers), and routed all signal nets again on their stored guides to 0 violations (789,609 um). Timed once more, it
read -5.4 ps of setup and -4.5 ps of hold. The full sign-off of that layout (``-j 8``, commit 52b967a, sign-off
1.6d)::

    PASS  lock, size, placement, structure, crossings, design, equiv, grid, coverage, bench, parasitics, corners,
          gatesim, mutants, macros, power, exceptions, constrained, sdc, goals (20)
    OPEN  electrical   9 of 13 items passed
            fail slew/func/SS: 72 pins over; worst place12106/Y 0.3774 ns (at most 0.32)
            fail slew/func/TT: 1 pins over; worst place14215/A 0.3265 ns (at most 0.32)
    OPEN  slack        33 of 36 items passed
            fail setup/func/SS: -0.005424 ns (at least 0), u_update.u_sequencer.read_pipe_q[0]$_SDFFCE_PP0P_/QN
                 to u_command.read_high[55]$_SDFF_PP0_/D; 10 of 20755 endpoints miss, by 0.02519 ns in all
            fail hold/func/FF: -0.008843 ns (at least 0), req2_data[20] to u_pipe2/req_data[20]; 286 of 20755
                 endpoints miss, by 1.407 ns in all
            fail hold/shift/FF: -0.008843 ns (at least 0), req2_data[20] to u_pipe2/req_data[20]; 286 of 30447
                 endpoints miss, by 1.406 ns in all
    OPEN  clocks       14 of 16 items passed
            fail slew/func/TT: 89.401 ps (at most 60), u_reset.rst_q_n$_DFF_P_/CLK; 4 of 9629 pins over
    FAIL  lvs          6 of 7 items passed
            fail gds/wires: 11 wires, vias or pins of the database are missing from the GDS: on M2 at 764.934 7.515
                 um, on M2 at 348.276 179.937 um, ...
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 7.2051 % (at most 2.2), 50.4 mV at u_pipe1 (279.618, 90.692)
            fail drop/VSS: 7.2013 % (at most 2.2), 50.4 mV at u_pipe3 (656.226, 90.948)
    FAIL  rtl          7 of 8 items passed
            fail pending/*: nothing fails under the pending row flu_top:rtl: remove the row
    FAIL  routing      4 of 20 items passed
            fail rules/Corner_Spacing/M3: 6420 ..., rules/Corner_Spacing/M2: 1030 ..., Min Area on M2 to M6 ...
    OPEN  drc          2 of 9 items passed
            fail rule/M2.S.6: 991 ..., rule/M3.S.6: 5396 ..., rule/M2.S.2: 2 ...
    OPEN  levels       0 of 1 items passed
    SIGNOFF FAIL flu_top (not signed off): 20 passed; failed: rtl, routing, ir, lvs; open: drc, slack, clocks,
    electrical, levels

What it settles: the RTL comparison now passes in full (10 of 30,968 points rest on random cycles), V7.M7.EN.1 is
gone, shift hold is no worse than func hold, and ``rst_n`` to ``exq_valid`` is no longer a miss. What it found:

- The ECO's second detailed route left 60,173 lines of via-wire-via zigzags between M2 and M3 in the DEF (none in
  run 14's DEF, none in run 15's first route), and sign-off's routing check, which reads the wires back from a DEF,
  found 46,452 violations on them (25,696 of M2 min area, 6,420 of M3 corner spacing ...), mostly in the north strip
  where the ECO changed cells, although the router's own count ended at 0. The GDS lacks 11 of the database's M2
  wires, likely the same shapes. The cause in the router has not been found, so the final stage stays on the first
  route (commit 063018c) and the ECO's layout is kept only as this record.
- IR drop fails at 7.2% against the top's 2.2% share. The drop sits on the partitions' supply pins: this was the
  first top sign-off with the partition's own run beside it, and the power check now counts each ``flu_pipe`` with
  the 97.02 mW of that run, where run 14's sign-off had counted only what the partition's Liberty states. So run
  14's 1.47% also left the partitions' current out; the grid that feeds them through the M7 line pairs has to be
  reworked.
- The first sign-off of this layout, beside the clean clone's flow and own checks, was stopped by the out-of-memory
  killer, and so was a first full sign-off of the final layout below (``-j 14``, beside a four-state simulation).

The final layout of run 15
^^^^^^^^^^^^^^^^^^^^^^^^^^

The final stage was run again from the first route (``5_3_fillcell.odb``), which is what ``make final-top`` does
from commit 063018c on. Its full sign-off (``-j 14``) was stopped by the out-of-memory killer after 10 checks, at 14
jobs with nothing else running but the end of a four-state simulation; the second (``-j 6``, 13:09) after 22 checks, when two Yosys processes of a CI trial, left
running after that trial was stopped, took 24 GB beside it. A top sign-off reaches 23 GB in its main process and
about 40 GB with its tools. The 22 checks it gave (sign-off 1.6d)::

    PASS  lock, size, structure, placement, crossings, design, grid, parasitics, corners, equiv, bench, coverage,
          power, exceptions, constrained, sdc, macros, gatesim, lvs (19)
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 217 pins over; worst place12063/Y 0.4564 ns (at most 0.32)
            fail slew/func/TT: 19 pins over; worst place12220/A 0.3661 ns (at most 0.32)
            fail slew/func/FF: 17 pins over; worst place12220/A 0.3567 ns (at most 0.32)
            (and the same three in shift)
    OPEN  slack        29 of 36 items passed
            fail setup/func/SS: -0.097728 ns (at least 0), u_update.u_sequencer.read_pipe_q[0]$_SDFFCE_PP0P_/QN to
                 u_command.read_high[43]$_SDFF_PP0_/D; 75 of 20755 endpoints miss, by 2.174 ns in all
            fail hold/func/SS: -0.011931 ns (at least 0), scan_in[14] to u_aging.u_map.activity[114][10]$_DFF_P_/SI;
                 5 of 20755 endpoints miss
            fail hold/func/TT: -0.013888 ns, the same path; 6 endpoints
            fail hold/func/FF: -0.019962 ns (at least 0), u_axi.epoch_period[11]$_SDFFE_PN0P_/QN to
                 u_aging.u_scanner.period_q[11]$_DFF_P_/D; 413 of 20755 endpoints miss, by 2.116 ns in all
            fail hold/shift/SS, TT: as in func; hold/shift/FF: -0.018809 ns; 404 of 30447 endpoints miss
    OPEN  clocks       14 of 16 items passed
            fail slew/func/TT: 89.599 ps (at most 60), u_reset.rst_q_n$_DFF_P_/CLK; 1 of 9629 pins over
            (and the same in shift)

Not reached: ir, drc, routing, rtl, mutants, levels, goals. ``--only drc`` (``-j 14``, 1,325 s) then ran alone on
the final layout: no judged marker on the 385 windows the deck ran (223,610 markers in the 14 rules that stock blocks
break too), so V7.M7.EN.1 is gone; its only failing item was the stale pending row, which is removed. An earlier
``--only routing,rtl``, beside the CI trial and the project's checks, was stopped by the out-of-memory killer (18.6 GB
in its main process). Against run 14: setup -116.1 to -97.7 ps, and
``rst_n`` to ``exq_valid`` is no longer among the five worst paths; the worst are the command block's read data from
the partitions, a 97-load select out of the sequencer (-82 ps on run 14). Hold at FF -31.2 to -20.0 ps in func and
-55.1 to -18.8 ps in shift, so the shift leg's delay took shift hold back to func's. Slew 277 to 217 pins; clock slew
16 pins to 1. The routed wires give the ECO most of what it needs: the same layout repaired by it reached -5.4 ps and
-8.8 ps.

Project checks on run 15's final layout (with partition run 6):

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - check
     - result
     - figures
   * - ``make check-targets``
     - pass
     - partition utilization 53.8%; SLVT 0.4% (partition), 0.5% (top, 242 of 47,197 cells), 0.4% (block);
       channels 9.996 um; aspect 3.07 to 1
   * - ``make rule-report``
     - fail (top)
     - 0 reserved-track shapes, 0 padding faults, 172.4 um of trunk wire off M6 and M7 in 130 segments (1,645.3 um
       on M6 and M7, 191.2 um of pin access); the partition's report is clean
   * - ``make scan-shift``
     - pass
     - 16 top chains of 1,426 to 1,428 flops through all 16 partition chains, 0 bits wrong (844 s)
   * - ``make four-state``
     - pass
     - no control output unknown after reset, on the RTL and the final netlists
   * - ``make bumps-current``
     - pass
     - the committed bump file matches the floorplan
   * - ``make flat-timing``
     - fail
     - func: setup -97.7 ps at SS (-59.3 ps and -44.9 ps into the secret gates of pipes 0 and 3), hold -15.3 ps at
       SS and -20.0 ps at FF; shift: hold -18.8 ps at FF; requests into pipes 1 to 3 -0.7 to -7.4 ps at FF
   * - ``make clock-skew``
     - fail
     - skew 362.3 ps at SS and 264.5 ps at FF; insertion 583.2 ps (600), ``clk_cfg`` 525.2 ps (710)

The flat skew is new: three registers of the aging activity map (``activity[84][3]``, ``activity[84][10]``,
``activity[92][6]``) hang on ``clone_1_clock_registers3``, a copy of a register tap's buffer driven from
``net15343``, at 220.9 ps. The setup repair after global routing cloned one instance (RSZ-0049) although the tree's
buffers were held, so one tap's buffer escaped the hold; which step let it through has not been traced. Without them,
the sinks span 472.1 to 583.2 ps (111 ps, still over the 100 ps).
