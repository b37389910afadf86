E8 and R7: clean rebuild and release 1.0
========================================

E8 (engine) and R7 (top) are one uninterrupted ``make signoff`` from a fresh
clone of commit 5a421f5 with an empty build folder, on the frozen RTL, with
eight threads (``make signoff ENGINE_THREADS=8 TOP_CORES=8
SIGNOFF_CORES=8``) pinned to eleven cores. It rebuilt both levels to GDS with
both ECOs, ran sign-off on both, then ``make checks-all`` and ``make
handoff``, and ended with ``signoff: PASS, both levels signed off, every own
check passed, hand-off written`` after 6,753 s. Every figure below comes
from that run unless a line names another one.

Why
---

The clean rebuild of a9fbd92 (E6 and R5, ``runs/r5_release.rst``) gave
SIGNOFF PASS at both levels but missed three rows of the project's own
checks: the spread inside each engine (0.279 ns against 0.25 ns), one top
register 0.155 ns before the mean engine register arrival (against 0.15 ns),
and ``u_engine0`` ``disp_wr_addr[4]`` 0.071 ns after the engine's mean
register clock (against a least input delay of 0.1 ns).

What changed
------------

Commit a6daaf0 fixed the three misses at their causes:

- E6's spread came from one register, ``u_vpass.stage[21]``, which the tree
  builder hung on a branch net one level above the leaves, 0.163 ns before
  the mean of the engine's sinks; the next earliest sink was 0.08 ns after
  it. After the tree, each sink more than 0.1 ns before the mean now gets a
  buffer stage beside it (``flow/scripts/pad_early_sinks.tcl``). In E8 that
  is this one register, and the placement estimate of the spread fell from
  0.238 to 0.166 ns.
- The top's balance step judged every delay stage by what one adds at a
  tap root (0.204 ns), where a stage beside a few sinks adds 0.136 ns, so
  it left sinks up to 0.102 ns early at the placement estimate. It now
  measures what its stages add after each round, stands each stage among
  its sinks (sinks over 40 um apart get stages of their own), skips the
  tree builder's load cells, and takes a stage out again where it would
  put its sinks more than half the window late. At the placement estimate
  R7's top sinks lie from 0.066 ns before to 0.051 ns after the target,
  against 0.102 ns before and 0.082 ns after in R5.
- The top's hold repair reads only the engine view's hold checks, which ask
  for less than the partition's least input delay. After the repair, each
  engine input whose earliest arrival at the fast corner is within 0.03 ns
  of 0.1 ns after the engine's mean register clock (derated as flat timing
  reads it) now gets a delay cell beside the pin, where 1 ns of setup slack
  stays (``flow/angle_cfar/engine_input_hold.tcl``). In R7 that is 211 of
  368 inputs.

The clean run of a6daaf0 (E7 and R6) gave the engine SIGNOFF PASS, with the
same figures as E8, and failed the top's sign-off. Commit 5a421f5 fixed what
it showed:

- ``insert_buffer`` numbers a cell and its net from one counter, so with
  one name for both each delay cell took the name of the next one's net.
  The netlist then did not read (gatesim, equiv, rtl, structure, crossings,
  frozen) and 210 nets had no parasitics. Nets of inserted cells now end in
  ``_net``, in the engine's pad step too.
- The ECO's trunk stage kept its supply pins open (grid, power, ir):
  ``global_connect`` passes over ``dont_touch`` cells, so it now runs before
  the new cells are held.
- That stage was added for a difference of 0.059 ns between the trunk's
  halves (one stage is 0.108 ns) while the engine pins were 0.077 ns apart,
  and it left ``u_desc_mem``'s ``A_DIN[2]`` 0.0002 ns short of hold. The ECO
  now adds trunk stages only where the pins are more than 0.085 ns apart.
- ``u_rob1``'s ``A_DOUT[49]`` drove 221 um of routed wire to its first
  buffer, 65.02 fF at sign-off against the SRAM's 64 fF. The ECO now
  buffers each SRAM output whose load, scaled by 1.12 as sign-off scales it
  at the slow corner, is within 5% of the limit in the SRAM's slow view.
- The top's record took R6's ``excepted_endpoints`` (6,180 against R5's
  6,172), written by ``signoff run --only exceptions --record`` on R6.
- ``make signoff`` now keeps each level's sign-off verdict, goes on to the
  own checks and the hand-off, and fails at the end if anything failed.

Before the clean run of 5a421f5, the new ECO was run on R6's routed top in
a scratch folder, and sign-off's grid, electrical and slack checks passed on
it (setup +0.110 ns, hold +0.026 ns). The engine's pad step was first run on
E6's placement (routed spread 0.191 ns with the flow's parasitics), and the
top's clock stage three times on R5's placement and E6's views, which showed
the stage at a branch net's driver adding 0.21 ns and led to the clusters.

Stages and wall time
--------------------

Times are from the flow's logs and the files' times.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Of which
   * - engine, synthesis to GDS
     - 12.1 min
     - clock tree stage 0.7 min, detailed route 7.0 min
   * - engine ECO (two SRAM inputs delayed for hold)
     - 3.8 min
     -
   * - engine sign-off
     - 14.0 min
     - DRC most of it
   * - engine views, three corners
     - 0.5 min
     -
   * - top, synthesis to GDS
     - 30.6 min
     - clock tree stage 6.7 min, detailed route 19.0 min
   * - top ECO (one SRAM output buffered, no trunk stage, no gate moved)
     - 5.4 min
     -
   * - top sign-off
     - 19.9 min
     - DRC 19.9 min of it, run alongside the rest
   * - own checks and hand-off
     - 26.2 min
     - flat timing, clock and budget reports most of it

The top's clock tree stage grew from 0.9 to 6.7 min: the engine input step
estimates the parasitics again after each of its 211 delay cells.

Results
-------

Both levels have SIGNOFF PASS in the one run, the record check included
(``runs/excerpts/signoff_r7.txt``), and ``make checks-all`` passes
(``runs/excerpts/own_checks_r7.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - E6 ECO and R5 ECO
     - E8 ECO and R7 ECO
   * - Engine sign-off setup, hold (ns)
     - +0.077, +0.070
     - +0.088, +0.072
   * - Engine sign-off clock skew (ns)
     - 0.277
     - 0.199
   * - Top sign-off setup, hold (ns)
     - +0.094, +0.045
     - +0.110, +0.026
   * - Flat setup over both levels, slow corner (ns)
     - +0.077
     - +0.088
   * - Flat hold over both levels, fast corner (ns)
     - +0.045
     - +0.034
   * - Insertion delay, late (ns, limit 5.1)
     - 3.967
     - 3.951
   * - Skew over every sink (ns, limit 0.6)
     - 0.356
     - 0.287
   * - Engine pins from ``clk`` (ns, limit 2.7), apart (limit 0.1)
     - 2.514 to 2.592, 0.078
     - 2.488 to 2.576, 0.089
   * - Engine pin to latest sink (ns, limit 1.2)
     - 1.184 to 1.187
     - 1.184 to 1.186
   * - Spread inside each engine (ns, limit 0.25)
     - 0.279, missed
     - 0.199
   * - Top sinks against the mean engine register arrival (ns, limit 0.15)
     - -0.155 to +0.137, missed
     - -0.085 to +0.142 (latest ``u_disp_rep3.out_train[1]``), met
   * - Engine in place against its view, mean and latest (ns, limit 0.02)
     - at most 0.010
     - at most 0.010 (fast corner)
   * - Partition budgets, both modes
     - one missed (0.071 against 0.1)
     - all 72 figures met in each mode
   * - Hold delay cells, share of standard-cell area (limit 10%)
     - 1.04%
     - 0.99% as the check counted them; 1.15% with the project's own
       delay cells (engine 0.79%, top 2.87%)
   * - Static IR drop summed, ``VDD`` and ``VSS`` (limit 3%)
     - 0.081%, 0.073%
     - 0.067%, 0.087%
   * - Engine utilization at placement (52%)
     - 51.6%
     - 51.6%
   * - Placed cells without tap, fill and antenna, over all levels
     - 97,834
     - 97,880 (engine 21,018, top 13,808)
   * - Top cell area, power (sign-off)
     - 350,965 um2, 114.38 mW
     - 350,502 um2, 114.07 mW

The top-sink row is read on both sides: the report names the sink furthest
from the engine mean, here a late one at +0.142 ns. The earliest top sink
(``u_cfg_sync.config_copy[2]``) arrives at 3.507 ns, 0.085 ns before the
mean of 3.592 ns (the flat session's arrivals,
``build/checks/clocks/slow_1p08V_125C.tsv``).

What was not run, and weaknesses
--------------------------------

- The hold-buffer check (``scripts/hold_buffers.py``) counted only the hold
  repair's buffers in this run, not the engine input step's 211 delay cells
  or the engine ECO's two. It was changed after the run to count both, and
  run again on this build (``runs/excerpts/hold_buffers_r7.txt``): 1.15% in
  all, engine 0.79%, top 2.87%, each under 10%. The cell count
  (``cell_count_r7.txt``) still files the engine input cells under other
  repair buffers.
- ``make checks-bad`` was run on this build after ``make signoff`` ended:
  each of its ten targets failed its check as it must
  (``runs/excerpts/checks_bad_r7.txt``).
- Margins are thin in three rows: the latest top sink is 8 ps inside its
  window, the engine pins are 11 ps inside theirs, and the top's sign-off
  hold is +0.026 ns at ``u_desc_mem``'s ``A_DIN[2]``.
- The top's ECO judges the engine pins with the flow's parasitics; it read
  them 0.077 ns apart where the flat report reads 0.089 ns.
