Protocol models
===============

The gather, dispatch and credit protocol moves every spectrum word from the
spectrum memory into an engine bank through a path that never stalls, so its
ordering, ownership and credit rules must hold before any RTL is written. One
Murphi model, ``model/murphi/gather_credit.m``, checks the messages of that
protocol at the smallest size at which requests collide. It is checked with
Rumur, and ``model/murphi/run.sh`` builds and runs it in two configurations
that must pass and five variants that must fail.

Gather and credit model
-----------------------

The model is written at the level of messages. Each rule is one event, and
the checker tries every order of events, so it covers every latency of the
fixed pipelines and not only the one that the RTL will have. A message that
arrives in a state that does not expect it stops the check with an error.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Agent
     - What the model does
   * - Descriptor queue
     - Accepts a descriptor whenever the core is out of reset and the queue
       has room.
   * - Dispatch
     - Takes the oldest queued detection when the gather's request side is
       idle, the routing queue has room, the detection's reorder slot is free
       and an engine's ``disp_ready`` as seen by the dispatch logic is high
       and not held off. It sends ``disp_start``, reserves the slot, pushes
       the engine into the routing queue and starts the row requests.
   * - Engine
     - Takes ``disp_start`` into a free bank, fills its banks one at a time
       in address order, processes full banks in fill order, offers one
       result with the detection's slot, and frees the bank. ``disp_ready``
       is high while a bank is free, so a second start can reserve the other
       bank while the first still fills, as the interface description
       allows. The dispatch logic sees ``disp_ready`` late, and after a start
       it ignores it until the view has caught up.
   * - Gather requests
     - Offers the rows of the dispatched detection in order on
       ``gth_req_valid``/``gth_req_ready``.
   * - Spectrum memory
     - Queues accepted row requests, answers them in order with the words of
       each row in order, one word per credit, and holds ``gth_req_ready``
       low while in reset or while its request queue is full.
   * - Word path
     - Carries words in order from the memory to the bank of the engine at
       the head of the routing queue, and returns one credit per word
       written.
   * - Credits
     - After reset the block owes the starting credits. It sends them one
       pulse at a time once it has seen ``gth_req_ready`` high. A pulse that
       reaches the memory while it is in reset is lost.
   * - Merger
     - Writes each result into its slot and emits detections in slot order,
       freeing each slot as its detection leaves.
   * - Reset
     - ``rst_n`` falls for the block and the memory together and clears
       both, with the words and credit pulses on the way. The block and the
       memory leave reset in either order.

Every word carries the identity of its detection (sequence number and reset
epoch), its row and its word number. The RTL carries none of this. The model
uses it only to check that the word lands where the block's own counters put
it.

Size
~~~~

.. list-table::
   :header-rows: 1

   * - Parameter
     - Model
     - Design
   * - Engines
     - 2
     - 4
   * - Banks per engine
     - 2
     - 2
   * - Reorder slots
     - 3
     - 128
   * - Descriptor queue
     - 1
     - 256
   * - Rows per detection, words per row
     - 2, 2
     - 16, 16
   * - Credits
     - 2
     - 16
   * - Row requests held by the memory
     - 2
     - not specified
   * - Routing queue
     - 2
     - 8, the reservation table (see Rules)
   * - Core resets after power-on
     - 0 or 1
     - any

At this size the words of two detections are in flight together, a credit
return overlaps the starting grants, both engines offer results at once, a
result arrives ahead of an older detection, and an engine runs out of banks
while a slot is free and a descriptor waits. The model declares each of these
as a ``cover`` statement, and the check fails if one is never reached. The
slots must outnumber the banks of one engine. With 2 slots the slot limit
alone keeps a third detection away from an engine whose two banks are busy,
and the model then passes even without the ``disp_ready`` hold-off. The
engines are a scalarset, so Rumur's symmetry reduction merges states that
differ only by engine number. One queue entry is enough, because the source
can still offer the next descriptor while it waits.

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Kind
     - Check
   * - Ownership
     - ``disp_start`` finds a free bank and no bank being filled. An engine
       never fills two banks at once, and a detection never owns two banks.
       Every busy bank belongs to a reserved slot of the same detection. A
       result is written only into its own waiting slot. The slots in use
       match the detections dispatched and not yet emitted.
   * - Data
     - Each word is written into the bank reserved for its detection, at the
       address that its row and word number give, and only while the core is
       out of reset. No word arrives when no detection is routed.
   * - Order
     - Words reach each bank in address order, which also checks that rows
       are requested and answered in order. Detections leave the merger in
       the order in which their descriptors were accepted.
   * - Credits
     - The memory never sends a word without a credit and never has more
       words in flight than credits. Memory credits, words in flight, credit
       pulses on the way and credits the block still owes always add up to
       the credit count. The memory holds no credit while in reset, and no
       pulse is on the way to a memory in reset.
   * - Deadlock
     - Rumur's deadlock check (no rule enabled, or only rules that leave the
       state unchanged). A liveness property also requires that from every
       state the queue and every slot can drain, so every accepted
       descriptor can complete.

The number of resets is chosen at power-on. In a run without a reset the
liveness property is exact. In a run that may still reset, a reset empties
the block and satisfies the property, so the property only has force once
the reset has been used.

Running the models
------------------

Run ``make model``, which calls ``bash model/murphi/run.sh build/model``. The
script writes each variant's model, generated C, checker and log into the
folder, and ``summary.txt`` with one line per run. It generates the checkers
with ``rumur --threads 2`` and compiles them with ``cc -std=c11 -O2 -mcx16``.
The variable ``MODEL_THREADS`` changes the thread count, and
``MODEL_SECONDS`` the time limit of each run (300 s). The script exits
non-zero when the model as written finds an error, when a variant ends
without the expected error, or when a run times out.

.. list-table::
   :header-rows: 1
   :widths: 24 26 22 14 14

   * - Run
     - Constants changed
     - Expected outcome
     - States
     - Time
   * - ``gather_credit``
     - none
     - no error
     - 1,803,216
     - 69 s
   * - ``one_fill_at_a_time``
     - ``START_WHILE_FILLING`` false
     - no error
     - 1,200,768
     - 46 s
   * - ``no_credit_rule``
     - ``CREDIT_RULE`` false
     - credit invariant fails
     - 7
     - 0 s
   * - ``no_credit_rule_deadlock``
     - ``CREDIT_RULE`` and ``CHECK_CONSERVATION`` false
     - deadlock
     - 2,460
     - 0 s
   * - ``ready_sampled_when_idle``
     - ``READY_SAMPLE_ON_TRANSFER`` false
     - deadlock
     - 637
     - 0 s
   * - ``no_hold_off``
     - ``HOLD_OFF`` false
     - ``disp_start`` to an engine with no free bank
     - 2,265
     - 0 s
   * - ``memory_keeps_requests``
     - ``MEMORY_DROPS_REQUESTS`` false
     - word with no routed detection
     - 1,645
     - 0 s

The figures come from ``bash model/murphi/run.sh build/model`` on two
threads. The model as written fires 9,708,180 rules, and its state is 177
bits. The whole script, with generation and compilation, takes about
2 minutes 50 seconds. The variants run breadth first on two threads, so
their state counts vary a little from run to run. With 3 credits the model
as written explores 3,637,920 states in 144 s, which leaves too little of
the five minutes for the other runs, so the credit count is 2.

What the model leaves out
-------------------------

* Timing. The 5-edge word path, one credit pulse per cycle and the 8-cycle
  hold-off of ``disp_ready`` are replaced by events in any order. The model
  assumes that the hold-off outlasts the round trip from ``disp_start`` to
  the new ``disp_ready`` at the dispatch logic, and shows what happens if it
  does not. The RTL must show that the round trip fits.
* Values and addresses. Descriptor fields, ``base + r * STRIDE`` and the
  word contents are replaced by the identity that each word carries.
* Sizes beyond those in the table. The model's routing queue has 2
  entries, the memory holds 2 requests, 2 credits are fewer than the words
  of one detection, and one reset at most follows power-on.
* Dispatch ahead of the row requests. The model's dispatch also waits while
  the previous detection's rows are still being requested, so a
  detection's row requests start when it is dispatched. The RTL dispatches
  ahead of the row requests (rule 6).
* Results as bursts of ``max(res_count, 1)`` transfers, ``tgt_ready``
  (modelled only as a merger that may wait), reorder-bank conflicts,
  ``CTRL.enable``, the CFAR parameters and everything on ``fclk``.
* A reset seen by the block and not by the memory, or the other way round.
  The memory shares ``rst_n``, so the model asserts reset for both at once
  and lets only the releases differ.
* The engine's passes, which take any time.

Rules for the RTL
-----------------

The model passes with the following rules, which belong to the
specification. Rules 2, 3, 5 and 8 each have a variant that fails without
them. The deadlock of rule 3 was found by the first run of the model, in
which the flag was set only by a separate sample of ``gth_req_ready``. The
other rules are choices that the model rests on, where the interface
description leaves the behaviour open. Rule 6 gives the RTL's reservation
table, which the model reduces to its routing queue.

1. The block keeps one count of the credits it owes the memory. ``rst_n``
   sets it to 16, and every word written into an engine bank adds one. The
   block sends one ``gth_rd_credit`` pulse per cycle while the count is not
   zero. A word written in the same cycle as a pulse is sent raises the
   count again, so no credit is lost when the word returns overlap the
   starting grants. Memory credits, words in flight, pulses on the way and
   the owed count always add up to 16.
2. No pulse is sent until the block has seen ``gth_req_ready`` high on a
   ``clk`` edge after the core left reset (the flag is cleared by
   ``rst_n``). A memory released later than the block would otherwise lose
   the starting credits (run ``no_credit_rule``), and the gather then waits
   for words that never come (run ``no_credit_rule_deadlock``).
3. Every edge at which ``gth_req_ready`` is high counts, including one that
   transfers a row request. If the flag is set only while ``gth_req_valid``
   is low, the gather can fill the memory's request queue before it samples
   ready, the memory holds ready low until it can send words, and neither
   side moves (run ``ready_sampled_when_idle``).
4. ``disp_ready`` is high while the engine has a free bank. A start that
   arrives while the other bank fills reserves the free bank, and the
   engine fills it after the 256th word of the first. The engine processes
   its banks in fill order. Keeping ``disp_ready`` low while any bank fills
   is also safe (run ``one_fill_at_a_time``), so the engine may do either,
   but the interface description must name one.
5. After ``disp_start`` the dispatch logic ignores that engine's
   ``disp_ready`` until the value has come back through the engine's input
   and output registers and the spine. Too short a hold-off sends a third
   ``disp_start`` to an engine whose banks are both taken (run
   ``no_hold_off``).
6. The gather keeps the dispatched detections in an in-order reservation
   table of eight entries, as many as the engines have banks, each with the
   detection's engine, base row and stride. It requests the rows of one
   entry after another and routes the words to the engine of the oldest
   entry. The 256th word of a detection removes its entry. Dispatch waits
   only for a free entry, a free engine bank and a reorder slot, so up to
   eight detections are dispatched before their rows are requested.
7. Reorder slots are taken in sequence order and freed when the merger has
   sent the detection's last record, or has passed a detection with no
   record. Dispatch waits for the slot.
8. ``rst_n`` clears the descriptor queue, the reservation table, the
   request state, the slots, the ready flag and the credit count (set back
   to 16 owed). The spectrum memory must drop its accepted row requests and its
   unsent words as well as its credits. A memory that answers a request
   accepted before the reset delivers a word that no detection expects (run
   ``memory_keeps_requests``).
9. The RTL asserts in simulation that no word arrives at the port with no
   routed detection or outside a credit, that ``disp_start`` never reaches
   an engine without a free bank, and that the owed count never exceeds
   16.

Test cases from the counterexamples
-----------------------------------

Each failing variant gives a test for the top-level testbench. The memory
model in the testbench counts credits, flags a pulse that arrives while it is
in reset, and drops its requests on ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Test
     - Stimulus
     - Expected outcome
   * - Memory released late
     - Release the memory model's reset 1 to 20 cycles after the core leaves
       reset, with descriptors offered from the first cycle.
     - No ``gth_rd_credit`` pulse before the first edge with
       ``gth_req_ready`` high, then exactly 16 starting pulses. Every
       detection completes bit for bit against the reference model.
   * - Memory released first
     - Release the memory model several cycles before the core leaves reset.
     - ``gth_rd_credit`` stays 0 while the core is in reset. The 16 pulses
       follow once the core is out of reset, and detections complete.
   * - Ready only with a transfer
     - Give the memory model a request queue of 2 rows that holds
       ``gth_req_ready`` low while full, release it together with the core,
       and offer a descriptor so that the first row request meets the first
       cycle of ready high.
     - The 16 starting credits are sent and the detection completes within
       its normal time. A watchdog fails the test if it does not.
   * - Credit return during the starting grants
     - Offer a descriptor straight after reset so that the first words are
       written while starting credits are still being sent.
     - The number of pulses equals 16 plus the words written. The memory
       model's credit count never exceeds 16 and is 16 when the block is
       idle.
   * - One engine free at a time
     - Hold ``tgt_ready`` low until every engine has both banks occupied and
       the queue holds several descriptors, then raise it so that one
       engine frees a bank. Repeat with one engine freeing both banks, so
       that it takes two starts in a row.
     - The engine receives one ``disp_start`` per free bank and no more.
       The next detection waits for a bank. The engine assertion on
       ``disp_start`` never fires, and every detection leaves in order and
       bit for bit.
   * - Reset with rows queued
     - Assert ``rst_n`` after the memory accepted a row request and before
       it sent the row's words, and at every cycle of a row.
     - No word reaches the block after the reset until a new request is
       accepted and credits are granted. The next detections complete bit
       for bit, and the routing assertion never fires.
