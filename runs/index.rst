Runs
====

One row per run that decided something. Figures are at the slow corner for
setup and the fast corner for hold, from the flow's own reports unless the
row says sign-off. Records of the runs are beside this file.

Runs E5 and R2 to R13 preview use the RTL of commit 5551111, release
1.2's and 1.3's with the locked patch applied to a copy. R14 preview and
R14 (release 1.4) use ``rtl/`` with that patch's change and the three
mends of DR-21 to DR-23, whose engine RTL is unchanged. ``signoff.csv``
holds the figures of the last recorded sign-off run of each level. Records: ``e1_engine_first_route``, ``e2_test_bins``,
``e3_engine_resized``, ``t1_top_first_place``, ``t5_top_route``,
``r2_top_resized_engine``, ``r3_top_antenna_stall``,
``r4_top_split_gates``, ``r5_release``, ``r7_release`` (which also
covers E7 and R6), ``r9_release`` (which also covers E9 and R8),
``r10_spare_eco_preview``, ``r11_spare_eco_preview`` and ``r12_release``
(release 1.2), ``clock_power_1v1``, ``clock_power_plan_1v3`` (which covers
the trials C0 to C11), ``clock_power_1v3`` and ``r13_preview`` (release 1.3,
not released), and ``r14_release`` (release 1.4, which also covers E11
preview and R14 preview); excerpts of reports are in ``excerpts/``.

.. list-table::
   :header-rows: 1
   :widths: 8 10 20 10 10 10 8 8 16

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area and cells
   * - E1
     - engine
     - final, 1200 x 720 um, ``TEST_BINS`` 2
     - -0.49 (sign-off at max RC: -0.93)
     - -2.54 (sign-off: -8.56)
     - +0.016 (sign-off: +0.003)
     - 0
     - 0 (router)
     - 447,678 um2 of cells, 76.2%; 22,911 cells
   * - E2
     - engine
     - detailed placement, ``TEST_BINS`` 1
     - -0.09
     - -0.16
     - not run
     - not run
     - not run
     - 20,206 cells (E1 at placement: 20,744)
   * - T1
     - top
     - detailed placement, own merger stand-in
     - -1.058
     - -84.0
     - -0.161
     - 48,967
     - not run
     - 241,241 um2; 10,192 cells
   * - T4
     - top
     - detailed placement, own merger stand-in
     - -0.506
     - -3.58
     - -0.103
     - 2,884
     - not run
     - 237,505 um2; 9,739 cells
   * - E3
     - engine
     - final and sign-off, 1290.24 x 778.68 um
     - +0.362 (sign-off)
     - 0
     - -0.008 (sign-off)
     - 0
     - 0
     - 419,544 um2; 20,810 cells; 51.5% at placement
   * - E4
     - engine
     - global route, stopped (GRT-0116)
     - -0.40 (estimate)
     - not run
     - not run
     - 0 full, congestion incremental
     - not run
     - 51.6% at placement
   * - E5
     - engine
     - final and sign-off
     - +0.125 (sign-off)
     - 0
     - +0.032 (sign-off)
     - 0
     - 0
     - 424,644 um2; 21,043 cells; 51.6% at placement
   * - P2
     - top
     - detailed placement, E1 engine views
     - +0.358
     - 0
     - -0.78 (ideal clocks)
     - 5
     - not run
     - 270,331 um2; 11,312 cells
   * - R1
     - top
     - final and GDS, E1 engine views
     - +0.472
     - 0
     - -0.007
     - 0
     - 0 (router)
     - 328,938 um2; 14,174 cells
   * - G3
     - top
     - global route with clock fixes, E1 engine views
     - +0.037
     - 0
     - -0.066
     - 0
     - not run
     - 332,211 um2; 14,183 cells
   * - E5 ECO
     - engine
     - ECO on the routed database, sign-off
     - +0.127 (sign-off)
     - 0
     - +0.032 (sign-off)
     - 0
     - 0
     - 424,760 um2; 21,051 cells (8 buffers added)
   * - R2
     - top
     - final and GDS, resized engine
     - +0.119
     - 0
     - +0.078
     - 0
     - 0 (router)
     - 345,643 um2; 14,986 cells
   * - R4
     - top
     - final and GDS, split clock gates
     - +0.257
     - 0
     - +0.062
     - 0
     - 0 (router)
     - 353,596 um2 of cells; 15,121 cells
   * - R4 ECO
     - top
     - clock window ECO on the routed database, sign-off
     - +0.257 (+0.205 in sign-off, +0.127 flat over both levels)
     - 0
     - +0.059 (+0.031 in sign-off, +0.032 flat over both levels)
     - 0
     - 0 (router)
     - 353,601 um2 of cells; 15,122 cells (one diode added)
   * - R5a
     - top
     - final and ECO in a scratch folder, balance aimed at the engines'
       mean, on views rewritten from E5 ECO
     - -0.248 (sign-off, ``ahb_addr[11]``)
     - not recorded
     - not recorded
     - 0
     - 0 (router)
     - not recorded
   * - R5b
     - top
     - as R5a with 0.8 ns more on the AHB inputs in the flow, ECO with
       balanced trunk halves
     - +0.015 (sign-off timing only)
     - 0
     - +0.037 (sign-off timing only)
     - 0
     - 0 (router)
     - not recorded
   * - E6 ECO
     - engine
     - clean rebuild, ECO (two SRAM inputs delayed), sign-off
     - +0.077 (sign-off)
     - 0
     - +0.070 (sign-off)
     - 0
     - 0
     - 424,659 um2; 21,022 cells
   * - R5 ECO
     - top
     - clean rebuild, ECO (nothing to move), sign-off
     - +0.094 (sign-off, +0.077 flat over both levels)
     - 0
     - +0.045 (sign-off and flat)
     - 0
     - 0
     - 350,965 um2; 14,996 cells
   * - E7 ECO
     - engine
     - clean rebuild of a6daaf0 with early sinks padded after the tree, ECO,
       sign-off
     - +0.088 (sign-off)
     - 0
     - +0.072 (sign-off)
     - 0
     - 0
     - 424,668 um2; 21,022 cells; clock skew 0.199 ns
   * - R6 ECO
     - top
     - clean rebuild of a6daaf0, ECO (one trunk stage), sign-off FAIL:
       cell and net names collided, the trunk stage's supply pins were open,
       one SRAM output at 65.02 fF against 64 fF, hold -0.0002 at
       ``u_desc_mem``
     - +0.110 (sign-off)
     - 0
     - -0.0002 (sign-off)
     - 0
     - 0
     - 3.5053e+05 um2 of cells, as the record check printed it
   * - E8 ECO
     - engine
     - clean rebuild of 5a421f5 (release 1.0), ECO, sign-off
     - +0.088 (sign-off, flat over both levels the same)
     - 0
     - +0.072 (sign-off)
     - 0
     - 0
     - 424,668 um2; 21,022 cells
   * - R7 ECO
     - top
     - clean rebuild of 5a421f5 (release 1.0), ECO (one SRAM output
       buffered), sign-off
     - +0.110 (sign-off)
     - 0
     - +0.026 (sign-off; +0.034 flat over both levels)
     - 0
     - 0
     - 350,502 um2; 15,110 cells
   * - E9 ECO
     - engine
     - preview of release 1.1 in the working build: spares, antenna values
       in the LEF, own testbench; ECO (nothing to do), sign-off with
       ``--record``
     - +0.148 (sign-off)
     - 0
     - +0.055 (sign-off)
     - 0
     - 0
     - 432,310 um2; 21,672 cells, 645 of them spares
   * - R8 ECO
     - top
     - preview of release 1.1, hold margin 0.2 ns after the tree; ECO (one
       trunk stage, two SRAM outputs buffered, one gate moved), sign-off
       with ``--record``; own checks FAIL: hold cells 10.36% of the top
     - +0.110 (sign-off)
     - 0
     - +0.048 (sign-off)
     - 0
     - 0
     - 392,854 um2; 2,439 hold cells
   * - R9 preview
     - top
     - R8 again from the clock tree stage, with the SRAM hold uncertainty
       and the late-stage sweep; ECO (one trunk stage, one SRAM output
       buffered), sign-off with ``--record``, own checks PASS
     - +0.096 (sign-off)
     - 0
     - +0.013 (sign-off)
     - 0
     - 0
     - 364,702 um2; 700 hold cells
   * - E10 ECO
     - engine
     - clean rebuild of a4bf838 (release 1.1), ECO, sign-off
     - +0.148 (sign-off, as E9)
     - 0
     - +0.055 (sign-off)
     - 0
     - 0
     - 432,310 um2; 21,672 cells, 645 of them spares
   * - R9 ECO
     - top
     - clean rebuild of a4bf838 (release 1.1), ECO, sign-off
     - +0.096 (sign-off and flat over both levels, as the R9 preview)
     - 0
     - +0.013 (sign-off; +0.024 flat over both levels)
     - 0
     - 0
     - 364,702 um2; 16,157 cells, 928 of them spares
   * - R10 preview
     - top
     - release 1.2's change on spare cells of R9's database (development
       build), with antenna buffers, sign-off of the changed top with
       ``--record``: SIGNOFF OPEN, setup at the slow corner open
     - -2.556 (sign-off)
     - -7.946 (sign-off)
     - +0.105 (sign-off)
     - 0
     - 0
     - 364,702 um2; 59 spares wired, 0 cells added, removed, moved or
       resized
   * - R11 preview
     - top
     - release 1.2's change with a wait state on ``STRIDE`` writes and
       one proved false path, on R9's database (development build, eight
       threads), sign-off of the changed top with ``--record``: SIGNOFF
       PASS
     - +0.099 (sign-off; ``fclk`` +0.322 flat)
     - 0
     - +0.105 (sign-off)
     - 0
     - 0
     - 364,702 um2; 62 spares wired, 0 cells added, removed, moved or
       resized
   * - R12
     - top
     - clean ``make release`` of 7bab84c (release 1.2): release 1.1
       rebuilt unchanged and signed off, the change on its spares, the
       changed top's sign-off, own checks and hand-off; the changed top
       equals R11 preview's
     - +0.099 (sign-off; ``fclk`` +0.322 flat)
     - 0
     - +0.105 (sign-off)
     - 0
     - 0
     - 364,702 um2; 62 spares wired, 0 cells added, removed, moved or
       resized
   * - C0 to C11
     - engine
     - clock tree stage trials on release 1.1's placed engine (scratch
       folders): tree buffer sizes and gate group sizes
     - not run
     - not run
     - not run
     - not run
     - not run
     - clock group 9.91 mW (C0) to 4.21 mW (C9) in the estimate; C1
       chosen, 5.01 mW
   * - R13 preview
     - engine
     - release 1.3's engine from synthesis with the power-sized tree
       (development build, eight threads), sign-off with ``--record``:
       SIGNOFF PASS, 19.48 mW
     - +0.169 (sign-off)
     - 0
     - +0.046 (sign-off)
     - 0
     - 0
     - 412,409 um2; clock 4.89 mW against 9.78 mW
   * - R13 preview
     - top
     - release 1.3's top from the patched RTL, first run: pins moved by the
       pin placer, frozen check failed on pins and on the core of a DEF
       start; sign-off figures recorded with ``--record --only``: 93.96 mW
     - +0.062 (sign-off)
     - 0
     - +0.044 (sign-off)
     - 0
     - 0
     - 339,848 um2; clock 8.45 mW against 13.09 mW
   * - R13 preview
     - top
     - second top run, with release 1.1's pins: full sign-off 31 of 32
       checks (record failed on the first run's figures), then recorded;
       own checks: top sinks 0.253 ns after the engine register mean
       against 0.15 ns, one engine output min budget -0.005 ns
     - +0.144 (sign-off and flat)
     - 0
     - +0.055 (sign-off), +0.046 (flat)
     - 0
     - 0
     - 340,733 um2; block 93.82 mW, top clock 8.33 mW
   * - R13 preview
     - top
     - third top run, ``sg13g2_buf_8`` levels only and leaf clusters within
       100 um: detailed routing stopped after 50 minutes at 97 violations;
       settings taken back
     - +0.03 (tree stage)
     - not run
     - not run
     - 0 (global route)
     - 97 (router, stopped)
     - not run
   * - E11 preview
     - engine
     - release 1.4's engine, the same RTL and scripts as release 1.1's
       (development build, eight threads): SIGNOFF PASS, 31 checks, every
       recorded figure equal to E10's
     - +0.148 (sign-off)
     - 0
     - +0.055 (sign-off)
     - 0
     - 0
     - 432,310 um2; 24.41 mW
   * - R14 preview
     - top
     - release 1.4's top from synthesis with release 1.1's pins fixed: the
       first synthesis failed sign-off's crossing check (core reset on two
       ``fclk`` synchronisers), mended; then sign-off 31 of 32 (record
       failed on the new netlist), recorded; ``make checks-all`` passed
     - +0.164 (sign-off), +0.161 (flat)
     - 0
     - +0.052 (sign-off), +0.055 (flat)
     - 0
     - 0
     - 367,151 um2; 119.86 mW
   * - E11
     - engine
     - clean ``make signoff`` of 65a5f1a (release 1.4): SIGNOFF PASS, 30
       checks (lock N/A in the clone); final DEF equal to E11 preview's
     - +0.148 (sign-off)
     - 0
     - +0.055 (sign-off)
     - 0
     - 0
     - 432,310 um2; 24.41 mW
   * - R14
     - top
     - clean ``make signoff`` of 65a5f1a (release 1.4): SIGNOFF PASS, 31
       checks (lock N/A in the clone), record met; own checks, hand-off and
       ``make checks-bad`` on the same build; final DEF equal to R14
       preview's
     - +0.164 (sign-off), +0.161 (flat)
     - 0
     - +0.052 (sign-off), +0.055 (flat)
     - 0
     - 0
     - 367,151 um2; 119.86 mW
