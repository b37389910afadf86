Verification
============

The block is verified at its ports by one self-checking testbench,
``angle_cfar_tb``, written from the specification and the interface
description. Every engine is tested where it stands, inside the top. Each
target record is compared with the reference model (``model/cfar_model.py``)
detection by detection, through vectors that ``tests/gen_cases.py`` writes
into ``tests/cases``. You run it with ``make bench``, and sign-off runs the
same bench on the RTL, on the netlists and under mutation.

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

The last sign-off run of the bench, coverage and mutants (``signoff run
signoff/angle_cfar.toml --only bench,coverage,mutants``) gave 100% of lines
and 99.4% of branches, and caught 29 of 30 mutants over all modules and 17 of
20 in control logic. The three branches not reached are the test-mode arms of
the reset bypasses, which the functional bench never selects, and one arm of
the engine sequencer.

Four mutants survive. Each changes nothing that can be seen at the ports, for
the reason given.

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
