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
