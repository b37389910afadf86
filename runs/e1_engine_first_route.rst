E1: engine, first pass to the final database
============================================

The engine went from synthesis to the final database at the architecture's
outline of 1200 x 720 um with ``TEST_BINS`` at 2. Synthesis gave 18,463
cells, 3,646 of them flops, and 60 clock gates (24 inferred by Yosys).

At placement the standard cells took 377,816 um2 of 587,283 um2 of rows, 64.3%
against the 52% that the specification asks for. The design review had
assumed about 2,300 scan flops. The engine has 3,646, and every IHP flop
carries a reset pin, so scan flops of 49 to 64 um2 set the area.

Detailed routing finished with no violation in 22 minutes. The final report
and sign-off's timing check then read::

    flow final:        wns -0.49  tns -2.54
    signoff --only timing, slow_1p08V_125C at max RC:
                       setup -0.93 ns on 30 endpoints, tns -8.56 ns

The worst paths were ``u_sequencer.vertical_guard`` to ``u_vpass.guard_line``
(about 36 gate levels through the variable rounding shift and the guard
subtraction) and ``u_hpass.ring_read_enable`` to ``u_vpass.raw_bin``, one
enable spread over the window's 1,024 flops through seven ``buf_1`` in series.
The clock tree put 8 delay buffers on the ungated branch to match registers
behind two cascaded clock gates in the strongest-four list, so the latency
inside the engine was 1.95 to 2.34 ns against a budget of 1.2 ns. CTS also
put the SRAMs on a macro tree of their own (CTS-0029). Sign-off's electrical
check failed on the SRAM data-input slew (0.66 ns against 0.595 ns), on the
SRAM read-data load (75 fF against 64 fF) and on two clock buffers with a
fanout of 16 against 8.

What followed:

* The guard and stored-sum paths decode the rounding shift into registered
  selects and add the operands in one step, the window's select is
  registered in eight copies of at most 64 loads each, and the cascaded list
  gate is gone, so every register is at most one gate from ``clk``.
* The engine outline grows to meet 52% (run E3).
* The flow's clock settings and the SRAM clock pins are reworked (run E3).
