E2: one or two bins tested a cycle
==================================

The architecture sets ``TEST_BINS`` after the first synthesis so that the
placed engine comes nearest 17,000 cells. Both values were placed with the
same flow settings and the RTL of the same commit, the package copied with
the value changed:

.. list-table::
   :header-rows: 1

   * - ``TEST_BINS``
     - Synthesised cells
     - Placed cells
     - WNS at placement (ns)
     - Period at K = 4 (cycles)
   * - 2
     - 18,463
     - 20,744
     - -0.14
     - 650
   * - 1
     - 18,035
     - 20,206
     - -0.09
     - 906

The cell counts come from ``3_place.odb`` (fill, tap and macros left out).
One bin a cycle saves only about 540 placed cells, because the local-maximum
test runs ahead of the threshold and one multiplier serves both lanes at
either value. Both leave the engine above the estimate, and 1 is nearer, so
``TEST_BINS`` is 1. The period of 906 cycles, measured in a unit simulation of
the engine, stays under the 1,024 cycles that each engine has.
