flu_pipe clock tree and routing
===============================

The partition was taken from its placed database through clock tree synthesis and global routing with ``make
cts-pipe`` and ``make grt-pipe``, and the M6 reserved tracks and the M5 to M6 clock-trunk layers in force. You can
read the clock figures of a built tree again with ``make clock-report-pipe``. Three decisions came out of these runs:
where the SRAM clock pins join the tree, the global-route capacity of M6, and keeping logic out of the way channels.
The SRAM views are typical only, so every timing figure below is an estimate. The CTS figures use placement
parasitics with clock wires on M5, and the global-route figures use global-route parasitics.

Clock tree
----------

The tree builder would put the ten SRAMs on a macro tree of their own. ``flow/before_cts.tcl`` therefore takes their
clock pins off ``clk`` before the tree is built, and ``flow/after_cts.tcl`` hangs each of them on the nearest register
leaf of the same net. Clock wires are estimated on M5 rather than at the platform's default resistance. The hook that
re-reads the constraints after the tree had left the clocks ideal, because ``read_sdc`` redefines them. It now sets
them propagated again before timing repair.

The tree has 156 leaf buffers (BUFx24) on ``clk_regs`` and a two-level tree under each of the five clock gates in
the update receiver. The gates themselves sit about 230 ps ahead of the registers, as expected, and their enables
are the worst setup endpoints::

    [INFO CTS-0098] Clock net "clk_regs"
    [INFO CTS-0099]  Sinks 2891
    [INFO CTS-0100]  Leaf buffers 156
    [INFO CTS-0102]  Path depth 4 - 5
    [INFO CTS-0207]  Dummy loads inserted 147

A second variant connected each SRAM to the net that feeds its leaf buffer, to clock it one buffer earlier. The SRAM
inputs need 50 ps of hold and have more than 200 ps of setup slack, so this looked cheap. It loaded the H-tree
branches instead, pushed some registers to 584 ps of insertion delay, and stopped in hold repair::

    [INFO RSZ-0032] Inserted 5079 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

It was withdrawn, and the SRAMs stay on register leaves.

Global route
------------

The first global route did not converge. The congestion reports showed 5,000 to 9,000 overflowing cells in every
round, nearly all horizontal and over the SRAM row, so it was stopped after 23 minutes. Over the SRAMs, M6 is the only
horizontal layer, because the macros block M1 to M4. The placer had put the write-bus drivers and the update receiver
in the channel of way 1 (x = 62 to 72 um), and hold repair added 1,118 of its 2,262 buffers there. The 128-bit
``wd_in`` bus then crossed the abutted bank pairs to reach the other three channels, together with the ``upd_rdata``,
``upd_data`` and ``miss_key`` nets from the north pins.

Two fixes followed. ``flow/before_global_route.tcl`` sets the M6 adjustment to zero, because the reserved M6 tracks
are already absent from the track grid, so the common 0.25 derating counted them twice. With that alone the
overflow fell to 530, still at the pin edges of the pair x = 72 to 106 um and y = 120 to 170 um::

    M4              479780         82549           17.21%             2 /  0 / 196
    M6              359750         73024           20.30%             2 /  0 / 319
    Total          2535007        517210           20.40%             5 /  2 / 530

``flow/pipe_channels.tcl`` then places a soft blockage over the channel between the two banks of each way before
global placement. Logic now sits below the SRAM row, and each bus climbs its channel vertically. Placement was run
again, and the third global route finished in 52 s without overflow::

    M6              359750         48192           13.40%             0 /  0 /  0
    Total          2535174        502948           19.84%             0 /  0 /  0

Detailed route
--------------

Detailed routing of run 3 was started with ``make route-pipe`` on four threads. Its first pass took 13 minutes and
left 5,587 violations, most of them on M2 and M3, which is usual for a first pass on this kit::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    Recheck              9   1359      0    780      0    140      0     29      0      6
    Short                0    643     20    121      7     45      2     26      4      2
    eolKeepOut           0   1101      0    266      0    105      0      9      0      0

The second pass brought the count down to 615, and the third had reached 513 when the run was stopped at 30% for
lack of time. No routed database exists yet, so the next run must start again from ``5_1_grt.odb`` with ``make
route-pipe``.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * -
     - run 1
     - run 2
     - run 3
   * - change
     - SRAMs on leaves
     - M6 adjustment 0
     - way channels blocked
   * - hold buffers at CTS
     - 2,262
     - 2,262
     - 1,753
   * - register insertion delay, slow / fast (ps)
     - 255-335 / 161-236
     - as run 1
     - 265-340 / 167-234
   * - register skew, slow / fast (ps)
     - 79 / 75
     - as run 1
     - 75 / 66
   * - SRAM insertion delay, slow (ps)
     - 277-344
     - as run 1
     - 251-403
   * - skew over all sinks, slow / fast (ps)
     - 89 / 80
     - as run 1
     - 152 / 129
   * - setup WNS after CTS, slow / fast (ps)
     - +3.7 / +94.4
     - as run 1
     - -3.3 / +61.4
   * - hold WNS after CTS, slow / fast (ps)
     - +10.2 / -14.6
     - as run 1
     - +24.8 / +9.3
   * - global-route overflow
     - stopped, not converging
     - 530
     - 0
   * - setup / hold WNS after global route (ps)
     - not reached
     - not reached
     - -8.3 / +8.8
   * - DRC count in detailed route
     - not reached
     - not reached
     - 615 after the second pass, not finished

Skew and insertion delay are taken at each sink's midpoint between its early and late latency, the way the port
budgets count them. Clock gates are left out.

Open points
-----------

The path from ``rst_n`` to ``block_rst_n`` cannot meet both checks. After CTS it had +26 ps of setup and -15 ps of
hold, and hold repair cannot add delay without breaking setup. In run 3 the register moved south of the SRAM row,
the port wire now carries 23 fF, and setup is -8.3 ps after global route. The 800 ps input budget leaves too narrow a
window, and the constraint must be revisited rather than the flow.

With the channels empty, four SRAM clock pins are 40 to 62 um from the nearest register leaf. The SRAM insertion
delay now spans 251 to 403 ps at the slow corner, which widens the skew over all sinks to 152 ps. The register skew
itself is 75 ps. Each SRAM should get a clock buffer of its own beside its clock pin.

The setup WNS at the clock-gate enables of ``u_update_receiver.g_secret`` is within 5 ps of zero at the slow corner.

Not checked: the trunk-layer and reserved-track rule report on a routed database, sign-off timing with extracted
parasitics, and the top level, which still reads the views of the placed partition. The guard in
``flow/before_cts.tcl`` was seen to stop the flow when no SRAM clock pin matches.
