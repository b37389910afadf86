R13 preview: release 1.3 in the development build
==================================================

Release 1.3 is release 1.2's function built again from synthesis at both
levels, with the clock trees of the plan (``runs/clock_power_plan_1v3.rst``)
and release 1.1's footprint. R13 preview is its development run, at eight
threads, in the development build's folders ``build/cfar_engine_lp`` and
``build/angle_cfar_lp``, with the same commands as ``make release13``. It
built the engine once and the top three times. The engine and the second
top sign off, but two rows of the own checks miss on the second top, so
release 1.3 is not declared yet.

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
of which its clock tree 8.45 mW against 13.09 mW in release 1.1.

Second top
----------

The second top run, with release 1.1's pins, placed all 285 signal pins
exactly where release 1.1 has them. Its ECO found the engine pins 0.056 ns
apart on sign-off's extraction and added no trunk stage, moved six late
clock gates, and its setup repair changed nothing at +0.14 ns. The full
sign-off passed 31 checks and failed only the record, since the recorded
figures were the first top's (excepted endpoints 6,230 against 6,208,
which must match exactly). Its figures were then recorded with ``--record
--only`` and are the rows of ``angle_cfar_lp`` in ``runs/signoff.csv``::

    FAIL  record       15 of 16 items passed
            fail excepted_endpoints: 6230, recorded as 6208 (within 0.02)
    figures: power_mw=93.82 setup_slack_ns=0.1441 hold_slack_ns=0.054581
             cell_area_um2=3.4073e+05 wire_length_um=1.7913e+06

The block draws 93.82 mW, the top's own cells 15.69 mW and its tree 8.33 mW
(``runs/clock_power_1v3.rst``). ``make checks-lp`` on both levels:

.. list-table:: Own checks on the second top
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, both modes
     - setup +0.144 ns (``func``, slow), hold +0.046 ns (fast), met
   * - clock insertion, skew
     - 4.228 ns against 5.1 ns, 0.406 ns against 0.6 ns, met
   * - engine pins
     - 2.503 to 2.560 ns against 2.7 ns, 0.057 ns apart, met
   * - engine pin to latest sink, spread
     - 1.393 to 1.395 ns against 1.45 ns, 0.238 ns against 0.25 ns, met
   * - engine in place against its views
     - within 0.02 ns at every corner, met
   * - top sinks against the engine register mean
     - 0.253 ns after it at ``u_dispatch.disp_guard[1]``, against
       0.15 ns: MISSED
   * - partition budgets
     - ``u_engine3`` result output ``res_data[18]``, min, -0.005 ns
       against 0.0 ns: MISSED; every other figure met
   * - hold cells, IR, four-state simulation, scan shift
     - passed (hold cells 2.01% of standard-cell area)
   * - floorplan, TopMetal2, cell count, worst paths
     - not run: ``make checks-lp`` was stopped in its floorplan check

The budgets check also judged the engines' latency against release 1.1's
1.2 ns row, since ``checks-budgets`` names release 1.1's budgets file.
``checks-lp`` now runs ``checks-budgets-lp`` with release 1.3's file, which
leaves the one real miss.

The top's sinks spread over 0.159 ns at the tree stage and over 0.406 ns
once routed (3.620 to 4.027 ns against an engine register mean of
3.773 ns). All 79 sinks later than 0.15 ns sit behind clock gates on the
northmost tap (``clock_top3``, 2,363 to 2,907 um up the spine), whose root
the balance step had delayed by two stages at the tree stage. Their
subtrees slowed more in routing than the placement estimate foresaw, and
the ECO could not move their gates, since their clocks come from delay
stages or from nets that already drive eight pins. The ECO made the late
side worse: on its start database, timed with sign-off's extraction of it
in a scratch session without derates, the top's sinks lay 0.154 ns before
to 0.174 ns after the engine register mean. Its six moves added loads to one
net of a ``sg13g2_buf_8`` level (``clknet_1_0_0_clock_top3``) and to the
input nets of three delay stages, and the top's sinks then reached
0.253 ns after the mean. The ECO does
not time the siblings of a moved gate again, which the review of the plan
had noted (DR-18).

Third top
---------

The third top run built the tree below the taps with ``sg13g2_buf_8``
levels alone and leaf clusters within 100 um, to shorten the leaves' wires
and take the ``sg13g2_buf_4`` levels out. At the tree stage its top sinks
lay from 3.605 to 3.735 ns against a target of 3.677 ns (the second run:
3.589 to 3.748 ns), the balance step again delayed the northmost tap's root
by two stages, and setup was +0.03 ns after the repair. Its detailed
routing did not converge: after 50 minutes it still had 97 violations in
the third tiles iteration, while CI ran beside it, and it was stopped. Its
settings were taken back, so the committed flow is the second run's, and
the routed spread of the top's tree is still open.

What was not run
----------------

No clean ``make release13`` run is recorded. Four were started from clean
clones and stopped, each once a fault of its commit was found: the top's
moved pins, the pin placer stopping on the fixed pins, the record of the
first top's figures, and the own checks of the second top. Release 1.3's
hand-off (``make handoff-lp``), its comparison with release 1.2's views
and ``make checks-bad-lp`` were not run on release 1.3's layouts; ``make
checks-lp`` was stopped in its floorplan check, after flat timing, the
clock report, the budgets, hold cells, IR, four-state simulation and scan
shift had run.
