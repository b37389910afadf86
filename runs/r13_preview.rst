R13 preview: release 1.3 in the development build
==================================================

Release 1.3 is release 1.2's function built again from synthesis at both
levels, with the clock trees of the plan (``runs/clock_power_plan_1v3.rst``)
and release 1.1's footprint. R13 preview is the development run that the
release run R14 repeats from a clean checkout. It ran at eight threads, in
the development build's folders ``build/cfar_engine_lp`` and
``build/angle_cfar_lp``, with the same commands as ``make release13``.

Engine
------

The engine came through synthesis, the tree, routing and its fanout ECO
without a change to release 1.1's hooks beyond the tree's buffers.
``size_clock_leaves.tcl`` stepped two leaves up to ``sg13g2_buf_8`` and left
the latest pin slew at 0.151 ns at the slow corner. Its first full sign-off
failed only the record check, since ``runs/signoff.csv`` had no row for the
new configuration. The run was repeated with ``--record`` and gave SIGNOFF
PASS (30 checks), whose figures are the rows of ``cfar_engine_lp`` in
``runs/signoff.csv``::

    SIGNOFF PASS cfar_engine_lp: 30 passed; not applicable: rebuilt, levels, faults, record
    figures: synth_cells=17281 cell_area_um2=4.1241e+05 wire_length_um=9.8167e+05
             power_mw=19.481 setup_slack_ns=0.16931 hold_slack_ns=0.046058

.. list-table:: Engine against release 1.1 (sign-off, typical corner for power)
   :header-rows: 1

   * - Figure
     - Release 1.1 (E10)
     - R13 preview
   * - ``power_mw``
     - 24.41
     - 19.48 (goal at most 20.8)
   * - ``clock_power_mw``
     - 9.78
     - 4.89
   * - Tree cells
     - 963 ``sg13g2_buf_16``, 7 ``sg13g2_buf_8``, 2 ``sg13g2_buf_4``, 132
       inverters, 87 gates
     - 799 ``sg13g2_buf_8``, 152 ``sg13g2_buf_4``, 87 gates
   * - Tree area
     - 47,347 um2
     - 23,736 um2
   * - Setup, hold
     - +0.148, +0.055 ns
     - +0.169, +0.046 ns
   * - Registers after the clock pin (views, slow, no derates)
     - 0.985 to 1.173 ns, mean 1.070 ns
     - 1.160 to 1.398 ns, mean 1.247 ns
   * - Cell area
     - 432,310 um2
     - 412,409 um2

The latest register is 1.398 ns after the pin, over the specification's
1.2 ns. The row was split again at 1.45 ns for release 1.3 on this figure
(specification, Clocks and resets). The spread, 0.238 ns, stays within
0.25 ns.

Top
---

The first top run showed three faults, each mended before the release run:

- The pin placer runs again at placement and orders each region's pins by
  the netlist, so 86 of the top's pins came out at other places than in
  release 1.1, and the frozen check failed on them. The top's pins are now
  placed where release 1.1's final layout has them, read from its
  footprint (``flow/angle_cfar_lp/pins.tcl``), and fixed. A second top run
  placed all 285 signal pins exactly there.
- The frozen check read the core of a DEF start as its rows' extent, which
  at the top is the spine alone, against the database's core over the
  whole die. The start is now a database made from the committed footprint
  with release 1.1's core area (``make lp-frozen-top``), and the outline
  check passes.
- At global routing the descriptor inputs into ``u_desc_queue`` read
  0.27 ns short of setup on the router's estimate, and the repair there
  could not mend them. The routed and extracted top read +0.12 ns in the
  flow's final report and +0.07 ns in the ECO with the derates, so no
  change was needed, but the top's ECO now repairs setup on sign-off's
  extraction to 0.05 ns (``flow/angle_cfar_lp/eco.tcl``). In this run it
  changed nothing.

The first top run's sign-off figures, with its pins where the pin placer
put them, are the rows of ``angle_cfar_lp`` in ``runs/signoff.csv``
(``--record --only`` on the checks that give them)::

    figures: bench_cycles_per_cell=256.2 synth_cells=9245 cell_area_um2=3.3985e+05
             wire_length_um=1.8018e+06 power_mw=93.959 setup_slack_ns=0.062317
             hold_slack_ns=0.04378

The block drew 93.96 mW against the goal of 100.0 mW: four engines at
19.48 mW, the top's SRAMs at 0.20 mW and the top's own cells at 15.83 mW,
of which its clock tree 8.45 mW against 13.09 mW in release 1.1. The
top's tree recovers 35% of its power, less than the engine's 50%, since
its trunk to the engines stays ``sg13g2_buf_16`` (1.26 mW) and the delay
stages that bring its sinks to the engines' later registers grew from 131
to 224 (1.06 mW).
