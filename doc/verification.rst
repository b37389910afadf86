Verification
============

The block is verified at its ports by a self-checking testbench,
``angle_cfar_tb``, written from the specification and the interface
description, in which every engine is tested where it stands. A second
testbench, ``cfar_engine_tb``, drives one engine at the partition interface,
with cases that the top never produces (see Engine testbench below). Each
target record is compared with the reference model (``model/cfar_model.py``)
detection by detection, through vectors that ``tests/gen_cases.py`` writes
into ``tests/cases``. You run both with ``make bench``, and each level's
sign-off runs its testbench on the RTL, on the netlists and under mutation.

The top-level testbench is ``tb/`` with the testbench part of
``eco/stride_refusal.patch`` applied, and it runs on release 1.4's RTL in
``rtl/``. ``tb/`` stays release 1.1's and is locked, so ``make
bench-source`` copies it into ``build/bench_source/tb/``, applies the
patch's testbench part there, and fails if a hunk is rejected or needs
fuzz or an offset. The design file names the copy's files. ``make bench``,
``make signoff`` and CI make the copy before they run the testbench.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows
   * - ``workload``
     - Sustained traffic at K = 4 with the memory answering one word a
       cycle. Prints ``FIGURE cycles_per_cell`` and gives the activity for
       power.
   * - ``registers``
     - Register access, byte writes, illegal CFAR writes, the first
       ``fclk`` cycle after ``frst_n``, and ``STATUS`` read at every phase
       of the status crossing with a lone descriptor queued. The
       ``STRIDE`` refusal, its wait state and ``ID`` (see Release 1.2
       testbench).
   * - ``directed``
     - The training-sum cases of the design review, peaks at the wrapping
       columns and rows, a peak in row 15, and ties.
   * - ``random`` (three seeds)
     - Random parameters and magnitudes, long stalls on ``tgt_ready`` and
       ``gth_req_ready``, bursts that fill the queue, AHB traffic, CFAR
       writes while detections are in flight.
   * - ``reset_core``
     - ``rst_n`` at every word position of a row in mid-gather, with the
       memory reset too, then bit-exact checks.
   * - ``reset_fabric``
     - ``frst_n`` alone in mid-traffic.
   * - ``reset_sweep``
     - Both resets at their minimum length, alone and together, from a
       random power-on state and at every cycle of a register crossing.
   * - ``late_memory``
     - The spectrum memory leaving reset several cycles after the block.
   * - ``reorder``
     - 200 detections held at the output, so that the reorder head wraps
       past 128 slots with results waiting.

The design's own assertions are switched off until the power-on reset has
acted, because from a random start they would read state that no reset has
cleared yet.

Coverage and mutants
--------------------

The top's sign-off in run R9, the release build of release 1.1, gave 100%
of lines and 99.4% of branches, and caught 29 of 30 mutants over all modules
and 17 of 20 in control logic. The three branches not reached are the
test-mode arms of the reset bypasses, which the functional bench never
selects, and one arm of the engine sequencer. The top's sign-off of release
1.4 in run R14 gave 100% of 1,201 lines and 99.4% of branches (514 of 517),
and caught 29 of 30 mutants over all modules and 17 of 20 in control logic,
with the same three branches unreached and the same four survivors.

Four of the top's mutants survive. Each changes nothing that can be seen at
the ports, for the reason given.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no port shows it
   * - ``engine_fill``: ``detection_q`` never reset
     - It is loaded at every ``disp_start`` and read only one cycle later,
       when the registered start is high, so its reset value is never read.
   * - ``engine_result``: the start condition of ``res_count`` inverted
     - ``res_count`` then follows the list count between bursts. The count
       cannot change from the cycle before a burst to its end, and the
       result repeater takes ``res_count`` only with a transfer.
   * - ``engine_hpass``: ``sum_write`` never reset
     - A write of 0 to address 0 of the two-port SRAM during reset is
       overwritten by the next horizontal pass before any read.
   * - ``sram_sp_256x64``: read enable held high during writes
     - The SRAM passes the written word to its output, and the merger never
       uses the read data of a cycle in which that bank was written.

Engine testbench
~~~~~~~~~~~~~~~~

The engine's own sign-off (``signoff/cfar_engine.toml``) runs a second
testbench, ``cfar_engine_tb``, on the engine alone, and ``make bench`` runs
it after the top's. Two cases of the partition interface never arise inside
the top. The merger grants every waiting engine in turn and the reorder
buffer takes every result, so an engine's ``res_ready`` is low for a few
cycles at most. The dispatch deals to the engines in turn, so the words of
three other detections come between two detections of one engine, and the
engine has ended the vertical pass and refine of the first before the second
has filled its bank. The refine of one detection therefore never meets the
horizontal pass of the next. Both cases are legal at the engine's ports, and
the four engine mutants that survived the top's bench all lie in the logic
that only these cases reach.

The testbench deals detections as the top does. A start goes out only while
``disp_ready`` is high, ``disp_ready`` is then ignored for 8 cycles, and the
256 words of a detection follow in order, from the cycle after its start and
after the last word of the detection before. It takes the spectra and
parameter sets of ``tests/cases`` and checks every transfer against the
reference model's records, with the range and Doppler index of the start,
and its tag, count and last flag. It also checks the hold rule of an offered
result, that ``disp_ready`` and ``res_valid`` are low in reset, and that
``disp_ready`` is low by the second edge after both banks are taken and high
again by the second edge after a bank is freed. The engine frees a bank in
the cycle in which it offers the detection's first result, and the
testbench counts the banks that way. A watchdog ends every run.

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows
   * - ``workload``
     - 16 detections at K = 4 (the workload's parameter set), one every
       1,024 cycles as an engine receives them in the top, with
       ``res_ready`` high. Gives the engine's activity for power.
   * - ``directed``
     - Each directed spectrum under each of the 13 parameter sets, dealt
       without pause.
   * - ``back_to_back`` (two seeds)
     - Pairs and triples dealt back to back in both bank orders, the first
       with one to four kept peaks, so that refine reads one bank while the
       horizontal pass reads the other. Then 12 detections at K = 4 without
       pause, where each must take at most 1,024 cycles.
   * - ``held_result`` (two seeds)
     - ``res_ready`` held low from before a burst for 1 to 1,600 cycles
       while the next two detections are dealt, so that in most rounds the
       next horizontal pass ends with the burst still held. Bursts of 0 to 4
       records.
   * - ``random`` (three seeds)
     - Random spectra and parameter sets, noise on the dispatch fields
       between starts and on the word fields between words, gaps before
       starts and between words, short and long stalls on ``res_ready``,
       and one burst held over three detections.
   * - ``reset``
     - ``rst_n`` for 1 to 4 cycles at a random point of three detections in
       flight (fill, passes, refine or a held burst), 14 times from a random
       power-on state, each followed by two detections dealt in the first
       cycle that ``disp_ready`` allows.

The engine's sign-off with this testbench (run E10, in the release
build) gave 100% of lines and of branches, and caught 29 of 30 mutants over
all modules and 18 of 20 in control logic. The ten runs took 1.3 s of
simulation together, and in the same run sign-off's gate simulation of them
passed on the synthesized and the final engine netlists. At K = 4 the engine takes 906 cycles a
detection when it is dealt without pause. Of the four mutants that
the top's bench left, ``list_free`` stuck at 1 in the sequencer's wait
(mutant 90) hangs the engine in ``held_result`` and ``random``, and the bank
of refine stuck at 1 in bank 1's read select (mutant 106) gives wrong
records in ``back_to_back`` and every run that deals without pause. The
other two change nothing that can be seen at the engine's ports, and one
more survives for the same reason.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no port shows it
   * - ``engine_vpass``: ``row_far`` never reset (22)
     - The register follows ``vertical_guard``, which is reset, at every
       edge. Only steps of a vertical pass read it, and the first pass
       starts at least 519 cycles after a reset (256 words and the
       horizontal pass).
   * - ``engine_sequencer``: ``list_free`` stuck at 1 in
       ``vertical_start`` (95)
     - ``vertical_start`` then rises in every cycle of ``PASS_WAIT``. The state
       still waits for ``list_free``, so the pass starts for real in the same
       cycle as in the design, with the same parameters. Until then
       ``list_free`` can only be low because a result burst is still waiting
       for ``res_ready``, since refine ends at most 99 cycles after a vertical
       pass (14 drain cycles, 21 for each kept peak and one to finish) and the
       next horizontal pass ends 265 cycles after it at the earliest. The extra
       pulses clear the valid flags of ``u_top4``, but ``u_result`` reads the
       count only when a burst starts, ``u_refine`` is idle, and the kept keys
       stay as they are. They also restart ``u_vpass`` at step 0 of walk 0 in
       every cycle. Step 0 only reads the spectrum bank and the stored sums (a
       read of a bank that is filling is dropped by the bank select). It is
       never a test step or a window write, because a walk fills for 2K steps
       (4 at K = 1) before it tests, and it cannot end the pass. Its pipeline
       entries carry the first flag, so the real step 0 restarts the push count
       and the outer sums after them, and the guard and raw lines that they
       push are pushed out by the fill steps before the first test reads the
       lines.
   * - ``engine_sequencer``: the ``PASS_WAIT`` match of ``vertical_guard``
       inverted (105)
     - ``vertical_guard`` is then loaded in every cycle outside
       ``PASS_WAIT`` in which ``list_free`` is high, and never in
       ``PASS_WAIT``. It feeds only the guard decodes of ``u_vpass``, which
       register it and are read only by steps in pipeline stages 3 and 4.
       ``list_free`` is high throughout ``PASS_VERTICAL``, because refine
       and the burst start only after the pass, so from the second cycle of
       a pass the register holds the design's value. When ``list_free`` was
       low through the whole horizontal pass and the wait, the first cycle
       still holds the old value. The decodes then take the new one in the
       third cycle of the pass, and the first step reaches stage 3 in the
       fourth. Refine is busy through the 14 drain cycles after the pass,
       so the value also holds until the pipeline is empty.

Register crossing bench
-----------------------

``tests/cfg_sync_reset_tb.sv`` drives ``cfg_sync`` alone in Icarus, with a
model of the snapshot windows of both sides, at the 7.142 ns ``clk`` and the
14.285 ns ``fclk``. ``make cfg-sync-reset`` runs it twice, the second time
at a 40 ns ``fclk`` with ``rst_n`` held 12 ``clk`` cycles (design review,
DR-14). It prints its trials and worst figures as it goes, and checks:

* ``frst_n`` asserted in every ``fclk`` cycle of a register crossing and
  ``rst_n`` in every ``clk`` cycle of a status crossing, at four points in
  the cycle. Every copy must be a whole old, new or reset value, and the
  guard and training pair must stay legal (DR-13).
* Registers written before and during a core reset, ``CTRL.enable`` 0 among
  them, and writes after a fabric reset inside a core reset. The snapshot
  that ``core_ready`` rises with must be one that the fabric held after the
  core left reset, within 12 ``fclk`` cycles of leaving it, and the core's
  enable must stay 0 after a release with ``CTRL.enable`` 0 (DR-21).
* Long fabric resets while the core's status changes. The fabric's status
  copy is checked in every ``fclk`` cycle of the reset and after it. It
  must be no older than 9 ``fclk`` plus 6 ``clk`` cycles, and must equal the
  core's status where that has stayed the same (DR-22).

``make cfg-sync-reset-bad`` runs the bench on broken copies of
``cfg_sync`` and passes only if the bench fails on each of them: four whose
snapshot registers are loaded in every cycle or cleared by a reset, two that
start a snapshot or keep the request while the core is in reset, and two
that let ``frst_n`` reset the fabric side of the status crossing or clear its
copy. CI runs both targets.

Busy status test
----------------

``make busy-status`` runs ``tests/busy_tb.sv``, a directed test of the
whole top on release 1.4's RTL in Verilator, with the testbench models of
``build/bench_source/tb/``. It sits in ``tests/`` because ``tb/`` is
locked. One descriptor is offered whose spectrum gives four records at the
reset CFAR value, with ``tgt_ready`` held low. 3,000 cycles after the
descriptor was taken, all 256 words must have been gathered and the first
record offered, none sent, and ``STATUS`` must read ``busy`` 1. The records
are then let out one at a time and checked against the reference model's,
and ``STATUS`` is read after each: ``busy`` must stay 1 until the last record has been sent
and read 0 after it. ``DETECTIONS`` and ``TARGETS`` must then read 1 and 4.
``make busy-status-bad`` runs the test on a copy of ``merger.sv`` whose
``busy`` follows the slot pointers alone, as in release 1.2, and passes only
if the test fails (design review, DR-23). CI runs both targets.

Release 1.2 testbench
---------------------

Release 1.2's testbench is now the top's testbench. The testbench part of
``eco/stride_refusal.patch`` extends the ``registers`` run, so there are
still 11 runs. The register shadow of the testbench refuses a zero stride as
the interface description says, and after each write the run reads
``STRIDE`` and ``param_error``. After each refused write it clears
``param_error`` by writing 1 to it and checks that it reads 0. The run
checks these cases:

* Word writes of 0 and of 0xFFFF_0000 and a lower halfword write of 0 are
  refused.
* Writes of 0 to the upper halfword, to byte 2 and to byte 3 are taken, and
  leave the stride and ``param_error`` as they were.
* A byte write of 0 is taken while the other byte is nonzero (0x1234 becomes
  0x1200, and in a second case 0x0034), and refused once the other byte is
  0 as well.
* A second zero write while ``param_error`` is still set leaves it set.
* A read of ``STRIDE`` in the transfer after a refused word write returns
  the old stride, and a read of ``STATUS`` there returns ``param_error``
  set. After a taken word write (0x0056) that read returns it clear.
* Four detections, placed at a stride of 0x0123 and offered 12 ``fclk``
  cycles after a refused write, request their rows at that stride and give
  the model's records.
* ``ID`` reads 0x4143_0101.

The patch also changes the AHB master model. It drives ``ahb_ready`` from
``ahb_readyout``, as a bus with one slave does, holds the address and write
data of a transfer while the slave waits, and checks at every ``fclk`` edge
that ``ahb_readyout`` is 0 in the first cycle of the data phase of a
``STRIDE`` write and 1 in every other cycle, and that no address phase is
taken while it is 0. Each run's summary gives the wait states it saw. In run
R11 preview there were 26 in ``registers``, 1 in each of the four runs that
write ``STRIDE`` once (``random`` from three seeds and ``reset_fabric``),
and 0 in the six runs that do not write it. The error messages of these
checks begin with ``zero STRIDE``, ``ID`` or ``ahb_readyout is``, or name
the detections after a refused write.

Release 1.2 itself was judged on a patched copy of release 1.1's ``rtl/``
and ``tb/``, by release 1.2's flow, which now runs only at commit f1563be.
In run R11 preview its sign-off passed 11 of 11 runs with 100% of lines
(1,197) and 99.4% of branches (513 of 516), and caught 29 of 30 mutants and
17 of 20 in control logic. It kept release 1.1's four survivors (see
Coverage and mutants) and no other, and the ``registers`` run caught both
mutants drawn in the new zero check. In the same run, ``make
spare-eco-bench-1v1`` ran the patched testbench on release 1.1's netlists,
where it must fail, and it failed in ``registers``, ``random`` and
``reset_fabric`` with errors of the new checks alone. Sign-off's gate
simulation passed the patched testbench on the changed top (22 of 22
items), and its equivalence check proved the changed top equal to the
patched RTL's synthesis (6 of 6 items).

Release 1.2's changed top kept release 1.1's read multiplexer, which reads
the stride's next value and with it the zero check, so its constraints
(``angle_cfar_spare_eco_func.sdc``) declared setup false from
``ahb_wdata`` through the two pins where the zero check entered release
1.1's logic to ``ahb_rdata``, since no address phase is taken in the wait
state. ``make spare-eco-false-path`` proved with
Z3 on the changed layout's netlist that no read data register takes write
data through those pins while the wait state is kept, and failed, as it
must, on a true path (run R11 preview: 32 of 32 registers free). Release
1.4 synthesises the zero check with the rest of the slave and its
functional constraints declare no false path, so sign-off's setup check
at the top times that path. In a flat timing session on the netlists of
run R14 preview it had +3.210 ns at the slow corner. The master's check of the wait state
stays in the testbench.

Release 1.3 testbench
---------------------

Release 1.3 was not released and its work has stopped. It had release 1.2's
function and no testbench of its own. In run R13 preview, sign-off's gate
simulation passed release 1.2's patched testbench on its netlists at both
levels (the engine and the second top), and its equivalence check proved
them equal to the synthesis of the patched RTL.

Own sign-off checks
-------------------

Besides ``signoff``, which judges each level on its own, the project runs
the checks below on both levels together (``make checks-all``, which
``make signoff`` runs last). Each has a bad input on which it must fail,
run by ``make checks-bad``. A missing file, a missing report section, a
crash or a time-out fails the check too. The results of the release build
(runs E8 and R7 after their ECOs, commit 5a421f5), where every check passes,
are in ``runs/excerpts/own_checks_r7.txt``, and ``make checks-bad`` on the
same build, where each check fails its bad input, in
``runs/excerpts/checks_bad_r7.txt``. Those of the build before (E6 and R5),
where the clock report and the budget report missed three figures, are in
``runs/excerpts/own_checks_r5.txt``.

.. list-table::
   :header-rows: 1

   * - Check and script
     - What it holds
     - Bad input that fails it
   * - Flat timing, ``scripts/flat_timing.tcl``
     - Both netlists as sign-off exported them, each engine copy with its
       own extracted parasitics, in ``func`` and ``shift`` at the slow and
       fast corners: setup, hold, recovery and removal at 0 ns or more.
     - The engine's parasitics cut to their first 1,000 nets, so that
       most engine nets have none.
   * - Clock report, ``scripts/flat_clock_report.py``
     - The flat session's arrivals at every register and SRAM clock pin
       of the core domain at the slow, typical and fast corners, against
       every row of the clock latency budget at the slow corner
       (specification, Clocks and resets). Insertion delay is at most
       5.1 ns and skew over every sink at most 0.6 ns. Each engine pin lies
       at most 2.7 ns from ``clk`` and the four within 0.1 ns, each
       engine's spread is at most 0.25 ns and its pin to latest sink at
       most 1.2 ns, and every top sink is within 0.15 ns of the mean engine
       register arrival. At every corner, each instance's mean and latest
       arrival after its pin agree within 0.02 ns with what the engine's
       view step recorded. Arrivals are judged without the derates,
       insertion delay with them.
     - One top register clocked 1 ns later, one engine register 0.2 ns
       later, and the view's recorded mean 0.1 ns later.
   * - Partition budgets, ``scripts/flat_budgets.py``
     - For each engine instance, port group and mode, the in-place delay
       outside the engine, counted from the instance's mean register clock
       arrival as the budget counts it, against the partition budgets
       (setup figures at the slow corner, hold figures at the fast), and
       each instance's clock latency and spread. A group that matches no
       port, or has no timed port where one is expected, fails.
     - The dispatch inputs' budget cut to 0.5 ns, and a dispatch pattern
       that matches no port.
   * - Cell count, ``scripts/cell_count.py``
     - Placed cells of each level and over all levels from the routed
       databases, by kind (logic, clock tree, hold and repair buffers, tie,
       antenna, fill), beside the synthesized counts. A cell that fits no
       kind, a missing database or a cut netlist fails.
     - The two levels' databases swapped, and the engine's synthesized
       netlist cut in half.
   * - Hold buffers, ``scripts/hold_buffers.py``
     - Delay cells inserted for hold, counted in each level's database and
       in its logs, under 10% of standard-cell area at each level and in
       total: the hold repair's buffers, the top's engine input delay cells
       and the engine ECO's SRAM input delay cells. The release run's
       check counted the first kind only; the check as changed after it,
       run on the same build, reads 1.15% (``hold_buffers_r7.txt``).
     - The placed engine, before any hold repair, whose count disagrees
       with the logs.
   * - Static IR drop, ``scripts/ir_sum.py``
     - The worst drop of each rail from both levels' sign-off reports,
       summed, at most 3%, and each level at most 1.5%.
     - A report with one rail over 1.5%, and one without an IR check.
   * - Floorplan, ``scripts/check_floorplan.py``
     - Utilization of the placed engine against 52%, the top's at most
       52%, the channels between engines at most 30 um, macro places and
       orientations, port sides, layers, and scan flops, enables and chains.
     - The placed top, whose scan enables still hang on the placer's
       buffer strings (the scan-enable tree comes with the clock tree).
   * - TopMetal2 spacing, ``scripts/check_tm2_spacing.py``
     - 5 um between TopMetal2 lines where one is wider than 5 um and they
       run side by side for over 50 um, power straps included.
     - A copy of the top's floorplan database with one more 10 um strap
       3 um beside another (``scripts/make_bad_tm2.py``).
   * - Four-state simulation, ``scripts/four_state_sim.sh``
     - Icarus, 2,000 cycles after reset with traffic: no control output
       unknown.
     - An RTL copy whose ``gth_rd_credit`` register has lost its reset.
   * - Register crossing resets, ``tests/cfg_sync_reset_tb.sv``
     - Resets of either domain at every cycle of a crossing, register
       writes during a core reset, and the status copy in every ``fclk``
       cycle of a fabric reset and after it, at the 14.285 ns ``fclk`` and
       again at 40 ns (``make cfg-sync-reset``, in CI, and Register
       crossing bench above).
     - Eight broken copies of ``cfg_sync`` (``make cfg-sync-reset-bad``).
   * - Scan shift, ``scripts/scan_shift.sh``
     - Random patterns through every chain of both final netlists, at the
       engine alone and at the top through its chain ports into each
       engine; any mismatch fails.
     - An engine netlist with one scan flop's scan input tied low.

The clock-path slew check that the requirements ask for when the SDC sets
``set_max_transition -clock_path`` is not written: the project's SDCs don't
set it. Sign-off's ``clocks`` check judges the clock slew at every corner.
