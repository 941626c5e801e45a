Top IR drop at the stamp register files
=======================================

The top's worst VDD drop has sat at the same place in every layout: the clock buffers at the east end of the 12 um
channel between the aging stamp register files ``u_aging.u_stamp0`` and ``u_stamp1`` (clean build of commit 5ee39d1:
2.47% against the top's 2.2% share; top run 25: 1.88%).

Cause
-----

pdngen removes a core strap whose spacing box (0.072 um) touches a macro with its halo. The stamps stood at x 443.772
and 464.130 in every build, and the channel's east VDD strap (x 462.912 to 463.032) ended 18 nm short of stamp 1's
halo (463.05), so it was cut off below the stamps while its VSS partner was kept. On top run 25's final database all
66 VDD rails in the channel (M1 and M2) reach M5 through one V2-V4 stack each, at x 457.57. M6, M7 and M8 are complete
there. From ``clkbuf_4_5__f_clock_registers2`` (BUFx24, at 462.13 um) to the nearest M8 strap the path is about
160 ohm, 127 ohm of it in the last 4.56 um of rail, and sign-off's voltage table puts 6.8 mV of the cell's 13.2 mV
there.

Fix
---

``flow/floorplan.py`` places the stamps so that the channel's centre lies midway between two core M5 strap pairs,
which moves both 1.944 um east (445.716 and 466.074 um for run 25's inputs). Both ends of the channel then have a VDD
and a VSS strap within about 2 um. The core strap pitch and offset are floorplan parameters now, read by
``flow/top_pdn.tcl``, so that the two cannot drift apart.

Check
-----

The grid was removed from a copy of top run 25's ``6_final.odb`` and built again in one OpenROAD session (pdngen and
``flow/power_lines.tcl``). With the unchanged script that gives run 25's 270,616 supply shapes exactly. The fix was
emulated by moving the core M5 straps 1.944 um west under the fixed stamps. Drop from ``signoff run --only ir`` on
each database:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD worst
     - VDD at ``clkbuf_4_5__f``
     - VSS worst
   * - run 25 as built
     - 1.879% (13.15 mV, ``clkbuf_4_5__f``)
     - 13.15 mV
     - 1.470% (``u_stamp0`` pin)
   * - channel between two strap pairs (emulated)
     - 1.549% (10.84 mV, ``u_stamp0`` pin)
     - 7.71 mV
     - 1.504% (``clkbuf_4_5__f``)

.. code-block:: text

   drop/VDD pass 1.8793 % (at most 2.2), 13.2 mV at clkbuf_4_5__f_clock_registers2 (462.132, 224.91)
   drop/VDD pass 1.5493 % (at most 2.2), 10.8 mV at u_aging.u_stamp0.u_ram (447.952, 231.072)

The worst VDD point then is the stamps' own supply node (8.5 mW each, which the analysis puts on one node).
Keeping the core straps in the macro grid's halo (halo 0.072 um) read about the same on run 25 but keeps the strap
only because it lies 18 nm inside the rails' ends, so it was not taken.

Not checked: no flow has run with the change. In the emulation the cells keep run 25's places and the core straps
outside the channel move too, and the new straps lie over run 25's signal routes, so no DRC, router or timing figure
comes from it. The channel gets one more M5 strap (19 of its 204 M5 tracks blocked instead of 15, against 83 that
run 25's signals use there), and the stamps' pins move 1.944 um further from the update arbiter.
