R11 preview: release 1.2's change with a wait state on STRIDE writes
=====================================================================

R11 preview is the second run of release 1.2's change on release 1.1's
routed top, after R10 preview (``runs/r10_spare_eco_preview.rst``) left
setup open on the AHB read path. It ran in the development build, whose
databases equal release 1.1's, with the release run's thread count:
``taskset -c 0-5 make spare-eco TOP_CORES=8``, then ``taskset -c 0-5
signoff run signoff/angle_cfar_spare_eco.toml -j 6 --out
build/signoff_spare_eco --record``, ``make spare-eco-false-path`` and
``make checks-spare-eco``. It is not a release run. Every figure below comes
from this run unless a line names another. Earlier passes of it with four
threads (``TOP_CORES`` left at 4) are described where they led to a
change.

What changed since R10 preview
------------------------------

R10 preview put the zero check of the merged stride into the one-cycle path
from the write data to the read data register, since a read whose address
phase meets the data phase of a write returns the next register values.
That path has 1.56 to 2.24 ns in release 1.1, and the check on one-drive
spares spread along the spine took 4.8 ns. Release 1.2 now holds the data
phase of every write to ``STRIDE`` for one wait state (interface
description, Releases): ``ahb_readyout`` is the inverse of the ``STRIDE``
write decode, which release 1.1 drove from a tie cell. No address phase is
taken while it is low, so no read meets the zero check, and a read of
``STRIDE`` or ``STATUS`` right after the write returns the register as the
write left it. The check now has the whole cycle to reach the stride
register and ``param_error``.

The read multiplexer still reads the stride's next value, whose logic now
holds the check, so the timer still sees a path from the write data
through the check to the read data register. The changed top's functional
constraints (``constraints/angle_cfar_spare_eco_func.sdc``, release 1.1's
file and one exception) declare setup on that path false, through the two
pins where the check enters release 1.1's logic: ``_05859_/B``, the low
byte's write select, and ``spare_c41_a21oi_1_8/A2``, the check's input to
``param_error``'s next value. The testbench asserts at every ``fclk`` edge
that ``ahb_readyout`` is 0 exactly in the data phase of a ``STRIDE`` write
and that no address phase is taken then, and ``make spare-eco-false-path``
proves the exception with Z3 on the changed layout's netlist:

.. list-table::
   :header-rows: 1

   * - Question to the solver
     - Registers ``ahb_rdata[31:0]``
   * - Can the write data, through the two pins, change a read data
       register's next state while a low ``ahb_readyout`` comes with a low
       ``ahb_ready``?
     - no for all 32: the path is false
   * - The same without the bus assumption
     - yes for 17 (``ahb_rdata[16:0]``): the pins do carry the write data
   * - The same through ``_09186_/A``, where CTRL's next enable enters the
       read multiplexer (a true path: a read in the data phase of a CTRL
       write), with the bus assumption
     - yes for ``ahb_rdata[0]``: the proof fails, as it must

The second copy of each register's next state reads the two pins' fan-in
with write data of its own, so the proof covers exactly the paths that
``-from ahb_wdata -through`` the pins name. The pins are those of this
run's mapping; a new mapping that moves them fails the proof and sign-off's
check of names that match nothing.

Three changes to ``flow/scripts/spare_eco_patch.py`` and one to the ECO
script came from this run's trials, each seen at work in the run:

- A changed output port (``--patch-output ahb_readyout``) takes the patched
  synthesis' cone; its old driver, the tie cell ``_11788__365``, leaves the
  port's net and stays in place, and a spare buffer drives the port, since
  sign-off wants a buffer at every switching port and no logic on a port's
  net (a trial without it failed sign-off's ``port_buffers`` item).
- The patch keeps the kit's fanout limit of 8: a trial put 10 loads on
  ``u_ahb_regs.data_lanes[1]`` and failed sign-off's fanout items, so the
  patch's loads on such a net now go through spare buffers. This run's
  mapping needed none.
- Spares are placed late gates first. A net that carries an input port's
  value through logic alone is late; a late gate's branches to its inputs,
  its readers and the outputs of the patch that it leads to count in full,
  an early gate's at a quarter. In a trial that placed gates from the
  inputs on, nearest the middle of their input drivers, the check wandered
  over six clusters down the spine and setup at the stride register missed
  by 1.30 ns at the slow corner; here the check's late gates sit in the
  clusters by the north edge (c63, c36, c25, c62, c23).

- A port's old driver would be left with no connection, and sign-off
  counted the tie cell so left as removed (``cells_removed: 1`` against
  the goal of 0, in a four-thread pass whose other checks all passed).
  ``flow/angle_cfar/spare_eco.tcl`` now makes it tie the A input of the
  nearest spare that the change left idle: ``_11788__365`` ties
  ``spare_c36_xor2_1_6/A``, 17.3 um away, whose output stays open.

The derivation also starts again, with the solver's inputs added to its
vectors, when the final solver check tells the edited layout apart
(``--attempts``, 8 at most). In this run the first derivation passed.

The patched RTL checks the merged stride byte by byte with four kept nets
(the written and the held byte of each half), so that the synthesis keeps
the check of the late write data apart from that of the early stride
register. This took the check from 42 to 29 gates of the patched synthesis.

How it was made
---------------

``make spare-eco`` ran the steps of R10 preview: synthesis of the patched
copy (9,252 cells), the derivation, the hold endpoints, and the ECO with
its antenna rounds. 34 registers changed (``ahb_rdata[16:0]``,
``param_error``, ``stride[15:0]``) and the output ``ahb_readyout``.

.. list-table::
   :header-rows: 1

   * - Round
     - Net replaced or output driven
     - Helper
     - New gates
     - Registers corrected
   * - 1
     - output ``ahb_readyout``
     - the patched synthesis' cone
     - 6
     - 
   * - 2
     - ``_01545_``, the select of the stride's byte muxes
     - the zero check of the patched synthesis
     - 29
     - 31
   * - 3
     - ``_04002_``, in ``ahb_rdata[0]``'s read path (the ``ID`` bit)
     - ``_03906_`` of the layout
     - 0
     - 1
   * - 4
     - ``_03803_``, in ``param_error``'s next state
     - 4 gates of the patched synthesis
     - 4
     - 2

The 39 gates and 3 functions were mapped onto 54 spares of the logic (17
NOR, 15 AND, 6 NAND, 7 inverters, 5 OR, 3 AOI21, an XOR; where a cluster's
NOR, AND or NAND was taken, an AOI21, a mux or an OAI21 stands in), and the
port buffer ``spare_c25_buf_1_5`` makes 55. The solver proved the 86
registers of ``u_ahb_regs`` and the port equal to the patched synthesis.
The hold endpoint is release 1.1's one, ``u_merger.slot_count[128]/SCD``
from ``scan_in[17]`` at +0.0127 ns, mended with
``spare_c20_dlygate4sd1_1_10`` 20.7 um away. After the detailed route four
gates broke the antenna rule, each now on a spare buffer by its net's
driver (19.9 to 146.0 um away), and the second round found none: three of
them are on nets that only the router moved (``_01457_``, ``net910``,
``net7109``), one is ``u_cfg_sync.config_hold[37]`` at the far end of
``fabric_enable``, and one is the change's own ``spare_c62_or2_1_3/A`` on
``data_word[9]``. With the idle spare that the released tie now ties, 62
spares were used in all. From the edits to the GDS took 516 s.

The 55 spares of the logic by cluster, with the distance from the cluster
to the nearest and the farthest of the 34 changed registers:

.. list-table::
   :header-rows: 1

   * - Cluster
     - Place (um)
     - Spares
     - Nearest register (um)
     - Farthest register (um)
   * - c63
     - 249, 3203
     - a21oi, and2, inv, mux2, nand2, nor2, o21ai, or2
     - 2.4
     - 708.5
   * - c36
     - 229, 3203
     - a21oi, and2, inv, mux2, nand2, nor2, o21ai, or2
     - 3.4
     - 707.5
   * - c15
     - 182, 2826
     - a21oi, mux2, nor2
     - 15.8
     - 413.8
   * - c62
     - 170, 3021
     - a21oi, and2, inv, mux2, nor2, o21ai, or2
     - 37.9
     - 526.9
   * - c35
     - 168, 2640
     - inv, xor2
     - 42.2
     - 588.3
   * - c23
     - 167, 3006
     - a21oi, and2, inv, mux2, nor2, or2
     - 54.5
     - 507.8
   * - c25
     - 370, 3118
     - a21oi, and2, buf, inv, mux2, nor2, or2
     - 77.5
     - 637.6
   * - c26
     - 372, 2672
     - a21oi, nor2
     - 161.5
     - 561.6
   * - c54
     - 378, 2712
     - a21oi, nor2
     - 173.2
     - 524.5
   * - c41
     - 369, 2962
     - a21oi, and2, inv, mux2, nand2, nor2
     - 184.9
     - 498.7
   * - c24
     - 388, 2877
     - a21oi, and2, mux2, nor2
     - 193.2
     - 416.9

Nets and masks
--------------

140 nets were touched by the change (the released tie's new net among
them), and the antenna round routed 15 nets again. 37 lost a pin and were rerouted,
the others gained one or are new. The router moved neighbours too, so the
wiring of 646 nets in the final DEF differs from release 1.1's
(``scripts/spare_eco_layers.py``; sign-off counts 647 rerouted). Wire
segments changed on Metal2 (3,844), Metal3 (2,611), Metal4 (1,301), Metal5
(800) and TopMetal1 (55), and vias on Via1 (746), Via2 (2,359), Via3 (968),
Via4 (734) and TopVia1 (67). No Metal1 wire was added; the change needs the
masks from Metal1 (for the Via1 pads, specification, Spare cells) to TopMetal1.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - R9 (release 1.1)
     - R10 preview
     - R11 preview
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF OPEN, slack open
     - SIGNOFF PASS, 31 checks
   * - Equivalence
     - to release 1.1's synthesis
     - to the patched RTL's synthesis
     - to the patched RTL's synthesis, 6 of 6 items
   * - Setup, worst of all modes and corners
     - +0.096 ns
     - -2.556 ns
     - +0.099 ns (``clk``, in the merger, as in release 1.1)
   * - Setup, ``fclk``, ``func``, slow
     - 
     - -2.556 ns at ``ahb_rdata[0]``
     - +0.322 ns at ``stride[4]`` from ``ahb_wdata[1]`` (flat check)
   * - Hold, both modes, fast
     - +0.013 ns
     - +0.105 ns
     - +0.105 ns
   * - Exceptions, endpoints they cover
     - 16, 6,170
     - 16, 6,170
     - 17, 6,187
   * - Antenna, DRC, LVS
     - pass
     - pass
     - pass
   * - Cells added, removed, moved, resized
     - no such goal
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Cell area, power
     - 364,702 um2, 118.34 mW
     - 364,702 um2, 118.34 mW
     - 364,702 um2, 118.34 mW

The run recorded its figures in ``runs/signoff.csv``; its excerpt is
``runs/excerpts/signoff_r11_preview.txt``. The frozen check held the ports,
pins, outline, clock tree and base layers exactly, and the electrical check
found the port buffer at ``ahb_readyout`` and no driver over the fanout of
8. The worst ``fclk`` path, from ``ahb_wdata[1]`` to ``stride[4]``, goes
through release 1.1's inverter ``_05763_`` (1.01 ns with 216 fF), six of
the change's spares in clusters c25, c62, c36 and c23 (3.6 ns), the low
byte's write select and release 1.1's two select buffers (1.5 ns), and
arrives at 14.456 ns (flat check, ``func``, slow).

Own checks and hand-off
-----------------------

``make checks-spare-eco CHECKS_CPUS=0-5`` ran every own check on the
changed top with the unchanged engines, with the changed top's functional
constraints, and all passed (1,521 s; excerpt
``runs/excerpts/own_checks_r11_preview.txt``).

.. list-table::
   :header-rows: 1

   * - Own check
     - R9 (release 1.1)
     - R10 preview
     - R11 preview
   * - Flat setup, ``func``, slow
     - +0.096 ns
     - -2.556 ns
     - +0.099 ns (``fclk``: +0.322 ns)
   * - Flat setup, ``shift``, slow
     - +5.443 ns
     - +5.443 ns
     - +5.443 ns
   * - Flat hold, both modes, fast
     - +0.024 ns (``scan_in[17]``)
     - +0.055 ns (inside an engine)
     - +0.055 ns (inside an engine)
   * - Clock insertion delay
     - 3.985 ns
     - 3.988 ns
     - 3.985 ns
   * - Clock skew over both levels
     - 0.231 ns
     - 0.234 ns
     - 0.231 ns
   * - ``clk`` to the engine clock pins
     - 0.040 ns apart
     - 0.043 ns apart
     - 0.040 ns apart
   * - Top sinks against the engine register mean
     - -0.105 ns at the earliest
     - -0.106 ns at the earliest
     - -0.105 ns at the earliest
   * - Partition budgets, both modes
     - 72 met in each
     - 72 met in each
     - 72 met in each
   * - Hold cells, share of standard-cell area
     - 1.17%
     - 1.17%
     - 1.17%
   * - IR drop, summed over both levels
     - 
     - 
     - 0.102% VDD, 0.115% VSS
   * - Scan shift, 20 chains, 17,836 flops
     - pass
     - pass
     - pass

The clock tree is frozen, and sign-off found its cells, places and sinks
unchanged. Of the 353 figures of the clock report, 29 moved by 1 ps from
release 1.1's build (``build/checks``), as rerouted signal wires beside
the clock nets change their coupling, and the rows above did not move.
Every row still passes.

``make handoff-spare-eco`` wrote the changed top's views (GDS, LEF, Liberty
and SPEF of each corner, netlist, and the SDC files, the changed top's own
among them) into ``build/handoff_spare_eco`` in 61 s. Its LEF differs from
release 1.1's in one figure: the diffusion area on ``ahb_readyout``'s pin,
0.7086 um2 from the spare buffer that now drives it against 0.3927 um2 from
the tie cell before (``ANTENNADIFFAREA`` on Metal2, and the same in the
antenna table). Every other line is equal.

The patched testbench on release 1.1's netlists (``make
spare-eco-bench-1v1``) failed there in the new checks alone, as it must
(the verification notes give the run), and the proof of the false path
passed on this run's netlist and failed on its bad input, as it must.

Not run, or not met
-------------------

- This is not the clean release run.
- The changed top's fastest ``fclk`` margin, +0.322 ns at the stride
  register, is the change's own path: six one-drive spares with their
  wires. It passes, but a later change on these spares has little room on
  that path.
