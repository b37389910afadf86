Integration notes
=================

``angle_cfar`` is a hard macro of 1738.08 x 3228.12 um in IHP SG13G2. It
takes range-Doppler detections, gathers each one's angle spectrum from your
spectrum memory and returns target records, with four copies of its engine
partition ``cfar_engine`` inside. Its ports, registers and protocols are in
the interface description. This guide tells you how to place it, feed it,
clock it, connect it and close timing around it.

Views
-----

``make handoff`` writes the hand-off of release 1.4 (``ID`` 0x4143_0101).
Release 1.4 has release 1.2's function with three mends of reset and status
behaviour (interface description, Releases). Both levels are laid out anew
from synthesis by release 1.1's flow, and the engine's RTL is release 1.1's.
The top's LEF is that of a new layout with release 1.1's outline, and every
signal pin is fixed where release 1.1 placed it, so only its antenna values
are new (run R14). Its
constraints are release 1.1's ``angle_cfar_func.sdc`` and
``angle_cfar_shift.sdc``, with no timing exception for the ``STRIDE``
write. As from release 1.2, ``ahb_readyout`` is not constant: connect it to
your AHB-Lite interconnect's HREADY multiplexer, as the protocol asks.

Release 1.2 changed only the top's metal and vias on spare cells of release
1.1's layout (run R12). Its hand-off was written by ``make
handoff-spare-eco`` at its commit, 7bab84c, into ``build/handoff_spare_eco``,
with release 1.1's engine views and the changed top's. Its flow now runs
only at commit f1563be, since ``rtl/`` carries its change and its patch no
longer applies. Release 1.3 was not released.

``make handoff`` writes the hand-off of both levels into ``build/handoff/``,
one folder for each level and one for the reports. The LEF abstract and the
Liberty views are written again from the signed-off databases every time, one
corner to a session, with no driving cell on the clock ports. The GDS,
netlists and parasitics are those that sign-off judged. ``manifest.txt``
lists every file with its size and source. The target stops without copying
anything if a view is missing, and names each one.

.. list-table::
   :header-rows: 1

   * - View
     - Top ``angle_cfar``
     - Partition ``cfar_engine``
   * - GDS
     - ``angle_cfar.gds``
     - ``cfar_engine.gds``
   * - LEF abstract
     - ``angle_cfar.lef``
     - ``cfar_engine.lef``
   * - Antenna areas of the pins
     - ``angle_cfar_antennas.txt``
     - ``cfar_engine_antennas.txt``
   * - Liberty, one file a corner
     - ``angle_cfar_{slow,typ,fast}.lib``
     - ``cfar_engine_{slow,typ,fast}.lib``
   * - Netlist
     - ``angle_cfar.v``
     - ``cfar_engine.v``
   * - Parasitics, one file a corner
     - ``angle_cfar_{slow,typ,fast}.spef``
     - ``cfar_engine_{slow,typ,fast}.spef``
   * - Constraints of each mode
     - ``angle_cfar_func.sdc``, ``angle_cfar_shift.sdc``
     - ``cfar_engine.sdc`` with ``cfar_engine_budgets.sdc``
   * - Constraints as sign-off resolved them
     - ``effective/angle_cfar_{func,shift}_CORNER.sdc``
     - ``effective/cfar_engine_{func,shift}_CORNER.sdc``
   * - Clock arrivals inside the partition
     -
     - ``cfar_engine_clock_{slow,typ,fast}.txt``

Both LEF abstracts give every signal input its ``ANTENNAGATEAREA``, the
gate area that the pin's net reaches inside the level, and every output its
driver's ``ANTENNADIFFAREA``. An input whose net inside reaches an antenna
diode carries the diode's area as ``ANTENNADIFFAREA`` too. The abstract
writer gives no antenna values, so ``flow/scripts/pin_antennas.py`` adds
them from the routed database, and ``*_antennas.txt`` lists them a pin a
line. The LEF gives no partial metal area, so your antenna check counts only
your own wire on a net that crosses the block's edge.

The reports folder holds the clock report, the per-instance budget report,
the cell count and the five worst paths of each check. The corners are the kit's ``slow_1p08V_125C`` for setup,
``typ_1p20V_25C``, and ``fast_1p32V_m40C`` for hold. The SRAMs are
characterised by the kit at -55 C for the fast corner, so their fast views
are used as they are. The slow and fast parasitics are sign-off's extraction
with the capacitance scaled by 1.12 and 0.88, since the kit's extraction
rules are nominal only.

The SDCs read ``at_mean_arrival`` from the sign-off tool's helper
(``/opt/signoff/sdc.tcl``), which points each port budget at the register
nearest the mean clock arrival. If you do not have that helper, use the
resolved constraints in ``effective/``, which name the reference register of
each port.

Pin map
-------

Every signal pin is on Metal2 (north and south edges) or Metal3 (west edge).
The east edge has no signal pin. Positions are the pin centres along the
edge, from the south-west corner. Release 1.4 keeps release 1.1's pins
(run R14).

.. list-table::
   :header-rows: 1

   * - Edge
     - Interface
     - Pins
     - Position (um)
   * - south
     - ``clk``, ``rst_n``
     - 2
     - 139.7, 168.5
   * - south
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - 42
     - 174 to 427
   * - west
     - ``desc_`` (descriptor input)
     - 34
     - 660 to 688
   * - west
     - ``gth_req_``, ``gth_rd_`` (spectrum memory)
     - 51
     - 1285 to 1328
   * - north
     - ``tgt_`` (target output)
     - 67
     - 134 to 197
   * - north
     - ``ahb_``, ``fclk``, ``frst_n`` (register slave)
     - 88
     - 203 to 428

The block's signals use Metal1 to TopMetal1. TopMetal2 carries only its
power straps, so you join your grid to them from above and route none of
your signals across the block.

Power
-----

``VDD`` and ``VSS`` are horizontal TopMetal2 straps, 10 um wide and 30 um
apart, alternating across the whole die, with pins at both the west and the
east edge. Join every strap to your grid. The block has no other supply
pins, and both levels are on the one 1.2 V supply.

The static IR drop was judged with the block fed over every strap pin, as
sign-off takes a block's supply pins. In run R7 the top read 0.033% on
``VDD`` and 0.052% on ``VSS``, and the engine of E8 0.034% and 0.035%, or
0.067% and 0.087% for both levels together against 3%. In run R14 the top
reads 0.051% on ``VDD`` and 0.035% on ``VSS``, and the engine 0.036% and
0.040%, or 0.087% and 0.074% together. If your grid feeds fewer straps,
repeat the analysis with the feed points that it gives.

Clocks
------

The block owns its clock tree from the ``clk`` port to every register and
SRAM clock pin in both levels. ``fclk`` clocks only the AHB slave and its
side of the register handshake, and is asynchronous to ``clk``.

.. list-table:: Clock insertion delay from the ``clk`` port in run R14, without derates (ns)
   :header-rows: 1

   * - Corner
     - Earliest sink
     - Mean engine register arrival
     - Latest sink
   * - slow_1p08V_125C
     - 3.456
     - 3.582
     - 3.719
   * - typ_1p20V_25C
     - 2.225
     - 2.315
     - 2.406
   * - fast_1p32V_m40C
     - 1.560
     - 1.627
     - 1.687

Balance your clock to the mean engine register arrival, which every port
budget counts from. The clock report in the hand-off gives the figures per
engine instance and SRAM group. The port arcs of the Liberty views carry the block's clock
latency, so you time the ports from them directly. The
``min_clock_tree_path`` and ``max_clock_tree_path`` attributes of ``clk`` in
the top's views are the earliest and latest register arrival without
derates, measured by the view writer, because the timing model writer took
them through the engines' clock pins and gave a minimum above the maximum.

Port budgets
------------

Each interface has a port budget, counted from the mean clock arrival at the
block's registers. The budget is what your logic and wire may take outside
the block, and the constraints apply it as the input or output delay of
every port of the interface. The block takes the rest of the period, less
the 0.21 ns of setup uncertainty. Both directions of an interface carry the
same budget.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget outside the block
     - Reason
   * - ``desc_``
     - 2.5 ns in and out
     - The upstream detector adjoins the west edge, so its output logic and
       short wire need only 2.5 ns, and the block takes the larger part of
       the period.
   * - ``gth_req_``, ``gth_rd_``
     - 3.9 ns in and out
     - The spectrum memory sits across the die, so its registers and long
       wire get more than half of the period.
   * - ``tgt_``
     - 3.2 ns in and out
     - The record consumer is near the north edge. It gets 3.2 ns for its
       wire and capture register, and the block takes the rest from its
       merger registers to the north pins.
   * - ``ahb_``
     - 5.7 ns of the 14.285 ns ``fclk`` period
     - The slave answers in the address phase's next cycle (from release
       1.2 a write to ``STRIDE`` waits one cycle more). Your interconnect's
       decode and multiplexer get 5.7 ns, and the block's address decode
       and read multiplexer take the rest.
   * - ``scan_``, ``test_mode``, ``frst_n``
     - 40% of the period of their clock
     - Scan ports go to a tester through your test logic, and ``frst_n`` is
       released by your reset logic on an ``fclk`` edge.

``rst_n`` is asynchronous and reaches only the block's reset synchroniser,
so it has no budget. Its paths are bounded by one core period.

Partition budgets
-----------------

The four engines share one set of budgets, which ``cfar_engine_budgets.sdc``
holds for both the partition's constraints and the top's flat check. Port
budgets count from the engine's mean register clock arrival. Every engine
input comes from a repeater register in the spine and every output goes to
one, so 2.5 ns covers the top's clock-to-output, up to about 1.5 mm of
buffered wire, and setup.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Budget
   * - dispatch
     - ``disp_`` inputs, ``disp_ready``
     - 2.5 ns in and out, 0.1 ns least input delay
   * - result
     - ``res_`` outputs, ``res_ready``
     - 4.0 ns out, 2.5 ns in, 0.1 ns least input delay
   * - reset
     - ``rst_n``, from the top's engine reset register
     - 2.5 ns, 0.1 ns least input delay, checked by recovery and removal;
       untimed in place in scan shift, where it comes from the ``rst_n``
       port, which the tester holds inactive
   * - test
     - ``scan_en``, ``test_mode``
     - 2.5 ns in the partition's constraints; untimed in place, since both
       are held by case analysis in each mode
   * - scan
     - ``scan_in``, ``scan_out``
     - 5.4 ns in and out (18.5 ns in scan shift), 0.1 ns least input delay
   * - clock latency
     - ``clk`` pin to the latest register or SRAM clock pin
     - 1.2 ns at the slow corner without derates, spread at most 0.25 ns,
       with ``clk`` driven by ``sg13g2_buf_16``

``make checks-budgets`` reports each instance's in-place figure against
these budgets in both modes, from the flat timing sessions. In run R7 all
72 figures of each mode are met. The top's hold repair reads only the
engine view's own hold checks, which ask for less than the least input
delay, so after it the top gives each engine input that arrives within
0.03 ns of the least input delay a delay cell beside the pin (211 of 368
inputs in R7). If you place the engines in your own top, hold their inputs
to the budget the same way.

Resets
------

``rst_n`` resets the core and ``frst_n`` the register slave. Both are
asserted asynchronously. ``rst_n`` must be low for at least 4 ``clk`` cycles
and 2 ``fclk`` cycles, and ``frst_n`` for at least 2 ``fclk`` cycles.
``frst_n`` must be released on an ``fclk`` edge, like the AHB reset that it
is, and is timed by recovery and removal against ``fclk``. The core leaves
reset three ``clk`` edges after ``rst_n`` rises. What each reset clears, and
what a reset of one domain alone does, is in the interface description
(Resets). Your spectrum memory must be reset by the same ``rst_n``.

Spectrum memory
---------------

Your spectrum memory must follow the gather protocol of the interface
description. It must drop its credits, accepted requests and unsent words in
reset, and must hold ``gth_req_ready`` low until it can count credits
again. The block grants its 16 starting credits only after it has sampled
``gth_req_ready`` high. The block's port register takes a word in the cycle
in which it arrives, so the memory needs no ready. With 16 credits the memory
can take up to nine cycles of its own latency before the block's rate of one
word a cycle falls.

Test
----

``scan_en`` and ``test_mode`` are 0 in the functional mode. In scan shift
both are 1, both clocks run at 25 MHz, and ``rst_n`` and ``frst_n`` must be
held inactive. In test mode the reset nets behind the synchroniser and
behind each engine's reset register come straight from the reset ports, so
shifting never resets a register. There are 20 chains: chains 0 to 15 run
through the engines (engine *e* carries chains 4\ *e* to 4\ *e* + 3),
chains 16 to 18 hold the top's core registers and chain 19 its fabric
registers. The chain lengths are in the scan report of ``make checks-scan``.

What was not run or is estimated
--------------------------------

* The IR figure assumes every TopMetal2 strap pin is fed.
* In run R14 every row of the clock budget is met, each at least 0.02 ns
  inside its limit but the engine's agreement with its views (0.009 ns
  against 0.02 ns). The top's latest sink is 0.023 ns inside its window,
  and the top's hold at sign-off is +0.052 ns, at ``scan_in[17]``.
* Each level carries spare cells for a metal-only change (specification,
  Spare cells). The top's spare flops and the engines' are clock tree sinks
  and are held at 0.
* The SRAMs' fast views are at -55 C, not -40 C, and their models are the
  kit's.
* Sign-off's crossing check searches the functional mode only. The scan
  shift simulation covers the reset bypass in shift mode.
* The clock tree paths of ``clk`` in the top's views leave out the SRAM
  clock pins, which the clock report covers.
* No simulation with back-annotated delays was run, and no silicon exists.
