R4: top with split clock gates, and its clock window ECO
========================================================

R4 rebuilt the top from synthesis on the views of the signed-off engine (E5
ECO) with the clock tree stage of commit 1e603c8, then ran the clock window
ECO of commit 9a1fccd on the routed database (``make top-eco``). Every stage
ran with four threads, the flow's default, except that detailed routing, the
final report and the ECO first ran with eight. Run again with four, they gave
the same DEF, netlist and parasitics (the SPEF differs only in its date), so
``make`` rebuilds this layout at the default thread count.

Why
---

R2 missed the clock budget of the specification (Clocks and resets): its
top sinks arrived up to 0.764 ns after the mean engine register arrival, and
the skew over both levels was 0.959 ns (own clock report on R2). The clock
tree stage's log of R2 read::

    clock_balance: tap 1, 0 delay stages, latest leaf 4.505 ns
    clock_balance: tap 2, 0 delay stages, latest leaf 4.315 ns
    clock_balance: 2822 top sinks from 3.582 to 4.551 ns, target 3.755 +- 0.15 ns

A trace of the latest sinks in R2's routed database (slow corner, extracted
parasitics) showed the cause: the registers of one clock gate lay up to
2.6 mm apart along the spine (``_11768_``, 50 registers from y 306 to
2,888 um), and the tree builder strung up to eight ``buf_16`` below such a
gate. The balance step can only add delay, so these subtrees set the window.
The same trace showed that the balance step's padding of single registers
never took effect on names with brackets: ``get_pins`` on a list of such
names finds none, and ``insert_buffer`` then inserts nothing (RSZ-3015), so
the loop ran its 20 rounds.

What changed
------------

- ``flow/angle_cfar/split_clock_gates.tcl``: before the trunk, every clock
  gate's registers are split into groups of at most 32 within 150 um, each
  with its own copy of the gate (41 gates split, 171 copies).
- ``flow/angle_cfar/clock_balance.tcl``: the engines' pins are delayed when
  the top's latest leaf is after the target, which R4 did not need. Load
  buffers of the tree builder are no longer taken for sinks, single sinks
  are padded one name at a time, and a sink that stays early after as many
  stages as the target allows is listed and left.
- ``flow/angle_cfar/eco.tcl`` with ``flow/angle_cfar_eco.mk``: the clock
  window ECO below.

Flow figures
------------

The clock tree stage printed::

    split_clock_gates: 41 gates split, 171 copies added
    clock_balance: engine pins 2.578 2.575 2.575 2.579 ns, spread 0.004 ns, engine tree 1.051 to 1.281 ns, target 3.743 ns
    clock_balance: 0 delay stages before each engine pin, engine pins 2.578 2.575 2.575 2.579 ns, target 3.743 ns, latest top leaf 3.713 ns
    clock_balance: round 4, 0 delay stages below the taps
    clock_balance: 2822 top sinks from 3.605 to 3.810 ns, target 3.743 +- 0.15 ns

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Notes
   * - placement
     - +0.15
     - not judged
     - as R2
   * - clock tree
     - +0.00
     - +0.15
     - 600 hold buffers (R2: 933)
   * - global route
     - +0.067 after repair
     - 2 hold buffers
     - no overflow, 1,008 antenna cells at the engines' edges, 34 diodes
   * - final, extracted
     - +0.257
     - +0.062
     - 15,121 cells, no router marker
   * - clock window ECO, final
     - +0.257
     - +0.059
     - 15,122 cells (one diode), no router marker

Clock window ECO
----------------

Sign-off's exported netlist and parasitics of R4 before the ECO, read by the
project's clock report (``make checks-clocks``), met every clock figure but
one: 32 registers of ``u_merger``'s output gate arrived 0.176 to 0.183 ns
after the mean engine register arrival, against 0.15 ns. Both copies of
that gate hung on a leaf buffer of tap 3, below the tap's delay stage. The
ECO (``make top-eco``) measures the same window in a session of its own
with the slow corner alone, the top's extracted parasitics and no derates,
and moves a gate whose registers are late one tree level nearer the root if
its earliest register stays in the window. It printed::

    eco: engine clock pins 2.460 2.464 2.501 2.515 ns, engine register mean 3.549 ns, top sinks wanted in 3.429 to 3.669 ns
    eco: u_merger.u_out_gate.u_icg_split1, 32 registers 3.665 to 3.678 ns, moves from clknet_leaf_0_clock_top3 to clknet_1_0_0_clock_top3, about 0.156 ns earlier
    eco: u_merger.u_out_gate.u_icg, 32 registers 3.703 to 3.710 ns, moves from clknet_leaf_11_clock_top3 to clknet_1_0_0_clock_top3, about 0.171 ns earlier
    eco: gates moved: 2; nets given new wiring: 3 (clknet_leaf_0_clock_top3, clknet_1_0_0_clock_top3, clknet_leaf_11_clock_top3)

The router rewrote the wiring of 418 nets in all, most of them neighbours of
the three clock nets (the ECO's DEF comparison). One antenna violation that
the new wires made was repaired with one diode.

The engine's mean register arrival after its clock pin (1.064 ns) is a
setting of the ECO, read from the clock report of R4 before the ECO
(3.561 - 2.497 ns for ``u_engine0``, 1.063 to 1.064 ns for the other three).

Sign-off and own checks
-----------------------

``signoff run signoff/angle_cfar.toml --record`` on the ECO's layout, with
the engine's passing run of E5 ECO in place, gave SIGNOFF PASS with 31
checks, among them ``frozen`` (no cell moved, added or removed against the
routed start, 518 nets rerouted), ``drc`` (1,331 s), ``lvs`` and
``levels``. Its worst slacks were +0.205 ns for setup at the slow corner and
+0.031 ns for hold at the fast corner.

The project's own checks on both levels together (``make checks-all``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - R2
     - R4 before the ECO
     - R4 after the ECO
   * - insertion delay, slow
     - 5.1 ns
     - 4.552 ns
     - 3.961 ns
     - 3.917 ns
   * - skew over every sink, slow
     - 0.6 ns
     - 0.959 ns
     - 0.366 ns
     - 0.324 ns
   * - top sinks from the mean engine register arrival
     - 0.15 ns
     - 0.764 ns
     - 0.183 ns
     - 0.140 ns
   * - engine clock pins apart
     - 0.1 ns
     - 0.089 ns
     - 0.062 ns
     - 0.065 ns
   * - flat setup, slow / hold, fast
     - 0 ns
     - +0.066 / +0.032 ns
     - +0.127 / +0.027 ns
     - +0.127 / +0.032 ns
   * - hold buffers, total
     - 10%
     - 1.39%
     - 1.12%
     - 1.12%

The summed IR drop is 0.073% on ``VDD`` and 0.086% on ``VSS``, with the
block fed over all its TopMetal2 strap pins, as sign-off takes a block's
supply pins. The excerpts are ``angle_cfar_signoff.txt``,
``own_checks_r4.txt``, ``own_checks_bad_r4.txt`` and
``clock_report_r4.rst`` in ``runs/excerpts``.

Weakness found
--------------

The balance step aims the top's sinks at the engine pin arrival plus the
midpoint of the engine view's shortest and longest clock tree paths (1.051
and 1.281 ns, so 1.166 ns). The engine's mean register arrival is 1.064 ns
after its pin (R4's clock report), so the top's sinks are aimed about
0.1 ns late. R4 still meets the window after its ECO, with the latest top
sink 0.140 ns after the mean. The next run of the clock tree stage should
take the engine's mean instead.
