Aalenian-FLU plan
=================

Aalenian-FLU looks up RoCE tenant flows for one port group of the DPU. Four identical lookup pipes each hold a full
replica of a 2,048-entry match table and a 512-entry action table. Together they take two lookups per cycle at 1.0 GHz,
and every lookup returns its result exactly 10 cycles after it was taken. Shared logic at the top keeps the replicas
identical: it takes control-plane writes from AXI4-Lite, inserts missed flows in hardware, ages idle entries and queues
the keys that find no free way. The ports, registers and ordering rules are given in ``doc/interface.rst``.

The block is closed on ASAP7 at the slow corner (SS, 0.63 V, 100 C) as two levels: the partition ``flu_pipe``, hardened
once and placed four times (``u_pipe0`` to ``u_pipe3``), and the top ``flu_top``.

Slots and replicas
------------------

Every pair of ``clk`` cycles has a lookup slot and then an update slot. A one-bit slot register toggles every cycle from
reset, and each pipe keeps its own copy, cleared by the same reset edge. The match and action macros are single-port.
Lookups read them at the end of lookup slots. Table writes, and reads for the control plane, use the end of update slots.
Every table write enters all four replicas in the same update slot at the same address, as the broadcast memory paper
(appendix) does for its shared memories, so the replicas never differ. Each pipe therefore takes a request only in a
lookup slot, and four pipes give two lookups per cycle. One table write fits in every pair, so the update rate is 0.5
writes per cycle.

The lookup pipe
---------------

.. list-table::
   :header-rows: 1
   :widths: 8 50 42

   * - stage
     - work
     - registers at the end
   * - 0
     - accept request (lookup slot)
     - request, 128 bits
   * - 1
     - Toeplitz hash per way
     - four 9-bit indices
   * - 2
     - match macros addressed, only the addressed bank enabled
     - read in the macros
   * - 3
     - bank select per way
     - four 128-bit words
   * - 4
     - SEC-DED syndromes and parity
     - words, syndromes
   * - 5
     - single-bit correction, double-bit detection
     - four corrected entries, error flags
   * - 6
     - four 96-bit compares with valid
     - hit vector, occupancy
   * - 7
     - winner select (lowest way), reports formed
     - action pointer, reports
   * - 8
     - action macros addressed (a lookup slot)
     - read in the macros
   * - 9
     - bank select
     - 64-bit action
   * - 10
     - result formatted
     - ``res_valid``, ``res_data``

Stage *k* ends at edge *E0 + k*, where *E0* is the edge that took the request. Stages 2 and 8 end at the end of lookup
slots, so both reads stay in lookup slots. A stage added before stage 8 must be added in pairs. The reports of stage 7 are
registered at *E0 + 8*, and the pipe's ``upd_*`` input register, loaded at the end of each lookup slot, drives the macros
in the update slot that follows.

The pipe's units are the request stage and slot copy (``flu_request``), the hash (``flu_hash``), the way with its two
SRAM wrappers and bank select (``flu_way``), the decoder (``flu_secded_decoder``), compare and select
(``flu_compare_select``), the action table (``flu_action_table``), the result stage (``flu_result``) and the update
receiver with the hash secrets (``flu_update_receiver``).

Control-plane reads of a match row use the same bank select, decoder and correction stages in the update-slot phase, so
the read data on ``upd_rdata`` is corrected.

The top
-------

Clocks and resets
~~~~~~~~~~~~~~~~~

``clk_cfg`` comes from a divide-by-2 register (``u_cfg_clock_div``) behind a clock mux (``u_cfg_clock_mux``). The mux is
selected by ``test_mode`` alone. In mode ``func`` it passes the divider, and in mode ``shift`` (``test_mode`` = 1) it passes
``clk``, so every register shifts on one clock and capture also runs on ``clk``. Both resets are synchronous and active
low, because the kit has no scan flop with an asynchronous reset. The top and each pipe sample ``rst_n`` in a register of
their own at the same edge, and that register is the reset of their part of the ``clk`` domain. The top's slot register
and the pipes' copies therefore leave reset at the same edge, and each pipe gates its ready and valid outputs with a
register that sits in the partition. The divider is held at 0 during the block reset, so ``clk_cfg`` stops. A counter in the ``clk``
domain holds the ``clk_cfg`` domain in reset until its second rising edge after the release. ``cfg_rst_n`` is sampled by
a ``clk_cfg`` register and resets that domain alone.

Commands cross from ``clk_cfg`` to ``clk`` as a start level and a staged word, both ``clk_cfg`` registers. The ``clk``
domain detects the rising edge of the start level, copies the word and the command, and sets its busy register, which
``clk_cfg`` reads back. All of these paths are timed as synchronous paths between the two clocks, so no synchronizer is
needed.

Update arbiter
~~~~~~~~~~~~~~

The arbiter owns the update bus. For every pair it picks one request: a control-plane command first, then an insertion,
then an aging delete. It computes the check bits of match entries (except for raw writes), drives ``upd_*`` to the four
pipes through one output register loaded at the end of the update slot before, and reports every table write to the
write history, the aging scanner and the counters.

Write history and filter
~~~~~~~~~~~~~~~~~~~~~~~~

The pair counter counts pairs from reset. The write history holds the last 16 pairs' match-table writes, each with its
pair number, way, index, key and whether the written entry is valid, and also every insertion that is picked but not yet
written (a reservation). A lookup that read the tables in pair *r* sees every write of pair *r* or later in the history as
long as its report is handled before pair *r + 16*. Reports older than that are dropped.

The pending-key filter holds, in 16 entries, the key of each insertion from its pick until it is written or dropped, and
each key sent to the exception queue for ``EXCEPTION_HOLD`` pairs. Keys that were written stay visible through the write
history for 16 pairs.

Miss arbiter and insertion
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each pipe's miss report enters a one-entry miss buffer, and a newer report is dropped while the buffer is full. In every
pair in which the insertion queue can take another insertion, the miss arbiter picks one buffer with the fairness mask
of the hierarchical common bus paper (section 3.2): a pipe is masked while another requesting pipe has not won since
its last win, and the lowest unmasked pipe wins. The winner, read in pair *r*, is handled as
follows.

#. It is dropped if insertion is disabled, if its lookup read an uncorrectable row, if *r* is 16 or more pairs old, if its
   key is in the filter, or if the history holds a write of its key from pair *r* or later.
#. Otherwise a filter entry is taken, evicting the oldest exception-held key if needed. If none can be taken, the miss is
   dropped.
#. Way *w* is free if the report shows its row empty and the history holds no write or reservation of that row from pair
   *r* on. The lowest free way is picked and reserved. The VF's default row is read at the same time.
#. If no way is free, an exception record is queued and the filter entry is held for ``EXCEPTION_HOLD`` pairs.
#. The insertion waits for an update slot. At its grant it is dropped, and its filter entry freed, if the history holds a
   write of its key or of its row from pair *r* on. Otherwise it writes the key with the default pointer, valid set and
   sticky clear, and its stamp is the current epoch.

An insertion still waiting for its grant 16 pairs after its read pair is dropped, because the history no longer covers
its read. The history records a write when the arbiter grants it, one update slot before the write is made, so every
check made from the next cycle on sees it. "From pair *r* on" includes pair *r*, whose write is made after the lookup's
read. Insertions are pipelined so that one can be granted in every pair that the control plane leaves free.

The protocol was model-checked before this RTL was written (``doc/model_check.rst``). The models show that the grant-time
key and row checks alone keep the table safe, and that the reservations and the filter only avoid wasted update slots.
After every successful control-plane write of a valid key, software must read the key's other candidate rows from a
pipe whose copy reads clean and delete any other copy of the key (see the ordering rules in ``doc/interface.rst``).

Hit coalescer and aging scanner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Entry *e* is ``{way, index}`` (11 bits). Its 8-bit age stamp is byte ``e[2:0]`` of word ``e[10:4]`` in stamp macro
``e[3]``, so each word holds eight stamps of one way. Each hit report that is not sticky, and whose row the history does
not show written since its read pair, sets entry *e*'s bit in a 2,048-bit activity map. Four reports can arrive in one
pair and all are recorded.

The scanner reads one word of each stamp macro every second cycle, with the eight activity bits of the word, and clears
those bits. For each nonzero stamp with its activity bit set, it writes the current epoch with a masked write. A nonzero
stamp without activity whose age, ``(epoch - stamp) mod 255``, has reached ``AGE_LIMIT`` becomes a delete candidate, and
the scanner writes its stamp back so that its age reads ``AGE_LIMIT`` again at the next sweep (at 254, in the next
epoch). An idle entry therefore stays a candidate until it is deleted, and its age never wraps to 0.
Stamps of zero (sticky or empty entries) are left alone. A stamp byte that a table write changes between the scanner's
read and its write is left out of the scanner's write. The stamp writes of table updates and of the scanner use
alternate cycles, so they never compete for a write port. A sweep of all 128 words takes 256 cycles, and the epoch
advances from 1 to 255, skipping 0, after every ``EPOCH_PERIOD`` sweeps. The scanner runs only while aging is enabled,
and the activity map keeps recording hits while it is stopped.

A delete candidate waits in a four-entry queue until every lookup that read before its stamp read has reported (8
pairs), and is dropped if a hit report or a table write for its entry arrives in the meantime. The queue watches every
table write event, and the arbiter holds back a delete of the row whose write is already on the update bus, so a write
granted in the same cycle as the candidate is formed still drops it. A hit report that arrives in the scanner's
decision cycle sets the activity bit again and blocks the candidate. The queue takes at most
four candidates of a word, and candidates that find it full are found again on the next sweep. A granted delete writes an all-zero entry and a zero stamp.

Exception queue
~~~~~~~~~~~~~~~

A FIFO of eight 128-bit records (seven stored and the output register) with a valid/ready output. A record that finds
it full is dropped and counted. A pushed record spends one cycle in an input register beside the queue and counts as
stored from its push, so that the push need not reach the entries in the cycle it is decided; a record that finds the
queue empty goes from that register to the output.

Initialization
~~~~~~~~~~~~~~

After the block reset, each pipe writes zero to every row of its match and action macros, and the top does the same to
its default and stamp macros, in 256 cycles. No request is taken until the sweep ends.

Floorplan
---------

The outline is about three times as wide as it is tall. The four partitions sit in a row from west to east, pipe 0 first,
each directly above its own south-edge pins, with channels of 12 um or less between them and a strip along the south
edge for port buffers. A strip along the north edge holds the top's logic and macros, centred on the update arbiter so that
the update bus reaches every partition in one cycle. The exception queue sits in a column east of pipe 3 that runs down to
its pins. Its input register stands in the north strip, between the update path and the top of the column, because it
takes the pushed record from the insertion logic in one cycle. AXI4-Lite, the clocks, resets and scan sit on the north
edge.

The column is not a placement region. A region for the queue made the global placer diverge, so its output registers,
valid flag, read pointer and count are fixed in the column above the pins before global placement and released after
it, and the placer then draws the entries to them. Detailed placement pads and legalizes them like every other cell.
On top run 16 the 808 entry and storage registers lie in the column and the channel west of it (x 747 to 764 um,
y 8 to 157 um), the 119 output-side registers above the pins, and the 114 input-register flops in the strip from the
update path to the column (x 460 to 753 um, mean y 184 um). At SS the worst paths into the input register had 165 ps
of slack, from it onward 206 ps, from the count 215 ps and into the entries' clock gates 448 ps.

In each partition, the north half is a row of four way slices. In each slice the way's two macros face a shared channel,
bank 0 mirrored with its pins facing east and bank 1 with its pins facing west, and the bank select sits in that channel.
The south half holds the hash, the decoders, the compares and the two action macros, and the request and result logic
runs along the south edge by the pins. The flow's documents (``doc/flow.rst``) derive the halos, budgets and power
grid.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit f21b45c. Its last two changes came from the routed top's timing (``runs/``, top runs 9
and 12): the exception queue keeps its head record as a net of its own, so that ``exq_ready`` ends in one multiplexer
beside each output register, and it registers a pushed record at its input and counts it as queued, so that the
push no longer crosses the north strip into the entry gates' early clock. From now on an RTL change needs a reason
from a report, a review or a failing test, named in its commit.

Changes after the freeze, each from a report of the routed top:

* The sequencer's read select is eight kept registers, one for each 16 read data bits (commit 72f080b): one register
  drove 97 loads across the strip into the command block's read data (top run 16, setup -21.3 ps).
* The status block registers the 16 corrected and 16 uncorrectable error flags of the four pipes as they arrive and
  counts them after the register, in the same cycle as before: counted before it, the wire from the east pipes and
  the count's nine logic levels missed setup into ``uncorrectable_count`` (top run 19: -66.9 ps at sign-off, -95.1 ps
  in flat timing). The counters, the last-error registers and every output keep their cycle.
* The status block registers the four pipes' miss indexes beside their error flags and decodes the last error's
  index from the registers (commit 124ee36): decoded from the flags as they arrived, pipe 3's uncorrectable flag
  missed setup into the last-error register by 15.8 ps in flat timing (top run 21). 144 index flops replace the 26
  registers that held the decoded index, and the last-error registers keep their cycle.
* The sequencer forms its completion from a kept read strobe (the addressed pipe's ``upd_rvalid``) and kept
  register terms, and the command block ANDs it with a kept term per read group (commit 84d8e20): mapped 11 to 12
  cells deep, the strobe missed setup into the enable of the read clock gate ``u_command.g_read[2]`` by 2.25 ps in
  release 1.0's sign-off. The function is unchanged, and an equivalence proof of both modules shows it.

Sizes
~~~~~

The specification estimates 25,000 cells for each partition and 15,000 at the top. The partition places at 22,004
cells (partition run 6). The top's planned size, corrected from its synthesis and from the cells that the flow adds
(``runs/flu_top_size.rst``, top run 16), is 37,000 synthesized cells and about 47,000 placed, so the block places at
about 135,000 cells. Most of the top's cells hold the aging and the insertion state, which the estimate did not size
from the register counts.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - part of the top
     - cells
     - source
   * - aging activity map
     - 9,366
     - 2,192 flops and the row select, clear and fold logic
   * - insertion filter and history
     - 11,885
     - 3,810 flops of held keys and their compares
   * - exception queue
     - 3,034
     - 1,037 flops of eight 128-bit records
   * - other units
     - 12,670
     - status, AXI4-Lite, deletes, command, scanner, miss buffers, sequencer and arbiter
   * - synthesized
     - 36,955
     - of which 33,800 reach the layout (the flow removes 3,155 buffers)
   * - hold buffers
     - 7,333
     - about 1,200 fewer once each chain keeps its ``clk_cfg`` flops together
   * - repair, clock and port cells
     - 7,418
     - 4,556 repair buffers, 1,812 clock cells, 1,045 port buffers and 5 others
   * - placed
     - 48,551
     - about 47,400 with the chain order of the flow now

Outlines
~~~~~~~~

The outlines below are final from RTL freeze on.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - level
     - outline (um)
     - derivation
   * - ``flu_pipe``
     - 178.308 x 171.720 (core 176.148 x 169.560)
     - The core width is four way slices, 4 x (2 x 16.72 + 10.584) um. The height then gives 53% utilization: 3,183
       um2 of expected placed cells (the synthesized area with the scan swap, times 1.06) and 12,640 um2 of macros
       over 29,868 um2 of core. A margin of 1.08 um surrounds the core.
   * - ``flu_top``
     - 767.556 x 249.750
     - The width is the row of four partitions with three 10 um channels, a 10 um channel and a 10 um column east of
       pipe 3 for the exception queue, which fills both, and 2.16 um margins. The height is the partition, a 6 um south strip for the
       port buffers and a 72 um north strip for the top's logic. The strip's height is set by its east-west wiring,
       not by its cells. The top's macros stand in the strip where the partitions' buses cross it to the update path,
       and at 48 um only about 3 um of M2 and M4 was left beneath the default-action SRAM. In global-route probes of
       the placed top without its clock tree, a 48 um strip overflowed on M2, M4 and M6 by 11,202 tracks and a 72 um
       strip by none. The aspect is 3.07 to 1, which the row of four nearly square partitions and the strips give.
