Clock power of release 1.3 against release 1.1
==============================================

Release 1.3's clock trees are built of ``sg13g2_buf_8`` levels and
``sg13g2_buf_4`` leaves, with a leaf stepped up where its pins would see a
slow edge (``runs/clock_power_plan_1v3.rst``). The engine's tree draws half
of release 1.1's power and the top's 36% less. Both levels' sign-off power
goals are met.

The figures of release 1.3 are from the development run R13 preview
(``runs/r13_preview.rst``): its engine and its second top, whose sign-off
outputs were read by ``scripts/clock_power_breakdown.py`` as ``make
clock-power-lp`` runs it. No release run of 1.3 has been recorded yet.
Release 1.1's figures are those of ``runs/clock_power_1v1.rst``; release 1.2
changed no cell of the trees.
Power is sign-off's own figure at ``typ_1p20V_25C`` on the testbench's
workload, with the activity of the gate simulation.

.. list-table:: Sign-off power (mW)
   :header-rows: 1

   * - Figure
     - Release 1.1 and 1.2
     - Release 1.3 (R13 preview)
     - Goal
   * - Engine ``power_mw``
     - 24.41
     - 19.48
     - at most 20.8
   * - Engine ``clock_power_mw``
     - 9.78
     - 4.89
     -
   * - Block ``power_mw``
     - 118.34
     - 93.82
     - at most 100.0
   * - Top's own cells (block less the engines and the top's SRAMs)
     - 20.48
     - 15.69
     -
   * - Top ``clock_power_mw``
     - 13.09
     - 8.33
     -

.. list-table:: Engine clock tree by stage (mW)
   :header-rows: 1

   * - Stage
     - Release 1.1 cells
     - Power
     - Release 1.3 cells
     - Power
   * - root levels
     - 57 buf_16
     - 2.437
     - 46 buf_8, 11 buf_4
     - 1.216
   * - clock gates
     - 87 slgcp_1
     - 0.294
     - 87 slgcp_1
     - 0.274
   * - gate-to-leaf levels
     - 127 buf_16
     - 0.504
     - 127 buf_8
     - 0.275
   * - leaf buffers
     - 753 buf_16
     - 5.842
     - 614 buf_8, 139 buf_4
     - 2.928
   * - balancing and padding
     - 26 buf_16, 7 buf_8, 2 buf_4, 132 inverters (dummy loads)
     - 0.700
     - 12 buf_8, 2 buf_4
     - 0.199
   * - all
     - 1,191 cells, 47,347 um2
     - 9.777
     - 1,038 cells, 23,736 um2
     - 4.892

.. list-table:: Top clock tree by stage (mW)
   :header-rows: 1

   * - Stage
     - Release 1.1 cells
     - Power
     - Release 1.3 cells
     - Power
   * - trunk to engines
     - 45 buf_16
     - 1.329
     - 44 buf_16
     - 1.276
   * - root levels
     - 132 buf_16
     - 4.217
     - 102 buf_8, 58 buf_4
     - 2.625
   * - clock gates
     - 203 slgcp_1
     - 0.476
     - 226 slgcp_1
     - 0.518
   * - gate-to-leaf levels
     - 192 buf_16
     - 0.272
     - 199 buf_8
     - 0.144
   * - leaf buffers
     - 691 buf_16
     - 4.942
     - 557 buf_8, 123 buf_4, 7 buf_16
     - 2.516
   * - balancing and padding
     - 31 buf_16, 13 buf_8, 7 buf_1, 166 inverters (dummy loads)
     - 0.883
     - 20 buf_8
     - 0.282
   * - delay to engine arrival
     - 131 buf_4
     - 0.971
     - 198 buf_4
     - 0.969
   * - all
     - 1,611 cells, 59,144 um2
     - 13.089
     - 1,534 cells, 35,495 um2
     - 8.329

.. list-table:: Tree cells by size, both levels
   :header-rows: 1

   * - Cell
     - Engine, release 1.1
     - Engine, release 1.3
     - Top, release 1.1
     - Top, release 1.3
   * - ``sg13g2_buf_16``
     - 963
     - 0
     - 1,091
     - 51
   * - ``sg13g2_buf_8``
     - 7
     - 799
     - 13
     - 878
   * - ``sg13g2_buf_4``
     - 2
     - 152
     - 131
     - 379
   * - ``sg13g2_buf_1``
     - 0
     - 0
     - 7
     - 0
   * - inverters
     - 132
     - 0
     - 166
     - 0
   * - ``sg13g2_slgcp_1``
     - 87
     - 87
     - 203
     - 226

In the engine the leaves carry most of the saving (5.84 to 2.93 mW) and the
root levels the next (2.44 to 1.22 mW). The dummy loads are gone. At the
top the trunk to the engines stays ``sg13g2_buf_16``, since it sets the
engine pins' arrival and their spread, and the delay stages that bring the
top's sinks to the engines' later registers draw as much as before with 67
more cells. The part that no sizing removes stays nearly as it was: the
switching of the leaf nets (engine 1.51 mW before and 1.44 mW after, top
1.42 and 1.30 mW) and the registers' clock pins (about 4.1 mW in the engine
and 3.1 mW at the top by the Liberty estimate).
