T1 to T4: top, first placements
===============================

The top was placed at 1610 x 2984 um against an engine abstract made in
place of the real one, and with a merger of its own while the merger RTL was
not yet written, so these figures only steered the flow.

T1 used the engine's global-route adjustments (Metal2 0.65, Metal3 0.5) and
overflowed by 48,967 with setup at -1.06 ns. The spine is sparse, so T2 eased
them to 0.35 and 0.3, which took overflow to 29,055 and setup to -0.19 ns.
T3 found 522 tie cells for the SRAMs' constant pins a median 453 um from
their pins and grouped them, eight pins a tie cell at their middle, which
brought overflow to 1,464. T4 held ``test_mode`` at 0 in the flow's SDC.
Its overflow of 2,884 sits at the south end of the reorder SRAM pair and
includes the unbuffered clock net, which global routing takes as a signal
before the tree is built. The worst setup paths were ``scan_en`` to 2,700 scan
enables, unbuffered, and ``desc_valid`` to ``desc_ready``.
