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
