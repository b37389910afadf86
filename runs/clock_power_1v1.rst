Clock power of release 1.1 by stage and size
============================================

The clock network of release 1.1 draws 52.20 mW of the block's 118.34 mW at
the typical corner on the testbench's sustained workload: 13.09 mW in the
top's own tree and 9.78 mW in each of the four engines. This record breaks
each level's share down by cell, by stage of the tree, by gating, and into
the part that no resizing of the tree can remove, to plan power recovery.

The figures were read from release 1.1's sign-off outputs in the
development build (``build/signoff/cfar_engine`` and ``build/signoff_top``),
whose layouts are the ``eco`` variant's final databases
(``build/cfar_engine/results/ihp-sg13g2/cfar_engine/eco/6_final.odb`` and
``build/angle_cfar/results/ihp-sg13g2/angle_cfar/eco/6_final.odb``). The
final DEFs of these databases are those of release run R12
(``runs/r12_release.rst``). The power is sign-off's own per-instance
figure (``power/instances.tsv``), at ``typ_1p20V_25C`` in mode ``func`` with
the activity of the workload simulation (``activity/activity.tcl``).
Sign-off itself was not run again for this record.

How the table is made
---------------------

``scripts/clock_power_breakdown.py`` reads the level's flat netlist
(``layout/final.v``) and traces the tree from ``clk`` and ``fclk`` through
buffers, inverters and clock gates to every register, SRAM and engine clock
pin, using the pin directions and cell classes of the Liberty files. Every
clock cell is then put into exactly one stage, by the first rule that
holds:

.. list-table::
   :header-rows: 1

   * - Stage
     - Rule
   * - clock gates
     - an integrated clock gate (``sg13g2_slgcp_1``), clones and split
       copies included
   * - balancing and padding
     - a dummy load whose output drives nothing (``clkload*``)
   * - delay to engine arrival
     - the top's stages named ``clock_pad_delay*`` or ``clock_top*_delay*``
   * - trunk to engines
     - every cell above an engine clock pin, and the cells hung on those
       nets (the top's trunk, half, branch and engine driver buffers and the
       ``clock_top*_root`` buffers on the taps)
   * - balancing and padding
     - cells named ``clock_early_pad*`` or ``delaybuf_*``, and copies of a
       buffer split off on the same input net
   * - leaf buffers
     - drives at least one register or SRAM clock pin
   * - balancing and padding
     - a buffer whose output drives exactly one buffer
   * - gate-to-leaf levels
     - any other buffer with a clock gate above it
   * - root levels
     - any other buffer with no clock gate above it (the ungated upper
       levels of each tree, which with the trunk form the top of the tree)

A cell is gated when a clock gate lies between it and its clock port.
The activity of each cell is that of its output pin in ``activity.tcl``.

The part that no sizing removes has two terms. The first is the switching
power of every net that reaches a register or SRAM clock pin (its wire and
pin load), which ``instances.tsv`` books on the net's driver. The second is
the registers' clock-pin internal power, estimated from each register's own
Liberty (``sg13g2_sdfrbpq_1``, ``sg13g2_sdfrbpq_2``, ``sg13g2_dfrbpq_1``)
with scan off, reset inactive and D equal to Q, averaged over both stored
values, at 0.1 ns clock slew, times the clock pin's transition rate in
``activity.tcl``. No clock-pin share was separated for the SRAMs. Their
whole internal power is listed for reference, and it includes their reads
and writes.

The script checks that the traced tree is exactly sign-off's clock group
(every instance with a clocked output, from ``power/clocks.log``), that
this group sums to ``clock_power_mw`` in ``report.json``, and that every
row of ``instances.tsv`` plus the engines' own power sums to ``power_mw``,
each within 1%. It fails on a missing file or column, a line it cannot
parse, a clock it cannot trace into a cell, an instance of the DEF without
a power row, or totals that do not add up.

The commands were these, and their output is in
``runs/excerpts/clock_power_1v1_log.txt``::

    python3 scripts/clock_power_breakdown.py --level cfar_engine \
        --signoff build/signoff/cfar_engine \
        --out runs/excerpts/clock_power_1v1_cfar_engine.txt
    python3 scripts/clock_power_breakdown.py --level angle_cfar \
        --signoff build/signoff_top \
        --block-report cfar_engine=build/signoff/cfar_engine/report.json \
        --out runs/excerpts/clock_power_1v1_angle_cfar.txt

Both passed. The tables below are their output files, unchanged.

Engine, one instance
--------------------

.. list-table:: cfar_engine clock tree by cell (mW, total with leakage)
   :header-rows: 1

   * - Cell
     - Count
     - Area (um2)
     - Internal
     - Switching
     - Total
   * - sg13g2_buf_16
     - 963
     - 43681.7
     - 6.237
     - 3.126
     - 9.365
   * - sg13g2_slgcp_1
     - 87
     - 2683.5
     - 0.259
     - 0.035
     - 0.294
   * - sg13g2_buf_8
     - 7
     - 165.1
     - 0.071
     - 0.000
     - 0.071
   * - sg13g2_buf_4
     - 2
     - 29.0
     - 0.010
     - 0.007
     - 0.017
   * - sg13g2_inv_1
     - 116
     - 631.4
     - 0.012
     - 0.000
     - 0.012
   * - sg13g2_inv_4
     - 8
     - 87.1
     - 0.011
     - 0.000
     - 0.011
   * - sg13g2_inv_2
     - 7
     - 50.8
     - 0.005
     - 0.000
     - 0.005
   * - sg13g2_inv_8
     - 1
     - 18.1
     - 0.003
     - 0.000
     - 0.003
   * - all
     - 1191
     - 47346.8
     - 6.608
     - 3.168
     - 9.777

.. list-table:: cfar_engine clock tree by stage (mW, total with leakage)
   :header-rows: 1

   * - Stage
     - Count
     - Cells
     - Loads per cell
     - Area (um2)
     - Internal
     - Switching
     - Total
     - Share (%)
   * - root levels
     - 57
     - 57 buf_16
     - 5.2
     - 2585.5
     - 1.177
     - 1.260
     - 2.437
     - 24.9
   * - clock gates
     - 87
     - 87 slgcp_1
     - 1.0
     - 2683.5
     - 0.259
     - 0.035
     - 0.294
     - 3.0
   * - gate-to-leaf levels
     - 127
     - 127 buf_16
     - 5.1
     - 5760.7
     - 0.201
     - 0.302
     - 0.504
     - 5.2
   * - leaf buffers
     - 753
     - 753 buf_16
     - 5.2
     - 34156.1
     - 4.336
     - 1.505
     - 5.842
     - 59.8
   * - balancing and padding
     - 167
     - 116 inv_1, 26 buf_16, 8 inv_4, 7 inv_2, 7 buf_8, 2 buf_4, 1 inv_8
     - 0.1
     - 2161.0
     - 0.635
     - 0.065
     - 0.700
     - 7.2

.. list-table:: cfar_engine clock cells, gated and free-running (mW, output transitions per second)
   :header-rows: 1

   * - Cells
     - Clock
     - Count
     - Mean activity
     - Of the port's (%)
     - Clock pins driven
     - Internal
     - Switching
     - Total
   * - free-running buffers
     - clk
     - 253
     - 2.8e+08
     - 100.0
     - 1053
     - 4.662
     - 2.479
     - 7.141
   * - clock gates
     - clk
     - 87
     - 3.02e+07
     - 10.8
     - 0
     - 0.259
     - 0.035
     - 0.294
   * - gated buffers
     - clk
     - 851
     - 3.53e+07
     - 12.6
     - 2696
     - 1.687
     - 0.653
     - 2.342

.. list-table:: cfar_engine clock power that no sizing removes (mW)
   :header-rows: 1

   * - Part
     - Count
     - Power
   * - switching of the nets on register and SRAM clock pins (wire and pin load)
     - 755
     - 1.512
   * - register clock pins, internal, data held (Liberty, 0.10 ns slew)
     - 3745
     - 4.137
   * - sum
     - 
     - 5.649
   * - for reference: registers' whole internal power, data switching included
     - 3745
     - 9.849
   * - for reference: SRAMs' whole internal power, accesses included
     - 3
     - 2.291

.. list-table:: cfar_engine totals against the sign-off figures (mW)
   :header-rows: 1

   * - Figure
     - Count
     - Power
   * - clock tree traced here
     - 1191
     - 9.777
   * - sign-off clock group (instances.tsv)
     - 1191
     - 9.777
   * - report.json clock_power_mw
     - 
     - 9.777
   * - in the tree, not in the group
     - 0
     - 0.000
   * - in the group, not in the tree
     - 0
     - 0.000
   * - level's own cells (instances.tsv)
     - 105930
     - 24.414
   * - level total
     - 
     - 24.414
   * - report.json power_mw
     - 
     - 24.414

Top, own cells
--------------

.. list-table:: angle_cfar clock tree by cell (mW, total with leakage)
   :header-rows: 1

   * - Cell
     - Count
     - Area (um2)
     - Internal
     - Switching
     - Total
   * - sg13g2_buf_16
     - 1091
     - 49487.8
     - 7.660
     - 3.775
     - 11.436
   * - sg13g2_buf_4
     - 131
     - 1901.5
     - 0.647
     - 0.324
     - 0.971
   * - sg13g2_slgcp_1
     - 203
     - 6261.5
     - 0.448
     - 0.028
     - 0.476
   * - sg13g2_buf_8
     - 13
     - 306.6
     - 0.127
     - 0.000
     - 0.127
   * - sg13g2_inv_4
     - 24
     - 261.3
     - 0.032
     - 0.000
     - 0.032
   * - sg13g2_inv_2
     - 17
     - 123.4
     - 0.012
     - 0.000
     - 0.012
   * - sg13g2_inv_1
     - 122
     - 664.1
     - 0.012
     - 0.000
     - 0.012
   * - sg13g2_inv_16
     - 2
     - 68.9
     - 0.011
     - 0.000
     - 0.011
   * - sg13g2_buf_1
     - 7
     - 50.8
     - 0.010
     - 0.000
     - 0.010
   * - sg13g2_inv_8
     - 1
     - 18.1
     - 0.003
     - 0.000
     - 0.003
   * - all
     - 1611
     - 59144.0
     - 8.961
     - 4.126
     - 13.089

.. list-table:: angle_cfar clock tree by stage (mW, total with leakage)
   :header-rows: 1

   * - Stage
     - Count
     - Cells
     - Loads per cell
     - Area (um2)
     - Internal
     - Switching
     - Total
     - Share (%)
   * - trunk to engines
     - 45
     - 45 buf_16
     - 1.3
     - 2041.2
     - 0.917
     - 0.411
     - 1.329
     - 10.2
   * - root levels
     - 132
     - 132 buf_16
     - 3.9
     - 5987.5
     - 2.459
     - 1.758
     - 4.217
     - 32.2
   * - clock gates
     - 203
     - 203 slgcp_1
     - 1.0
     - 6261.5
     - 0.448
     - 0.028
     - 0.476
     - 3.6
   * - gate-to-leaf levels
     - 192
     - 192 buf_16
     - 2.8
     - 8709.1
     - 0.165
     - 0.107
     - 0.272
     - 2.1
   * - leaf buffers
     - 691
     - 691 buf_16
     - 4.6
     - 31343.8
     - 3.553
     - 1.388
     - 4.942
     - 37.8
   * - balancing and padding
     - 217
     - 122 inv_1, 31 buf_16, 24 inv_4, 17 inv_2, 13 buf_8, 7 buf_1, 2 inv_16, 1 inv_8
     - 0.1
     - 2899.4
     - 0.773
     - 0.111
     - 0.883
     - 6.7
   * - delay to engine arrival
     - 131
     - 131 buf_4
     - 1.1
     - 1901.5
     - 0.647
     - 0.324
     - 0.971
     - 7.4

.. list-table:: angle_cfar clock cells, gated and free-running (mW, output transitions per second)
   :header-rows: 1

   * - Cells
     - Clock
     - Count
     - Mean activity
     - Of the port's (%)
     - Clock pins driven
     - Internal
     - Switching
     - Total
   * - free-running buffers
     - clk
     - 526
     - 2.8e+08
     - 100.0
     - 877
     - 7.290
     - 3.572
     - 10.863
   * - free-running buffers
     - fclk
     - 47
     - 1.4e+08
     - 100.0
     - 96
     - 0.475
     - 0.273
     - 0.748
   * - clock gates
     - clk
     - 181
     - 9.68e+06
     - 3.5
     - 7
     - 0.408
     - 0.023
     - 0.432
   * - clock gates
     - fclk
     - 22
     - 1.76e+07
     - 12.5
     - 5
     - 0.040
     - 0.004
     - 0.044
   * - gated buffers
     - clk
     - 774
     - 1.49e+07
     - 5.3
     - 1974
     - 0.681
     - 0.238
     - 0.919
   * - gated buffers
     - fclk
     - 61
     - 1.76e+07
     - 12.5
     - 108
     - 0.067
     - 0.017
     - 0.084

.. list-table:: angle_cfar clock power that no sizing removes (mW)
   :header-rows: 1

   * - Part
     - Count
     - Power
   * - switching of the nets on register and SRAM clock pins (wire and pin load)
     - 727
     - 1.424
   * - register clock pins, internal, data held (Liberty, 0.10 ns slew)
     - 3060
     - 3.124
   * - sum
     - 
     - 4.548
   * - for reference: registers' whole internal power, data switching included
     - 3060
     - 6.427
   * - for reference: SRAMs' whole internal power, accesses included
     - 3
     - 0.203

.. list-table:: angle_cfar totals against the sign-off figures (mW)
   :header-rows: 1

   * - Figure
     - Count
     - Power
   * - clock tree traced here
     - 1611
     - 13.089
   * - sign-off clock group (instances.tsv)
     - 1611
     - 13.089
   * - report.json clock_power_mw
     - 
     - 13.089
   * - in the tree, not in the group
     - 0
     - 0.000
   * - in the group, not in the tree
     - 0
     - 0.000
   * - level's own cells (instances.tsv)
     - 212413
     - 20.684
   * - hardened blocks, each its own run's power_mw (clock_power_mw 9.777 each)
     - 4
     - 97.656
   * - level total
     - 
     - 118.340
   * - report.json power_mw
     - 
     - 118.340

What the tables say
-------------------

The whole block's clock power is the top's 13.089 mW plus four times the
engine's 9.777 mW, 52.20 mW or 44% of its 118.34 mW. The engines hold three
quarters of it, so savings in the engine's tree count four times.

Every buffer of both trees outside the padding and the top's delay stages
is ``sg13g2_buf_16``: 963 of
the engine's 1,191 clock cells with 9.365 of its 9.777 mW, and 1,091 of the
top's 1,611 with 11.436 of its 13.089 mW. Internal power is about two
thirds of each tree (6.608 mW in the engine, 8.961 mW at the top), so drive
strength is the main lever.

By stage, the leaf buffers dominate. In the engine they take 5.842 mW
(59.8%), 753 ``buf_16`` that drive 5.2 loads each on average, and the root
levels take 2.437 mW (24.9%). Across the block the engines' leaf buffers
alone come to 4 x 5.842 = 23.37 mW, 45% of the clock power. At the top the
leaf buffers take 4.942 mW (37.8%, 691 ``buf_16`` at 4.6 loads) and the root
levels 4.217 mW (32.2%, 132 ``buf_16`` at 3.9 loads). The top's trunk to
the engines (1.329 mW), its delay stages toward the engines' register
arrival (0.971 mW in 131 ``buf_4``) and its balancing cells (0.883 mW) make
about a quarter of its tree. The clock gates cost little at either level
(0.294 and 0.476 mW).

The gated part of each tree already runs slowly. The engine's 851 gated
buffers see 12.6% of the clock's transitions on average and cost 2.342 mW,
and the top's 774 gated ``clk`` buffers see 5.3% and cost 0.919 mW. The rest
is free-running: 253 buffers and 7.141 mW in the engine (73% of its tree)
and 573 buffers and 11.611 mW at the top (89%, ``fclk`` included). The
engine's free-running buffers drive 1,053 of its 3,749 clock pins, and the
top's free-running ``clk`` buffers 877, the four engine pins among them.
Better enables therefore gain only on those pins. Most of the recovery must
come from the free-running leaf and root levels.

Within sign-off's clock group only the switching of the leaf nets is fixed:
1.512 mW of the engine's 9.777 mW (15%) and 1.424 mW of the top's 13.089 mW
(11%). The registers' clock pins add an estimated 4.137 mW in each engine
and 3.124 mW at the top, but sign-off books them in its sequential group,
not in ``clock_power_mw``. That leaves 8.27 mW per engine and 11.67 mW at
the top that smaller buffers, fewer levels or more gating can reduce.

The traced trees equal sign-off's clock group cell for cell (1,191 and
1,611 cells), and the figures add up to ``clock_power_mw`` and
``power_mw`` of both levels to the last digit shown. The top's
``instances.tsv`` gives the four engine instances zero power, and sign-off
adds each engine's own ``power_mw`` (24.414 mW) to them, as the top's totals
table shows.

Not run, or not checked
-----------------------

- Sign-off was not run again. The figures are those of the existing
  sign-off outputs, at the typical corner in mode ``func`` alone.
- The registers' clock-pin power is an estimate from Liberty with the data
  held, at a clock slew of 0.1 ns that was not measured. The CLK energy of
  ``sg13g2_sdfrbpq_1`` changes by about 3% between 0.019 and 0.174 ns in the
  typical Liberty. The timer reports no such share itself.
- No clock-pin share was separated for the SRAMs (three per engine, three at
  the top).
- The databases were not opened. The script reads the netlist and DEF that
  sign-off exported from them (``layout/final.v``, ``layout/final.def``).
- The script failed, as it must, on three bad inputs: ``instances.tsv`` cut
  after 3,000,000 bytes (``FAIL: ... instances.tsv line 35146: not a number
  in 'FILLER_170_608 ...'``), ``activity.tcl`` cut after 1,000 lines, and
  ``report.json`` with ``clock_power_mw`` raised by 2% (``FAIL: the sign-off
  clock group sums to 9.777 mW, report.json says 9.973 mW``). Each ended
  with exit status 1.
- Release 1.3's outputs were not read.
