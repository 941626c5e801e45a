flu_pipe: detailed route, GDS and first sign-off
================================================

Run 4 took the partition from run 3's global route (``runs/flu_pipe_clock_and_route.rst``) through detailed route and
the final stage (``make final-pipe``, eight threads), and the full ``signoff run signoff/flu_pipe.toml`` then read it.
It was the first routed partition and decided the changes of run 5.

Run 4
-----

Detailed route converged in four passes and 17 minutes::

    [INFO DRT-0199]   Number of violations = 12.
    [INFO DRT-0195] Start 4th guides tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.

The sign-off run (``signoff 1.6d``, three threads, 30 minutes) failed on six checks and passed the other 22, among them
``routing``, ``drc`` (65 of 324 windows), ``lvs``, ``equiv``, ``rtl``, ``gatesim``, ``crossings``, ``electrical`` and
``sdc``::

    FAIL  slack        34 of 36 items passed
            fail hold/func/FF: -0.00032 ns (at least 0), scan_in[2] to u_update_receiver.upd_rdata[119]$_SDFF_PN0_/SI
    FAIL  clocks       5 of 10 items passed
            fail port_skew/func/SS/clk: 0.061397 ns (at most 0.05), u_update_receiver.upd_rdata[66]$_SDFF_PN0_/CLK
            fail slew/func/TT: 166.18 ps (at most 60), u_update_receiver.upd_rdata[66]$_SDFF_PN0_/CLK; 5 of 3302 pins over
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 0.98686 % (at most 0.8), 6.91 mV at clkbuf_leaf_42_clk_regs (114.426, 164.97)
            fail drop/VSS: 1.3676 % (at most 0.8), 9.57 mV at place5579 (142.344, 10.8)
    FAIL  structure    5 of 6 items passed
            fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
    FAIL  mutants      1 of 2 items passed
            fail all: 80 % (at least 85), 24 of 30 caught

The seventh failure, ``record``, only asks for the row that ``--record`` writes into ``runs/signoff.csv``.

Setup passed with 0.25 ps to spare, on ``rst_n`` to ``block_rst_n`` at the slow corner. The placer had put that
register in the middle of its loads, so the 800 ps budget left 200 ps for the wire from the pin.

Causes and fixes
~~~~~~~~~~~~~~~~

* Clock slew and port skew. The SRAM clock pins were hung on the nearest register leaf after the tree was built. Five
  leaves then drove an SRAM clock pin and up to 62 um of wire besides their registers, and their registers saw 166 ps
  of slew and arrived 61 ps after the mean. ``flow/after_cts.tcl`` now gives each SRAM a twin of that leaf's buffer,
  placed beside the SRAM's clock pin and fed from the leaf's own input net.
* IR drop. The voltage map puts the drop in the logic rows, between the M5 straps, where the rails carry the current
  over 5.4 um on either side. The drop grows with the square of that span, so ``flow/pipe_pdn.tcl`` now places the core
  M5 straps every 5.4 um instead of 10.8 um.
* Reset register. ``flow/pipe_after_global_place.tcl`` moves ``block_rst_n`` to the top row of the way channel nearest
  the ``rst_n`` pin after global placement, ahead of scan stitching. ``flow/pipe_pins.tcl`` puts ``rst_n`` beside ``clk``
  in the middle of the north edge, which shortens the top's longest wire to a partition's ``rst_n`` pin from 367 um to
  293 um.
* ``test_mode`` is a port of the plan that the partition's own logic never reads. It is listed under ``[[allow]]``
  with that reason.
* The partition's mutant survivors are all in the SEC-DED decoder and the miss report. The testbench needs single-bit
  errors at more bit positions in every way.

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - figure
     - run 4
     - run 5
     - run 6
   * - setup WNS, func, SS (ps)
     - +0.25 (``rst_n``)
     - +9.2
     - +15.0
   * - hold WNS, func, FF (ps)
     - -0.32
     - -16.5 (``rst_n`` to ``block_rst_n``)
     - -14.7 (``rst_n`` to ``block_rst_n``)
   * - clock slew at TT (ps)
     - 166
     - 26
     - 23
   * - port skew at SS (ps)
     - 61
     - 78
     - 32
   * - IR drop, VDD / VSS
     - 0.99% / 1.37%
     - 1.11% / 1.06%
     - 1.12% / 1.02%
   * - routing violations, DRC
     - 0, 0
     - 0, 0
     - 0, 0
   * - wire length (um)
     - 290,452
     - 291,252
     - 288,256
   * - placed cells, utilization
     - 23,191, 54.1%
     - 22,456, 53.9%
     - 22,004, 53.8%
   * - power on the workload (mW, TT)
     - 97.1
     - 97.2
     - 97.0

Run 5
-----

Run 5 rebuilt the partition from its floorplan with those changes (three threads, 60 minutes) and was signed off with
``--record``. Slew, structure and the mutants passed, and the drop in the logic rows fell, but four checks failed::

    FAIL  electrical   9 of 13 items passed
            fail slew/func/SS: 1 pins over; worst input264/A 0.3497 ns (at most 0.32)
    FAIL  slack        32 of 36 items passed
            fail hold/func/FF: -0.016453 ns (at least 0), rst_n to block_rst_n$_DFF_P_/D; 1 of 7861 endpoints miss
    FAIL  clocks       7 of 10 items passed
            fail port_skew/func/SS/clk: 0.078416 ns (at most 0.05), u_update_receiver.upd_rdata[7]$_DFF_P_/CLK at 0.3402
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 1.1111 % (at most 0.8), 7.78 mV at sram_clock_buffer_g_way__3___u_way_u_bank0_u_ram

The SRAM clock buffers had been placed at the SRAMs' clock pins. Their shared input nets then ran up to 68 um to
them, which delayed every register leaf on those nets (port skew 78 ps), and the ``BUFx24`` copies at the core's edge
made the worst supply spots. The ``rst_n`` port buffer had stayed in the way channel west of the pin while the
register went to the channel east of it, so the path ran 40 um down one channel and back, and hold repair could not
add delay there without losing setup.

Run 6 therefore places each SRAM clock buffer (now ``BUFx12f``) beside the leaf buffer it parallels, so that it alone
drives the wire to its SRAM, and moves the ``rst_n`` port buffer beside the reset register.

Run 6
-----

Run 6 repeated run 5 from global placement with both fixes (four threads, 40 minutes) and is the partition that the
top reads. Its sign-off (``--record``) passed 25 checks, among them ``clocks``, ``electrical``, ``routing``, ``drc``,
``lvs``, ``equiv``, ``gatesim``, ``coverage`` (100% of lines and branches) and ``mutants`` (30 of 30, control 19 of
20), and failed two::

    FAIL  slack        32 of 36 items passed
            fail hold/func/FF: -0.014674 ns (at least 0), rst_n to block_rst_n$_DFF_P_/D; 3 of 7861 endpoints miss
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 1.1169 % (at most 0.8), 7.82 mV at clkbuf_4_3__f_clk_regs (108.324, 100.17)
            fail drop/VSS: 1.0184 % (at most 0.8), 7.13 mV at clkload1 (107.919, 100.44)

The flow's repair saw +0.7 ps of hold on the reset path after the tree, and sign-off sees -14.7 ps. The flow's
constraints count the ten SRAM clock pins in the mean clock arrival that the port budgets start from, and those pins
arrive later than the registers, so the flow's input delay starts later than sign-off's. The worst drop is now at the
clock buffers by the SRAM row, not in the logic rows.

The rule report on run 6 (``scripts/rule_report.py``) is clean: no signal shape on a reserved M6 track, no trunk wire
off M5 and M6 (run 5 had 11 um of trunk on M4), and no padding fault. The scan shift simulation passes on all four
chains (825 and 826 flops).

An ECO round (``flow/eco.tcl``) was tried on run 5's database. Its hold repair added 55 buffers, and its detailed route
then stopped with a segmentation fault after ``checkConnectivity break`` errors on nets that the repair had not
touched, so the ECO is not part of the final stage yet and the hold miss stays open.

Run 7
-----

Run 6's drop peaked at clock buffers in the 10.6 um channels between SRAMs, where the core grid's 5.4 um pitch leaves a
single strap pair and the rail ends next to the SRAMs sit up to 4.9 um from it::

    clkbuf_4_3__f_clk_regs  VDD  M1  108.3240  100.1700  0.692182     (channel 105.8 to 116.4 um, strap at 111.9 um)

Run 7 added an M5 strap pair at both ends of the rails in each channel, with the via stacks that pdngen puts on its own
straps, and gave ``rst_n`` a minimum input delay of 40 ps (the top delivers 107 ps or more at the fast corner). It was
built from synthesis with six threads and signed off in full (``--record``). The reset path's hold miss is gone, and
the drop on VDD fell, but the drop moved to another clock buffer on VSS, and three checks that run 6 passed failed::

    FAIL  electrical   slew/func/SS: 2 pins over; worst input265/A 0.3824 ns (at most 0.32)
    OPEN  slack        hold/func/FF: -0.009132 ns, command_data[77] to g_way[0].u_way.u_bank0.u_ram/wd_in[77]; 7 endpoints
    FAIL  clocks       port_skew/func/SS/clk: 0.06196 ns (at most 0.05); 31 of 1064 port registers over
    OPEN  ir           drop/VDD: 0.887 %, 6.21 mV at sram_clock_buffer_u_action_u_bank0_u_ram (124.632, 54.27)
                       drop/VSS: 1.1331 %, 7.93 mV at clkbuf_4_4__f_clk_regs (139.86, 55.08)
    FAIL  drc          rule/V2.S.1: 142 at (63.19, 125.82) ...; rule/V4.S.1-2-3: 71 at (63.37, 126.63) ...

The DRC markers lie on the new straps in the channel at x = 63 um, where signal vias came within 27 nm of the added
stacks. The straps are therefore taken out again. The slew and port skew misses come from a different placement of
the port buffers and the tree. Run 6 stays the partition that the top reads, and run 8 rebuilds it from the
committed scripts with the new reset budget and without the channel straps.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - sign-off
     - run 6
     - run 7
   * - setup / hold WNS (ps)
     - +15.0 / -14.7
     - +8.8 / -9.1
   * - drop VDD / VSS (%)
     - 1.117 / 1.018
     - 0.887 / 1.133
   * - failed checks
     - slack, ir
     - electrical, clocks, drc, slack, ir

Runs 9 and 10: the grid at the rail ends, the SRAM clock one level up, and the ECO
---------------------------------------------------------------------------------

Run 9 (commit aac0c4f's scripts, from the floorplan, six threads, variant ``p9``) carries four changes:

* The M5 straps stand on an eighth of a way slice (5.503 um), placed so that every SRAM channel holds two pairs
  1.3 to 1.6 um from its rail ends, and the SRAM grid's halo above and below the SRAMs is 0.81 um. The cause of run
  6's drop and the probe of this grid are in ``flu_pipe_ir.rst``.
* Each SRAM's clock buffer is fed one buffer level above the nearest register leaf, to bring the SRAM clock pins back
  among the registers for flat skew. The first two trials of the run took an earlier SRAM's buffer for a leaf and
  hung four SRAMs two levels up (-32 ps of setup after the tree), and were stopped in detailed routing.
* ``make final-pipe`` starts from the ECO (``flow/eco.tcl``), which repaired the -1.9 ps of hold left by the first
  route with 61 hold buffers and routed the partition again with no violation.
* The timing views give every input a 320 ps transition limit (``flow/abstract.tcl``).

The tree stage read +2.0 ps of setup and +9.6 ps of hold after its repair, the first route +6.7 and -1.9 ps, and the
ECO +6.9 and +5.9 ps. A full ``signoff run`` of run 9 (a copy of ``signoff/flu_pipe.toml`` that names run 9's files, ``-j 4``, not
recorded, so its ``record`` check failed) gave::

    PASS  ir           drop/VDD: 0.51214 % (at most 0.8), 3.58 mV at sram_clock_buffer_u_action_u_bank0_u_ram
                       drop/VSS: 0.52586 % (at most 0.8), 3.68 mV at clkbuf_4_7__f_clk_regs
    PASS  slack        setup 7.67 ps (upd_op[2] to a secret clock gate), hold 5.92 ps at FF
    FAIL  electrical   slew/func/SS: 15 pins over; worst u_request.hash_key[66]$_DFFE_PP_/SE 0.3322 ns
    FAIL  clocks       slew/func/TT: 72.672 ps (at most 60), block_rst_n$_DFF_P_/CLK; 1 of 3302 pins over
    FAIL  sdc          driver/func: clk: no set_driving_cell for both edges, min and max

DRC, LVS, routing, equivalence, gate simulation, coverage and mutants pass. The drop is half of run 6's, with the peak
moved to an SRAM clock buffer, and the hold miss is gone. The three failures have their own causes. The scan
enable's tree drove 15 scan inputs over the slew limit, which the ECO left alone at the partition. The reset register
stands beside the ``rst_n`` pin, away from its leaf. The driving cell had been taken off ``clk`` in the constraints,
because a BUFx4 there makes the partition's clock 7 to 18 ps later than flat timing reads it (``doc/flow.rst``,
partition port budgets), but sign-off holds every input, ``clk`` too, to the specification's BUFx4 (a BUFx12f at
``clk`` failed the same check), so the constraints are back to BUFx4 on every input.

Run 10 (variant ``p10``) was to answer the other two: the ECO upsizes slow drivers at both levels, and the reset
register hangs on the nearest register leaf after the tree. Its first route had 0 violations and read +24.1 ps of
setup and -3.3 ps of hold, but the out-of-memory killer stopped it twice, once in its first detailed route beside a
CI trial and once in its ECO beside the top's sign-off, so it has no final layout. Its tree stage also showed that
the reset register's leaf search looked only at buffers named ``clkbuf_leaf_*`` and took one 90 um away; the search
now takes any buffered register leaf. Run 6 stays the partition that the top reads and that ``build/`` signs off,
and run 9 is the best routed partition so far.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - sign-off
     - run 6
     - run 9
   * - setup / hold WNS (ps)
     - +15.0 / -0.5
     - +7.7 / +5.9
   * - drop VDD / VSS (%)
     - 1.117 / 1.018
     - 0.512 / 0.526
   * - failed checks
     - slack, ir
     - electrical (15 slew pins), clocks (1 pin), sdc (no driving cell on clk), record (not recorded)

Runs 11 to 14: the committed flow, and the reset register's clock
------------------------------------------------------------------

Run 11 (commit 403d932's flow, from synthesis, eight threads, variant ``p11``) is run 9's grid and SRAM clock with
the fixes that run 10 was to show: the driving cell on every input, ``clk`` too, the ECO's upsizing of slow drivers,
and the reset register on the nearest buffered register leaf. Its first route read +24.1 ps of setup and -3.3 ps of
hold, and the ECO (34 hold buffers, 35 upsizing steps, 6 of 21 drivers left between 256 and 282 ps) +24.7 and
+5.2 ps. Its full sign-off (``--record``, ``-j 4``) passed 25 checks; slack and ir failed only because their pending
rows had nothing left to hold (setup +25.6 ps, hold +5.2 ps, drop within the 0.8% share), and clocks failed on one
pin::

    FAIL  clocks       slew/func/TT: 93.084 ps (at most 60), block_rst_n$_DFF_P_/CLK; 1 of 3302 pins over

The tree stage's log shows why: ``reset register: on clknet_leaf_44_clk_regs, driver 90.014 um away``. The register
stands beside the ``rst_n`` pin, and no register leaf lies nearer, so the leaf search of run 10 found the right leaf
and the wire is still 90 um long. The fix went into the ECO, on run 11's first route, in three trials:

* Run 12 gave the register a ``BUFx4`` of its own beside it. The new net had been made before the incremental global
  route started, so it got no guide and stayed unrouted (``eco: the design has unrouted nets``); the buffer now goes
  in after that start. The same trial, routed, read -10.3 ps of hold from ``rst_n`` to the register's D at FF: the
  buffer clocks the register about 20 ps later, and the hold repair, on placement estimates, saw no miss.
* Run 13 added two ``BUFx2`` on the D input to match. The ECO read +22.9 ps of setup and +4.3 ps of hold, and the
  sign-off passed 27 checks, clock slew among them, but the register was now clocked 77.7 ps after the mean of the
  registers on port paths at SS (50 allowed)::

      FAIL  clocks       port_skew/func/SS/clk: 0.077742 ns (at most 0.05), block_rst_n$_DFF_P_/CLK at 0.343, mean 0.2652
                         port_skew/func/TT/clk: 0.065436 ns; port_skew/func/FF/clk: 0.057245 ns

* Run 14 moves the register beside its leaf's driver instead and lets the ECO legalize it, so that it is clocked like
  the registers around it, and the 90 um fall on its D input, where hold gains and setup has about 150 ps to spare.

Run 14's ECO read -63.3 ps of setup on ``rst_n`` to the moved register once routed: the 90 um lay behind the hold
buffer ``hold6842`` (``BUFx2``, 110 ps of slew at its output, 151 ps at the register), and the register, now on
its leaf, was clocked 30 ps before the mean that the ``rst_n`` budget counts from. The setup repair timed that net on
its old extraction and saw no miss. So run 13 is the partition that ``build/`` signs off and the top's sign-off
reads, and the ECO keeps its buffer and delay cells. Its recorded sign-off (``-j 4``, with the pending row for the
register) says OPEN with 27 checks passing: setup +25.1 ps (``upd_way[1]`` to a secret clock gate), hold +4.3 ps at
FF, drop 0.517% and 0.526%, clock slew 34.8 ps, DRC, LVS and routing clean, 22,496 placed cells. Against the
partition's earlier runs its flat skew rose, because the reset register, 77.7 ps after the port registers' mean,
is now the latest sink (``make clock-skew`` on top run 19: 605.4 ps at pipe 1's reset register).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - sign-off
     - run 11
     - run 13
     - run 14 (ECO's own timing)
   * - setup / hold WNS (ps)
     - +25.6 / +5.2
     - +25.1 / +4.3
     - -63.3 / +5.7
   * - reset register
     - clock slew 93.1 ps at TT
     - port skew 77.7 ps at SS
     - setup -63.3 ps from ``rst_n``
   * - failed or open checks
     - clocks (and two stale pending rows)
     - clocks (open)
     - not signed off

Run 15: the reset register's buffer fed one level above its leaf
---------------------------------------------------------------

Run 13's buffer took its input from the register's leaf net, so the register was clocked after the leaf's own delay,
the 90 um wire to the buffer and the buffer: 77.7 ps after the port registers' mean. In run 15 the buffer takes the
leaf driver's input (``clknet_4_13__leaf_clk_regs``, above ``clkbuf_leaf_44_clk_regs``) in place of the leaf driver
for this register, and stands halfway between the leaf driver and the register, so that the 90 um are driven in two
halves. The two ``BUFx2`` on the D input stay. Run 15 is run 13's route (variant ``p15``, copied from run 13, whose
first route is run 11's) with the committed ECO (commit of this record), four threads.

The ECO read +23.7 ps of setup and +5.5 ps of hold after its second route, no pin over the slew limit, and chose no
SLVT swap. A first attempt at the final stage ran ORFS's ``finish`` target, which saw the status block's RTL change
of the same day (the partition's file list holds every RTL file) and began to synthesize the partition again; it
was stopped, the overwritten files up to placement were taken back from run 13 (the new synthesis netlist was
byte-identical), and ``finish`` ran on the ECO's database.

Its first full sign-off (``-j 4``, recorded) passed 27 checks (setup +25.2 ps, hold +5.5 ps, drop 0.516% and
0.560%, DRC, LVS and routing clean), and the clocks check passed every item but the
pending row of run 13, which then had nothing left to hold::

    PASS  clocks items  slew/func/TT: 42.45 ps (at most 60), block_rst_n$_DFF_P_/CLK
                        port_skew/func/SS/clk: 0.042105 ns (at most 0.05), u_update_receiver.g_secret[0].value[6],
                        mean 0.2652; 0 of 1065 port registers over (TT 35.6 ps, FF 32.1 ps)
    FAIL  clocks        nothing fails under the pending row flu_pipe:clocks: remove the row

The row was removed and the sign-off run again, recorded (see below).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - sign-off
     - run 13
     - run 15
   * - setup / hold WNS (ps)
     - +25.1 / +4.3
     - +25.2 / +5.5
   * - IR drop VDD / VSS
     - 0.517% / 0.526%
     - 0.516% / 0.560%
   * - reset register clock slew at TT
     - 34.8 ps (pass)
     - 42.5 ps (pass)
   * - port skew at SS
     - 77.7 ps (reset register)
     - 42.1 ps (a secret register)

With the row removed, the recorded sign-off (``-j 4``, ``--record``, ``runs/signoff.csv``) says::

    SIGNOFF PASS flu_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Run 15 is the partition that ``build/`` signs off (run 13 kept as ``base_r13``); top run 20 was built on run 13's
views, which differ from run 15's at the reset register only (the ``rst_n`` pin's worst setup arc is 487.4 ps in
run 15's slow view against 489.0 ps in run 13's; its binding path is not the reset register's).
