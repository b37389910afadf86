Clock power plan, release 1.3
=============================

Release 1.1's clock trees are built almost wholly of ``sg13g2_buf_16``
(``runs/clock_power_1v1.rst``). In the engine those cells draw 9.37 of the
9.78 mW of clock power, and the leaf buffers alone 5.84 mW. A
``sg13g2_buf_16`` takes 0.078 pJ of internal energy for each edge in the
kit's typical Liberty, four times a ``sg13g2_buf_4`` (0.019 pJ) and twice a
``sg13g2_buf_8`` (0.039 pJ), and its input loads the stage above with 17 fF
against 3.7 fF. A leaf drives at most eight registers (the kit's fanout
limit), about 60 fF with its wire, which a ``sg13g2_buf_4`` drives with a
slew well under the 150 ps limit. Resizing the tree is therefore the main
lever, and the switching of the leaf nets and the registers' own clock pins
(1.51 and about 4.1 mW in each engine) stay whatever the tree is made of.

Trials on the engine
--------------------

Each trial ran the engine's clock tree stage on release 1.1's placed
engine (the same RTL, floorplan and placement as release 1.3), with
release 1.1's hooks and only the tree builder's arguments changed. The
clock group is the static timing tool's power estimate at the typical
corner on the placement's wire estimate, with release 1.1's sign-off
activity for every register, gate and logic pin and, for each clock
buffer, the activity of the gate or port above it
(``scripts/clock_power_estimate.tcl``). On release 1.1's own tree it reads
9.91 mW against sign-off's 9.78 mW, and 24.6 mW in all against 24.41 mW.
Arrivals are the slow corner's late clock arrival at the register and SRAM
clock pins, with the derates of the constraints, before the tree stage's
own padding and repair. Trial C0 gave the clustered leaves
``sg13g2_buf_16`` and C11 ``sg13g2_buf_8``, every other trial
``sg13g2_buf_4``. The trials ran in scratch folders from release 1.1's
flow with only the tree builder's arguments and ``CLOCK_GATE_MAX_SINKS``
changed.

.. list-table:: Engine clock tree trials (clock group in mW, arrivals in ns)
   :header-rows: 1

   * - Trial
     - Tree buffers
     - Gate sinks
     - Tree cells
     - Clock group
     - Mean arrival
     - Latest
     - Spread
   * - C0
     - release 1.1: ``sg13g2_buf_16`` throughout, dummy loads
     - 40
     - 944 buf_16
     - 9.91
     - 1.324
     - 1.420
     - 0.173
   * - C1
     - ``sg13g2_buf_8`` root and levels, no dummy loads
     - 40
     - 797 buf_8, 154 buf_4
     - 5.01
     - 1.517
     - 1.636
     - 0.221
   * - C2
     - ``sg13g2_buf_16`` root and levels
     - 40
     - 798 buf_16, 154 buf_4
     - 6.70
     - 1.461
     - 1.588
     - 0.229
   * - C3
     - ``sg13g2_buf_4`` levels, ``sg13g2_buf_8`` root
     - 40
     - 672 buf_8, 292 buf_4
     - 5.00
     - 1.542
     - 1.681
     - 0.242
   * - C5
     - as C1
     - 16
     - 893 buf_8, 201 buf_4
     - 5.61
     - 1.483
     - 1.575
     - 0.200
   * - C6
     - as C1
     - 8
     - 1,104 buf_8, 186 buf_4
     - 6.67
     - 1.502
     - 1.594
     - 0.191
   * - C7
     - as C2
     - 16
     - 886 buf_16, 165 buf_4
     - 7.20
     - 1.448
     - 1.558
     - 0.176
   * - C8
     - as C1
     - 24
     - 774 buf_8, 169 buf_4
     - 5.10
     - 1.466
     - 1.570
     - 0.204
   * - C9
     - ``sg13g2_buf_4`` throughout
     - 40
     - 1,077 buf_4
     - 4.21
     - 1.914
     - 2.112
     - 0.320
   * - C10
     - as C1, clusters within 60 um
     - 40
     - 797 buf_8, 178 buf_4
     - 5.11
     - 1.518
     - 1.659
     - 0.244
   * - C11
     - ``sg13g2_buf_8`` throughout
     - 40
     - 950 buf_8, 21 buf_4
     - 5.99
     - 1.422
     - 1.496
     - 0.179

Smaller gate groups (C5 to C8) add gates, whose clock pins toggle every
cycle, and do not shorten the trees below them. ``sg13g2_buf_4`` at every
level (C9) saves another 0.8 mW but puts the latest register 0.69 ns later
than release 1.1 and spreads the sinks by 0.32 ns. C1 takes half the clock
power for 0.22 ns of latency.

The tree builder's clustering does not reach the gated nets, which hold
22 to 40 registers, so each gets a binary tree four levels deep whose last
level (448 cells in C1) drives four or five registers with the level buffer.
A first form of the plan resized those leaves to ``sg13g2_buf_4`` after the
tree. On the engine's release 1.3 tree stage that took the clock group from
5.01 to 4.56 mW, but it put the gated registers late (latest sink 1.608 ns
without derates, spread 0.246 ns after padding) and gave scattered leaves
slow edges. The review of the plan (design review, DR-15 to DR-20) asked
for leaves sized by their load instead, and the plan below does so.

Trial C1 with leaves stepped up by slew (C12, the plan below) gave 5.02 mW
of clock group and 19.6 mW in the engine in the estimate, with sinks from
1.348 to 1.558 ns after padding, a spread of 0.210 ns, without derates.
Two leaves were stepped up, and the latest pin slew was 0.151 ns at the
slow corner.

Plan
----

Engine (``flow/cfar_engine_lp/config.mk``):

- ``sg13g2_buf_8`` at the root and the levels, ``sg13g2_buf_4`` at the
  clustered leaves, no dummy loads;
- once the SRAM clock pins hang on their leaves, each leaf whose pins see
  more than 0.16 ns of slew at the slow corner on the placement estimate
  takes the next size, up to ``sg13g2_buf_16``
  (``flow/scripts/size_clock_leaves.tcl``). Leaves are never made smaller,
  so the tree builder's balance stays;
- gate cloning at 40 registers, clusters of eight within 100 um and buffers
  every 300 um, the SRAM clock pins on register leaves and the padding of
  early sinks, all as in release 1.1.

Top (``flow/angle_cfar_lp/config.mk``):

- the trunk, its split to the engines and the taps stay ``sg13g2_buf_16``,
  since they set the engine pins' arrival and the four pins' spread;
- below the taps, the engine's sizes and the same stepping of slow leaves;
- the balance step as in release 1.1, whose delay stages follow the
  engines' new register arrival.

Effect on the clock budget and hold
-----------------------------------

The smaller buffers make every stage slower, so the engine's registers
arrive about 0.2 ns later after its clock pin than in release 1.1 (latest
sink 1.558 against 1.352 ns at the tree stage). Release 1.1 came out 0.18 ns
earlier in place than at its tree stage, so release 1.3 is expected near
1.38 ns, which misses the engine's 1.2 ns row from its clock pin to its
latest sink. The row is split again with the routed engine that shows it,
within the mission's limits: 2.7 ns to the engine pin and 1.45 ns after it
give 4.15 ns of insertion against 5.1 ns. The spread (0.210 ns at the tree
stage, 0.165 ns in release 1.1, which grew by 0.023 ns in place) is
expected to stay within its 0.25 ns row.

The top's own sinks aim at the engines' mean register arrival, which moves
later by the same 0.2 ns. The top's smaller buffers are slower too, so the
balance step needs about as many delay stages as before.

A wider spread inside the engine can add hold buffers on paths between
early and late registers. Release 1.1 used 0.77% of the engine's cell area
for hold against 10%, and the margins of the repair after the tree
(0.12 ns of hold in the engine, 0.15 ns at the top) are kept.
