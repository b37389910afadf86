P1 to G3: top, placement to routed GDS
======================================

These runs used the whole RTL and the views of the first engine (E1,
1200 x 720 um).

Placement
---------

P1, with a 380 um spine, read setup -2.006 ns (TNS -881 ns) and an overflow of
4,248. ``repair_design`` had strung the 3,000-pin reset and scan-enable nets on
chains of ``buf_1``, and ``u_rob1`` sat against the spine's east edge beside
engine 3's ports, so engine 3's buses squeezed up a narrow channel. P2 ran
``repair_timing -setup`` at placement, opened a 100 um channel between the
reorder SRAMs and an 80 um strip beside the engines, for a 417.6 um spine and
an outline of 1647.8 x 2993.8 um. Setup went to +0.358 ns with an overflow of
5. ``place_macro`` had snapped the engines to the 0.42 um tracks, which made
the channels 30.12 um, so the pitch is now taken from the track grid and the
channels are 29.70 um.

Clock tree
----------

A trunk of about 45 placed ``buf_16`` runs from ``clk`` up the spine and
splits at equal length to the four engine clock pins. Delay stages sit at the
highest subtree that is a full stage early. A first version padded every leaf,
made 3,954 clock nets, and global routing did not converge, so it was stopped.
At C3 the setup was +0.09 ns and hold +0.08 ns with 204 hold buffers.

Routing and the first GDS
-------------------------

G2 placed 380 antenna cells at the engines' inputs and 628 at gates that the
engines drive before global routing (``Found 181 antenna violations`` before,
0 after), and routed with no overflow. R1 reached the final database with
setup +0.472 ns, hold -0.007 ns and no router marker, on 14,174 cells.

On R1's extracted parasitics the engine clock pins arrived at 2.278 to
2.344 ns at the slow corner, the top sinks at 4.009 to 4.496 ns, and the
largest insertion delay was 4.60 ns. The worst spread over every core sink was
0.593 ns, mostly from the first engine's own spread of 0.38 ns.

Sign-off on R1 was stopped in DRC to make room for the fixes. It had found the
reorder SRAMs' clock pins hung on ``fclk`` leaves (crossings and equivalence
failed, and the workload gave a wrong record), 472 supply pins of the clock
cells unconnected because ``global_connect`` skips dont-touch cells, a clock
slew of 183.7 ps at the typical corner, one clock leaf with an antenna ratio
of 327, and one SRAM input slew of 0.646 ns. C4 and G3 carry the fixes for
the first three and were checked through global routing (G3: setup +0.037 ns,
hold -0.066 ns, no overflow).
