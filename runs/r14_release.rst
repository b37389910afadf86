R14: clean release run of release 1.4
=====================================

R14 is one uninterrupted ``make signoff`` from a fresh clone of commit
65a5f1a with an empty build folder, at eight threads (``make signoff
ENGINE_THREADS=8 TOP_CORES=8 SIGNOFF_CORES=10``), followed by ``make
checks-bad`` in the same build. ``make signoff`` builds the engine (E11)
and the top (R14) from synthesis to GDS with each level's ECO, signs off
both, runs the own checks (``make checks-all``) and writes the hand-off
(``make handoff``). Every figure below comes from that run unless a line
names another one.

Release 1.4 is release 1.2's function with three mends of the top's RTL
(design review, DR-21 to DR-23): the core takes only a register snapshot
sampled after it left reset, the fabric side of the status crossing
follows the core reset alone, and ``busy`` holds until a detection's last
record has been sent. ``rtl/`` carries release 1.2's ``STRIDE`` refusal and
wait state from the RTL part of ``eco/stride_refusal.patch``, and the
top-level testbench is ``tb/`` with the patch's testbench part
(``make bench-source``).

Development run
---------------

R14 preview ran the same flow in the development build, from the
commits before the release commit. The engine (E11 preview) was built
while the RTL was being mended, as its RTL and scripts do not change. The
top was first synthesised from commit 2c11cf4, and sign-off's crossing
check on that synthesis (``--only crossings``, with the synthesised
database standing in for the final one) found the core reset resetting
both ``fclk`` synchronisers of the status side (4 crossings). The request
synchroniser lost its reset and the alive synchroniser, which releases the
core reset into ``fclk``, was listed as a reset crossing (commit b1aecd6).
The top was then built again from synthesis. Its sign-off passed 31 of 32
checks. The record failed on the new netlist alone:

.. code-block:: text

   fail excepted_endpoints: 6182, recorded as 6170 (within 0.02)
   fail synth_cells: 9404, recorded as 9204 (within 184)
   fail wire_length_um: 1.8153e+06, recorded as 1.7749e+06 (within 3.55e+04)

The record was renewed from the eight checks that give its figures
(``--only bench,size,placement,routing,power,slack,constrained,exceptions,record
--record``), and ``make checks-all`` passed on that build. The engine's
sign-off figures equal release 1.1's (E10) to the last digit recorded.

Stages and wall time
--------------------

Times are from the make log and the files' times in the release build
(UTC).

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - Engine from synthesis to its ECO's GDS
     - 12:41:12 to 13:02:51
   * - Engine sign-off and views
     - to 13:19:04
   * - Top from synthesis to its routed GDS
     - 13:19:50 to 13:51:11
   * - Top ECO (sign-off's extraction, late clock gates moved, reroute,
       fill)
     - to 14:01:33
   * - Top sign-off (DRC 1,429 s of it)
     - to 14:25:24
   * - ``make checks-all``
     - to 14:59:04
   * - ``make handoff`` (views of both levels again, 44 files)
     - to 15:00:17
   * - the whole ``make signoff``
     - 8,345 s
   * - ``make checks-bad``
     - 15:00:17 to 15:02:14

Results
-------

Both sign-off runs gave SIGNOFF PASS: the engine with 30 checks and the
top with 31, the record check included, against the figures that R14
preview recorded at the release commit. In the clone, which has no lock
folder beside it, the lock check had nothing to judge (N/A). ``make
signoff`` ended with ``signoff: PASS, both levels signed off, every own check
passed, hand-off written``, and ``make checks-bad`` failed each of its twelve
checks on its bad input (``runs/excerpts/checks_bad_r14.txt``). The excerpt is
``runs/excerpts/signoff_r14.txt``, and the own checks are in
``runs/excerpts/own_checks_r14.txt``.

R14 came out identical to R14 preview: the final DEFs of the engine
(``eco/6_final.def``, MD5 ``780b931395d1...``) and of the top (MD5
``090b3514b088...``) are byte for byte those of the development build, and
so is the top's DEF before its ECO (``base/6_final.def``, MD5
``1e057bfa3753...``). Every figure of R14 preview therefore holds for R14.
The engine's recorded figures equal E10's.

.. list-table::
   :header-rows: 1

   * - Figure of the top, with the engines
     - R12 (release 1.2)
     - R14 (release 1.4)
   * - Sign-off verdict
     - SIGNOFF PASS, 32 checks, frozen goals met
     - SIGNOFF PASS, 31 checks (lock N/A in the clone)
   * - Sign-off setup, worst of both modes and all corners
     - +0.099 ns
     - +0.164 ns (``u_merger.u_rob0`` read data)
   * - Sign-off setup, ``shift``, slow
     - +5.443 ns
     - +5.443 ns
   * - Sign-off hold, fast
     - +0.105 ns
     - +0.052 ns (``scan_in[17]``)
   * - Flat setup and hold, ``func``
     - +0.099 ns, +0.055 ns
     - +0.161 ns, +0.055 ns
   * - Clock insertion, skew, engine pins apart
     - 3.985, 0.231, 0.040 ns
     - 3.905, 0.263, 0.060 ns
   * - Top sinks against the engine register mean
     - -0.105 to +0.104 ns
     - -0.125 to +0.127 ns
   * - Engine in place against its views
     - 0.011 ns
     - 0.009 ns
   * - Partition budgets, 72 figures each mode
     - all met
     - all met
   * - Hold cells, share of standard-cell area
     - 1.17%
     - 1.11% (engine 0.77%, top 2.74%)
   * - Static IR drop, both levels, ``VDD`` and ``VSS``
     - 0.102%, 0.115% (R9)
     - 0.087%, 0.074%
   * - Top cells without tap, fill, antenna and spares
     - 13,925
     - 14,279
   * - Synthesised top cells
     - 9,245 (the patched RTL's synthesis)
     - 9,404
   * - Exceptions (endpoints they cover)
     - 17 (6,187)
     - 16 (6,182)
   * - Cell area, wire length, power
     - 364,702 um2, 1.795e6 um, 118.34 mW
     - 367,151 um2, 1.815e6 um, 119.86 mW

The zero check of ``STRIDE`` now stands in synthesised logic, and the
``fclk`` paths from ``ahb_wdata`` through it into ``ahb_rdata`` have
+3.210 ns of setup at the slow corner in a flat timing session on R14
preview's netlists (the project's flat timing set-up with one
``report_checks`` added, run by hand), against the 2.556 ns that release
1.2's spare-cell change missed it by before its wait state. The worst
``fclk`` endpoint has +1.689 ns. Release 1.4's constraints therefore carry
no false path, and the wait state stays as the interface description gives
it.

Every one of the top's 285 signal pins is where release 1.1 placed it: the
PINS section of the final DEF (``eco/6_final.def``) matches
``signoff/start/angle_cfar_1v1.def`` in name, layer, shape and position for
all 285, compared by a short script run by hand on R14 preview's and R14's
DEFs.

What failed, was skipped or is weak
-----------------------------------

* The development run's first synthesis of the top failed sign-off's
  crossing check, as described above. No release run was started from it.
* The register crossing bench fails its existing check "the core reset
  sweep missed an outcome of the status crossing" at seed 4 with the 40 ns
  ``fclk`` (0 of 2,016 trials landed while a status snapshot was crossing).
  The targets use seed 1, which passes. The bench's coverage of that
  outcome is thin at the slow ``fclk``.
* The busy status test is one directed case at one clock phase. It does
  not check ``busy`` while the rows are being gathered.
* The pin comparison and the flat ``STRIDE`` path query were run by hand
  and are not own checks with bad inputs.
* Release 1.2's and release 1.3's flows were not run. They run at commit
  f1563be.

Pictures and CI
---------------

``doc/images/angle_cfar_routed.png`` was drawn from R14's final GDS of the
top. The placement pictures (``make checks-pictures`` with the run names
R14 and E11) were drawn from R14 preview's final databases, whose DEFs
equal R14's. CI (``bash .ci/run``) passed on a fresh clone of 65a5f1a with
an empty HOME: 10 passed, 0 failed, in 743 s. Later commits change only
documents, run records, excerpts and pictures.
