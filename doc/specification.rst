Specification
=============

The angle CFAR extractor takes range-Doppler detections from the upstream
detector, gathers each detection's 32 x 16 azimuth-elevation spectrum from the
spectrum memory, finds up to four angle peaks in it with a two-dimensional
cell-averaging CFAR, refines each peak by parabolic interpolation and returns
target records in detection order. The ports, registers and record formats
are in the interface description. This document defines what the engines
compute, how the work flows through the block, and the floorplan and clocking
that carry it.

Processing of one detection
---------------------------

Notation
~~~~~~~~

``X[e][a]`` is the magnitude of elevation bin *e* (0 to 15) and azimuth bin
*a* (0 to 31). Indices wrap: ``X[e][a]`` means ``X[e mod 16][a mod 32]``,
because the bins of an angle spectrum are periodic. *g* is ``guard``, *t* is
``train`` and ``K = g + t``. ``>>`` is a logical right shift of a non-negative
integer.

The rounding shift *s* depends on *K* only:

.. list-table::
   :header-rows: 1

   * - K
     - 1
     - 2
     - 3
     - 4
   * - s
     - 2
     - 3
     - 3
     - 4

``round_s(v) = (v + 2^(s-1)) >> s``.

Training sum
~~~~~~~~~~~~

1. Horizontal outer sums, stored in the two-port SRAM:
   ``H[e][a] = round_s( sum over d = -K..K of X[e][a+d] )``. The largest
   value, 9 x 65535 rounded at *s* = 4, is 36,863, so every sum fits 16 bits.
2. Outer rectangle: ``O[e][a] = sum over f = -K..K of H[e+f][a]``.
3. Guard rectangle, each guard row rounded as the stored sums are:
   ``G[e][a] = sum over f = -g..g of round_s( sum over d = -g..g of X[e+f][a+d] )``.
4. Training sum: ``T[e][a] = O[e][a] - G[e][a]``.

Rounding is monotonic, and every stored row sum covers its guard row, so *T* is
never negative. The RTL asserts this.

Threshold and test
~~~~~~~~~~~~~~~~~~

``thr[e][a] = (T[e][a] * scale) >> (12 - s)``. With *N* training cells,
``(2K+1)^2 - (2g+1)^2``, a scale of ``alpha * 4096 / N`` sets the threshold to
*alpha* times the mean training cell.

A bin is a candidate when both hold:

* ``X[e][a] > thr[e][a]``;
* ``X[e][a]`` is greater than each of its eight neighbours ``X[e+f][a+d]``
  with *f* and *d* in -1..1, not both 0.

The threshold can reach 27 bits, so the comparison is made at full width. Two
equal neighbouring bins form a plateau, and neither is a candidate.

Strongest four
~~~~~~~~~~~~~~

Each candidate gets the key ``{X[e][a], 31 - a, 15 - e}`` (25 bits). The four
candidates with the largest keys are kept, so on equal magnitude the smaller
azimuth wins, then the smaller elevation. Records are sent in falling key
order.

Interpolation
~~~~~~~~~~~~~

For a kept bin with centre ``C = X[e][a]``, the azimuth offset uses
``L = X[e][a-1]`` and ``R = X[e][a+1]``, and the elevation offset
``L = X[e-1][a]`` and ``R = X[e+1][a]``. With ``D = 2C - L - R``, which is
positive because C exceeds both neighbours:

``offset = sign(R - L) * floor( 32 * |R - L| / D )``

The quotient is at most 31, so the offset fits six signed bits, in units of
1/64 bin. It is the three-point parabolic vertex ``(R - L) / (2D)`` in bins,
truncated towards zero.

Record
~~~~~~

``margin = (X[e][a] - thr[e][a]) >> 5``. The other fields come straight from
the descriptor and the kept bin.

Data flow and throughput
------------------------

A descriptor enters the 256-entry queue (``desc_queue`` on ``u_desc_mem``).
The dispatch unit takes the oldest descriptor once an engine has a free fill
bank, the merger has a free reorder slot and the gather unit has a free entry
in its reservation table. It reserves all three, sends the engine
``disp_start`` with the slot number, the indices and the CFAR parameters that
the core holds at that moment, and hands the detection to the gather unit.
Only then does the gather unit issue the detection's 16 row requests, in
dispatch order. The words that come back are routed to the reserved engine in
arrival order, addresses 0 to 255.

A word takes exactly five ``clk`` edges from the port to the engine's spectrum
SRAM, with no stage that can stall:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Place
   * - 1
     - port register in ``gather``
     - south end of the spine
   * - 2
     - dispatch register in ``dispatch``
     - south end of the spine
   * - 3
     - repeater ``u_disp_rep0`` to ``u_disp_rep3``
     - spine, beside each engine
   * - 4
     - engine input register
     - west edge of the engine
   * - 5
     - SRAM write
     - ``u_spec0`` or ``u_spec1``

``gth_rd_credit`` is high in the cycle that ends with edge 5, so the memory
samples a word's credit four edges after the block's port register took the
word. With the memory's own register on each side, a credit comes back about
seven cycles after its word left, so 16 credits leave the memory never waiting
for one at one word a cycle, with room for nine more cycles of memory latency.

One detection is 256 words, so the gather port sets the rate at one detection
every 256 cycles. The four engines take detections in turn, so an engine has
1,024 cycles for each. Its period is the horizontal pass (256 cycles) plus the
vertical and test pass, since the refine pass of one detection overlaps the
horizontal pass of the next. At K = 4 the reference model's schedule
(``model/cfar_model.py --cycles``) gives 648 cycles when two bins are tested a
cycle and 904 at one, where every column-pair walk refills its shift register
before it tests. Both leave the engines ahead of the gather. ``TEST_BINS`` in
the engine package selects the number. It is 1, the smaller engine: the first
placements at 7.142 ns gave 20,744 cells at 2 and 20,206 at 1 (runs/ has
both). One bin a cycle saves little, because the local-maximum test runs
first and two neighbouring bins can never both pass it, so one threshold
multiplier serves both lanes at either value.

The first plan estimated the engine at 17,000 cells and the top at 12,000
of its own. That is about what synthesis gives (17,281 cells in the engine
and 9,204 in the top), but placement and routing add timing repair buffers
(about 3,000 an engine), tie cells for the registers without reset, the
clock tree and hold buffers. The planned size is therefore about 21,000
placed cells an engine and about 14,000 in the top, counted without tap,
fill and antenna cells, or about 98,000 placed cells over all levels. The
function is the same at either count. The routed figures of each run are
in ``runs/excerpts``.

Each engine returns its results through a two-entry skid buffer in the spine
(``u_res_rep0`` to ``u_res_rep3``) to the merger, which writes them into the
reorder SRAMs by slot and rank and sends the slots in order. Slot *s* of 128
lives in ``u_rob0`` for even *s* and ``u_rob1`` for odd *s*, at address
``{s[6:1], rank}``.

Clocks and resets
-----------------

``clk`` enters at the southwest corner. The top owns the tree from the port to
every sink, including the engines' clock pins. A trunk runs up the spine to
its midpoint, about 1.5 mm from the port, where a binary tree splits at equal
wire length to the four engines' clock pins (about 0.77 mm to each half and
0.38 mm on to each engine) and to the roots of the top's own register
clusters. The far engine is therefore about 2.6 mm of clock wire from the
port, and so are the near ones.

.. list-table:: Clock latency budget at the slow corner, without derates
   :header-rows: 1

   * - Segment
     - Budget
   * - ``clk`` port to each engine's clock pin
     - 2.7 ns, the four pins within 0.1 ns of each other
   * - engine clock pin to its registers and SRAMs
     - 1.2 ns to the latest, spread at most 0.25 ns
   * - ``clk`` port to every top register and SRAM clock pin
     - within 0.15 ns of the mean engine register arrival (about 3.6 ns)

The worst spread between any two sinks of the core domain is then
0.1 + 0.25 = 0.35 ns inside the engines, and the top's sinks lie within
0.15 ns of a mean that sits inside that spread, so the skew stays under
0.5 ns against the 0.6 ns limit. The largest insertion delay is about
2.7 + 1.2 = 3.9 ns against 5.1 ns. SRAM clock pins are balanced with the
registers and never hang on a separate macro tree.

Two steps keep the sinks inside these windows where the tree builder alone
does not. In the engine, a sink that arrives more than 0.1 ns before the
mean of the engine's sinks gets a buffer stage beside it, since the tree
builder can leave a register on a branch net above the leaves. At the top,
the balance step pads early sinks with buffer stages, judges each stage by
what stages below the taps are measured to add, stands each stage among
its sinks, and takes a stage out again where it would leave its sinks more
than half the window late.

The first plan put the engines' clock pins at 2.4 ns. The top's own
registers sit behind clock gates that are split by area, and their leaves
are reached at about 3.6 to 3.7 ns, so the engines' pins must arrive where
the engines' mean register arrival (about 1.06 ns after the pin) meets
them. The routed trunk's north half also comes out up to 0.12 ns later
than the placement estimate shows, and the top's ECO adds a trunk stage in
front of the earlier half to bring the pins together. That puts the pins at
2.5 to 2.65 ns in the built tree. Moving the row to 2.7 ns keeps every other
row and both limits, because the insertion delay and the skew follow from
the top's sinks and the engine's own spread, not from where the pins lie.

Release 1.3 built both trees for power. It was not released and its work
has stopped. Its development flow allowed 1.45 ns from the engine's clock
pin to its latest sink, set from the routed engine of run R13 preview.
Release 1.4 builds release 1.1's trees against the table above.

Every engine instance has the same clock-latency budget, because one
partition constraint set serves all four. The budget is 1.2 ns from the
engine's ``clk`` pin to its latest register or SRAM clock pin, at the slow
corner with extracted parasitics and without derates, with ``clk`` driven
by the top's ``sg13g2_buf_16``, which gives the engine's first clock buffers
a transition of about 0.06 ns. The 5% derates of timing analysis are
applied on top of it, as on every other delay. The partition's timing views
carry no driver on ``clk`` but a transition at the port (0.04 ns at the slow
corner, 0.029 ns at the typical and 0.023 ns at the fast), which brings the
first clock buffers to the transition that they see in place, so the views'
clock tree paths agree with the engine in place. The view step also records
the engine's mean register arrival, which is what the top's balance step
aims at.

``fclk`` serves only the AHB slave and the fabric side of the register
handshake. ``frst_n`` resets the slave and the fabric side of the register
snapshot. The fabric side of the status crossing is cleared by the core
reset and not by ``frst_n``, so its copy of the status stays current through
a fabric reset and a read is correct in the first ``fclk`` cycle after it.
``rst_n`` is synchronised by two registers
(``u_rst_sync``) and then passes one register per engine, so all engines
leave reset in the same cycle. In test mode the reset nets behind the
synchroniser and behind each engine's reset register come straight from the
reset ports, so that shifting never resets a register, and the tester holds
the ports inactive.

Every register is a scan register, and every clock gate's test enable is
``scan_en``. Chains never mix clock domains: chains 0 to 15 are the engines'
(four each), chains 16 to 18 hold the top's core registers and chain 19 its
fabric registers. No chain ends on a synchroniser's first stage.

Floorplan
---------

The top's logic forms a spine along the west edge, and the four engines are
stacked to its east, ``u_engine0`` at the south, with channels of at most
30 um between them. Data enters at the southwest and leaves at the
northwest.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - south end of the spine
     - ``u_desc_mem`` turned R90, queue, gather and dispatch, beside the
       ``desc_`` and ``gth_`` pins and the clock root
   * - middle of the spine
     - dispatch and result repeaters, the clock trunk and its branch points
   * - north end of the spine
     - merger with ``u_rob0`` (R90) and ``u_rob1`` (R270), their pins facing
       a shared channel of 100 um; AHB slave and handshake, below the
       ``tgt_`` and ``ahb_`` pins
   * - each engine
     - ``u_hsum`` along the north edge with pins facing south, ``u_spec0``
       and ``u_spec1`` side by side along the south edge with pins facing
       north, logic between them, every port on the west edge

The engine's size follows from 52% utilization, counted as standard-cell area
over the core less the macros and their halos. The engine's placed cells take
about 378,000 um2, so its rows must offer about 727,000 um2. Its three SRAMs
take 96,284 + 2 x 49,492 = 195,268 um2, about 235,000 um2 with their halos.
The architecture's 1.2 x 0.72 mm engine gave 64% at the first placement (run
E1), so the engine grows both ways, to 1290.24 x 778.68 um, which keeps the
whole block near 2:1.

The spine's width is set by the reorder SRAM pair, not by its logic, which
would fit a 267 um spine at 52%. The two turned SRAMs are 118.8 um wide each,
their shared channel is 100 um so that the merger's read and write buses have
room, and a strip of 80 um beside the engines carries engine 3's buses north,
so the spine is 417.6 um wide. ``flow/floorplan/top_floorplan.py`` prints this
derivation from the LEF sizes on every run.

The outline at RTL freeze follows: four engines of 778.68 um with three
channels of 29.82 um and the core margins make the die 3228.12 um tall, and
the spine, the engine and the margins make it 1738.08 um wide, so the die is
5.61 mm2 at a ratio of 1.86 to 1.

Spare cells
~~~~~~~~~~~

Both levels carry spare cells in their base layers, so that a logic fix
found after tape-out changes metal and via masks only. The flow places them
after global placement (``flow/scripts/place_spares.tcl``) as clusters, each
site chosen so that every register of the level has a cluster within about
100 um. The sites are chosen greedily on a 20 um grid over the rows, each
reaching the most registers still more than 95 um from a cluster. Every cluster holds one each of a two-input NAND, NOR, AND and OR, an
inverter, a buffer, an XOR, a 2:1 mux, an AOI21, an OAI21 and a hold delay
cell (``sg13g2_dlygate4sd1_1``). Their inputs are tied low through tie cells
of at most eight loads each, their outputs are left open, and they are held
against repair and removal.

Each engine cluster and every second top cluster also holds one spare flop
(``sg13g2_dfrbpq_1``). A change that needs state must find a flop whose
clock pin is already on the balanced tree, because a clock connection added
in metal would arrive outside the clock budget. The spare flop's clock pin is
therefore joined to the clock before the tree is built, so it is a sink of
the tree and is counted as one in the clock report. Its D and reset pins are
tied low, so it holds 0 and draws only clock power. It stays outside the scan
chains, so a change that uses one adds an unscanned register. The top's
registers lie along the whole 3.2 mm spine and beside the engines' ports, so
the top needs more clusters for fewer registers, and a flop in every second
cluster keeps its spare area near that of an engine.

A metal-only change reconnects spares with Via1 and the routing layers
above it: Metal2 to Metal5 in an engine, and Metal2 to TopMetal1 at the top.
The base layers, from the wells to Cont, stay exactly as taped out, with
every cell, fill cell included, where it was. Metal1 carries no new wire,
since the router starts at Metal2, but its mask changes too. Every Via1
brings a Metal1 pad, and a spare's output pin has no via until it is used,
so no spare can be wired without a new pad. Run R10 preview found 224 new
Via1 pads on the changed top, at the spares' pins and at the pins of the
nets that the router moved. A metal-only change therefore needs the Metal1
mask and the via and metal masks above it. The change is made as a scripted
ECO on the routed database: the new connections are routed incrementally,
and the spare's tie net is released first. No diode can be added, so a gate
that a rerouted net leaves on an island breaking the antenna rule moves to
a net of its own, driven by a spare buffer beside the old net's driver. A
port that the change drives anew takes a spare buffer, and the tie cell
that drove it before stays in place and ties the input of the nearest idle
spare, so that no cell is left without a connection (run R11 preview).

Power
-----

Each partition has Metal1 rails, Metal5 and TopMetal1 straps, and Metal5
straps over each SRAM that reach its Metal4 supply pins. TopMetal1 runs
vertically, so its straps are what reach the engine's Metal1 rails. The top
has Metal1 rails, vertical TopMetal1 straps in the spine that also cross the
turned SRAMs' Metal4 pins, and horizontal TopMetal2 straps that join each
engine's TopMetal1 pins. Where a TopMetal2 line is wider than 5 um and runs
beside another for over 50 um, the two are at least 5 um apart (the kit's
TM2.bR). The static IR-drop limit of 3% per rail is shared as 1.5% for the
engine and 1.5% for the top, since their drops add.

Signals route on Metal1 to Metal5 inside the engines and on Metal1 to
TopMetal1 at the top. TopMetal2 carries power only.
