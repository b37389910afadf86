Integration notes
=================

``angle_cfar`` is delivered as a hard macro for the SoC's floorplan. You get
its layout, abstract, timing views, netlist, parasitics and constraints, and
those of its engine partition ``cfar_engine``, from ``make handoff`` into
``build/handoff/``. The ports, registers and protocols are in the interface
description. This document covers what you need to place the block, connect
it and close timing around it.

Views
-----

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
   * - Liberty, one file a corner
     - ``angle_cfar_{slow,typ,fast}.lib``
     - ``cfar_engine_{slow,typ,fast}.lib``
   * - Netlist
     - ``angle_cfar.v``
     - ``cfar_engine.v``
   * - Parasitics
     - ``angle_cfar_{slow,fast}.spef``
     - ``cfar_engine_{slow,fast}.spef``
   * - Constraints
     - ``angle_cfar_func.sdc``, ``angle_cfar_shift.sdc``
     - ``cfar_engine.sdc``

The corners are the kit's ``slow_1p08V_125C`` for setup, ``typ_1p20V_25C``,
and ``fast_1p32V_m40C`` for hold. The SRAMs are characterised by the kit at
-55 C for the fast corner, so their fast views are used as they are. Each
Liberty view was written in a session with only its own corner loaded.

Placement and pins
------------------

The block is a rectangle of about 2:1 with the clock port ``clk`` and
``rst_n`` at its southwest corner, where the SoC's clock generator should sit.
The descriptor and gather interfaces are on the west edge, the target output,
the AHB-Lite slave, ``fclk`` and ``frst_n`` on the north edge, and the scan
ports on the south edge. Signals inside use Metal1 to TopMetal1. TopMetal2
carries only the block's power straps, so you can join your grid to them from
above and route no signal of yours on TopMetal2 across the block.

The static IR drop was judged with the block fed over every TopMetal2
strap pin, as sign-off takes a block's supply pins. The top's sign-off of
run R4 ECO read 0.039% on ``VDD`` and 0.043% on ``VSS``, and the engine's
sign-off of E5 ECO read 0.034% and 0.044%, against 3% for both levels
together. Join every strap, or repeat
the analysis with the feed points that your grid gives.

Clocks and budgets
------------------

The block owns its clock tree from the ``clk`` port to every register and SRAM
clock pin, in both levels. The insertion delay from the port is at most
5.1 ns and the skew at most 0.6 ns, so balance your side to the block's
latency from its Liberty view. ``fclk`` is asynchronous to ``clk``.

Each interface has a port budget, counted from the mean clock arrival at the
block's registers. Your logic gets the rest of the period.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget inside the block
     - Reason
   * - ``desc_``
     - 2.5 ns in and out
     - the upstream detector adjoins
   * - ``gth_req_``, ``gth_rd_``
     - 3.9 ns in and out
     - the spectrum memory sits across the die
   * - ``tgt_``
     - 3.2 ns in and out
     - 
   * - ``ahb_``
     - 5.7 ns of the 14.285 ns ``fclk`` period
     - 
   * - others
     - 40% of the period
     - 

``rst_n`` is asynchronous and synchronised inside. ``frst_n`` must be released
on an ``fclk`` edge, like the AHB reset it is, and is timed by recovery and
removal against ``fclk``.

Spectrum memory
---------------

The spectrum memory must follow the gather protocol of the interface
description. It must be reset by the same ``rst_n``, must drop its credits,
accepted requests and unsent words in reset, and must hold ``gth_req_ready``
low until it can count credits again. The block's port register takes a word
in the cycle it arrives, so the memory needs no ready. With 16 credits the
memory can take up to nine cycles of its own latency before the block's rate
of one word a cycle falls.

Test
----

``scan_en`` and ``test_mode`` are 0 in the functional mode. In scan shift both
are 1, both clocks run at 25 MHz, and ``rst_n`` and ``frst_n`` must be held
inactive. There are 20 chains. Chains 0 to 15 run through the engines, chains
16 to 18 hold the top's core registers and chain 19 its fabric registers.
