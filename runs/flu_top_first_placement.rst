flu_top first synthesis and placement
=====================================

The top was synthesized once its last two units existed and placed at full size with ``make place-top``, on the
abstract of the placed partition. Timing figures rest on placement parasitics, ideal clocks, typical-only SRAM views
and the partition's timing model, so they are estimates.

Synthesis
---------

Two settings were needed before the top would elaborate. The partition's RTL stays out of the top's file list,
because the front end gave its instances parameters that the partition's Liberty cell lacks::

    ERROR: Module `flu_pipe' referenced in module `flu_top' in cell `u_pipe3' does not have a parameter named 'w'.

The partition's own units are still read, and their SRAM wrappers need the SRAM views, so the top's synthesis reads
``fakeram_256x128`` and ``fakeram_256x64`` as well. The first synthesis gave 36,456 cells (5,681 um2) with 9,514 flops
and 60 clock gates, with the partitions as cells. That is above the planned 22,000 cells of the top.

Placement
---------

With routability-driven global placement, the placer inflated the top's cells by two thirds over twenty rounds and
never reduced its congestion figure, which counts the partitions' blocked layers::

    [INFO GPL-0042] Number of overflowed tiles: 279266 (52.39%)

The top now places without it, and global placement took 138 seconds.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``flu_top``, placed
     - slow corner
     - fast corner
   * - setup WNS, func
     - -196 ps (TNS -1722 ps)
     - -121 ps
   * - setup WNS, shift
     - +3728 ps
     - +4099 ps
   * - hold WNS, before the tree and hold repair
     - +11 ps
     - -1 ps
   * - cells
     - 48,061
     -
   * - ``check_floorplan.py``
     - PASS
     -

Both groups of failing paths came from the RTL's structure:

* ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_rvalid`` and ``s_axi_bvalid`` (-196 ps). Each was
  gated by ``u_reset.cfg_hold_n[2]``, a ``clk`` register, and held to the ``clk_cfg`` output budget of 1000 ps. A
  ``clk`` register launches at the edge midway between two ``clk_cfg`` edges, so the path had no time left even
  with no logic. The gate now comes from the ``clk_cfg`` register ``cfg_rst_q_n`` in the RTL.
* ``exq_ready`` to ``u_exq.stored``, ``u_exq.read_place``, ``u_exq.exq_valid`` and the enable of ``u_exq.u_head_gate``
  (-139 ps). After the 550 ps input budget, eight levels of logic remain before the registers. A weak ``NOR2x1`` drove
  19 fF with a 239 ps slew on this path, which sizing mends.

The placement stage had repaired no setup, so setup repair on placement parasitics was added after resizing
(``flow/after_resize.tcl``), ahead of detailed placement. Both levels were placed again on the changed RTL.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``flu_top``, func, slow corner
     - first placement
     - second placement
   * - setup WNS
     - -196 ps
     - -14 ps
   * - setup TNS
     - -1722 ps
     - -14 ps
   * - worst endpoint
     - ``s_axi_awready``
     - ``exq_valid``
   * - placed cells
     - 48,061
     - 47,963

The second placement passes ``check_floorplan.py``, and the partition under it kept +150 ps. Its one miss was the
``exq_valid`` output against its 550 ps budget. A third placement, after edits to the floorplan scripts that changed
no geometry, gave +5 ps with 48,214 cells, so the exception queue's paths move by some 20 ps between placements.
Clock tree synthesis, routing and sign-off were not run.
