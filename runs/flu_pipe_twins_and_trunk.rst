Partition SRAM clock twins and clock trunk layers
=================================================

Release 1.0's flat clock skew missed at SS (119.1 ps against 100 ps), and its partition rule report failed for the
first time (17.5 um of trunk wire off M5 and M6 in 5 segments). Both causes lie in the partition's flow, so partition
runs 21 and 22 rebuilt the partition from partition run 20's placement, which is release 1.0's partition.

SRAM clock twins
----------------

Each SRAM clock pin has a twin buffer fed two buffers above the nearest register leaf (``flow/after_cts.tcl``). The
leaf test took any net that drives a non-buffer load, and the tree builder's dummy loads are mostly inverters. Bank 0
of the action table therefore hung on ``clknet_4_9__leaf_clk_regs``, which drives eight leaf buffers and the dummy
``clkload5``, so its twin was fed from a level-one net. Its clock pin came 35 ps before the partition's earliest
register in all four partitions, and those four pins were the four earliest flat sinks. A net that feeds another
buffer now counts as a branch. The top's macro and reset-register leaves (``flow/top_after_cts.tcl``) use the same
test, which moves nothing on release 1.0.

Partition run 21 took the fixed test through the clock tree stage. At placement parasitics the action bank's clock
pin moved from 298.5 to 346.0 ps, the sink spread fell from 113.2 to 92.8 ps, and the hold repair after the tree
added 14 fewer buffers. Its global route then failed to converge at four and at eight threads:

.. code-block:: text

   M6              359784         45739           12.71%             2 /  0 / 53
   [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 18%
   [ERROR GRT-0116] Global routing finished with congestion.

Partition run 20 had needed 11 of its 30 extra rounds, so the partition's global route was close to its limit
already. In a session on run 21's tree, M2 to M5 derated by 0.20 converged in 10 rounds and by 0.18, the router's
own hint, in 9. ``flow/before_global_route.tcl`` now derates them by 0.18 (M6 stays at 0).

Clock trunk layers
------------------

Every trunk cell is placed at the clock tree stage and stays in place, and all five segments were already in the
first detailed route. Three long runs (17.3 um) of ``clknet_1_1__leaf_clk``, the net that feeds the command gate and
the delay stages ahead of two secret gates, were guided on M4 by the global router. The net is held to M5-M6, but the
router lowers a held net's layers when one of its edges finds its layer full at the moment layers are assigned, and
the partition has one layer in each direction. Once the global route had finished, M5 and M6 were free along the
net's route. The new hook ``flow/pipe_after_global_route.tcl`` finds every trunk net guided below M5 for more than one
gcell, routes it again on the finished global route, and stops the stage if one stays lowered. It was seen to fail
when held to M6 alone. The two other segments (0.1 um each) are jogs of the detailed router.

Partition run 22
----------------

Run 22 took both changes from run 21's tree (eight threads) through global route, detailed route, the ECO, the
final stage, the views at each corner and a GDS. Its global route converged in 9 rounds, and the hook found no trunk
net lowered. A sign-off probe, a copy of the configuration pointed at run 22's files, passed 27 checks and failed only
``record``, because the probe is not in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - partition run 20 (release 1.0)
     - partition run 22
   * - setup / hold WNS (sign-off)
     - +19.1 / +7.4 ps
     - +13.8 / +7.7 ps
   * - clock slew, port skew (sign-off)
     - 40.2 ps, 20.7 ps
     - 23.8 ps, 18.1 ps
   * - IR drop
     - 0.52%
     - 0.49%
   * - placed cells
     - 22,341
     - 22,301
   * - clock arrival at SS from the ``clk`` pin, routed: earliest, latest, spread
     - 231.4 ps (action bank 0), 327.2 ps (way 3 bank 0), 95.8 ps
     - 265.4 ps (a register), 309.8 ps (way 0 bank 1), 44.4 ps
   * - rule report, trunk wire off M5-M6
     - 17.5 um in 5 segments
     - 0.144 um in 1 segment (a jog on ``clknet_0_clk``)

The arrivals were read in a session of their own on each final database and its SPEF at the slow corner, over every
register and SRAM clock pin. No top was built on run 22's views, so the flat skew with them is not measured; the
estimate from release 1.0's flat arrivals with the partition's shift added is 84 to 90 ps at SS. The remaining
router jog keeps the rule report failing.

Top run 33 took main at commit 7bcd7d6 through global routing on run 22's views at eight threads, to see the top's
flow with every change since the tenth attempt before a clean build. It finished with 0 overflow, hold +4.9 ps and
setup -13.3 ps in the flow's own timing, at ``scan_out[12]``, the output of pipe 3's chain 0 (the tenth attempt read
+1.21 ps at the same stage, where ``scan_out`` paths were not the worst). The clock tree and global-route stages ran
the gate-aware rebalance without error, and it kept the stages of ``u_command.g_read[2]`` and two filter entry gates.
Timed in mode ``func`` at SS on global-route parasitics, the path reads -10.6 ps: 574.8 ps from
``u_pipe3/clk`` to ``u_pipe3/scan_out[0]``, then 164 ps through a BUFx6f and a BUFx24 to the north edge. Run 22's
views give that output the same delays as run 20's (within 1.3 ps), so the miss lies in the top's placement of the
path. The run was not routed, so whether the ECO closes it is not known.

