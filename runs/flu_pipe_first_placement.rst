flu_pipe first synthesis and placement
======================================

The partition was synthesized from the first complete set of pipe units and placed at full size with ``make
place-pipe``. Three settings were decided in this run: the growth factor of the outline, the Vt mix of synthesis and
the way the M6 straps are built. Timing figures rest on placement parasitics, ideal clocks and typical-only SRAM
views, so they are estimates.

Outline
-------

The first outline allowed 10% growth from the scanned netlist to the placed one, and the partition came out below its
utilization target::

    detailedplace__design__instance__area__stdcell 3187.06
    detailedplace__design__instance__utilization 0.511981

The measured growth (taps, port buffers, repair) was 6%. With that factor ``flow/floorplan.py`` gave a core of 176.15 by
169.56 um, and the second placement reached the target.

Vt mix
------

Given both LVT and SLVT, ABC mapped 37% of the cells to SLVT, above the limit of 28%. Synthesis now maps to LVT only,
and SLVT can only enter through repair. Placement needed none.

Power straps
------------

pdngen reported ``PDN-0110 No via inserted between M5 and M6`` at every crossing of a 0.032 um M6 line, and then
removed every M6 line as floating (``PDN-0200``). Its debug output showed why: it fits the via enclosures inside the
crossing, and a 0.024 by 0.032 um cut leaves no room there. The M6 lines, their vias and the supply pins are now drawn
by ``flow/power_lines.tcl``, and each strap is a pair of lines rather than three, because V5 cuts on adjacent tracks
break the cut spacing.

Checks
------

The first run of the placement checks found 4,396 supply pins on no net (``ci: FAIL supply_pins``), all of them cells
added after the power grid. ORFS connects supplies only in its final report, so the flow now runs ``global_connect``
after global placement and before every legalization.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * -
     - first placement
     - second placement
   * - core (um)
     - 176.15 x 175.50
     - 176.15 x 169.56
   * - placed cells
     - 25,086
     - 24,970
   * - utilization
     - 51.2%
     - 53.0%
   * - SLVT share
     - 0%
     - 0%
   * - setup WNS, func, slow corner
     - +120 ps
     - +148 ps
   * - hold WNS, fast corner
     - -9.5 ps
     - -9.8 ps
   * - ``check_floorplan.py``
     - PASS
     - PASS
   * - placement checks
     - not run
     - PASS

The hold misses are all at ``wd_in`` pins of the way SRAMs and are left to hold repair after the clock tree. The worst
functional setup path after the second placement ends at ``res_valid``, which is gated by ``block_rst_n`` rather than
driven straight from a register. Clock tree synthesis, routing and sign-off were not run.
