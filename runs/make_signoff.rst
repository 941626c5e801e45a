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

The fourth attempt (commit 1a5a1fd, one commit before the divider's reset fix) started at 04:59:15 on a new clone
and ran every step up to the top's sign-off:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - step
     - finished at
     - outcome
   * - partition synthesis to GDS, three views
     - 05:36 (37 min)
     - built
   * - partition ``signoff run --record``, beside the top's flow
     - 05:49
     - ``SIGNOFF OPEN flu_pipe``: 24 passed; open ir (1.1167% and 1.0181%, as run 6) and slack (hold -0.2 ps at FF
       on ``upd_data[33]``, 1 endpoint)
   * - top synthesis, floorplan, placement, clock tree
     - 05:56
     - built
   * - top global route with the repair hook
     - 06:20 (24 min)
     - 0 overflow
   * - top detailed route
     - 07:00 (41 min)
     - 0 violations
   * - top final stage and GDS
     - 07:09
     - built
   * - top ``signoff run --record``
     - stopped at about 07:25
     - structure failed on the allow list corrected later (14 record bits no longer constant), slack open (setup
       -129.6 ps at SS on the reset register to the divider, the path that commit a3581c7 mends; hold -39.3 ps at
       FF in func and -64.3 ps in shift), electrical open (241 pins at SS); 8 other checks had passed

The top's sign-off and the sign-off of the working tree's run 14, started twenty minutes earlier, each grew past 20
GB, and the kernel's out-of-memory killer stopped both (``Out of memory: Killed process ... (python3)``). The clone's
own checks had started and were stopped at 07:27, so that the working tree's sign-off could run again alone. The
flow rebuilt both levels from the clone alone in 2 hours 10 minutes on six threads; ``make signoff`` has still not
run to its end, because two top sign-offs do not fit in the machine's 47 GB together.
