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
       of the status crossing with a lone descriptor queued.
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
selects, and one arm of the engine sequencer.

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

Release 1.2 testbench
---------------------

Release 1.2 refuses a ``STRIDE`` write that would set the stride to 0, holds
the data phase of every ``STRIDE`` write for one wait state, and its ``ID``
reads 0x4143_0101 (Interface, Releases).
Release 1.1's RTL and testbench stay as they are, so that its database can
still be rebuilt, and the change to both is one patch,
``eco/stride_refusal.patch``. ``make spare-eco-source`` copies ``rtl/`` and
``tb/`` into ``build/spare_eco/source``, applies the patch there, and fails
if a hunk is rejected or needs fuzz or an offset. It then writes the copy's
design file, in which every RTL and testbench path points into the copy.
Sign-off reads the paths of a design file from the project root, not from
the file's folder. Release 1.2 is judged by ``signoff/angle_cfar_spare_eco.toml``.

The patch extends the ``registers`` run, so there are still 11 runs. The
register shadow of the testbench refuses a zero stride as the interface
description says, and after each write the run reads ``STRIDE`` and
``param_error``. After each refused write it clears ``param_error`` by
writing 1 to it and checks that it reads 0. The run checks these cases:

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
taken while it is 0. That last assertion is the testbench's half of the
changed top's one timing exception (see Changed top's false path). Each
run's summary gives the wait states it saw: 26 in ``registers``, 1 in each
of the four runs that write ``STRIDE`` once (``random`` from three seeds and
``reset_fabric``), and 0 in the six runs that do not write it (run of
``make spare-eco-source`` and the sign-off command in the table below).

The error messages of these checks begin with ``zero STRIDE``, ``ID`` or
``ahb_readyout is``, or name the detections after a refused write. The
table gives the sign-off runs of the patched copy, on CPUs 0 to 5 for run
R11 preview, and, for comparison, of release 1.1, on CPUs 8 to 13.

.. list-table::
   :header-rows: 1

   * - Command
     - Runs passed
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
     - Time
   * - ``signoff run signoff/angle_cfar_spare_eco.toml -j 6 --out
       build/spare_eco/function --only lock,design,bench,coverage,mutants``
       (release 1.2)
     - 11 of 11
     - 100% (1,197)
     - 99.4% (513 of 516)
     - 29 of 30
     - 17 of 20
     - 315 s
   * - ``signoff run signoff/angle_cfar.toml -j 6 --out
       build/spare_eco/function_1v1 --only design,bench,coverage,mutants``
       (release 1.1)
     - 11 of 11
     - 100% (1,194)
     - 99.4% (511 of 514)
     - 29 of 30
     - 17 of 20
     - 321 s

The 11 runs take 6.0 s of simulation on the patched copy and 7.3 s on
release 1.1. The three branches not reached are the same in both. The
patched copy's run keeps release 1.1's four survivors (see Coverage and
mutants) and has no other; its draw differs from release 1.1's in the
mutants of ``ahb_regs``, two of which it draws in the new zero check of the
merged stride (a lane select stuck at 0, and the zero flag of the low write
data byte stuck at 0), and the ``registers`` run catches both. An earlier
form of the patch, with the zero check inside the case statement and no wait
state, was run the same way for run R10 preview (28 of 30 and 17 of 20): its
one more survivor, mutant 31, ``data_valid`` stuck at 1 in ``data_wrap`` of
``engine_hpass``, is release 1.1's proved equivalent mutant, whose proof did
not finish on that copy, and this run did not draw it.

``make spare-eco-bench-1v1`` runs the patched testbench on release 1.1's
netlists. It runs sign-off's gate simulation under release 1.2's
configuration with ``-D spare_eco=`` release 1.1's final folder (``eco``)
and ``-D spare_eco_synth=`` its synthesized netlist (``base/1_2_yosys.v``).
``eco/bench_1v1_failures.py`` then reads the report and passes only if the
gate simulation fails and every failing log holds errors of the new checks.
Run on CPUs 0 to 5 with ``SIGNOFF_CORES=6`` for run R11 preview (49 s), it
passed. The gate simulation failed in ``registers``, in ``random`` from
three seeds and in ``reset_fabric``, on both netlists from all four starts
(10 items, 40 logs), and passed the other 12 items. Every failing log holds
errors of the new checks alone. In ``registers`` there are 31: the first is
``ID: register 018 reads 41430100, expected 41430101``, the next are the
refused writes (``zero STRIDE, word write of 0: register 008 reads
00000000, expected 00001234``) and the master's ``ahb_readyout is 1,
expected 0 in the data phase of a STRIDE write`` at each ``STRIDE`` write;
the run stops on its error limit at 77 us, before the detections after a
refused write. The four other runs fail once, with the master's error at
their one ``STRIDE`` write. In a probe on release 1.1's RTL with a copy of
the R10 preview testbench whose error limit was raised, the detections
after a refused write requested every row at the base row, as a stride of 0
gives, and sent fewer records than the model. The script fails, as it
must, on sign-off's output of the changed top, where the gate simulation
passes, and on a copy of this run's output with the new checks' lines taken
out of the logs (both tried again with the checks of the wait state added
to its patterns).

The patched testbench also passes on the changed layout. In run R11
preview, sign-off's gate simulation ran every run on the patched RTL's
synthesis and on the changed top's final netlist, from three random starts
and from all ones (gatesim 22 of 22 items), and its equivalence check proved
the changed layout equal to that synthesis (equiv 6 of 6 items). CI runs
the patched copy's bench, coverage and mutants on every commit (``release
1.2 bench and mutants``).

Changed top's false path
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's read multiplexer still reads the stride's next value, which
now holds the zero check, so the timer sees a one-cycle path from the write
data through the check to the read data register. No read can take that
path: the data phase of a ``STRIDE`` write has a wait state, and no address
phase is taken in it. ``constraints/angle_cfar_spare_eco_func.sdc`` declares
setup on it false, from ``ahb_wdata`` through the two pins where the check
enters release 1.1's logic to the data pins of ``ahb_rdata``. Two things
stand behind it:

* The testbench's AHB master asserts at every ``fclk`` edge that
  ``ahb_readyout`` is 0 exactly in the data phase of a ``STRIDE`` write, and
  that no address phase is taken while it is.
* ``make spare-eco-false-path`` (``flow/scripts/spare_eco_false_path.py``)
  reads the exception's pins from the constraints file and the changed
  layout's netlist, and asks Z3, for each read data register, for inputs
  and a state under which its next state differs between the netlist and a
  copy in which the two pins see other write data, while a low
  ``ahb_readyout`` comes with a low ``ahb_ready``. It must find none. Asked
  again without that assumption, it must find some, or the pins would carry
  no write data at all. As a bad input, the same exception through
  ``_09186_/A``, where the next value of ``CTRL``'s enable enters the read
  multiplexer (a true path), must fail the proof. In run R11 preview all
  three came out as they must: 32 of 32 registers free of the write data
  through the pins, 17 reached without the assumption, and ``ahb_rdata[0]``
  reached through ``_09186_/A``.

Release 1.3 testbench
---------------------

Release 1.3 is release 1.2's function, so it has no testbench of its own.
The engine's configuration, ``signoff/cfar_engine_lp.toml``, names the
engine's design file and testbench (``designs/cfar_engine.json``), and the
top's, ``signoff/angle_cfar_lp.toml``, names release 1.2's patched design
file and testbench in ``build/spare_eco/source``. The testbench, the test
vectors and release 1.2's patch are locked, so the power that sign-off
reads comes from the same workload as release 1.1's and 1.2's. CI runs the
testbenches, coverage and mutants once, under the engine's and release
1.2's configurations, and only ``lock`` and ``design`` under release 1.3's.
Sign-off's gate simulation runs the patched testbench on release 1.3's
netlists, and its equivalence check compares them with the synthesis of
the patched RTL. Both passed at both levels in run R13 preview (the
engine and the second top), which is the last run of release 1.3 so far.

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
     - ``frst_n`` asserted in every ``fclk`` cycle of a register crossing
       and ``rst_n`` in every ``clk`` cycle of a status crossing, at four
       points in the cycle, at the 14.285 ns ``fclk`` and again at 40 ns
       with ``rst_n`` held 2 ``fclk`` cycles: every copy is a whole old,
       new or reset value, and the guard and training pair stays legal
       (``make cfg-sync-reset``, in CI).
     - Four broken copies of ``cfg_sync`` (``make cfg-sync-reset-bad``).
   * - Scan shift, ``scripts/scan_shift.sh``
     - Random patterns through every chain of both final netlists, at the
       engine alone and at the top through its chain ports into each
       engine; any mismatch fails.
     - An engine netlist with one scan flop's scan input tied low.

The clock-path slew check that the requirements ask for when the SDC sets
``set_max_transition -clock_path`` is not written: the project's SDCs don't
set it. Sign-off's ``clocks`` check judges the clock slew at every corner.
