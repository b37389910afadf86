R12: clean release run of release 1.2
=====================================

R12 is one uninterrupted ``make release`` from a fresh clone of commit
7bab84c with an empty build folder, with eight threads (``make release
ENGINE_THREADS=8 TOP_CORES=8 SIGNOFF_CORES=8``) pinned to nine cores (6 to
14). ``make release`` first runs ``make signoff``, which rebuilds release
1.1 (E10 and R9, ``runs/r9_release.rst``) from ``rtl/`` and release 1.1's
scripts, signs off both levels, runs the own checks and writes release
1.1's hand-off. It then makes release 1.2's change on release 1.1's final
top (``make spare-eco``), proves the change's false path (``make
spare-eco-false-path``), signs off the changed top with the unchanged
engine (``make signoff-spare-eco``), runs the patched testbench on release
1.1's netlists (``make spare-eco-bench-1v1``), runs the own checks of the
changed top (``make checks-spare-eco``) and writes its hand-off (``make
handoff-spare-eco``). Every figure below comes from that run unless a line
names another one.

The change itself, how it is derived and mapped onto spares, its false path
and its proof are described in the record of its last preview,
``runs/r11_spare_eco_preview.rst``; R12 came out identical to it (below).

Stages and wall time
--------------------

Times are from the make log and the files' times in the release build.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - ``make signoff``: release 1.1 rebuilt, both levels signed off, own
       checks, hand-off
     - 7,253 s (20:04:49 to 22:05:42)
   * - ``make spare-eco``: patched synthesis, derivation, hold endpoints,
       ECO, report and GDS
     - 533 s, of which 449 s from the edits to the GDS
   * - ``make spare-eco-false-path``
     - 5 s
   * - ``make signoff-spare-eco``
     - 1,218 s (DRC most of it)
   * - ``make spare-eco-bench-1v1``
     - 40 s
   * - ``make checks-spare-eco``
     - 1,590 s
   * - ``make handoff-spare-eco``
     - 72 s
   * - the whole ``make release``
     - 10,711 s (20:04:49 to 23:03:20 UTC)

Results
-------

The three sign-off runs gave SIGNOFF PASS: the engine (31 checks) and
release 1.1's top (32 checks) as in release 1.1, and the changed top (32
checks, the record check included, against the figures of an earlier pass
of R11 preview that the commit holds). ``make signoff`` ended with
``signoff: PASS, both levels signed off, every own check passed, hand-off
written``, and ``make release`` with ``release: PASS, release 1.1 rebuilt and signed off, the changed top signed off, checked and handed off``. The excerpt is
``runs/excerpts/release_r12.txt``.

Release 1.1 rebuilt unchanged: the final DEFs of both levels (flow variant
``eco``) are byte for byte those of the development build, whose databases
are release 1.1's (``runs/r9_release.rst``). The changed top came out
identical to R11 preview's: the same edits file from the derivation, and
the same final DEF (MD5 ``47ebb1f6d9ea...`` in both builds), so every
figure of R11 preview's record holds for R12, and the sign-off figures
below are the release run's and the preview's alike.

.. list-table::
   :header-rows: 1

   * - Figure of the changed top, with the unchanged engines
     - R9 (release 1.1)
     - R12 (release 1.2)
   * - Sign-off verdict
     - SIGNOFF PASS, 32 checks
     - SIGNOFF PASS, 32 checks
   * - Equivalence
     - to release 1.1's synthesis
     - to the patched RTL's synthesis, 6 of 6 items
   * - Gate simulation of the patched testbench
     - 
     - 22 of 22 items, on the patched synthesis and the final netlist
   * - Sign-off setup, worst of both modes and all corners
     - +0.096 ns
     - +0.099 ns
   * - Sign-off setup, ``shift``, slow
     - +5.443 ns
     - +5.443 ns
   * - Sign-off hold, ``func`` and ``shift``, fast
     - +0.013 ns (aim +0.03 ns)
     - +0.105 ns (aim met)
   * - Flat setup, ``func``, slow
     - +0.096 ns
     - +0.099 ns (``fclk`` +0.322 ns)
   * - Flat setup, ``shift``, slow
     - +5.443 ns
     - +5.443 ns
   * - Flat hold, both modes, fast
     - +0.024 ns (``scan_in[17]``)
     - +0.055 ns (inside an engine)
   * - Clock insertion delay, skew, engine pins apart
     - 3.985, 0.231, 0.040 ns
     - 3.985, 0.231, 0.040 ns
   * - Top sinks against the engine register mean
     - -0.105 to +0.104 ns
     - -0.105 to +0.104 ns
   * - Hold cells, share of standard-cell area
     - 1.17%
     - 1.17%
   * - Frozen: ports, pins, outline, clock tree, base layers
     - 
     - 0 changes each
   * - Cells added, removed, moved, resized
     - 
     - 0, 0, 0, 0
   * - Spares wired
     - 
     - 62: 54 of logic and the port buffer, the hold delay cell, the idle
       spare that the released tie now ties, 5 antenna buffers
   * - Nets rerouted (sign-off), nets whose wiring differs (DEF)
     - 
     - 647, 646
   * - Masks changed
     - 
     - Metal1 (Via1 pads only) to TopMetal1, and Via1 to TopVia1
   * - Exceptions (endpoints they cover)
     - 16 (6,170)
     - 17 (6,187)
   * - Cell area, power
     - 364,702 um2, 118.34 mW
     - 364,702 um2, 118.34 mW

The false path's proof passed on the release build's netlist, and failed
on its bad input (the true path through ``_09186_/A``), as it must. The
patched testbench failed on release 1.1's netlists in the new checks alone
(10 of 22 items, 40 logs), as it must. ``make checks-spare-eco`` passed every own check (``checks-all: PASS``), and its clock report equals R11 preview's. ``make handoff-spare-eco`` wrote the changed top's views; its LEF and antenna table differ from release 1.1's only in the diffusion area on ``ahb_readyout``'s pin (0.7086 against 0.3927 um2).

Release 1.0's and release 1.1's records (``runs/r7_release.rst``,
``runs/r9_release.rst``) stay as they were.

Not run, or not met
-------------------

- The change rewires one cell that is not a spare: the tie cell
  ``_11788__365``, which drove ``ahb_readyout`` in release 1.1, leaves the
  port's net for the wait state and now ties an idle spare's input. The
  cell stays where it was, and sign-off counts no cell added, removed,
  moved or resized.
- Gates that a rerouted net left breaking the antenna rule get a spare
  buffer by their net's driver, not a jumper to a higher layer: the
  router's jumper repair inserted none (run R10 preview), and no diode may
  be added. Five such buffers are in the change.
- The wait state is a change of the interface: release 1.1 had none and
  held ``ahb_readyout`` at 1. The false path that closes timing holds on a
  bus that keeps HREADY low while the slave holds HREADYOUT low, as
  AHB-Lite requires. On a bus that ignored ``ahb_readyout``, a read taken
  in the data phase of a ``STRIDE`` write would meet an untimed path and
  could return a wrong value.
- The change's own ``fclk`` path, from the write data through six one-drive
  spares to the stride register, passes with +0.322 ns at the slow corner
  (flat check); a later change on these spares has little room there.

- CI ran on a later commit, d7cbad4, whose inputs to the build are those
  of 7bab84c but ``runs/signoff.csv`` (below): ``bash .ci/run`` in a fresh
  clone with an empty HOME, pinned to 14 cores, gave ``8 passed, 0
  failed`` in 851 s. It was not run on 7bab84c itself.
- ``runs/signoff.csv`` at 7bab84c held the figures of an earlier pass of
  R11 preview, with four threads and before the released tie cell was
  connected (setup +0.0957 ns); R12 gave +0.0990 ns, within the record
  check's 2% of the period. The file now holds the eight-thread pass's
  figures, which equal R12's.
