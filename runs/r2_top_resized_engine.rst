R2: top on the resized engine
=============================

R2 rebuilt the top from synthesis on the views of the resized engine (E5,
1290.24 x 778.68 um) with the fixes of C4 and C5: the reorder SRAMs' clock
pins on ``clk`` leaves, the clock cells joined to the supply, the scan-enable
tree of 584 buffers in place of the 470 ``buf_1`` that ``repair_design`` had
strung in series, a ``buf_2`` at each switching input of the three top SRAMs,
and hold repair after the tree at a margin of 0.15 ns. It ran with six threads
on commit 2114e00 and the working tree of that hour.

The floorplan generator printed::

    spine: 247.2 um for 52% over 3204.7 um less 283888 um2 of macro keep-outs; reorder pair 237.6 um + 100.0 um channel + 80.0 um strip = 417.6 um
    engine 1290.24 x 778.68 um, column of four with 30 um channels 3204.72 um tall
    die 1738.08 x 3228.12 um, core 1717.92 x 3205.44 um
    spine 417.60 um wide, engine channel 29.82 um

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Notes
   * - placement
     - +0.16
     - not judged
     - 341 buffers in 225 nets
   * - clock tree
     - +0.10
     - +0.15
     - 933 hold buffers; engine pins at 2.580 to 2.593 ns
   * - global route
     - not reported
     - not reported
     - no overflow, 37 diodes, 282 jumpers
   * - final, extracted
     - +0.119
     - +0.078
     - 14,986 cells, 345,643 um2, no router marker

The engine GDS of the flow's merge was the one before the engine's ECO, so the
merge was run again (``do-gds``) with the ECO's GDS, whose abstract is the same
byte for byte.

The tree builder's balance step read::

    clock_balance: engine pins 2.586 2.580 2.589 2.593 ns, spread 0.013 ns, engine tree 1.053 to 1.283 ns, target 3.755 ns
    clock_balance: 2822 top sinks from 3.582 to 4.551 ns, target 3.755 +- 0.15 ns

So the engine pins land within 0.013 ns of each other, but the top's latest
sinks arrive up to 0.8 ns after the mean engine register arrival, against the
0.15 ns window. The top's tree was built for the first engine, whose own tree
took 2.07 ns and set a target near 4.4 ns, where the top's latest sinks still
arrive. The resized engine's tree takes about 1.23 ns, which moves the target
to 3.755 ns. The balance step can only delay early sinks, so the next run must
make the top's cluster trees shallower or put the engine pins later by the
difference.
