R10 preview: release 1.2's change on spare cells
=================================================

R10 preview is the first run of release 1.2's change on release 1.1's routed
top. It ran in the development build, whose databases are those of the R9
preview and equal to release 1.1's (the same DEFs, ``runs/r9_release.rst``),
with eight threads: ``make spare-eco TOP_CPUS=0-7 TOP_CORES=8``, then
``signoff run signoff/angle_cfar_spare_eco.toml -j 8 --out
build/signoff_spare_eco --record``. It is not a release run. The changed top
is not signed off: sign-off gives SIGNOFF OPEN, with setup at the slow corner
open and listed in ``signoff/pending``. Every figure below comes from this
run unless a line names another. The run was made twice: its first pass,
without the antenna buffers and with Metal1 in the ``[frozen]`` layers,
failed the antenna and frozen checks too, and is described where it led to
a change.

What the change is
------------------

From release 1.2, a write to ``STRIDE`` whose merged value is 0 is ignored
and sets ``param_error``, and ``ID`` reads 0x4143_0101 (interface
description, Releases). Release 1.1's RTL, scripts and settings are
untouched. The RTL and testbench change is ``eco/stride_refusal.patch``,
which ``make spare-eco-source`` applies to a copy.

How it was made
---------------

``make spare-eco`` runs these steps, each a committed script:

#. ``spare-eco-synth`` synthesizes the patched copy with release 1.1's
   settings into the flow variant ``spare_eco`` (9,209 cells, 9 s).
#. ``flow/scripts/spare_eco_patch.py`` compares release 1.1's final netlist
   with that synthesis. It simulates both on the same register states and
   inputs, 61,440 vectors with the share of ones varied from 1/32 to 31/32,
   and asks Z3 for inputs that tell each register of ``u_ahb_regs`` apart
   where simulation did not. 7 registers differed in simulation, the solver
   found 27 more, and none after that: 34 registers changed
   (``ahb_rdata[16:0]``, ``param_error``, ``stride[15:0]``).
#. It then rectifies greedily. Each round takes the layout net whose
   replacement by a function of itself and one helper net corrects the most
   registers for the fewest new gates. The helper is a net of the layout or
   of the patched synthesis, whose gates come along back to nets that the
   layout has.

   .. list-table::
      :header-rows: 1

      * - Round
        - Net replaced
        - Helper
        - New gates
        - Registers corrected
      * - 1
        - ``_01545_``, the keep select of the stride's byte muxes
        - ``_01498_`` of the patched synthesis
        - 43
        - 31
      * - 2
        - ``_04002_``, in ``ahb_rdata[0]``'s read path (the ``ID`` bit)
        - ``_03906_`` of the layout
        - 0
        - 1
      * - 3
        - ``_03803_``, in ``param_error``'s next state
        - ``u_ahb_regs.param_error_next`` of the patched synthesis
        - 13
        - 2

#. The 56 gates and 3 functions are mapped by Yosys and ABC onto the spare
   kinds alone (51 gates). Each gate takes the free spare, of its kind or of
   a kind that does its function with inputs joined (an AOI21 for a NOR, an
   OAI21 for a NAND, a mux for an AND), whose longest new branch to an
   input's existing pins is shortest. The script then edits a
   copy of the netlist, simulates it against the patched synthesis at every
   register and output, and the solver proves the 86 registers of
   ``u_ahb_regs`` equal.
#. ``flow/angle_cfar/spare_eco_hold.tcl`` lists the endpoints under +0.03 ns
   of hold at the fast corner, with sign-off's extraction of release 1.1, in
   each mode. Both modes give one: ``u_merger.slot_count[128]/SCD`` from
   ``scan_in[17]``, at +0.0127 ns.
#. ``flow/angle_cfar/spare_eco.tcl`` wires the spares on release 1.1's
   final database, puts ``spare_c20_dlygate4sd1_1_10`` (20.7 um away) in
   front of that scan input, reroutes the nets that lost a pin and joins the
   new pins of the others. A gate that then breaks the antenna rule moves to
   a net of its own, driven by the free spare buffer nearest its old net's
   driver, and the nets involved are routed again (below). The script writes
   the variant's ``6_1_fill.odb``, and the flow's report and GDS steps finish
   it. From the edits to the GDS took 485 s, and the whole target 553 s.

The 51 spares of the logic, by cluster, with the distance from the
cluster to the nearest and the farthest of the 34 changed registers:

.. list-table::
   :header-rows: 1

   * - Cluster
     - Place (um)
     - Spares
     - Nearest register (um)
     - Farthest register (um)
   * - c36
     - 234, 3198
     - a21oi, and2, inv, nor2, o21ai, or2
     - 3.4
     - 692.5
   * - c10
     - 193, 2574
     - a21oi, nand2, nor2
     - 9.0
     - 642.3
   * - c63
     - 257, 3198
     - and2, inv, mux2, nand2, nor2, o21ai, or2
     - 9.2
     - 693.9
   * - c15
     - 191, 2839
     - nor2, o21ai
     - 14.3
     - 391.3
   * - c35
     - 177, 2635
     - inv, mux2, xor2
     - 42.2
     - 588.3
   * - c62
     - 179, 3016
     - a21oi, inv, mux2, or2
     - 46.6
     - 510.8
   * - c23
     - 176, 3001
     - a21oi, o21ai, or2
     - 62.0
     - 495.8
   * - c25
     - 365, 3118
     - a21oi, and2, mux2, nand2, nor2, o21ai, or2
     - 81.6
     - 633.9
   * - c22
     - 171, 2400
     - a21oi, nor2, or2
     - 110.2
     - 816.7
   * - c30
     - 373, 2502
     - mux2, nand2
     - 171.4
     - 719.2
   * - c24
     - 390, 2877
     - and2, mux2, o21ai, or2
     - 196.3
     - 415.5
   * - c41
     - 375, 2956
     - a21oi, and2, mux2, nand2, o21ai, or2
     - 208.7
     - 482.2
   * - c56
     - 165, 2158
     - nor2
     - 349.7
     - 1055.2

The hold cell ``spare_c20_dlygate4sd1_1_10`` serves the one scan flop, 20.7
um away. Seven spare buffers, each the free one nearest its net's driver,
took the gates that broke the antenna rule after the first detailed route:
two spare inputs (``spare_c41_o21ai_1_9/A2``, ``spare_c24_or2_1_3/A``), the
change's own ``spare_c24_and2_1_2/B``, ``u_cfg_sync.config_hold[3]`` and
``[7]`` at the far end of the stride nets, and two gates whose nets the
router had moved (``_09081_``, ``_09145_``). The buffers sit 19 to 179 um
from those drivers. 59 spares were used in all. ``doc/images/spare_eco_change.png`` (``make spare-eco-picture
SPARE_ECO_RUN="R10 preview"``) draws the changed area with the spares used
and the new wires by layer.

Nets and masks
--------------

139 nets were touched by the change and 21 more by the antenna buffers: 38
lost a pin and were rerouted, the others gained one or are new. The router
moved neighbours too, so the wiring of 677 nets in the final DEF differs from
release 1.1's (``scripts/spare_eco_layers.py``). Wire segments changed on
Metal2 (3,893), Metal3 (2,674), Metal4 (1,161), Metal5 (934) and TopMetal1
(47), and vias on Via1 (734), Via2 (2,473), Via3 (911), Via4 (651) and
TopVia1 (52). No Metal1 wire was added. The change needs the masks from Via1
to TopMetal1, and Metal1 too, for the Via1 pads (below).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - R9 (release 1.1)
     - R10 preview
   * - Verdict
     - SIGNOFF PASS, 32 checks
     - SIGNOFF OPEN: 30 passed, slack open
   * - Equivalence
     - to release 1.1's synthesis
     - to the patched RTL's synthesis, 6 of 6 items
   * - Setup, ``func``, slow
     - +0.096 ns
     - -2.556 ns, 6 of 6,817 endpoints, -7.946 ns in all
   * - Setup, ``shift``, slow
     - +5.443 ns
     - +5.443 ns
   * - Hold, ``func`` and ``shift``, fast
     - +0.013 ns
     - +0.105 ns
   * - Antenna
     - 0 nets
     - 0 nets
   * - Cells added, removed, moved, resized
     - no such goal
     - 0, 0, 0, 0
   * - Nets rerouted (sign-off)
     - 
     - 680
   * - Cell area
     - 364,702 um2
     - 364,702 um2
   * - Power
     - 118.34 mW
     - 118.34 mW

The excerpt is ``runs/excerpts/signoff_r10_preview.txt``.

The frozen check held the ports, pins, outline, clock tree and base layers
exactly. In the first pass it also held Metal1, and failed there alone,
with 224 changes, each a new Via1 pad (``_01545_ (Via1_YY new at 308.16
3198.72)``, for example). A spare's output has no via until it is used, so
no change on spares can leave Metal1 as it was. The specification's Spare
cells section said that it would. It now says that a metal-only change
needs the Metal1 mask for the Via1 pads, and names this run, and Metal1
left the ``[frozen]`` layers of the changed top's configuration.

In the first pass six nets broke the antenna rule on Metal4, worst
``fabric_stride[14]`` at a scan input of ``cfar_scale`` (446.93 against
200). The stride nets run about 800 um to ``cfg_sync``, and once rerouted
they reached some gates through a Metal4 island that joins its driver only
above. Three rounds of ``repair_antennas -jumper_only -ratio_margin 30``,
each followed by a new global and detailed route of those nets, left the
same six: the repair reported the violations and inserted no jumper. No
diode may be added, so the ECO now gives each such gate a spare buffer by
its net's driver (How it was made), and the check passes.

Setup fails at the slow corner on six ``fclk`` endpoints of ``ahb_rdata``,
worst ``ahb_wdata[15]`` to ``ahb_rdata[0]`` at -2.556 ns, through eight of
the change's spares (0.2 to 1.2 ns each with their wires). A read in the
data phase of a write returns the next register values, so the write data
reach the read data register in one cycle. With the input budget of 5.7 ns
of the 14.285 ns period, release 1.1 leaves that path little: an STA run on
release 1.1's top at the slow corner with sign-off's extraction gave +2.24
ns at ``ahb_rdata[0]``, +1.56 ns at ``ahb_rdata[5]`` and +6.25 ns at the
stride register. The refusal puts a zero check of the 16 merged bits into
that path, at least four levels of two-input gates and the select after
them, on spares that lie along 1,100 um of the spine, since each cluster
holds one gate of each kind. Spares side by side would still add about
1.5 ns, which ``ahb_rdata[5]`` does not have.

The hold mend met its aim at sign-off: +0.105 ns in both modes, from
+0.013 ns.

Own checks and hand-off
-----------------------

``make checks-spare-eco CHECKS_CPUS=0-7`` ran every own check on the
changed top with the unchanged engines. All passed but flat timing, whose
setup at the slow corner in ``func`` reads -2.556 ns at ``ahb_rdata[0]``, as
sign-off does (excerpt ``runs/excerpts/own_checks_r10_preview.txt``).

.. list-table::
   :header-rows: 1

   * - Own check
     - R9 (release 1.1)
     - R10 preview
   * - Flat setup, ``func``, slow
     - +0.096 ns
     - -2.556 ns
   * - Flat setup, ``shift``, slow
     - +5.443 ns
     - +5.443 ns
   * - Flat hold, both modes, fast
     - +0.024 ns (``scan_in[17]``)
     - +0.055 ns (inside an engine)
   * - Clock insertion delay
     - 3.985 ns
     - 3.988 ns
   * - Clock skew over both levels
     - 0.231 ns
     - 0.234 ns
   * - ``clk`` to the engine clock pins
     - 0.040 ns apart
     - 0.043 ns apart
   * - Top sinks against the engine register mean
     - -0.105 to +0.104 ns
     - -0.106 to +0.105 ns
   * - Partition budgets, both modes
     - 72 met in each
     - 72 met in each
   * - Hold cells, share of standard-cell area
     - 1.17%
     - 1.17%
   * - Scan shift, 20 chains
     - pass
     - pass

The clock tree is frozen, and sign-off found its cells, places and sinks
unchanged, but every clock arrival moved by 1 to 4 ps. The rerouted signal
wires beside the clock nets change their coupling in the extraction. Every
row of the clock report still passes. The hold share counts the delay cell
that the mend used among the spares, as the count of spares is by name.

``make handoff-spare-eco`` wrote the changed top's views (GDS, LEF, Liberty
and SPEF of each corner, netlist and SDC) into ``build/handoff_spare_eco``.
Its LEF and its antenna table equal release 1.1's: no port's net reaches a
different gate or diffusion area.

The checks took 1,623 s and the hand-off 58 s.

Each new script was seen to fail on a bad input. ``spare_eco_patch.py``
given release 1.1's own synthesis as the patched one stops with ``FAIL, no
register changed, so there is nothing to patch``, and
``spare_eco_layers.py`` given one DEF twice stops with ``FAIL, no net
differs, so the change did not reach the layout``. The picture script fails
on two equal DEFs and on an edits file that names an unwired spare.

Not run, or not met
-------------------

- No clean release run of release 1.2 was made, and release 1.2 is not
  declared.
- Open: setup on the AHB read path. Closing it needs the zero check out of
  the path from the write data to the read data register, or spares close
  enough and fast enough to fit 1.56 ns, which no placement of the one-drive
  spares has been shown to reach.
