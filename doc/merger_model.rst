Merger model
============

The merger restores detection order through two single-port reorder banks.
The dispatch reserves slots in order, the engines deliver their results in any
order, and the merger sends each slot's records in slot order and then frees
the slot. Before the RTL was written, this pipeline was checked cycle by cycle
with a Murphi model, ``model/murphi/merger.m``. This page tells you what the
model covers, how to run it, what it leaves out, and which directed tests come
from it.

Pipeline as modelled
--------------------

One rule firing of the model is one ``clk`` cycle. In every cycle the
environment picks the dispatch's ``alloc``, each engine's next result and
``tgt_ready`` freely. The merger state follows the registers of ``merger``
one for one:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Model state
     - Register in ``merger``
   * - ``head``, ``tail``
     - Slot pointers with a wrap bit (``head``, ``tail``). ``alloc_ready``
       and ``busy`` are registered from their next values.
   * - ``done``, ``count``
     - Slot table (``slot_done``, ``slot_count``).
   * - ``grant``, ``last_grant``, ``rank``
     - Round-robin arbiter, ``res_ready`` and the record counter of each
       engine's burst (``engine_rank``).
   * - ``write_*``
     - Write stage. It writes the accepted record in the next cycle and marks
       the slot done on the same edge when the record is the burst's last.
   * - ``head_done``, ``head_count``, ``read_rank``
     - Status of the head slot, sampled from the slot table, and the next
       rank to read.
   * - ``stage1``, ``stage2``
     - A read in flight in the macro and in the wrapper's output register.
   * - ``memory``
     - Each bank address, abstracted to whether it holds an unread record and
       which slot and rank that record belongs to.
   * - ``out``, ``fifo``, ``credit``
     - Output register (``tgt_valid``, ``tgt_data``, ``tgt_last``), the
       output queue behind it and the count of records issued and not yet
       sent.
   * - ``detection_done``
     - Completion pulse.

A read is issued in the cycle in which the head slot is done, holds records,
a credit is free and the write stage does not write the same bank. The write
stage has no stall. A slot with count 0 is freed only when no record is in
flight, and a slot with records is freed when its last read is issued.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Property
     - Check
   * - Ownership
     - A slot is never allocated while an open detection holds it. A bank
       address is never written while it holds an unread record, and never
       read when it holds none. A slot is never freed before all its results
       have arrived.
   * - Data
     - Every record sent carries the slot and rank that the engine sent for
       it, and is never a stale word.
   * - Order
     - Records leave in allocation order and rank order. ``tgt_last`` is set
       exactly on the last record of every slot with records. Completion
       pulses come in allocation order, each after the last record of its
       slot has been taken.
   * - Backpressure
     - While ``tgt_valid`` is high and ``tgt_ready`` low, the output keeps its
       record and last flag. The output queue never overflows.
   * - Unexpected messages
     - A result for a slot not allocated, or a second burst for a slot
       already done, is an error.
   * - Deadlock
     - From every reachable state the inputs can lead to a completion pulse or
       to a state with nothing open (a Rumur ``liveness`` property).

Invariants also hold the grant one-hot, ``busy`` equal to ``head != tail`` or
a nonzero credit count, and the credit count equal to the records in the read
stages, the output register and the queue.

Running the model
-----------------

You run the check with::

    model/murphi/run_merger.sh build/model

The script generates the verifier with Rumur, compiles it with
``cc -O2 -mcx16`` and runs it on two threads (``MODEL_THREADS`` changes
that). It then builds the two broken variants described below and fails
unless the checker finds an error in each. It exits non-zero on any failure,
and the logs stay in the output folder.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - ``BROKEN`` = 0
     - 3,081,936
     - 14,449,280
     - 201 s, 213 s
     - no error found
   * - ``BROKEN`` = 1
     - 159,989
     - 491,483
     - 3 s
     - record data was never written
   * - ``BROKEN`` = 2
     - 396
     - 954
     - below 1 s
     - completion pulse before every record was sent

The whole script took 3 min 34 s and 3 min 48 s in two runs on two threads.
About half of the correct run is Rumur's liveness pass after the search.

Size and what the model leaves out
----------------------------------

The model runs at the smallest size at which results, reads and slot reuse
collide:

.. list-table::
   :header-rows: 1

   * - Parameter
     - Model
     - RTL
   * - Engines
     - 2
     - 4
   * - Slots
     - 4 (two per bank)
     - 128
   * - Records per detection
     - 0 to 2
     - 0 to 4
   * - Credits (output register plus queue)
     - 3 (1 + 2)
     - 4 (1 + 3)

The following cuts keep the run under five minutes. The RTL testbench covers
what they leave out.

* An engine holds one detection at a time and finishes its own detections in
  order. Completion order still varies freely between engines.
* An engine sends its burst without gaps. The arbiter's handling of a burst
  with gaps is left to the testbench.
* Three credits instead of four. The credit logic is the same, but the model
  does not show that four reads in flight sustain one record per cycle.
* Record contents are abstracted to slot and rank, and reset is not
  modelled.
* The environment never sends a result for an unallocated or done slot. The
  model only shows that such a result would be caught, and the RTL asserts
  it.
* Deadlock is checked as a reachable completion, not under every fair input
  sequence. A result write can hold off the read of its bank, but writes are
  bounded by the allocated slots, so the read cannot starve.

Decisions
---------

The model fixed these points, and ``merger`` implements them:

* ``alloc`` is a request, so a slot is reserved on an edge where ``alloc`` and
  ``alloc_ready`` are both high. ``alloc_tag`` is the slot reserved.
* The arbiter grants only an engine that it saw valid and did not serve in
  that cycle, so every grant is taken. A burst keeps its grant while no other
  engine waits.
* A slot is marked done on the edge that writes its last record. The head
  status samples the slot table without forwarding, so a slot done in this
  cycle is read one cycle later. No read can reach a record before its write.
* A slot is freed when its last read is issued, so it can be reallocated
  while its records are still in the output queue. This is safe because the
  data has left the bank.
* A slot with count 0 is freed only when no record is in flight. Completion
  pulses then come in detection order and never two in one cycle.
* ``detection_done`` rises in the cycle after a ``tgt_last`` record is taken
  or an empty slot is freed. ``target_sent`` rises in the cycle after each
  record is taken.
* The RTL uses four credits because an issued read occupies a credit for
  four cycles (macro, wrapper register, output, transfer). With four, a record
  leaves every cycle while ``tgt_ready`` is high and the head slots are done.

Directed tests from the counterexamples
---------------------------------------

With ``BROKEN`` at 0 the checker found no counterexample. The errors that it
found while the model was written were faults of the model (reads of
undefined fields), and the state space first took far more than five minutes,
which led to the cuts above. Each broken variant gives one trace, and each
trace is a directed test for the testbench.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Variant
     - Stimulus
     - Expected outcome
   * - 1, read not stalled by a bank conflict
     - Allocate slots 0, 1 and 2. Slot 1 (count 0) is delivered first, then
       slot 0 (count 1), then slot 2 (count 1, bank 0) so that its write
       reaches bank 0 in the cycle in which the read of slot 0 is due. Sweep
       the delivery of slot 2 from 4 cycles before to 6 cycles after slot 0,
       with ``tgt_ready`` high.
     - The read of slot 0 waits one cycle. Slot 0's record and then slot 2's
       record leave with the data that their engines sent, each with
       ``tgt_last``. Three completion pulses follow in slot order.
   * - 2, empty slot freed with records in flight
     - Allocate slot 0 (count 1) and slot 1 (count 0). Deliver slot 1, then
       slot 0 two cycles later, and hold ``tgt_ready`` low for 60 cycles.
     - ``tgt_valid`` rises with slot 0's record and holds it. No
       ``detection_done`` pulse occurs while ``tgt_ready`` is low. Once it
       rises, the record is taken and two pulses follow in separate cycles,
       slot 0's first.
