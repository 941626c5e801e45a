flu_pipe output slew at the pins
================================

Top run 25 read 48 pins over the 320 ps slew limit after its ECO, 23 nets in all, and every one of them is driven by a
partition output (``report_check_types -max_slew`` on its final database and SPEF at SS, mode ``func``):

.. code-block:: text

   wire17990/A  load(168.8,179.0) net miss_index[14] driver u_pipe0/miss_index[14] slew 376.3 ps at the pin
   wire17994/A  load(179.3,180.1) net hit_index[1]   driver u_pipe0/hit_index[1]   slew 374.6 ps at the pin
   wire17880/A  load(701.0,178.7) net miss_index[122] driver u_pipe3/miss_index[14] slew 368.1 ps at the pin

The top's first load sits at the pin, so the slew comes from inside the partition. Since commit 807709a the views
give each output's transition measured through its routed wire, and those tables start at 311 ps with no external
load for ``miss_index[14]`` (33.7 fF of the partition's own wire). The partition's constraints bound the slew at
cell pins only (the kit's 320 ps), so its own sign-off never judged the slew at an output port.

Cause
-----

Timing partition run 17's final database with its SPEF at SS and 10 fF on each output, 80 of the 376 outputs are
over 250 ps at the pin, up to 408 ps:

.. code-block:: text

   out hit_index[1]    slew 407.9 driver output288 BUFx2_ASAP7_75t_L at (159.5,29.4)
   out miss_index[14]  slew 400.2 driver place5590 BUFx3_ASAP7_75t_L at (151.6,50.8)
   out miss_index[0]   slew 380.2 driver output300 BUFx2_ASAP7_75t_SL at (165.8,10.8)
   out upd_rdata[55]   slew 374.4 driver output598 BUFx2_ASAP7_75t_L at (82.2,4.3)

The port buffers that the flow inserts before global placement are pulled by the placer to the logic that drives
them, in the south half of the partition, while the north outputs' pins sit on the north edge above the row of way
macros (y 86.6 to 170.6 um). Each buffer then drives 90 to 160 um of wire past the macros.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - run
     - change
     - result
   * - partition 18 (stopped)
     - the ECO upsizes the driver of every net whose output port is over 256 ps, as it does for cell pins
       (commit of this record), on partition run 17's routed database
     - 247 upsizing steps, 14 of 85 drivers still over 256 ps after upsizing, among them ``place5590`` at 336.6 ps,
       ``wire4720`` (BUFx16f) at 354.3 ps and ``output288`` at 320.0 ps: the wire's own resistance sets the slew, so a
       larger driver cannot mend it. Stopped before its second route.
   * - partition 19
     - the partition's global placement hook moves each north output's port buffer to the top row of the way channel
       nearest its pin (306 buffers moved, the 4 ``scan_out`` ports, driven by their chains, stay), and resizing then
       repairs the long wire into the buffer as it does any cell input; ``set_max_transition 320`` on the outputs makes
       the limit part of the partition's constraints, so sign-off judges it
     - no output over 250 ps at the pin (worst 100.3 ps); probe sign-off (not recorded) passes every check but
       electrical, which fails on one cell pin, ``output367/A`` at 322.9 ps at SS: an ``INVx1`` 90 um away drives the
       wire up to that port buffer, and its slew rose over the limit in the ECO's second route. Setup +40.7 ps, hold
       +6.4 ps, IR drop 0.70% (run 17: 0.56%), clock skew 45.8 ps, port skew 31.6 ps, clock slew 46.7 ps.
   * - partition 20
     - run 19 with slew repaired to 20% below the limit in every stage (``SLEW_MARGIN`` = 20, as at the top)
     - 0 pins over 320 ps after the ECO's second route; probe sign-off (not recorded) SIGNOFF PASS, 29 checks: setup
       +19.1 ps, hold +7.4 ps, IR drop 0.52%, clock skew 33.8 ps, port skew 20.7 ps, clock slew 40.2 ps, 22,341 cells.
       Setup is 12.8 ps below run 17's, since every north output now passes a channel-top buffer on its way out.
