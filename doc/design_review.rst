Design review
=============

Each row is a fault shown by a worked case against the plan, with the fix that
the specification now carries and the test or run that shows it. The status
column says where the test or run stands today.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 22 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - DR-1
     - At guard 2 and training 2, a spectrum of zeros with one bin of 263
       gives stored row sums of 256 after the 4-bit rounding and an exact
       guard sum of 263, so the training sum is -7, wraps, and the only target
       is lost. A peak of 40,000 with eight neighbours of 20,001 fails the
       same way at guard 1, training 1.
     - serious
     - Every guard row is rounded with the shift of the stored sums before it
       is subtracted (specification, Training sum), so the training sum can
       never be negative.
     - Both cases in the reference model's self-check and as directed bench
       runs from tests/cases; an assertion in the engine on the sign of the
       training sum.
     - passes: bench run ``directed`` and the model's self-check
   * - DR-2
     - With one bin tested per cycle at K = 4, a walk takes 40 cycles and a
       detection about 1,030 cycles against the 1,024 that an engine has.
     - serious
     - Refine overlaps the next horizontal pass, and at one bin per cycle the
       next walk's shift register fills on idle read cycles, for about 770
       cycles at 1 and 640 at 2.
     - The reference model's cycle count for both values at K = 4, and the
       sustained workload run (``FIGURE cycles_per_cell`` at most 260).
     - passes: 256.2 cycles per detection in bench run ``workload``
   * - DR-3
     - The 3x3 neighbourhood and the guard window need three words per row
       from a bank that gives one a cycle, which would take 1,152 cycles.
     - serious
     - A register window of three column pairs (1,536 flops). Pairs 15 and 0
       are captured during the horizontal pass, and walk *p* reads pair
       *p* + 1.
     - Directed runs with peaks in columns 0, 1, 30 and 31 and rows 0 and
       15, against the model.
     - passes: bench run ``directed``
   * - DR-4
     - Starting the vertical walk at pair 0 straight after the horizontal
       pass reads row 15's wrapped sums in the cycle in which they are
       written, and the two-port SRAM gives stale or unknown data.
     - minor
     - The walk starts only on sums already written.
     - An assertion in the two-port SRAM wrapper on a read and a write of one
       address in one cycle, and a directed run with a peak in row 15.
     - passes: bench run ``directed``, assertion never fired
   * - DR-5
     - A core reset in mid-gather loses the words in flight and their
       credits, and the memory is left with none, so the block hangs with
       the queue full.
     - serious
     - The spectrum memory shares the core reset and holds no credits after
       it. The block grants the 16 starting credits one a cycle after reset,
       and a word arrives only against a credit granted since.
     - A bench run that resets the core at every word of a row in
       mid-gather, with the memory model reset too, then checks later
       detections bit for bit. The message model of the gather protocol.
     - passes: bench run ``reset_core`` and ``make model``
   * - DR-6
     - An AHB write in the first ``fclk`` cycle after ``frst_n`` rises is
       answered OKAY and lost when the slave's reset is synchronised again
       inside the block.
     - serious
     - ``frst_n`` is released on an ``fclk`` edge like any AHB reset and is
       not synchronised again. It is timed by recovery and removal.
     - A bench run with a write and read-back in the first ``fclk`` cycle
       after ``frst_n``, and sign-off's crossing and timing checks.
     - passes: bench runs ``registers`` and ``reset_fabric``; sign-off's
       crossing check at both levels (E5 ECO, R4 ECO)
   * - DR-7
     - In scan shift, a 0 shifted into the last stage of the reset
       synchroniser or an engine's reset register resets every register
       behind it and destroys the chain contents.
     - serious
     - In test mode the reset nets behind the synchroniser and behind each
       engine's reset register come from the reset ports.
     - The scan shift simulation through every chain with random patterns,
       and the crossing check in both modes.
     - passes: scan shift through all 20 chains of both final netlists,
       with random patterns passing through the reset registers (R4 ECO);
       sign-off's crossing check searches ``func`` only and says that it
       does not search ``shift``
   * - DR-8
     - Clock windows of 0.25 ns for every figure allow two engine registers
       1.0 ns apart, against a 0.6 ns skew limit.
     - serious
     - The four engine clock pins within 0.1 ns of each other, the spread
       inside an engine at most 0.25 ns, every top sink within 0.15 ns of
       the mean engine register arrival, for 0.35 ns at worst.
     - The clock report from the routed databases, per instance and per SRAM
       group, at every corner.
     - passes on R7 ECO (release 1.0): engine pins 0.089 ns apart, spread
       0.199 ns in each engine, top sinks 0.085 ns before to 0.142 ns after
       the mean, skew 0.287 ns (own clock report). R5 ECO had missed the
       spread (0.279 ns) and one top sink (0.155 ns early)
   * - DR-9
     - A top grid on TopMetal2 alone never crosses the horizontal Metal1
       rails or the turned SRAMs' supply pins, so most spine rows and all
       three top SRAMs stay unconnected.
     - serious
     - Vertical TopMetal1 straps in the spine cross the rails and the turned
       SRAMs' pins.
     - Sign-off's grid and macro checks at the top, and the IR-drop figure.
     - passes: sign-off's grid, macros and IR checks at both levels (E5 ECO,
       R4 ECO)
   * - DR-10
     - An engine box of 1.09 x 0.73 mm holds 17,000 cells at 57%, not 52%.
     - serious
     - Engines of about 1.2 x 0.72 mm and an outline of about 1.62 x 3.0 mm,
       fixed at RTL freeze from the placed area.
     - Utilization measured by the floorplan check at the first placement.
     - passes: 51.6% after the engine grew to 1290.24 x 778.68 um (E5)
   * - DR-11
     - The spine is too narrow for ``u_desc_mem`` unturned, and two reorder
       SRAMs turned alike face one's pins to the other's back.
     - minor
     - ``u_desc_mem`` turned R90, ``u_rob0`` R90 and ``u_rob1`` R270, their
       pins facing one shared channel.
     - The floorplan check on macro orientation and pin sides, and
       sign-off's macro check.
     - passes: floorplan check of the top; engine macro check passes
   * - DR-12
     - The block and the spectrum memory each synchronise the release of
       ``rst_n``. If the memory leaves reset a few cycles after the block,
       it misses the first starting credits, which are never sent again: two
       lost credits of 16 give about 293 cycles per detection, and a memory
       later by the whole grant misses all of them and the block hangs.
     - serious
     - The block grants its starting credits only after it has sampled
       ``gth_req_ready`` high, and the memory keeps ``gth_req_ready`` low in
       reset and raises it without needing credits (interface description,
       Gather protocol).
     - A bench run with the memory released several cycles after the block,
       which must still reach full throughput; the message model with the
       memory's release later than the block's, and its variant without the
       rule, which must fail.
     - passes: bench run ``late_memory`` and ``make model``
   * - DR-13
     - An asynchronous reset of one domain while the other takes a register
       or status snapshot could give that side a torn word, and the core an
       illegal guard and training pair.
     - serious
     - ``cfg_sync`` keeps its snapshots in registers without reset, loaded
       only while the request is idle. The four-phase request resets to
       idle, and each side waits two edges after its reset before it starts
       a new snapshot.
     - ``make cfg-sync-reset``: ``frst_n`` asserted in each ``fclk`` cycle
       of a register crossing and ``rst_n`` in each ``clk`` cycle of a
       status crossing, at four points in the cycle (3,024 trials), checking
       that every copy is a whole old, new or reset value and that the
       guard and training pair is legal. ``make cfg-sync-reset-bad`` runs
       it on four broken copies of ``cfg_sync``, each of which it fails.
     - passes: 3,024 trials, and all four broken copies fail
   * - DR-14
     - A core reset shorter than about two ``fclk`` cycles can end while the
       fabric still answers a request that the reset removed. The core then
       takes that answer for its next snapshot, and the status handshake
       stays one phase out of step and can tear (a 2-cycle ``rst_n`` at the
       unit, or 4 cycles with a 26 ns ``fclk``).
     - minor
     - ``rst_n`` must be held for 4 ``clk`` cycles and 2 ``fclk`` cycles
       (interface description, Resets). At the 14.285 ns ``fclk`` the two
       are equal.
     - ``make cfg-sync-reset`` runs a second sweep with a 40 ns ``fclk`` and
       ``rst_n`` held 12 ``clk`` cycles. The 26 ns case with 4 cycles fails
       as expected and is not part of the target.
     - passes at the stated lengths; the shorter resets fail
   * - DR-15
     - Engine clock pin to latest sink. The release 1.3 tree stage puts
       the latest sink at 1.608 ns against release 1.1's 1.352 ns on the
       same placement, 0.256 ns later (the plan says about 0.2 ns). Release
       1.1 went from 1.352 ns at this step to 1.167 to 1.172 ns in place,
       a step of about -0.18 ns. The root is now a ``sg13g2_buf_8`` with
       half the input load, so that step shrinks by about 0.01 ns, and
       release 1.3 lands near 1.43 to 1.44 ns before routing. That misses
       the 1.2 ns row by about 0.24 ns and leaves 0.01 to 0.02 ns of the
       proposed 1.45 ns for routing. Routing will take more than that,
       because a ``sg13g2_buf_4`` leaf gains 1.27 ps per fF of routed load
       at the slow corner where a ``sg13g2_buf_16`` gained 0.31 ps. The
       resizing of the gated leaves alone moved the latest sink by about
       0.05 ns (trial C1 reads 1.636 ns with derates, 1.558 ns without).
     - serious
     - Bring the latency down before moving the row. Do not resize a leaf
       where the swap makes its sinks later than the latest sink was
       before the swap, or build the gated subtrees with the leaf buffer
       so that the tree builder balances the cells that stay. If the row
       is split again, set it from the routed engine with a stated margin
       (at least the 0.05 ns that release 1.1's routing moved its spread).
       Give release 1.3 its own budget file and clock limits, because
       ``constraints/cfar_engine_budgets.sdc`` and ``CHECKS_CLOCK_LIMITS``
       also judge release 1.1. A changed row also changes the
       specification's table and gets its own review.
     - The own clock report on release 1.3's routed levels (``make
       checks-lp``), row "clock pin to latest sink" per instance at the
       slow corner. Early sign: the tree stage's latest sink at most
       about 1.2 + 0.18 - 0.05 ns, by release 1.1's step.
     - closed, since release 1.3 was not released and its work stopped.
       In run R13 preview the routed engine's latest register arrived
       1.398 ns after its pin (views, slow, no derates), against the
       1.45 ns row of release 1.3's own budgets. Release 1.4 keeps
       release 1.1's trees and the 1.2 ns row
   * - DR-16
     - Spread inside the engine. The tree stage reads 0.295 ns before
       padding and 0.246 ns after three pads (release 1.1: 0.226 and
       0.165 ns). By leaf type, the gated leaves that drive four registers
       (``sg13g2_buf_4`` after ``size_clock_leaves``) span 1.362 to
       1.608 ns on their own, while the free-running leaves of eight span
       1.459 to 1.542 ns. The same tree before resizing (trial C1) spread
       0.21 ns without derates, so the resize adds about 0.085 ns. Release
       1.1's spread grew by 0.023 ns from this step to the routed engine
       (0.165 to 0.188 ns). With leaves four times as sensitive to load,
       release 1.3 should grow by 0.02 to 0.06 ns, to 0.27 to 0.31 ns. That
       misses 0.25 ns and may miss the proposed 0.30 ns.
     - serious
     - As for DR-15: resize gated leaves only where the swap keeps their
       sinks inside the window, or build them with the leaf buffer, and
       measure the spread again after the swap. Padding cannot help here,
       because the late edge is set by the resized gated leaves and
       ``pad_early_sinks`` only delays early sinks.
     - Engine spread rows of the own clock report on release 1.3. At the
       tree stage, the ``pad_early_sinks`` line after padding at most
       0.20 ns.
     - closed, since release 1.3 was not released and its work stopped.
       Its flow made no leaf smaller after the tree, and the routed engine
       of run R13 preview spread 0.238 ns (views, slow) against 0.25 ns
   * - DR-17
     - Clock-pin slew at the typical corner (limit 150 ps). The plan counts
       60 fF per leaf, which holds for clustered leaves within 100 um. The
       gated and ``fclk`` nets that the tree builder does not cluster keep
       their sinks hundreds of um apart, and their leaves are now
       ``sg13g2_buf_4``. In the engine's tree stage,
       ``clkbuf_2_0__f__12981__clone1`` drives six ``u_sequencer``
       registers between x 191 and 698 um, 110 fF of wire and 20 fF of
       pins. It gives 0.157 ns at ``u_sequencer.vertical_size[1]``, and
       seven more pins read 0.135 to 0.147 ns. The same net read 0.077 ns
       in release 1.1. In the top trial, 13 pins are over 150 ps:
       ``clknet_4_0_0_fclk_regs`` (six ``u_cfg_sync`` registers, 190 fF of
       wire) reads 0.294 ns, where the same registers read 0.094 ns in
       release 1.1, and ``clknet_4_1_0_fclk_regs`` reads 0.267 ns. These
       figures are before routing, which adds wire.
     - serious
     - Let ``size_clock_leaves.tcl`` swap a leaf only when the net's
       estimated load (pins plus wire, at the typical corner) keeps the
       smaller cell under a bound with routing margin. By the kit's
       typical Liberty, ``sg13g2_buf_4`` reaches 0.114 ns at 100 fF before
       wire resistance, so the bound is about 80 fF. Keep ``sg13g2_buf_8``
       above that bound. Cluster the ``fclk`` tree, or keep its leaves at
       the level size. Drop ``sg13g2_buf_2`` from both buffer lists unless
       a trial shows where it is wanted.
     - A typical-corner slew query at every register and SRAM clock pin
       on both tree stage databases (none over 0.12 ns). Sign-off's clocks
       and electrical checks at both levels, and the project's own
       clock-path slew measurement on the final layouts.
     - closed, since release 1.3 was not released and its work stopped.
       Its flow stepped up, moved or split leaves until every pin's slew
       was under 0.16 ns at the slow corner on the placement estimate. Run
       R13 preview: the engine's worst pin 0.151 ns, the top's 0.155 ns
       after 2 moves and 1 split, and sign-off's clock slew 82 ps in the
       engine
   * - DR-18
     - The top's balance step against the engine pins. In the release 1.3
       top trial, the top's own latest leaf before balancing reads
       3.649 ns against 3.444 ns in release 1.1. ``clock_balance.tcl``
       therefore put one ``CLOCK_DELAY_BUFFER`` (``sg13g2_buf_4``) stage in
       front of each engine pin, moving the pins from 2.457 to 2.664 ns.
       Release 1.1's pins rose by 0.13 to 0.17 ns from this step to the
       routed top after its ECO, which would put these near 2.8 ns against
       2.7 ns. That stage also drives the engine pin with a ``sg13g2_buf_4``,
       where the partition budget and the views' 0.04 ns port transition
       assume the top's ``sg13g2_buf_16``, so the 0.02 ns view agreement
       (0.011 ns in release 1.1) no longer holds by construction. With
       release 1.3's views the engine mean should rise by about 0.197 ns
       (1.261 to 1.458 ns at the tree stage). The target then rises to
       about 3.71 ns, and the stage should not fire, but only by about
       0.13 ns. The trial ran against release 1.1's views and also ended
       with setup at -0.156 ns (``u_desc_queue.desc_ready``) against
       +0.10 ns in release 1.1, so it shows nothing yet about release 1.3.
       ``CLOCK_BALANCE_OFFSET`` (-0.02 ns) was set from runs R7 and R8 with
       ``sg13g2_buf_16`` leaves, and the top's routed leaves will now move
       further from their estimate.
     - minor
     - Insert the lift stage as ``CLOCK_TRUNK_BUFFER`` in front of the
       engine driver (on the driver's input), so that every engine pin
       keeps its ``sg13g2_buf_16`` driver. Stop the step with an error when
       the pins pass 2.7 ns less release 1.1's 0.17 ns growth. Run the top
       trial again on release 1.3's engine views before the plan is fixed.
       Set ``CLOCK_BALANCE_OFFSET`` again from the first routed release 1.3
       top.
     - The trial's ``clock_balance`` lines: no stage in front of the engine
       pins. The engine pin, top sink and view agreement rows of the own
       clock report at every corner.
     - closed unmet, since release 1.3 was not released and its work
       stopped. In run R13 preview the balance step put no stage in front
       of the engine pins, but the routed top's gated sinks on the
       northmost tap came out up to 0.253 ns after the engine register mean
       against 0.15 ns (own clock report), after the balance step had
       delayed that tap's root by two stages
   * - DR-19
     - SRAM clock pins hung on ``sg13g2_buf_4`` leaves. ``hang_macro_clocks``
       and ``hang_sram_clocks`` count pins, not load. The engine hangs
       ``u_spec1`` A_CLK 248 um from its leaf driver and both pins of
       ``u_hsum`` on one leaf (111 and 82 um). The top trial hangs
       ``u_rob0`` and ``u_rob1`` on the same leaf
       (``clknet_4_15__leaf_clock_top3_regs``, 257 and 161 um), where
       release 1.1 used two ``sg13g2_buf_16`` leaves. About 35 fF of extra
       wire makes a ``sg13g2_buf_4`` leaf about 0.045 ns later at the slow
       corner, against 0.011 ns on ``sg13g2_buf_16``. The SRAM and that
       leaf's registers then move to the late edge of the spread (DR-16),
       and the SRAM inputs lose hold. Release 1.1 already missed SRAM
       address hold by 8 ps with a 0.08 ns margin in the engine. The top
       gives its SRAM clock pins 0.1 ns of hold uncertainty, and the engine
       gives them none.
     - minor
     - Give each macro clock pin a leaf of its own that carries no other
       macro pin, and size that leaf for its load (``sg13g2_buf_8`` beyond
       about 100 um). Add an SRAM hold uncertainty in the engine's repair
       after the tree, as the top has.
     - SRAM group rows of the own clock report. Engine and top sign-off
       hold at the SRAM inputs at the fast corner. The slew query of
       DR-17 at the SRAM clock pins.
     - closed, since release 1.3 was not released and its work stopped.
       Its flow fixed this in part: it sized each leaf after its SRAM pins
       hung, but the engine's repair after the tree had no SRAM hold
       uncertainty, as in release 1.1. The engine's sign-off hold was
       +0.046 ns in run R13 preview
   * - DR-20
     - Power arithmetic of the block. The engine's estimate at the tree
       stage is 19.2 mW (clock group 4.56 mW) against 20.8 mW. The same
       estimate read 24.6 mW on release 1.1's tree against sign-off's
       24.41 mW, so the engine holds with about 1.6 mW to spare. No
       release 1.3 top estimate exists, although the trial database is
       there. With the top at release 1.1's 20.68 mW, the block is 4 x 19.2
       + 20.68 = 97.5 mW against 100.0 mW. The fixes of DR-15 to DR-17 cost
       power. Without the leaf resize (trial C1, 19.6 mW) the block is
       99.1 mW. With ``sg13g2_buf_8`` throughout (C11, 20.6 mW) it is
       103.1 mW. At the engine's own limit of 20.8 mW, the block needs a
       top of at most 16.8 mW. The block limit binds before the engine's.
     - minor
     - Estimate the release 1.3 top on its tree stage database with
       ``scripts/clock_power_estimate.tcl``, as was done for release 1.1
       (20.6 mW against 20.68 mW). State in the plan the top's power that
       the block limit leaves, and price each fix of DR-15 to DR-17 in mW
       at both levels.
     - The clock power estimate on both release 1.3 tree stage databases.
       Sign-off's ``power_mw`` goals at both levels.
     - closed, since release 1.3 was not released and its work stopped.
       Run R13 preview met both goals: engine 19.48 mW at sign-off (clock
       4.89 mW), block 93.82 mW with the second top
   * - DR-21
     - Registers written while ``rst_n`` is held (CFAR 0x0208_0011 at
       92 ns, ``STRIDE`` 39412 at 135 ns, ``rst_n`` released at 392 ns)
       never reach the first detections. The fabric's request raised before
       or during the core reset stays high with the snapshot of that moment,
       because only an acknowledge or ``frst_n`` clears it. The core takes
       that snapshot on leaving reset, sets ``core_ready`` and accepts
       descriptors with stride 1 and the reset CFAR, and with
       ``CTRL.enable`` written 0 it still accepts them.
     - serious
     - The fabric side withdraws its request while it sees the core in
       reset and starts a snapshot only once it sees the core running
       again, so the first snapshot after a core reset is sampled after the
       core left it. ``core_alive_seen`` is cleared at once by the core
       reset, so the request is withdrawn long before the core samples it.
     - ``make cfg-sync-reset``: fabric writes, ``CTRL.enable`` 0 included,
       while the core is held in reset, checking the core's first copy and
       ``core_ready``. ``make cfg-sync-reset-bad`` fails the unmended
       request logic.
     - passes
   * - DR-22
     - After ``frst_n`` alone, with the core idle after four detections,
       reads of ``DETECTIONS``, ``TARGETS`` and ``STATUS`` in the first
       three ``fclk`` cycles give 0, 0 and ``core_ready`` 0. The fabric's
       status copy and its core alive synchroniser were cleared by
       ``frst_n``, and the copy was reloaded only by the next status
       handshake.
     - minor
     - The fabric side of the status crossing follows the core reset alone.
       ``frst_n`` leaves it running, so the copy shows the core's status
       through a fabric reset and from the first cycle after it.
     - ``make cfg-sync-reset`` checks the status copy in every ``fclk``
       cycle during and after ``frst_n``. ``make cfg-sync-reset-bad`` fails
       the unmended status side.
     - passes
   * - DR-23
     - With ``tgt_ready`` low, one detection of four records reads ``busy``
       0 once its last read is issued, while all four records still wait.
       The merger freed the slot at its last read and judged ``busy`` from
       the slot pointers alone.
     - minor
     - ``busy`` also stays 1 while the merger holds a credit, that is while
       a record has been read and not yet sent.
     - ``make busy-status``: ``STATUS`` read 3,000 cycles after the
       detection with ``tgt_ready`` low, then after the last record has
       left. ``make busy-status-bad`` fails the unmended merger.
     - passes

Changes since the review
------------------------

The implementation departs from the reviewed plan in the points below. None of
them has had an independent review yet.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Change
     - Reason
     - Covered by
   * - The engine's raw window holds two column pairs (1,024 flops), not
       three. Walk *p* takes pair *p* + 1 straight from the bank read and
       writes it into the ring of pair *p* - 1 at its last use.
     - Saves 512 flops with the same read schedule.
     - Bench runs ``directed`` and ``random`` against the model.
   * - ``TEST_BINS`` is 1. Each column-pair walk refills its shift register
       before it tests, so the period at K = 4 is 904 cycles, not about 770.
     - The placed engine is smaller at 1 (20,206 cells against 20,744 at
       2). The period stays under the 1,024 cycles that an engine has.
     - The model's cycle count and bench run ``workload``.
   * - The refine pass reads the four neighbours of each kept bin from the
       spectrum bank again, and the bank is freed when refine ends.
     - The strongest-four list then holds only keys, not neighbours.
     - Bench runs ``random`` with back-to-back detections.
   * - The engine is 1290.24 x 778.68 um, not 1.2 x 0.72 mm, and the spine
       417.6 um, not 380 um.
     - The engine has 3,702 flops, not about 2,300, so 52% needs more rows.
       The spine is set by the reorder SRAM pair, its 100 um channel and an
       80 um strip for engine 3's buses.
     - The floorplan check (utilization, channels) and runs E5 and R2.
   * - Every clock gate is open while its reset is asserted.
     - A gated bank is then clocked through the reset. From a random
       power-on state, a simulator's edge-triggered model of the asynchronous
       clear left a closed bank uncleared when its reset net started low.
     - Bench run ``reset_sweep`` from a random start state.
   * - The engines' clock pins are budgeted at 2.7 ns from ``clk``, not
       2.4 ns. The other rows of the clock latency budget stand.
     - The top's own leaves, behind clock gates split by area, are reached
       at about 3.6 ns, so the engines' pins must sit at about 2.55 ns for
       their mean register arrival to meet them, and the top's ECO adds a
       trunk stage in front of the earlier half of the trunk (specification,
       Clocks and resets). Insertion delay and skew are unchanged by where
       the pins lie.
     - Every row of the budget in the own clock report (``make
       checks-clocks``), at the slow corner: pins at 2.488 to 2.576 ns on
       R7 ECO.
   * - The partition's clock-latency budget is stated once, with its
       conditions: 1.2 ns from ``clk`` to the latest sink at the slow
       corner, without derates, at the 0.06 ns transition of the top's
       clock driver. The timing views are written at that transition.
     - The views were written with the stage's own constraints still
       loaded, so ``clk`` kept the flow's ``sg13g2_buf_4`` driver and a
       0.16 ns transition. Their clock tree paths read 1.051 to 1.281 ns
       where the engine in place reaches 1.146 ns, and the top was aimed
       0.1 ns late.
     - The view agreement rows of the own clock report, which compare each
       instance in place with the engine's recorded arrivals at every
       corner.
   * - The top's clock balance aims at the engines' mean register arrival,
       which the engine's view step records, and pads each sink only when a
       stage brings it nearer that target.
     - The window of the top's sinks is centred on that mean, so padding
       that filled sinks up to the window's edge left them 0.15 ns early.
     - The top-sink row of the own clock report.
   * - The engine is planned at about 21,000 placed cells and the top at
       about 14,000, not 17,000 and 12,000.
     - Synthesis meets the estimates (17,281 and 9,204 cells). Timing
       repair, tie cells, the clock tree and hold repair add the rest.
     - The placed cell count (``make checks-cells``).
   * - The engine's result outputs are budgeted at 4.0 ns and its scan
       chain ports at 5.4 ns (18.5 ns in scan shift), not 2.5 ns.
     - ``res_valid`` sets the enables of the result repeater's clock gates
       through two gates, which took up to 3.16 ns in place. The scan chain
       ports run from the top's south pins without a register, so they see
       the top's own budget of 40% of the period plus up to 2.5 ns of spine.
       The engine's port registers need about 1 ns of what is left.
     - The per-instance budget report (``make checks-budgets``) in both
       modes.
   * - After the engine's clock tree is built, each sink more than 0.1 ns
       before the mean of its sinks gets a buffer stage beside it.
     - The tree builder can hang a register on a branch net one level above
       the leaves. In run E6 one register (``u_vpass.stage[21]``) took its
       clock 0.163 ns before the mean and alone made the spread 0.279 ns
       against 0.25 ns; the next earliest sink was 0.08 ns after it.
     - The engine spread rows of the own clock report (``make
       checks-clocks``): 0.199 ns in each instance on R7 ECO, where E6 and
       R5 read 0.279 ns.
   * - The top's balance step judges each delay stage below the taps by
       what such stages add, puts each among its sinks (sinks over 40 um
       apart get stages of their own), and takes a stage out again where it
       would put its sinks more than half the window late.
     - R5 judged every stage by the 0.204 ns that one adds at a tap root,
       where a stage beside a few sinks adds about 0.136 ns, so sinks were
       left up to 0.102 ns early at the placement estimate and 0.155 ns
       early once routed. A stage at the driver of a branch net, in front
       of two registers 300 um apart, added 0.21 ns.
     - The top-sink row of the own clock report: 0.085 ns before to
       0.142 ns after the mean engine register arrival on R7 ECO.
   * - The top gives each engine input a delay cell where its earliest
       arrival at the fast corner is within 0.03 ns of the partition's least
       input delay, while 1 ns of setup slack stays.
     - The top's hold repair reads only the engine view's own hold checks,
       which ask for less than the budget: in R5 ``u_engine0``
       ``disp_wr_addr[4]`` arrived 0.071 ns after the engine's mean register
       clock against 0.1 ns.
     - The per-instance budget report (``make checks-budgets``) in both
       modes: every figure met on R7 ECO.
   * - The top's ECO adds trunk stages only where the engine pins are more
       than 0.085 ns apart, connects the supplies of new cells before it
       holds them, and buffers each SRAM output whose load comes within 5%
       of the SRAM's limit at sign-off's capacitance scale.
     - In the clean run of a6daaf0 (R6) the ECO added a trunk stage for a
       difference of 0.059 ns between the halves, with the pins 0.077 ns
       apart; its supply pins stayed open, and the delayed south half left
       ``u_desc_mem`` 0.0002 ns short of hold. An SRAM output there drove
       65.02 fF against 64 fF.
     - Sign-off's grid, slack and electrical checks on R7 ECO, and the
       engine pin row of the own clock report (0.089 ns apart).
   * - Both levels carry spare cell clusters, with a spare flop on the clock
       tree in every engine cluster and every second top cluster.
     - A logic fix after tape-out then changes metal and via masks only.
       A flop whose clock is added in metal would arrive outside the clock
       budget, so the spare flops are tree sinks from the start.
     - The cell count and floorplan check find every spare in the final
       databases, and the clock report times the spare flops, on E10 and R9.
   * - The engine has its own testbench at the partition interface.
     - The top never holds an engine's ``res_ready`` through a burst or
       deals it two detections back to back, so four control mutants of
       the engine survived the top's bench.
     - Two of the four are caught in E10's sign-off, and the verification
       notes show why the other two cannot be seen at the engine's ports.
   * - The top aims its sinks 0.02 ns before the engines' mean, takes out
       any delay stage whose sinks end late after every round, gives the
       SRAM clock pins 0.1 ns of hold uncertainty in its repair, and its
       ECO decides on trunk stages above 0.08 ns from sign-off's extraction.
     - In R7 the latest top sink was 8 ps inside its window, the engine
       pins 11 ps inside theirs, and an SRAM input had +0.026 ns of hold.
       A hold margin of 0.2 ns on every endpoint put 10.4% of the top's
       area into hold cells.
     - The own clock report and sign-off on R9: every clock row at least
       0.02 ns inside its limit but the view agreement; the top's hold is
       +0.013 ns at a scan input, listed as not met.
   * - Release 1.3's flow made no clock leaf smaller after the tree.
       Leaves whose pins saw more than 0.16 ns of slew at the slow corner
       were stepped up, moved among their loads or split, once the SRAM
       clock pins hung on them. Release 1.3 was not released and its work
       stopped.
     - The plan first shrank the gated leaves to ``sg13g2_buf_4``, which
       saved 0.45 mW in the engine's estimate but spread its registers to
       0.246 ns and slowed scattered leaves past the slew limit (DR-16,
       DR-17).
     - Run R13 preview: engine spread 0.238 ns, latest pin slew 0.151 ns in
       the engine and 0.133 ns at the top at the tree stage.
   * - Release 1.3's top kept release 1.1's pins, placed from its
       footprint and fixed, and its frozen check started from a database
       of that footprint with release 1.1's core area.
     - The pin placer runs again at placement and follows the netlist, and
       on release 1.3's netlist it moved 86 pins. A DEF start gives the
       rows' extent as the core, the spine alone at the top.
     - Sign-off's frozen check (ports, pins, outline) at both levels.
   * - Release 1.3's top ECO repaired setup on sign-off's extraction to
       0.05 ns before it rerouted.
     - At global routing of R13 preview the descriptor inputs into
       ``u_desc_queue`` read 0.27 ns short on the router's estimate, which
       its repair could not mend.
     - In R13 preview the routed top had +0.07 ns with the derates and the
       step changed nothing; sign-off's setup at the top.
