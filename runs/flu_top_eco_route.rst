flu_top setup after the ECO's second route
==========================================

Top run 25's ECO ended at -27.9 ps of setup on one endpoint, ``rst_n`` into ``u_exq.exq_valid`` (timed by hand at SS
in mode ``func`` on its final database and SPEF: -27.6 ps). The specification clears the exception queue's valid
register straight from the pin (``doc/interface.rst``, Resets), and the path runs 632 um from the north edge's
middle to the queue's south-east corner through eight buffers, with 500 ps of input budget.

The same cells, placed alike, read differently on each route:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - timing of ``rst_n`` to ``u_exq.exq_valid`` at SS
     - run 25, first route
     - run 25, after the ECO
     - run 26, after the ECO
   * - slack (ps)
     - +1.4
     - -27.6
     - -46.6
   * - ``place17711`` (wire from ``place17712``, 126 um, and cell)
     - 82.4
     - 112.2
     - 139.8
   * - data path from the pin (ps)
     - 388.1
     - 422.4
     - 441.4

The ECO does not change these cells. Its second route lays every signal net anew, and the net from ``place17712``
(three loads, 232 um) came back with 22% more resistance (3,687 to 4,500 ohm): it kept 137 um on M6 on the first route,
113 um after the second, with 36 um moved to M4 and 8 um to M2 and M3. Its neighbour ``net17697`` went from 108 um on
M6 to 67 um on M4 in run 26. The trunk nets that run along the same strip have been double-spaced on M6 and M7 since
commit 2cb9211. The worst path moved by 30 to 50 ps in this step on every top run from 20 to 26: the ECO's
repairs at the first route are worth only what the second route keeps.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - run
     - change
     - result
   * - top 26
     - run 25's first route; the ECO adds a setup guard band of 25 ps with sizing and VT moves only
       (``FLU_ECO_SETUP_GUARD``), since a new buffer's nets have no extraction until the second route
     - the guard pass resized 65 cells and brought the worst endpoint from +2.0 to +6.5 ps (``exq_valid``, where sizing
       has nothing left to give); after the second route -41.4 ps in the ECO's own timing, -46.6 ps by hand. Stopped
       after the ECO.
   * - top 27, global route
     - run 25's tree with partition run 19's views; the global route's hook repairs setup to 40 ps
     - setup repair reached +36.5 ps on the global route's estimate (150 endpoints), then hold repair (281 buffers)
       and the last slew repair took the worst path to +0.6 ps; on the first route's extraction -46.5 ps in the ECO's
       timing, -52.2 ps by hand at SS, again on ``exq_valid`` (``input523`` is now a BUFx8, and ``rebuffer18049``
       takes 93 ps), and ``u_pipe3/rst_n`` at -17.7 ps. No gain over run 25 (+6.2 ps and -29.1 ps), so the margin is
       not in the flow. Hold repair there does not keep a setup margin, which a next trial would have to.
   * - top 28
     - run 25's first route; the ECO destroys only the wires of the nets that it touched (new, moved or resized
       pins) and keeps the others
     - the router lays every net that has guides, and the kept wires stood in its way: 2,177,099 violations at 60% of
       its first iteration. Stopped.
   * - trial on run 25's first route
     - one buffer on the path resized, the two touched nets routed again, every other net's guides cleared before
       the detailed route
     - track assignment for 41 wires only and no violation through 40% of the first iteration (stopped there).
       ``FLU_ECO_KEEP_WIRES`` does this: the kept nets give up their guides, which are saved and given back to a net
       whose pin the router finds without an access point (DRT-1231), or to all nets if that happens more than eight
       times.
   * - top 27, ECO
     - run 27's first route, ECO that keeps the untouched nets' wires (983 nets routed again, 46,001 kept)
     - track assignment for the touched nets alone (24,506 wires), but 2,929,194 violations at 80% of the first
       iteration: the new and moved cells stand on the kept wires, and the router does not move a net that has no
       guides. Stopped; the ECO lays every net anew as before, and the option is not in the flow.
   * - top 29
     - run 25's floorplan, partition run 19's views up to the first route and run 20's for the ECO; the queue's
       valid register fixed two thirds of the way up its column before global placement (``flow/top_anchors.tcl``)
     - on the first route's extraction at SS (by hand, run 20's views): ``rst_n`` to ``u_exq.exq_valid`` +61.2 ps,
       333.6 ps from the pin (runs 25 to 27: 388.1 to 441.4 ps); the register's worst path is now from ``exq_ready``,
       +37.0 ps; ``u_pipe3/rst_n`` +20.8 ps. The first route misses elsewhere (-60.9 ps into ``u_pipe3/upd_op[0]``),
       because it was built on partition run 19's views and is timed on run 20's, whose setup arcs differ by up to
       41 ps at the update inputs (``upd_valid``: 93.1 ps in run 19, 134.5 ps in run 20). The ECO, on run 20's
       views, repaired that route to +3.1 ps; after its second route it read -18.6 ps on 2 endpoints and +4.2 ps
       after 15 SLVT swaps, with hold -3.2 ps in mode ``flow`` (before the hold stage at FF) and no pin over the
       320 ps slew limit (run 25: 48). The stages after the ECO and sign-off were not run.

A clean build times the top on the views of the partition that it merges, from synthesis on. What this record
leaves open: the ECO's second route still lays every net anew; a global-route margin that hold repair keeps was
not tried; the queue's valid register has not yet been through a full build and sign-off.
