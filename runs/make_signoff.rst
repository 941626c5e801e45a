make signoff from a clean clone
===============================

``make -j 2 signoff NUM_CORES=3 SIGNOFF_JOBS=3`` was started on a fresh clone, as a new user would run it, on three
cores at low priority beside other work. The first attempt (commit cc6ed3d) stopped after 2 minutes at the
partition's floorplan: the make jobserver reached ORFS, whose stages write the ``.odb`` and ``.sdc`` in one recipe,
and a second job asked for the ``.sdc`` too early. The Makefile now runs ORFS as one job.

The second attempt (commit 6ed5950, which made that fix) ran from 18:58 to 20:32 and was stopped
at the session's end, so it did not finish:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - step
     - reached after
     - outcome
   * - partition synthesis to GDS, three views
     - about 60 min
     - built
   * - partition ``signoff run --record``
     - about 25 min more
     - every check run by then gave the same verdicts and figures as partition run 6 (hold -14.674 ps on
       ``rst_n``, IR drop 1.1169% and 1.0184%, clocks, electrical, routing and LVS passing)
   * - top synthesis, floorplan, placement, clock tree
     - about 80 min
     - built
   * - top global route
     - from 20:25
     - overflowing, as in top runs 5 and 6 (that commit still had the 48 um north strip); stopped

The partition was rebuilt from the checkout alone with the same results as the run on the working tree, at three
threads where run 6 used four. The top's route, the top's sign-off and the project's own checks were not reached, so
``make signoff`` has not yet run to its end.

Third and fourth attempts (routed flow)
---------------------------------------

``make -j 2 signoff NUM_CORES=6 SIGNOFF_JOBS=6`` was started on a fresh clone with an empty ``HOME``.

The third attempt (commit 22a513f, from 04:14) built the partition to GDS with its three views in 35 minutes and
had started the partition's sign-off beside the top's placement, when a command meant to stop another run on the
machine matched the clone's placement process by its path and stopped it (04:59, 45 minutes in). Its figures are
not used.

The fourth attempt (commit 1a5a1fd) started at 04:59 on a new clone.
