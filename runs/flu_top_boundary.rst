Top clock leaves and the partition boundary
============================================

The eleventh attempt's top (``runs/make_signoff.rst``) missed two figures that the tenth attempt had met: seven clock
pins over the 60 ps clock slew limit at TT, and flat setup at SS (-4.5 ps from ``rst_n`` into
``u_pipe0/block_rst_n``, -2.9 ps from ``u_update.u_arbiter.upd_way[0]`` into pipe 3's secret clock gate), while the
top's own timing through the partition's views read +5.1 and +0.04 ps on the same paths. Both were traced on that
layout's databases, and each cause was mended in the flow for every place where it occurs. The twelfth attempt
rebuilt both levels with the mends.

Clock pins over the slew limit
------------------------------

Sign-off's ``clocks`` check at TT listed seven register clock pins over 60 ps. They fell into two groups.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - pins
     - clock slew at TT
     - leaf, as read from the final database
   * - ``u_exq.arriving_record[96]``
     - 124.5 ps
     - ``clknet_3_5_0_clock_registers3``: a BUFx24 at (625.2, 203.4) um, a dummy load (``clkload171``) beside it, and
       the register 140.8 um away at (741.7, 179.1) um
   * - ``u_update.u_miss.g_buffer[1].entry[96]``, ``[98]``, ``[101]``
     - 62.9 to 63.4 ps
     - a gated-clock leaf whose BUFx24 and dummy load stand 85.8 um from its three registers
   * - ``u_aging.u_map.activity[87][6]``, ``[87][13]``, ``[92][6]``
     - 62.1 to 68.8 ps
     - ``clknet_leaf_43_clock_registers2``: 25 registers within 8 um of their BUFx24, plus both clock pins of
       stamp register file 1 (25 fF each) and a dummy load; stamp register file 0's ``rclk`` read 103.3 ps on its
       own 28 um branch of leaf 26 (macro pins are outside the check's count)

The tree builder leaves some leaf buffers at the branch points of its H-tree and balances them with a dummy load.
The ECO already moves a leaf driver that stands more than 30 um from its registers onto them, but it passed over
every leaf that carried a dummy load, since it took only register clock pins as a leaf's loads. A dummy load now
moves with its driver, and the move also runs in the tree's stage, before the groups are balanced
(``flow/clock_leaves.tcl``, ``flow/top_after_cts.tcl``). On the eleventh attempt's placement the tree stage then
moved 80 leaf drivers and dummy loads, ``clkbuf_3_5_0_clock_registers3`` by 146.2 um.

The SRAM and register-file clock pins had been hung on the nearest register leaf, which the tree builder had sized
for its registers alone. Each macro's clock pins now get a leaf of their own: a buffer like the nearest leaf's
driver, fed from that driver's input net and placed at the macro's edge beside the pins.

Flat setup against the top's timing through the views
-----------------------------------------------------

Timing the same layout through the views and flat, path by path, showed three differences at the boundary.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - path (eleventh attempt)
     - views as written
     - views with derates
     - flat
     - left after the derates
   * - ``rst_n`` into ``u_pipe0``, setup at SS
     - +5.1 ps
     - -12.7 ps
     - -4.5 ps
     - flat's input reference 7.2 ps earlier
   * - ``upd_way[0]`` into pipe 3's secret gate, setup at SS
     - +0.04 ps
     - -16.1 ps
     - -2.9 ps
     - the wire behind the pin (108 um)
   * - ``req2_data[109]`` into ``u_pipe2``, hold at FF
     - +7.1 ps
     - -5.1 ps
     - +5.1 ps
     - flat's input reference 11.7 ps later

- Derates. The model writer leaves the constraints' 5% early and late derates out of its input margins. For
  ``rst_n`` at 105.7 ps of transition the slow view gave -117.6 ps of setup, and the partition's own timing -99.7 ps.
  Every input's setup and hold were 17.8 ps short at the slow corner and 11.6 to 11.9 ps at the fast one. The views'
  input tables are now measured outright, with the derates, from a zero input delay at the clock port's edge and no
  uncertainty (``scripts/model_ports.tcl``).
- The wire behind an input pin. The placer pulled 146 of the 280 inputs' port buffers more than 20 um from their
  pins, up to 171 um (``upd_way[0]``'s ``input277`` 108 um south of its pin). The top's driver then drove that wire,
  which the view lumps at the pin and times from an ideal edge there. After global placement each north input's
  port buffer now goes to the top row of the way channel nearest its pin, as the north outputs' buffers already did
  (``flow/pipe_after_global_place.tcl``). It moved 144 buffers.
- The input reference. Port budgets count from the mean clock arrival at the registers, and flat timing takes that
  mean over the partitions' registers too. The top's sign-off takes it over the top's registers, as the
  specification's budgets do, so this difference stays. It moves the top's input ports only.

On the twelfth attempt the top's timing through the views and flat timing agree on paths across the boundary:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - path (twelfth attempt)
     - through the views
     - flat
     - note
   * - ``upd_way[0]`` into pipe 0's secret gate, setup at SS
     - +41.4 ps
     - +42.7 ps
     - worst crossing into pipe 0
   * - ``u_pipe3/upd_rvalid`` into ``u_command.g_read[2]``'s gate, setup at SS
     - +8.6 ps
     - +9.2 ps
     - the top's worst setup path
   * - ``req2_data`` into ``u_pipe2``, hold at FF
     - +8.8 ps (bit 109)
     - +13.7 ps (bit 69)
     - flat's input reference
   * - ``u_pipe2/scan_out[0]`` to ``scan_out[8]``, setup at SS
     - +12.8 ps
     - +7.3 ps
     - flat's worst setup path, an output through the view's clock-to-output arc

The last row is a path from a partition's output, which the view times by its clock-to-output tables with the top's
derates on them. Flat timing reads it 5.5 ps worse. It was not traced further.

Partition ECO slew
------------------

The partition of the twelfth attempt ended its ECO with one pin over the 320 ps slew limit: ``output374/A`` at 333.8
ps, the end of a 97 um net from an INVx1 up to a north output's port buffer, which the first route's extraction had
under the 256 ps upsizing target. The ECO only reported such pins. It now swaps each driver of a pin over the limit
to its SLVT twin, which keeps every wire (``flow/eco.tcl``). On that partition's final database the twin took the pin
to 293.1 ps. The partition's ECO and final stage were run again with the swap.

Result
------

The twelfth attempt (``runs/make_signoff.rst``) built both levels with these mends from a clean clone and signed
both off at commit c1e44c0.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - eleventh attempt
     - twelfth attempt
   * - clock pins over 60 ps at TT (sign-off ``clocks``)
     - 7 of 9,807, worst 124.5 ps
     - 0 of 9,811, worst 57.1 ps
   * - flat setup at SS, hold at FF (``make flat-timing``)
     - -4.5 ps, +0.6 ps
     - +7.3 ps, +1.7 ps
   * - the top's setup and hold through the views (sign-off)
     - +0.04 ps, +0.63 ps
     - +8.6 ps, +1.7 ps
   * - sign-off ``levels``
     - fails (partition report older than an RTL change)
     - passes
   * - partition setup and hold (sign-off)
     - +13.8 ps, +7.7 ps
     - +24.8 ps, +2.1 ps
   * - pins over the 320 ps slew limit, top (sign-off ``electrical``)
     - 0
     - 1, ``_46548_/A1`` at 327.5 ps
   * - flat clock skew at SS
     - 105.3 ps
     - 94.0 ps

The top's one slew pin is new in this layout: a ``BUFx3`` drives 143 um of wire down the exception queue's column to
one load, which the ECO's first-route extraction had under the 256 ps upsizing target. The ECO's SLVT twin did not
bring it under 320 ps, and a larger driver needs a route after the second one, which the flow does not run. It is
listed in ``signoff/pending`` and not mended.
