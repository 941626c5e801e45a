Partition views: setup and hold over the input's transition
============================================================

Flat timing of top run 25 (partition run 17) missed setup by 13.3 ps at the slow corner in ``func``, from
``u_update.u_arbiter.upd_way[0]`` into pipe 3's secret clock gate enable, while the top, timing the partition
through its views, read +2.3 ps at ``u_pipe3/upd_way[0]``. The top drives that pin through ``BUFx2`` and ``BUFx3``
stages and leaves a 105 to 155 ps edge there.

Cause, measured
---------------

The views' setup and hold values are scalars, which the model writer takes with a sharp edge at each input. Timing
partition run 20's routed database alone (SPEF read, ``func``, slow corner) with an input transition set on
``upd_way`` gives, for the worst path from ``upd_way[0]``
(``u_update_receiver.g_secret[2].u_secret_gate.u_icg/ENA``):

.. list-table::
   :header-rows: 1

   * - input transition (ps)
     - 0
     - 50
     - 100
     - 155
     - 200
     - 320
   * - arrival (ps)
     - 680.92
     - 689.15
     - 696.30
     - 702.44
     - 707.44
     - 720.76

So a 155 ps edge costs 21.5 ps that the writer's single value leaves out.

Fix
---

``flow/abstract.tcl`` times every input of the routed partition at 0, 40, 80, 160, 240 and 320 ps of transition in
the writer's own session and writes each setup and hold constraint as a table over the input's transition: the
writer's value plus the slack that the input's worst path loses against the sharp edge (``scripts/model_ports.tcl``).
1,112 constraints are written as tables at each corner; the 4 of ``test_mode`` (case analysis) keep their scalars.

Check
-----

Partition run 17's views written this way (slow, fast and typical, each in a session of its own), and top run 25's
final database and SPEF timed with the slow one (``func``, as sign-off reads it):

.. list-table::
   :header-rows: 1

   * - ``u_pipe3/upd_way[0]`` setup slack
     - ps
   * - flat timing of top run 25 (netlists and SPEF of both levels)
     - -13.3
   * - top through the writer's views
     - +2.29
   * - top through the views with input tables
     - -13.76

``upd_way[0]``'s slow setup rises from 41.3 ps (rise) and 62.2 ps (fall) at a sharp edge to 56.4 and 84.7 ps at
160 ps; its fast hold falls from 112.1 and 117.5 ps to 106.9 and 102.2 ps. Other endpoints of the run keep their
slack (the worst, ``u_exq.exq_valid``, -27.61 ps in both). No top has yet been built with these views, so whether
the top's repair closes the path is not known.
