E3 to E6: engine resized, clock tree and sign-off
=================================================

Outline
-------

Run E1 placed the engine at 64.3% of its rows. The engine grew to
1290.24 x 778.68 um, a whole number of sites (2,645) and rows (202) so that the
top can place it on its own grid. The macros with their 20 um halos take
242,500 um2 of rows (``u_hsum`` 723.2 x 162.5 um, the spectrum pair
893.6 x 139.9 um), which leaves 727,206 um2, and 377,800 / 727,206 = 52.0%.
The floorplan check then read::

    check_floorplan: utilization  PASS  51.7% (375721 um2 of cells over 727206 um2 of rows), target 52% +- 4

``clk`` sits at the middle of the west edge, (0.400, 389.340) um, where the
top's tree arrives.

Clock tree
----------

In E1 the tree builder put the four SRAM clock pins and the 56 clock gates on
one macro tree (``CTS-0011``, ``CTS-0029``), and the balancer then put eight
delay buffers, about 0.9 ns, ahead of the register tree. The SRAMs were 0.06
to 0.16 ns late against the register mean. The fixes, judged one at a time at
the tree stage of E3's placement (in-session estimate, slow corner):

.. list-table::
   :header-rows: 1

   * - Setting
     - Mean (ns)
     - Max (ns)
     - Spread (ns)
     - Delay buffers
   * - stock settings, macro tree
     - 1.674
     - 1.759
     - 0.257
     - 49
   * - SRAM clock pins hung on register leaves after the tree
     - 1.664
     - 1.730
     - 0.197
     - 30
   * - buffer distance 200 um, cluster diameter 100 um
     - 1.512
     - 1.577
     - 0.190
     - 30
   * - gates clustered 8 within 300 um, distance 250 um
     - 1.325
     - 1.393
     - 0.212
     - 17
   * - gates with more than 40 registers cloned, distance 300 um
     - 1.247
     - 1.315
     - 0.197
     - 6

``-balance_levels``, the delay-buffer derate, two levels of sink clustering
and ``buf_8`` in the buffer list changed nothing. The deepest branch is always
a gate with 300 to 400 registers: three buffer levels under the gate plus the
gate's own 0.2 ns, after about 1.3 mm of buffered wire from the west pin.

Timing and electrical
---------------------

The flow's wire RC was 0.26 ns optimistic against sign-off on E1's global
route. With the capacitance scaled by 1.12 at the slow corner and 0.88 at the
fast one, as sign-off's maximum and minimum RC are, the estimate read -0.98 ns
against sign-off's -0.93 ns. Slew and capacitance margins went to 20%, and a
``buf_4`` now drives each switching SRAM input and each used SRAM output just
outside the halo, which cleared the SRAM slew and load misses of E1.

E4 (cloned gates, SRAM output buffers, hold margin 0.12 ns) stopped in global
routing with ``[ERROR GRT-0116] Global routing finished with congestion``
after the incremental route that follows repair, although a full route of the
same netlist had no overflow. The repair at global route read 0.7 ns worse
than sign-off in E3, so it only added buffers, and E5 skips it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Setup, slow, max RC
     - Hold, fast, min RC
     - Clock mean / max / spread (ns)
     - Cells, area
     - Sign-off misses
   * - E3
     - +0.362 ns
     - -0.008 ns
     - 1.320 / 1.437 / 0.291
     - 20,810, 419,544 um2
     - hold (1 endpoint), SRAM read-data load 69 fF, ``test_mode`` unread,
       record
   * - E5
     - +0.125 ns
     - +0.032 ns
     - 1.231 / 1.314 / 0.237
     - 21,043, 424,644 um2
     - fanout 9 on one cloned gate's enable, record

Both have no router or DRC marker and a clean LVS. The engine's static IR
drop is 0.044% and its power 23.5 mW on the workload. The latest sink is
0.114 ns over the 1.2 ns budget inside the engine. The fanout miss comes from
gate cloning after the last ``repair_design``; ``post_cts.tcl`` now runs
``repair_design`` ahead of timing repair, but that run (E6) has not been made.
