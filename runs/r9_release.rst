E10 and R9: clean rebuild and release 1.1
==========================================

E10 (engine) and R9 (top) are one uninterrupted ``make signoff`` from a fresh
clone of commit a4bf838 with an empty build folder, on the frozen RTL, with
eight threads (``make signoff ENGINE_THREADS=8 TOP_CORES=8
SIGNOFF_CORES=8``) pinned to nine cores. It rebuilt both levels to GDS with
both ECOs, ran sign-off on both, then ``make checks-all`` and ``make
handoff``, and ended with ``signoff: PASS, both levels signed off, every own
check passed, hand-off written`` after 7,696 s. Every figure below comes
from that run unless a line names another one.

Why
---

Release 1.0 (E8 and R7, ``runs/r7_release.rst``) was signed off at both
levels, but as a block for chip integration it had gaps. Its base layers
held no spare cells, so a logic fix after tape-out would have needed a full
mask set. The engine's LEF had no antenna values, so the top's antenna
repair and check passed over every engine input (sign-off noted
``antenna: not checked, for want of ANTENNAGATEAREA in the LEF: the inputs
of cfar_engine``), and the top's own LEF had none for the SoC either. Four
control mutants of the engine survived its sign-off (90, 95, 105, 106).
Three rows of the clock budget were within 14 ps of their limits and the
top's hold was +0.026 ns, margins that a metal change in the spine would
eat.

What changed
------------

- Spare cells (``flow/scripts/place_spares.tcl``, after global placement at
  both levels). Cluster sites are chosen greedily on a 20 um grid over the
  rows, each reaching the most registers still more than 95 um from a
  cluster. Every cluster holds a two-input NAND, NOR, AND and OR, an
  inverter, a buffer, an XOR, a 2:1 mux, an AOI21, an OAI21 and a hold
  delay cell, with inputs tied low through tie cells of at most eight loads.
  They are ``dont_touch``. Every engine cluster and every second top cluster
  also holds a spare flop on the clock net before the tree is built, D and
  reset tied low, left free because a ``dont_touch`` sink stops the tree
  builder. The floorplan check counts spare flops apart from the chains.
- Antenna values (``flow/scripts/pin_antennas.py``, run by both view
  writers). Every input gets the gate area that its net reaches inside the
  level and every output its driver's diffusion area, summed from the cells'
  antenna models in the routed database, and each LEF gets a table beside it.
  The script refuses a LEF pin that it cannot match, an input that reaches
  no gate unless named unread, and a load without an antenna model
  (``make checks-bad-pin-antennas``).
- An engine testbench (``tb/cfar_engine_tb.sv``) is the engine's sign-off
  bench. It holds ``res_ready`` low through result bursts while the next
  detections are dealt, and deals detections back to back, which the top
  never does (verification notes, Engine testbench).
- Margins at the top. The balance step aims the top's sinks 0.02 ns before
  the engines' mean register arrival, since routing moves the late ones
  later. The repair after the tree gives the SRAM clock pins a hold
  uncertainty of 0.1 ns in the flow's constraints only. The ECO now decides
  on trunk stages and SRAM output buffers from sign-off's extraction of the
  routed top (``signoff run --only parasitics`` on the base layout), the
  extraction that the flat clock report reads, and prints the engine pins on
  the flow's extraction beside it. It adds a trunk stage where the pins are
  more than 0.08 ns apart.
- Hand-off: placement pictures of both levels (``make doc-pictures``), the
  five worst setup and hold paths of flat timing and of each sign-off with
  the clock arrival at each end (``make checks-worst-paths``, also in the
  hand-off's reports), and the cell count files the top's engine input
  delay cells as hold cells, as the hold-buffer check does.

Preview run E9 and R8
---------------------

E9 and R8 are the same flow run stage by stage in the working build folder,
with the top's hold repair margin after the tree at 0.2 ns instead of the
SRAM uncertainty, and the balance aimed 0.025 ns early. E9 gave SIGNOFF PASS
(setup +0.148 ns, hold +0.055 ns) and recorded its figures. R8 gave SIGNOFF
PASS with every check, the engine inputs' antennas included (setup
+0.110 ns, hold +0.048 ns), and recorded its figures.

- The top's detailed route took three antenna rounds, as R7's did: 140
  violations after the first route (209 diodes), then 10 (19 diodes), then
  1 (1 diode), then none. The third route spent about 13 minutes on one
  thread clearing 39 Metal4 shorts.
- The ECO read the engine pins 0.125 ns apart on the flow's extraction and
  0.139 ns apart on sign-off's, with the north half 0.125 ns later, and put
  one trunk stage in front of the south half. The flat report then read
  them 0.042 ns apart.
- The own checks all passed but one: the hold repair at 0.2 ns put 2,439
  hold cells into the top, 10.36% of its cell area against 10%, where R7
  had 639 with 0.15 ns (``RSZ-0046`` found 2,458 endpoints short of the
  margin, against 510 at 0.15 ns in the R9 preview). The margin went back
  to 0.15 ns, and the SRAM clock pins got their own uncertainty.
- The top's sinks came out from 0.131 ns before to 0.123 ns after the
  engines' mean, the early end 1 ps short of the 0.02 ns aim. The balance
  aim moved from -0.025 to -0.02 ns.

The top was then run again from the clock tree stage with both changes (the
R9 preview). Its first attempt left one sink 0.149 ns after the target at
the placement estimate: a stage kept in round 4, whose sinks were then
within half the tolerance, was pushed late by a stage added upstream in
round 5. A last sweep now takes out, one at a time, the innermost stage
whose sinks end late, unless its earliest sink would then fall outside the
window; in the first try of the sweep, which took the widest stage, the
earliest sink fell 0.236 ns before the target. The preview then gave
SIGNOFF PASS (setup +0.096 ns, hold +0.013 ns), recorded its figures, and
passed every own check and every bad input of ``make checks-bad``. Commit
a4bf838 holds exactly what it ran.

Spare cells
-----------

The flow's log of the placement stage gives, for each level:

.. list-table::
   :header-rows: 1

   * - Figure
     - Engine (each)
     - Top
   * - Clusters
     - 43
     - 64
   * - Farthest register from a cluster
     - 97.6 um (3,702 registers)
     - 97.1 um (3,028 registers)
   * - Each of ``nand2_1``, ``nor2_1``, ``and2_1``, ``or2_1``, ``inv_1``,
       ``buf_1``, ``xor2_1``, ``mux2_1``, ``a21oi_1``, ``o21ai_1``,
       ``dlygate4sd1_1``
     - 43
     - 64
   * - ``sg13g2_tielo``
     - 129
     - 192
   * - Spare flops ``sg13g2_dfrbpq_1``
     - 43
     - 32
   * - Area
     - 7,802 um2
     - 10,045 um2
   * - Share of the final standard-cell area
     - 1.80% of 432,310 um2
     - 2.75% of 364,702 um2

At placement the shares are 2.08% and 3.80% (the flow's print), before
the tree and the repairs add cells. The top is above 2%: its registers lie
along the whole 3.2 mm spine and beside the engines' ports, so it needs 64
clusters for 100 um, and the listed kinds take at least 118 um2 a cluster.
A spare flop in every second top cluster keeps it from 3.2% to 2.75%.
Every spare survived the flow: the cell count finds 645 in each engine and
928 at the top in the final databases. The floorplan check counts 43 spare
flops outside the engine's chains, and the flat clock report times the spare
flops as sinks: the top's 32 lie from 0.082 ns before to 0.063 ns after the
engines' mean register arrival, and the engines' 172 inside their spread.

Antenna values
--------------

``flow/scripts/pin_antennas.py`` wrote 95 inputs and 81 outputs into the
engine's LEF: gate areas from 0 (``test_mode``, read only at the top) to
2.9016 um2 (``clk``), and driver diffusion from 0.7068 to 0.7086 um2. Three
inputs also reach an antenna diode inside the engine. One pin against the
engine's netlist (``layout/final.v`` of the engine's sign-off):
``disp_tag[3]`` drives only ``hold8896`` (``sg13g2_dlygate4sd3_1``), whose
``A`` has ``ANTENNAGATEAREA 0.1092`` in the cell LEF, and the LEF pin reads
``ANTENNAGATEAREA 0.1092 LAYER Metal3``. ``clk`` drives two
``sg13g2_buf_16`` inputs of 1.4508 um2 each, 2.9016 um2.

With these values the top's antenna repair judged the engine pins for the
first time. Its detailed route took four antenna rounds: 120 violations
after the first route (211 diodes), then 11 (17 diodes), then 1 and 1 (a
diode each), then none. R7's took three (158, 16 and 3 violations).
Sign-off's antenna check of the top passed with no note, where R7's noted
the engine inputs as not checked. The top's own LEF, written by ``make
handoff`` from R9, carries 146 inputs (gate areas up to 2.9016 um2) and 139
outputs (driver diffusion 0.2992 to 2.8272 um2).

Stages and wall time
--------------------

Times are from the files' times in the release build, beside release
1.0's from its record.

.. list-table::
   :header-rows: 1

   * - Stage
     - E8 and R7
     - E10 and R9
   * - engine, synthesis to GDS
     - 12.1 min (detailed route 7.0)
     - 13.5 min (detailed route 7.9)
   * - engine ECO
     - 3.8 min
     - 4.5 min (nothing to change)
   * - engine sign-off
     - 14.0 min
     - 14.0 min
   * - engine views, three corners, with antenna values
     - 0.5 min
     - 0.4 min
   * - top, synthesis to GDS
     - 30.6 min (clock tree stage 6.7, route 19.0)
     - 32.9 min (clock tree stage 6.6, route with four antenna rounds 21.5)
   * - sign-off's extraction of the routed top, for the ECO
     -
     - 1.9 min
   * - top ECO
     - 5.4 min
     - 12.3 min (one trunk stage, one SRAM output buffered)
   * - top sign-off
     - 19.9 min
     - 19.9 min (DRC most of it)
   * - own checks and hand-off
     - 26.2 min
     - 28.9 min (flat timing, clock and budget reports most of it)

Results
-------

Both levels have SIGNOFF PASS in the one run, the record check included
(``runs/excerpts/signoff_r9.txt``), and ``make checks-all`` passes
(``runs/excerpts/own_checks_r9.txt``). The engine and the top came out
identical to the previews E9 and R9 (the same DEF at every stage that was
compared), so the figures below are the release run's and the previews'
alike.

.. list-table::
   :header-rows: 1

   * - Figure
     - E8 ECO and R7 ECO (release 1.0)
     - E10 ECO and R9 ECO (release 1.1)
   * - Engine sign-off setup, hold (ns)
     - +0.088, +0.072
     - +0.148, +0.055
   * - Engine sign-off clock skew (ns)
     - 0.199
     - 0.189
   * - Top sign-off setup, hold (ns)
     - +0.110, +0.026
     - +0.096, +0.013 (aim +0.03, not met)
   * - Top antenna check
     - engine inputs not checked
     - every engine input checked
   * - Flat setup over both levels, slow corner (ns)
     - +0.088
     - +0.096
   * - Flat hold over both levels, fast corner (ns)
     - +0.034
     - +0.024
   * - Insertion delay, late (ns, limit 5.1)
     - 3.951
     - 3.985
   * - Skew over every sink (ns, limit 0.6)
     - 0.287
     - 0.231
   * - Engine pins from ``clk`` (ns, limit 2.7), apart (limit 0.1)
     - 2.488 to 2.576, 0.089
     - 2.586 to 2.626, 0.040
   * - Engine pin to latest sink (ns, limit 1.2)
     - 1.184 to 1.186
     - 1.167 to 1.172
   * - Spread inside each engine (ns, limit 0.25)
     - 0.199
     - 0.188
   * - Top sinks against the mean engine register arrival (ns, limit 0.15)
     - -0.085 to +0.142
     - -0.105 to +0.104
   * - Engine in place against its view, mean and latest (ns, limit 0.02)
     - at most 0.010
     - at most 0.011
   * - Partition budgets, both modes
     - all 72 figures met in each mode
     - all 72 figures met in each mode
   * - Hold delay cells, share of standard-cell area (limit 10%)
     - 1.15% (engine 0.79%, top 2.87%)
     - 1.17% (engine 0.77%, top 3.13%), spares aside
   * - Spare cells, share of standard-cell area
     - none
     - engine 1.80%, top 2.75%
   * - Static IR drop summed, ``VDD`` and ``VSS`` (limit 3%)
     - 0.067%, 0.087%
     - 0.102%, 0.115%
   * - Engine utilization at placement (52%)
     - 51.6%
     - 52.7% with spares, 51.6% without
   * - Placed cells without tap, fill, antenna and spares, all levels
     - 97,880
     - 97,953 (engine 21,007, top 13,925)
   * - Top cell area, power (sign-off)
     - 350,502 um2, 114.07 mW
     - 364,702 um2, 118.34 mW
   * - Engine cell area, power (sign-off)
     - 424,668 um2, 23.60 mW (the top's bench)
     - 432,310 um2, 24.41 mW (the engine's own bench)
   * - Mutants caught, all and control: top, engine
     - 96.7%, 85%; 100%, 80%
     - 96.7%, 85%; 96.7%, 90%

R9's ECO read the engine pins 0.124 ns apart on the flow's extraction
(``start.spef``) and 0.137 ns apart on sign-off's, which it decided by
(``runs/excerpts/signoff_r9.txt`` holds that extraction's run). One trunk
stage in front of the south half put them 0.054 ns apart on sign-off's
extraction, and the flat clock report, with both levels extracted, reads
them 0.040 ns apart.

The top's sinks move together with the engines' later pins: the clock
report's engine mean is 3.669 ns in R9 against 3.592 ns in R7, because the
top's ECO put one trunk stage in front of the south half, which the
extracted pins showed 0.126 ns earlier than the north half. The engine's
power now comes from its own bench's workload run, so the two power figures
are not comparable. The IR drop rose with it and with the top's spare and
hold cells, and stays far under its limits.

What was not run, and weaknesses
--------------------------------

- The top's sign-off hold is +0.013 ns, short of the +0.03 ns aimed for,
  at ``scan_in[17]`` into ``u_merger.slot_count[128]``'s scan input. The
  port's budget is counted from a register whose clock arrives at 1.570 ns
  at the fast corner, derated, and the capture flop's clock at 1.744 ns, and
  the path has only the scan input buffer: the repair after the tree, on
  the placement estimate, inserted no hold cell there. A delay cell on each
  of the top's four scan inputs, in the ECO, would take it past +0.03 ns;
  it is left for the next release, whose ECO is on these databases. The
  engine's sign-off hold is +0.055 ns, and the SRAM inputs that were worst
  in R7 now have +0.106 ns or more.
- The row that compares each engine in place with its views has a limit of
  0.02 ns, so it cannot be 0.02 ns inside it; it reads 0.011 ns at most.
  Every other clock row is at least 0.02 ns inside its limit.
- The top's spare share is 2.75%, above the 1 to 2% aimed for, for the
  reason given under Spare cells.
- The spare flops are outside the scan chains, so a change that uses one
  adds a register that scan does not reach.
- ``pin_antennas.py`` gives no partial metal area, so the top's check
  counts only the top's share of a net that crosses an engine's edge. The
  top keeps its antenna cell beside each engine input for that reason.
- Each antenna round reruns the router's first passes; the top's route
  takes four now, one more than in R7, and in the R8 preview one of them
  spent about 13 minutes on one thread.
- ``make checks-bad`` was run on this build after ``make signoff`` ended
  (``runs/excerpts/checks_bad_r9.txt``): each of its twelve targets failed
  its check as it must, the new worst-path and LEF antenna targets
  included.
- Estimates are unchanged: the IR figure assumes every TopMetal2 strap pin
  is fed, the SRAMs' fast views are at -55 C, and the extraction is the
  kit's nominal rules scaled by 1.12 and 0.88. No simulation with
  back-annotated delays was run.
