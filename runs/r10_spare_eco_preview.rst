R10 preview: release 1.2's change on spare cells
=================================================

R10 preview is the first run of release 1.2's change on release 1.1's routed
top. It ran in the development build, whose databases are those of the R9
preview and equal to release 1.1's (the same DEFs, ``runs/r9_release.rst``),
with eight threads: ``make spare-eco TOP_CPUS=0-7 TOP_CORES=8``, then
``signoff run signoff/angle_cfar_spare_eco.toml -j 8 --out
build/signoff_spare_eco --record``. It is not a release run. The changed top
is not signed off: antenna and setup fail and are listed in
``signoff/pending``. Every figure below comes from this run unless a line
names another.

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
   kinds alone (50 gates). Each gate takes the free spare, of its kind or of
   a kind that does its function with inputs joined, whose longest new
   branch to an input's existing pins is shortest. The script then edits a
   copy of the netlist, simulates it against the patched synthesis at every
   register and output, and the solver proves the 86 registers of
   ``u_ahb_regs`` equal.
#. ``flow/angle_cfar/spare_eco_hold.tcl`` lists the endpoints under +0.03 ns
   of hold at the fast corner, with sign-off's extraction of release 1.1, in
   each mode. Both modes give one: ``u_merger.slot_count[128]/SCD`` from
   ``scan_in[17]``, at +0.0127 ns.
#. ``flow/angle_cfar/spare_eco.tcl`` wires the spares on release 1.1's
   final database, puts ``spare_c20_dlygate4sd1_1_10`` (20.7 um away) in
   front of that scan input, reroutes the nets that lost a pin, joins the
   new pins of the others, and writes the variant's ``6_1_fill.odb``. The
   flow's report and GDS steps finish it. From the edits to the GDS took
   590 s, and the whole target 655 s.

The spares used, by cluster, with the distance from the cluster to the
nearest and the farthest of the 34 changed registers:

.. list-table::
   :header-rows: 1

   * - Cluster
     - Place (um)
     - Spares
     - Nearest register (um)
     - Farthest register (um)
   * - c36
     - 234, 3198
     - a21oi, inv, nand2, nor2, o21ai, or2
     - 3.4
     - 692.5
   * - c15
     - 201, 2824
     - and2, inv, mux2, nor2, o21ai
     - 3.9
     - 401.7
   * - c10
     - 193, 2574
     - nand2, nor2, o21ai
     - 9.0
     - 642.3
   * - c63
     - 257, 3198
     - a21oi, and2, inv, nand2, nor2, o21ai, or2
     - 9.2
     - 693.9
   * - c62
     - 163, 3032
     - a21oi, nor2, o21ai, or2
     - 40.5
     - 526.9
   * - c35
     - 177, 2635
     - inv, mux2, o21ai, xor2
     - 42.2
     - 588.3
   * - c23
     - 166, 3013
     - a21oi, and2, or2
     - 54.5
     - 507.8
   * - c25
     - 365, 3119
     - a21oi, and2, mux2, nand2, nor2, o21ai, or2
     - 81.6
     - 633.9
   * - c22
     - 171, 2400
     - a21oi, nor2, or2
     - 110.2
     - 816.7
   * - c41
     - 361, 2979
     - a21oi, nor2
     - 184.9
     - 498.7
   * - c24
     - 390, 2877
     - a21oi, and2, o21ai
     - 196.3
     - 415.5
   * - c0
     - 229, 2264
     - nor2
     - 243.5
     - 945.4
   * - c56
     - 171, 2162
     - or2
     - 345.3
     - 1050.6
   * - c9
     - 167, 2121
     - or2
     - 387.1
     - 1092.4

The hold cell ``spare_c20_dlygate4sd1_1_10`` serves the one scan flop, 20.7
um away. ``doc/images/spare_eco_change.png`` (``make spare-eco-picture
SPARE_ECO_RUN="R10 preview"``) draws the changed area with the spares used
and the new wires by layer.

Nets and masks
--------------

139 nets were touched: 39 lost a pin and were rerouted, and 100 gained one
or are new. The router moved neighbours too, so the wiring of 621 nets in
the final DEF differs from release 1.1's (``scripts/spare_eco_layers.py``;
sign-off's ``nets_rerouted`` reads 622). Wire segments changed on Metal2
(3,575), Metal3 (2,375), Metal4 (1,225), Metal5 (710) and TopMetal1 (60),
and vias on Via1 (732), Via2 (2,169), Via3 (868), Via4 (690) and TopVia1
(52). No Metal1 wire was added. The change needs the masks from Via1 to
TopMetal1, and Metal1 too, for the Via1 pads (below).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - R9 (release 1.1)
     - R10 preview
   * - Verdict
     - SIGNOFF PASS, 32 checks
     - SIGNOFF FAIL: 28 passed; frozen, antenna and slack failed
   * - Equivalence
     - to release 1.1's synthesis
     - to the patched RTL's synthesis, 6 of 6 items
   * - Setup, ``func``, slow
     - +0.096 ns
     - -2.600 ns, 8 of 6,817 endpoints
   * - Setup, ``shift``, slow
     - +5.443 ns
     - +5.443 ns
   * - Hold, ``func`` and ``shift``, fast
     - +0.013 ns
     - +0.105 ns
   * - Cells added, removed, moved, resized
     - no such goal
     - 0, 0, 0, 0
   * - Cell area
     - 364,702 um2
     - 364,702 um2
   * - Power
     - 118.34 mW
     - 118.34 mW

The frozen check held the ports, pins, outline, clock tree and base layers
exactly. It failed on Metal1 alone, with 224 changes, each a new Via1 pad
(``_01545_ (Via1_YY new at 308.16 3198.72)``, for example). A spare's output
has no via until it is used, so no change on spares can leave Metal1 as it
was. The specification's Spare cells section said that it would. It now
says that a metal-only change needs the Metal1 mask for the Via1 pads, and
names this run, and Metal1 left the ``[frozen]`` layers of the changed top's
configuration. The frozen check alone then passed (``signoff run
signoff/angle_cfar_spare_eco.toml --only frozen,goals --out
build/signoff_spare_eco_frozen``: frozen 5 of 5 items).

The antenna check failed on six nets, all on Metal4: ``net689`` at a spare
input (239.43 against 200), ``fabric_stride[14]`` and ``fabric_stride[15]``
at scan inputs of ``cfar_scale`` (446.93 and 223.74), ``fabric_stride[6]``
at ``u_cfg_sync.config_hold[6]`` (209.70), ``net6074``, a neighbour that the
router moved (414.24), and ``spare_eco_net19`` at a spare input (341.49).
The stride nets run about 800 um to ``cfg_sync``, and once rerouted they
reach some gates through a Metal4 island that joins its driver only above.
Three more rounds, each rerouting those nets after ``repair_antennas
-jumper_only -ratio_margin 30``, left the same six, and the repair reported
the violations but inserted no jumper. No diode may be added.

Setup failed at the slow corner on eight ``fclk`` endpoints of
``ahb_rdata``, worst ``ahb_wdata[7]`` to ``ahb_rdata[0]`` at -2.600 ns. The
input budget is 5.7 ns of the 14.285 ns period, and the path runs through
six spare gates (1.0 to 0.5 ns each with their long wires) before the read
path. The spares of the change lie along 1,100 um of the spine, because each
cluster holds one gate of each kind and the mapping needs up to 14 of one
kind, and their assignment takes no account of timing.

The hold mend met its aim at sign-off: +0.105 ns in both modes, from
+0.013 ns.

Each new script was seen to fail on a bad input. ``spare_eco_patch.py``
given release 1.1's own synthesis as the patched one stops with ``FAIL, no
register changed, so there is nothing to patch``, and
``spare_eco_layers.py`` given one DEF twice stops with ``FAIL, no net
differs, so the change did not reach the layout``. The picture script fails
on two equal DEFs and on an edits file that names an unwired spare.

Not run, or not met
-------------------

- The own checks of the changed top (``make checks-spare-eco``), the
  hand-off of the changed top (``make handoff-spare-eco``) and the patched
  testbench on release 1.1's netlist within this build were not part of
  this run. The patched testbench's run on release 1.1's netlists is in the
  verification notes (Release 1.2 testbench).
- No clean release run of release 1.2 was made, and release 1.2 is not
  declared.
- Open for the next run: a spare assignment that keeps the change's gates
  near each other and times the AHB paths, and jumpers for the antenna nets
  (or a change that leaves the long stride nets unrouted).
