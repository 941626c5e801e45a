Read clock gates of the command register
========================================

Release 1.0's top sign-off missed setup by 2.25 ps at SS on one endpoint, the enable of
``u_command.g_read[2].u_read_gate``. The path starts at ``u_pipe3/upd_rvalid``, and the gate's clock arrives about
150 ps before the clocks of the registers around it, because the gate sits above its own subtree. The ECO's SLVT
swaps found no further cell on it.

Cause
-----

The enable is ``read_load[2]``, the command's completion ANDed with the result being kept and the opcode being a
match read. Completion comes from the sequencer's state, and in ``READ_WAIT`` it is the addressed pipe's read strobe.
Synthesis sees the partition's output as a primary input that arrives at time zero, so it mapped the strobe deep
into the cone. On the synthesized netlist of top run 30 the strobe passed through 12 cells (311 ps at SS, no wires)
before the gate's enable of group 0, and 11 cells before group 2.

Fix
---

The sequencer now forms its completion as ``other_done | (read_pending & read_strobe)``, where ``other_done`` and
``read_pending`` depend only on registers and ``read_strobe`` is the pipe select of ``upd_rvalid``. The command
register ANDs ``cp_done`` with a kept ``read_allowed`` term per group. The three nets are kept, so synthesis cannot
merge them back into one cone. The function is unchanged: Yosys ``equiv_make``, ``equiv_simple -seq 2`` and
``equiv_induct`` proved the old and the new ``flu_command_sequencer`` (1,091 equivalence cells) and ``flu_command``
(449 cells) equivalent, and the same script reported two unproven cells on a copy with ``cfg_reset_n`` dropped from
``read_allowed[2]``. The script and its logs stayed outside the repository.

Top run 32 took the working tree with this change and partition run 20's views with input-transition tables (those
of top run 30) through global routing at four threads.

.. list-table::
   :header-rows: 1

   * - figure (SS, func)
     - top run 30
     - top run 32
   * - cells from ``upd_rvalid`` to the enable of group 0, synthesized netlist
     - 12 (311 ps)
     - 6 (176 ps)
   * - group 0 enable slack, global route
     - +23.7 ps
     - +145.8 ps
   * - group 1 enable slack, global route
     - +75.2 ps
     - +70.2 ps
   * - group 2 enable slack, global route
     - +10.8 ps
     - +40.7 ps
   * - design setup / hold after the global route's repair (flow's report)
     - +0.68 / +3.78 ps
     - +0.05 / +5.00 ps
   * - overflow
     - 0
     - 0

The slacks of the three enables were timed in a session of their own on each run's global-route database with
global-route parasitics. ``signoff run --only design,bench,coverage`` and ``--only mutants`` passed on the working
tree (bench 13 of 13).

Run 32 was then routed at six threads and its ECO started. The ECO's first setup repair, which runs after the clock
rebalance on the first route's extraction, still starts at the group 2 enable:

.. code-block:: text

   top run 30:  0* | ... |  -54.411 |   -15931.4 |     -149.9 |      6 | u_command.g_read\[2\].u_read_gate.u_icg/ENA
   top run 32:  0* | ... |  -28.595 |   -16008.1 |     -123.5 |      9 | u_command.g_read\[2\].u_read_gate.u_icg/ENA

The change gains 26 ps there. Against the +40.7 ps of the global route, the ECO's figure carries the first route's
extraction, the ECO's own constraints and the rebalance, which were not separated. The rebalance takes one delay stage
(19.1 to 19.7 ps) from the clock of each of the three read gates, because their groups sit about 20 ps above the ECO's
target latency, and that makes each gate's clock earlier by as much. It does not weigh the gates' enable checks. Run
32 was stopped during the ECO's repair to free memory for a clean build, so its routed figure after the ECO is not
known.

Rebalance kept off the gates' enables
-------------------------------------

``flow/top_clock.tcl`` now reads each clock gate's enable slack before a round's edits and takes a stage out ahead of
a gate only while the enable keeps at least one stage's delay of setup slack. A session on top run 32's first route,
with the ECO script cut after its rebalance and the first route's extraction read back at the slow corner only, gave:

.. list-table::
   :header-rows: 1

   * - figure
     - ECO of run 32
     - with the rule
   * - groups that lose a stage
     - 40
     - 28
   * - groups kept for their gate's enable
     - 0
     - 11, among them ``u_command.g_read[2]``
   * - stages changed in the round
     - 44
     - 34
   * - enable slack of ``u_command.g_read[2]`` when the repair starts
     - -28.6 ps
     - -11.4 ps

The kept groups stay 13 to 21 ps above the ECO's target latency. No full ECO, route or sign-off has been run with the
rule, so its effect on hold and on flat skew is not measured.
