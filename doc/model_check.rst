Table-update model check
========================

The table-update protocol of ``flu_top`` is checked with two Murphi models in ``formal/``, written before the update
path's RTL. ``update_protocol.m`` follows the messages between the agents (pipes, miss arbiter, insertion engine,
command unit, update arbiter, aging scanner and software) with no notion of cycles. ``update_pipeline.m`` follows the
insertion and aging pipeline cycle by cycle, with its tables and only the stalls and bypasses that the plan states.
Both are kept at the smallest size at which requests collide.

Running the models
------------------

You need rumur (Debian package ``rumur``) and a C compiler. Run::

    formal/run_models.sh

The script generates each variant, compiles the verifier with ``cc -O2 -mcx16``, runs it on two threads with a limit of
five minutes and prints one line per run. It fails on a rumur or compiler error, on a time-out and on any result other
than the expected one. Scratch files go to ``build/formal`` (``FORMAL_BUILD`` overrides it). A full run takes about
twenty minutes.

Every model is run in two parts, set by the constants ``WITH_INSERTION`` and ``WITH_AGING``:

* insertion: lookups that miss, the miss arbiter, the filter, the history, insertions and the control plane;
* aging: lookups that hit, the activity map, the scanner, delete candidates and the control plane.

Control-plane writes have the same effect on aging as insertion writes, so the aging part covers insertion writes
through them. Every broken rule (constant ``FAULT``) also gets a run of one part, which must fail on the property that
the script's table names, so every property is seen to fail at least once.

Properties
----------

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - kind
     - property
     - models
   * - ownership
     - an insertion never overwrites a valid entry (hardware or control plane)
     - both
   * - ownership
     - no key is in two ways unless the control plane put one copy there
     - both
   * - ownership
     - no key is in two ways once the software procedure of the next section has finished
     - protocol
   * - ownership
     - a conditional write never overwrites another key
     - protocol
   * - aging
     - aging never deletes a sticky entry
     - both
   * - aging
     - aging never deletes an entry whose hit was read before the stamp read, or reported before the delete's grant
     - both
   * - aging
     - a valid entry that is not sticky has a nonzero stamp
     - pipeline
   * - data
     - an inserted pointer is the VF default as read at the insertion's pick
     - both
   * - order
     - in each update slot a control-plane command goes ahead of an insertion, and an insertion ahead of a delete
     - both
   * - deadlock
     - from every state, a state with no command, insertion, held key, miss or delete in progress can be reached
     - both

A message that arrives in a state that does not expect it (read data with no read waiting, a write completion with no
write waiting, an insertion written without a grant, a command response with no command) is an error.

Message model
-------------

The message model has two keys, two ways of one row each (every key collides in every way), two pipes, a one-entry miss
buffer per pipe, two insertion slots (which are also the filter entries), one delete candidate and one software
process. "Written since the read" is kept as flags that every later table write sets, which stands for the history with
no window. A double-bit error can appear in pipe 1's copy of one row and is cleared by the next write of that row.

Software installs a key (conditional write in the insertion part, plain or conditional in the aging part, sticky only
in the aging part), removes rows and changes the VF default. After every successful write of a valid key it runs the
cleanup procedure that the plan's ordering rules require: it reads the key's other candidate row from pipe 0 and, if the
row holds the key, deletes it with a conditional write of an empty entry carrying that key, reading again after a
refusal.

Stamps are reduced to zero and nonzero, and "old enough" is a free choice of the scanner, which covers every epoch and
``AGE_LIMIT``.

Pipeline model
--------------

The pipeline model runs one rule per ``clk`` cycle, alternating lookup and update slots, with the plan's timing:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - event
     - cycle
   * - lookup reads the match table
     - end of the lookup slot of pair *r*
   * - miss and hit reports
     - update slot of pair *r* + 3
   * - miss pick, filter and history checks, default read
     - a lookup slot, from pair *r* + 4
   * - arbiter decides the write of pair *P*
     - update slot of pair *P* - 1, entered in the history then
   * - table write and its stamp write
     - end of the update slot of pair *P*
   * - conditional write: read, data back, write decided
     - update slot of pair *P*, two pairs later, from pair *P* + 3
   * - scanner reads a stamp word and clears its activity bits
     - end of the lookup slot of pair *s*
   * - scanner decides refreshes and delete candidates
     - update slot of pair *s*
   * - scanner's masked epoch write
     - end of the lookup slot of pair *s* + 1

Its tables are the match table (three rows in use: way 0 index 0 for both keys, way 1 index 0 for key 0 and way 1 index
1 for key 1), the VF default, the write history as the age of the last write of each row and of each key (which answers
every query that the checks make), the miss buffers and fairness masks, a two-entry filter that holds the pending
insertions in order and the keys held for the exception queue, the activity map, two stamp words (row 0, and rows 1 and
2), the epoch and a one-entry delete queue.

Sizes and what is left out
--------------------------

The combined models, and the pipeline model at the plan's window and hold, did not finish within five minutes, so the
following cuts were made.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - cut
     - effect
   * - each model checked in two parts
     - insertion writes reach aging only as control-plane writes, and the order of an insertion against a delete in
       one slot is checked by the arbiter code path alone
   * - message model: software removes only hardware entries in the insertion part
     - control-plane entries leave the table only by the cleanup procedure or an overwrite
   * - message model: errors only in pipe 1's copy
     - the conditional write and the cleanup read (pipe 0) always see correct data
   * - message model: one lookup per pipe, the miss buffer held by its lookup
     - a newer miss dropped on a full buffer is not modelled (a drop writes nothing)
   * - pipeline: history window 6 pairs instead of 16
     - the window check is exercised, but see the open point on aged insertions
   * - pipeline: delete hold 4 pairs instead of 8
     - 4 is the least hold that the model shows safe, so 8 is covered with margin
   * - pipeline: at most 2 lookups in flight and per run, 2 (insertion part) or 3 (aging part) commands per run
     - longer sequences of misses and commands are not explored
   * - pipeline: epoch 1 and 2, ``AGE_LIMIT`` 1, epoch advance a free choice at each sweep
     - ages are compressed, which gives aging more chances than the real block
   * - both: no exception-queue overflow, no filter eviction with more than two keys, insertion always enabled, no
       raw writes
     - these paths only drop requests

Results
-------

Every clean run finishes with no error, and every broken-rule run fails on its named property. The clean runs, on two
threads:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - run
     - states
     - time (s)
   * - message model, insertion part
     - 1,351,470
     - 26
   * - message model, aging part
     - 2,317,228
     - 31
   * - pipeline model, insertion part
     - 1,608,994
     - 95
   * - pipeline model, aging part
     - 2,542,638
     - 157

More than half of each clean run is the deadlock (liveness) check. The slowest broken-rule runs are the two deadlock
cases (about 110 s each), which must explore the whole state space before they fail.

Decisions made for the models
-----------------------------

The plan leaves these points open, and the models fix them as follows. The RTL must follow them.

#. The history takes a write at its grant, with the pair number of the write, so a check made in the next cycle
   already sees it.
#. A check "from pair *r* on" includes a write of pair *r*, because a lookup that reads in pair *r* reads before that
   pair's write.
#. The default row is read by the pick in a lookup slot and written by the control plane in an update slot.
#. A reservation holds from the pick until the grant, whatever the pair in which it was made.
#. The key check matches only writes of valid entries.
#. The filter is the insertion queue plus the held keys. A filter entry is freed at the insertion's grant, since the
   history holds the key from then on.
#. An insertion dropped at its grant leaves its update slot unused.
#. The arbiter decides from the requests registered at the start of the cycle. A hit report in the grant cycle of a
   delete does not stop that delete.
#. The scanner reads and clears activity bits in lookup slots, and hit reports arrive in update slots, so the two never
   meet in one cycle. The scanner's stamp writes use lookup slots and the table updates' stamp writes use update slots.

Counterexamples
---------------

One counterexample was found on the rules as first written, in the aging part of the pipeline model. A delete was
dropped only when a later write to its entry was granted while it sat in the delete queue. The control plane wrote a
key to way 1 index 0, the epoch advanced, and then in one update slot the arbiter granted a sticky write of that entry
while the scanner, which had read its stamp in the lookup slot before, formed a delete candidate for it. The candidate
entered the queue at the end of that cycle and missed the compare. The sticky entry was written in the next pair and
deleted four pairs later (``aging deleted a sticky entry``, 24 cycles after reset). The delete now checks the write history at its
grant, from the pair of its stamp read on, and the clean run passes.

The broken-rule runs show what each rule protects against. Their traces are short and read as directed tests.

.. list-table::
   :header-rows: 1
   :widths: 8 34 58

   * - fault
     - rule removed
     - counterexample
   * - P1
     - uncorrectable row counts as free and may be inserted over
     - a key inserted in way 0, a double-bit error in pipe 1's copy, the same key missing in pipe 1 and inserted over
       way 0 again (with another key, a good entry is erased in all four copies)
   * - P2
     - uncorrectable row counts as occupied, but the miss is still inserted
     - the second insertion puts the key in way 1 as well
   * - P3
     - no row check at the insertion's grant
     - a conditional write of key 1 into way 1 reads the row empty, misses of keys 1 and 2 pick ways 0 and 1, the
       control plane writes way 1, and key 2's insertion overwrites it
   * - P6
     - no key check at the pick and the grant
     - two misses of one key from two pipes, the second picked after the first is written, so the key is in both ways
   * - P7
     - software skips the cleanup read
     - a miss of key 1 is picked into way 0, a conditional write of key 1 into way 1 reads it empty, the insertion is
       written, the conditional write succeeds, and lookups return the VF default from way 0
   * - P8
     - scanner writes every byte that it read
     - the scanner reads a live stamp with activity, the control plane makes the entry sticky, the scanner writes the
       epoch over the zero stamp, and the entry is later aged out
   * - P9
     - delete not held for lookups that read before the stamp read
     - a lookup hits the entry, the scanner finds it idle, and the delete is granted before the hit report
   * - P10
     - delete not dropped by a hit report
     - the same with the hit report arriving before the grant
   * - P11
     - default read at the grant
     - the VF default changes between the pick and the grant
   * - P12
     - any requester may take the slot
     - an insertion granted while a command waits
   * - P13
     - an insertion dropped at its grant keeps its filter entry
     - the key stays pending for ever, so its misses are dropped and the filter never drains (deadlock)
   * - P14
     - conditional write does not check the history
     - an insertion is written between the conditional read and write, and the conditional write erases it
   * - P15
     - command unit moves to the wrong state after granting its read
     - the read data arrives with no read waiting (unexpected message)
   * - S1
     - history check ">" instead of ">="
     - a control-plane write lands in the same pair as a lookup's read, and the lookup's insertion overwrites it
   * - S2
     - no key check at the pick and the grant
     - misses of one key from both pipes in one pair, the second picked after the first is granted, so the key is in
       both ways
   * - S3
     - history written at the write edge
     - an insertion decided in the update slot that makes a control-plane write of its row overwrites that write
   * - S4
     - byte written in the scanner's gap not left out
     - as P8, cycle by cycle
   * - S5
     - no bypass for hits in the scanner's decision cycle
     - a hit report arrives in the cycle that forms the candidate, and the delete is granted
   * - S6
     - hold of 3 pairs
     - a lookup that read in the stamp-read pair reports in the grant cycle
   * - S7
     - epoch passes through 0
     - an entry written at epoch 0 is valid with a zero stamp and never ages
   * - S8
     - default read at the grant
     - as P11
   * - S9
     - control plane granted last
     - an insertion or a delete granted while a command waits
   * - S10
     - exception hold never expires
     - a held key stays in the filter for ever (deadlock)
   * - S11
     - delete not checked against the history at its grant
     - the counterexample above

P numbers are ``FAULT`` values of the message model and S numbers those of the pipeline model.

Two rules of the plan can be removed from the insertion part of the message model without any property failing: the
reservation check at the pick and the filter check (both runs complete, with 1.8 and 6.0 million states). The
grant-time row and key checks catch the same cases, at the cost of a dropped insertion and a later retry. Both rules
are kept because they avoid that loss. The drop of stale hit reports is not
needed by any property either, since the scanner refreshes only nonzero stamps.

Open points
-----------

* The plan's grant check for an insertion reads the history from its read pair on, but the history keeps only 16
  pairs. The models drop an insertion at its grant when its read pair is 16 or more pairs old (6 in the pipeline
  model). With their command budgets they cannot reach an insertion that waits long enough to need this, so the rule
  rests on the argument that a write after the pick must be older than the window at the grant, and no run shows it
  failing.
* A delete decided in the update slot of pair *G* is not stopped by hits from lookups that read in pairs *G* - 3 to
  *G* + 1. These lookups read after the stamp read of an entry that was idle for ``AGE_LIMIT`` epochs, and their keys
  are inserted again on the next miss.
