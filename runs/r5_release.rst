E6 and R5: clean rebuild, release candidate
===========================================

This build missed three own checks, so release 1.0 was not declared on it;
the release run is E8 and R7 (``r7_release.rst``).

E6 (engine) and R5 (top) are one ``make signoff`` from a fresh clone of
commit a9fbd92 with an empty build folder, on the frozen RTL. The flow ran with eight threads (``make signoff
ENGINE_THREADS=8 TOP_CORES=8 SIGNOFF_CORES=8``), pinned to eleven cores.
Every result below comes from that run unless a line names another one.

Why
---

Both levels were signed off on E5 ECO and R4 ECO, but the top was balanced
against engine views whose clock tree paths were wrong, so it was aimed
0.1 ns late, and several rows of the clock and partition budgets had no
check. The fixes (commits 48eac7f to a9fbd92) change the engine's
constraints and views and the top's clock stage and ECO, so both levels were
built again from nothing, which also shows that ``make`` rebuilds the
signed-off design from committed files.

What changed
------------

- The engine's views were written with the flow's ``sg13g2_buf_4`` driver
  still on ``clk`` (the stage's own SDC stayed loaded), so their clock tree
  paths read 1.051 to 1.281 ns against 1.146 ns in place. They are now
  written from the partition's SDC alone, with a transition at the clock
  port for each corner that gives the first clock buffers what they see in
  place, and from sign-off's extracted parasitics of that corner. The view
  step also records the mean register arrival.
- The top's balance step aims at that mean (1.066 ns on E5 ECO) instead of
  the midpoint of the view's paths, without derates, and pads a sink only
  where a stage brings it nearer the target.
- The partition budgets moved into ``constraints/cfar_engine_budgets.sdc``.
  Result outputs get 4.0 ns and scan chain ports 5.4 ns (18.5 ns in scan
  shift), as the per-instance report of R4 ECO showed the top using 3.16 and
  4.68 ns there.
- The top's ECO first balances the trunk's two halves, then moves late
  clock gates one level up, never past the fanout limit of 8.
- In the top's flow only, the AHB inputs get 0.8 ns more input delay.

Previews and stopped runs
-------------------------

Before the clean run, the top was rebuilt three times in a scratch folder on
the views rewritten from the E5 ECO engine. These runs are not part of the
release, but each decided a fix:

.. list-table::
   :header-rows: 1

   * - Run
     - What it showed
     - Fix
   * - R5a, balance aimed at the mean
     - Top sinks 3.412 to 3.593 ns at placement against a target of
       3.514 ns. Sign-off setup -0.248 ns from ``ahb_addr[11]`` through the
       read decode, which the flow's report read 0.6 ns faster.
     - AHB inputs 0.8 ns tighter in the flow (commit be26de3).
   * - R5b, with that margin
     - Sign-off setup +0.016 ns. The ECO moved 18 clock gates, leaving two
       tree buffers driving 18 and 12 pins, which sign-off's fanout check
       failed. The routed north half of the trunk was 0.113 ns later than
       the south.
     - Trunk halves balanced and gate moves capped in the ECO (45f84c1).
   * - R5b ECO again
     - One trunk stage in front of the south half. Sign-off timing and
       electrical checks passed (setup +0.015 ns, hold +0.037 ns). The own
       clock report met every row except the engine pins, at 2.592 to
       2.618 ns against 2.6 ns.
     - Engine pin row derived again at 2.7 ns (e215d3f).

Five clean runs were stopped before this one. The first was stopped for the
AHB fix. The second failed the engine's sign-off by 0.09 ns on ``rst_n`` to
a clock gate enable: ``scan_en`` had been put in the 5.4 ns scan group, and
the flow, which leaves it free, ran at a TNS of -1,050 ns (fixed in
29a31b0). The third was stopped because a killed sign-off process had
written into its build folder after it was emptied, so the folder was not
empty. The fourth was stopped for the engine pin row. The fifth (e215d3f)
missed the engine's sign-off hold by 0.006 ns at ``u_spec0.u_mem/A_DIN[22]``
(fast corner), which the flow's nominal parasitics read at +0.014 ns, so
the engine's ECO now delays SRAM inputs under 0.06 ns of hold (a9fbd92).
Its layout up to the ECO was the same as this run's.

Stages and wall time
--------------------

Times are from the flow's logs and the files' times. ``make signoff``
took 4,918 s in all.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Of which
   * - engine, synthesis to GDS
     - 12.4 min
     - placement 1.7 min, detailed route 7.3 min
   * - engine ECO (two SRAM inputs delayed for hold)
     - 4.2 min
     -
   * - engine sign-off
     - 14.2 min
     - DRC 14 min of it, run alongside the rest
   * - engine views, three corners
     - 0.5 min
     -
   * - top, synthesis to GDS
     - 25.6 min
     - clock tree stage 0.9 min, detailed route 19.6 min
   * - top ECO (no stage or gate to move)
     - 5.0 min
     -
   * - top sign-off
     - 19.9 min
     - DRC 19.9 min of it

The top's sign-off failed one check, ``record``: the recorded figures in
``runs/signoff.csv`` were still R4 ECO's, and ``excepted_endpoints`` read
6,172 against 6,200 recorded. That stopped ``make signoff`` before the own
checks and the hand-off. Sign-off was then run again on the same layout
with ``--record`` (into its own folder), which wrote R5's figures into
``runs/signoff.csv`` and gave SIGNOFF PASS, and ``make checks-all`` and
``make handoff`` were run in the same clone and build folder, on the
outputs of the first sign-off run. So the release rests on one fresh build,
but not on one uninterrupted ``make signoff``.

Results
-------

Both levels have SIGNOFF PASS (``runs/excerpts/signoff_r5.txt``). The
engine's sign-off ran in ``make signoff``; the top's, run again with
``--record``, wrote its figures into ``runs/signoff.csv``. The engine's
recorded figures are still E5 ECO's, which E6 ECO met within the
tolerance of the ``record`` check.

.. list-table::
   :header-rows: 1

   * - Figure
     - E5 ECO and R4 ECO
     - E6 ECO and R5 ECO
   * - Engine sign-off setup, hold (ns)
     - +0.127, +0.032
     - +0.077, +0.070
   * - Top sign-off setup, hold (ns)
     - +0.205, +0.031
     - +0.094, +0.045
   * - Flat setup over both levels, slow corner (ns)
     - +0.127
     - +0.077
   * - Flat hold over both levels, fast corner (ns)
     - +0.032
     - +0.045
   * - Insertion delay, late (ns, limit 5.1)
     - 3.917
     - 3.967
   * - Skew over every sink (ns, limit 0.6)
     - 0.324
     - 0.356
   * - Engine pins from ``clk`` (ns, limit 2.7), apart (limit 0.1)
     - 2.497 to 2.562, 0.065
     - 2.514 to 2.592, 0.078
   * - Engine pin to latest sink (ns, limit 1.2)
     - 1.146 to 1.147
     - 1.184 to 1.187
   * - Spread inside each engine (ns, limit 0.25)
     - 0.238
     - **0.279, missed**
   * - Top sinks against the mean engine register arrival (ns, limit 0.15)
     - +0.140 (late)
     - **-0.155 (early), missed**
   * - Engine in place against its view, mean and latest (ns, limit 0.02)
     - not checked
     - at most 0.008 at slow, 0.010 at fast
   * - Partition budgets, both modes
     - not checked
     - **one missed**: ``u_engine0`` ``disp_wr_addr[4]`` least input
       delay 0.071 against 0.1
   * - Hold buffers, share of standard-cell area
     - 1.12%
     - 1.04% (engine 0.78%, top 2.28%)
   * - Static IR drop summed, ``VDD`` and ``VSS``
     - 0.073%, 0.086%
     - 0.081%, 0.073%
   * - Engine utilization at placement
     - 51.7%
     - 51.6%
   * - Placed cells without tap, fill and antenna, over all levels
     - 97,993
     - 97,834 (engine 21,017, top 13,766)

The window of the top's sinks moved as intended: R4 ECO aimed them at the
midpoint of the engine view's paths and its latest top sink sat 0.140 ns
after the engine mean, while R5 aims at the mean itself and its sinks lie
from 0.155 ns before to 0.137 ns after it (``clock_report_r5.rst``). The
early end is one register of ``u_disp_rep0``, 5 ps outside the window.

What failed or was not run
--------------------------

- ``make checks-all`` fails on ``checks-clocks`` and ``checks-budgets``
  (``own_checks_r5.txt``). The spread inside each engine is 0.279 ns
  against 0.25 ns: E6 was placed anew after the budget changes, and its
  own sign-off reads a clock skew of 0.277 ns where E5 read 0.236 ns. The
  earliest top sink is 5 ps outside its window, and ``u_engine0``'s
  ``disp_wr_addr[4]`` is 0.029 ns under its least input delay at the fast
  corner. Flat setup and hold pass in every mode and corner, and the skew
  over both levels is 0.356 ns against 0.6 ns. None of these was fixed in
  this session. The engine's tree needs a spread target in its clock stage,
  and the top's balance a margin on the early side.
- ``make signoff`` did not run uninterrupted (see Stages).
- ``make checks-bad`` was not run on this build. Every bad input was run on
  the builds of R4 ECO and E5 ECO, the new budget and clock cases by
  ``make checks-bad-budgets`` and ``make checks-bad-clocks`` there.
