# Angle CFAR extractor

`angle_cfar` is the angle-domain CFAR and peak extractor of a 4D imaging radar
processor, in IHP SG13G2 at 140 MHz. For every range-Doppler detection it
gathers the 32 x 16 azimuth-elevation spectrum from the spectrum memory, runs
a two-dimensional cell-averaging CFAR with a local-maximum test, keeps the
four strongest peaks, refines them by parabolic interpolation and returns
64-bit target records in detection order. Four hardened engine partitions
(`cfar_engine`) do the processing, and the top's spine holds the descriptor
queue, gather, dispatch, merger and an AHB-Lite register slave. The block has
15 SRAMs and owns its clock tree across both levels.

<img src="doc/images/angle_cfar_routed.png" alt="routed top" width="240">

The picture is the routed top of run R14 after its ECO, the four engines east
of the spine (`klayout -zz -r scripts/layout_picture.py -rd gds=... -rd
png=...` draws it from the GDS). The placement pictures of the top
([doc/images/top_placement.png](doc/images/top_placement.png)) and of the
engine ([doc/images/engine_placement.png](doc/images/engine_placement.png))
show the units, macros, spare cells and the `clk` port (`make
doc-pictures`).

**Release 1.4, at commit 65a5f1a.** From a fresh clone of that commit
with an empty `build/`, one uninterrupted `make signoff` built both levels
from synthesis to GDS with their ECOs (runs E11 and R14), gave SIGNOFF PASS
at the engine (30 checks) and the top (31 checks, the outline goal and the
record check included), passed every own check (`make checks-all`) and
wrote the hand-off (`make handoff`), in 8,345 s at eight threads. The
clone has no lock folder beside it, so its lock check had nothing to judge
(N/A); `signoff lock` passes in the working checkout, as do the lock checks
of the development run, R14 preview, whose final DEFs equal R14's at both
levels. `make checks-bad` then failed each of its twelve checks on its bad
input, as it must. `signoff/pending` lists nothing. Later commits change no
input of the build: they add documents, run records, excerpts and pictures.
The run is recorded in [runs/r14_release.rst](runs/r14_release.rst).

Release 1.4 is release 1.2's function with three mends of reset and status
behaviour, on a new layout of the top:

- After a core reset the core takes only a register snapshot sampled after
  it left reset, so registers written while `rst_n` is held, `CTRL.enable`
  0 included, reach the first detections, and `desc_ready` stays low until
  they have crossed.
- The fabric side of the status crossing follows the core reset alone, so
  `STATUS`, `DETECTIONS` and `TARGETS` read the core's status through a
  fabric reset and from the first `fclk` cycle after `frst_n` rises.
- `STATUS.busy` stays 1 until a detection's last record has been sent.

`ID` still reads 0x4143_0101, as in release 1.2, so software cannot tell
the two apart by `ID` (interface description, Releases). `rtl/` now holds
release 1.2's `STRIDE` refusal and wait state, and the three mends. The
top is laid out again from synthesis by release 1.1's flow, with every
signal pin fixed where release 1.1 placed it, so the top's LEF keeps release
1.1's outline, pins and pin shapes. The engine's RTL is unchanged, and the
flow rebuilt it with every recorded sign-off figure equal to release
1.1's engine (E10). The top's functional constraints are
release 1.1's `constraints/angle_cfar_func.sdc` with no false path: the
synthesised zero check of `STRIDE` meets setup on its own. The top-level
testbench is `tb/` with the testbench part of `eco/stride_refusal.patch`
applied in a copy (`make bench-source`), since `tb/` stays release 1.1's.

| Figure of the top, with the engines | Release 1.2 (R12) | Release 1.4 (R14) |
|---|---|---|
| Top sign-off | **SIGNOFF PASS**, 32 checks, frozen goals met | **SIGNOFF PASS**, 31 checks, lock N/A in the clone |
| Sign-off setup, worst of both modes and all corners | +0.099 ns | +0.164 ns |
| Sign-off setup, `shift`, slow | +5.443 ns | +5.443 ns |
| Sign-off hold, `func` and `shift`, fast | +0.105 ns | +0.052 ns, at `scan_in[17]` |
| Flat setup, `func`, slow | +0.099 ns (`fclk` +0.322 ns) | +0.161 ns (`fclk` +1.689 ns) |
| Flat hold, both modes, fast | +0.055 ns | +0.055 ns |
| Clock insertion, skew, engine pins apart | 3.985, 0.231, 0.040 ns | 3.905, 0.263, 0.060 ns |
| Top sinks against the engine register mean | -0.105 to +0.104 ns | -0.125 to +0.127 ns |
| Hold cells, share of standard-cell area | 1.17% | 1.11% |
| Top cells without tap, fill, antenna and spares | the release 1.1 cells (13,925), 62 spares wired | 14,279, 928 spares unused |
| Exceptions (endpoints they cover) | 17 (6,187), one false path | 16 (6,182) |
| Pins of the top | release 1.1's | release 1.1's, fixed before placement |
| Cell area, power | 364,702 um2, 118.34 mW | 367,151 um2, 119.86 mW |

Earlier releases are built at their own commits: release 1.1 at a4bf838
(`make signoff`, runs E10 and R9, [runs/r9_release.rst](runs/r9_release.rst))
and release 1.2 at 7bab84c (`make release`, a metal-only change on release
1.1's routed top, run R12, [runs/r12_release.rst](runs/r12_release.rst)).
Release 1.2's flow (`make spare-eco`, `make release` and the targets beside
them) and release 1.3's (`make release13`) stay in the tree, outside the
build and CI, and run at commit f1563be: `rtl/` now carries release 1.2's
change, so the patch no longer applies to it. Release 1.3, clock trees
built for power in release 1.1's footprint, was not released. Its
development run is recorded in [runs/r13_preview.rst](runs/r13_preview.rst)
and its plan in [runs/clock_power_plan_1v3.rst](runs/clock_power_plan_1v3.rst).

## Targets and results

Every figure comes from the release run (E11 and R14, commit 65a5f1a)
unless the row says otherwise. The flat figures come from the project's own
scripts (`make checks-all`), which read both netlists as sign-off exported
them, with each instance's extracted parasitics. Earlier releases' figures
are in their records.

| Target | Limit | Measured in E11 and R14 |
|---|---|---|
| Top sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 31 checks, setup +0.164 ns, hold +0.052 ns |
| Engine sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 30 checks, setup +0.148 ns, hold +0.055 ns |
| Outline, both levels | goal `die_area_um2` | met: 1738.08 x 3228.12 um and 1290.24 x 778.68 um |
| Throughput, `bench_cycles_per_cell` | at most 260 | 256.2 |
| Flat setup over both levels, `func` and `shift`, slow corner | 0 ns or more | +0.161 ns |
| Flat hold over both levels, `func` and `shift`, fast corner | 0 ns or more | +0.055 ns |
| Clock insertion delay, `clk` port to any core sink | at most 5.1 ns | 3.905 ns |
| Clock skew over both levels and all four engines | at most 0.6 ns | 0.263 ns |
| `clk` to each engine clock pin | at most 2.7 ns | 2.491 to 2.550 ns |
| Engine clock pins, from `clk` | within 0.1 ns | 0.060 ns apart |
| Engine clock pin to its latest sink, each instance | at most 1.2 ns | 1.169 ns |
| Spread inside each engine | at most 0.25 ns | 0.189 ns |
| Top sinks against the mean engine register arrival | within 0.15 ns | 0.125 ns before to 0.127 ns after |
| Engine in place against its views, every corner | within 0.02 ns | 0.009 ns at most |
| Partition port budgets, each instance, both modes | the budgets file | all 72 figures met in each mode |
| Hold delay cells, share of standard-cell area, spares aside | under 10% | 1.11% (engine 0.77%, top 2.74%) |
| Spare cells, share of standard-cell area | about 1 to 2% | engine 1.8%, top 2.8% (7,802 and 10,045 um2) |
| Static IR drop per rail, both levels summed | at most 3% | 0.087% (`VDD`), 0.074% (`VSS`) |
| Engine utilization at placement | 52% | 52.7%, of which spares 1.1 points |
| Channels between engines | at most 30 um | 29.82 um |
| Placed cells over all levels, without tap, fill, antenna and spares | about 98,000 (specification) | 98,307 (engine 21,007, top 14,279) |
| Spare cells over all levels | | 3,508 (645 in each engine, 928 at the top) |
| Synthesized cells over all levels, `all_levels_cells` | | 73,352 |
| Coverage, lines and branches | 90% each | top 100%, 99.4%; engine 100%, 100% |
| Mutants caught, all and control logic | | top 96.7%, 85%; engine 96.7%, 90% |

The excerpts are in [runs/excerpts/](runs/excerpts): `signoff_r14.txt`,
`own_checks_r14.txt`, `clock_report_r14.rst`, `budget_report_func_r14.rst`,
`budget_report_shift_r14.rst`, `cell_count_r14.txt`, `hold_buffers_r14.txt`,
`worst_paths_r14.txt`, `checks_bad_r14.txt` and `handoff_manifest_r14.txt`.
The engine's own sign-off reads a clock latency (`clock_latency_ns`) of
1.23 ns: it is the mean register arrival with the 5% derate and the port
driver that sign-off allows on `clk` (`sg13g2_buf_4`), where the top drives
it with `sg13g2_buf_16`. The budget is stated and judged in place
(specification, Clocks and resets).

## What is closed, open and estimated

- Closed in E11 and R14: sign-off of both levels with the outline goal and
  the record, the antenna check of every engine input at the top, flat
  timing, every row of the clock latency budget, agreement of the engine's
  views with the engine in place at every corner, the partition budgets of
  every instance in both modes, hold delay cells, IR drop, floorplan,
  TopMetal2 spacing, four-state simulation, scan shift through all 20
  chains, the cell count, the worst paths and the hand-off views. `make
  checks-bad` ran on the same build, and each check failed its bad input.
  The register crossing bench, the busy status test and their broken
  copies run in CI.
- Margins: every row of the clock budget is at least 0.02 ns inside its
  limit but one. The top's latest sink is 0.023 ns inside its window, and
  the engine's agreement with its views (limit 0.02 ns) is 0.011 ns inside
  it, as that row is a consistency check with no room for a margin of its
  own. The top's sign-off hold is +0.052 ns at `scan_in[17]` into the first
  flop of chain 17, and the engine's +0.055 ns. The `fclk` paths through
  the zero check of `STRIDE` into `ahb_rdata` have +3.210 ns of setup in
  the flat timing at the slow corner (R14 preview).
- The spare share at the top is above 2%. Its registers lie along the whole
  3.2 mm spine and beside the engines' ports, so 64 clusters are needed to
  keep every register within 97.1 um of one, and the listed kinds take at
  least 118 um2 a cluster.
- Open: the clock trees are built almost wholly of `sg13g2_buf_16`, as in
  releases 1.1 and 1.2. Release 1.3's development run recovered half of
  the engine's tree power and 36% of the top's, but its top missed the
  clock window of its own sinks, and release 1.3 was not released.
- Estimated: the IR figure assumes every TopMetal2 strap pin is fed. The
  SRAMs are timed by the kit's views, whose fast corner is at -55 C, and
  nominal extraction rules scaled by 1.12 and 0.88 stand in for corner
  rules. Sign-off's crossing check does not search shift mode; the scan
  shift simulation covers the reset bypass there. No clock-path slew script
  exists, because the SDCs set no `set_max_transition -clock_path`. No
  simulation with back-annotated delays was run, and no silicon exists.

## What is needed

- The project's sign-off command, `signoff`, installed on the machine. Only
  its SIGNOFF PASS counts as signed off.
- OpenROAD-flow-scripts in `$FLOW_HOME` with the `ihp-sg13g2` platform, and
  the IHP SG13G2 kit in `$PDK_ROOT` (cells, SRAMs).
- Yosys with `read_slang`, Verilator 5, Icarus Verilog, OpenROAD, KLayout,
  Python 3, and Rumur for the protocol models (`apt-get install rumur`).
- `patch`, which applies the testbench part of `eco/stride_refusal.patch`
  to the copy of `tb/` (`make bench-source`).

## Use

| Command | What it does |
|---|---|
| `make bench-source` | the top-level testbench's sources: `tb/` with the testbench part of `eco/stride_refusal.patch`, in `build/bench_source/tb/` |
| `make bench` | builds both testbenches (the top's and the engine's) with Verilator and runs every run of each |
| `make check-model` | the reference model's self-check |
| `make model` | the Murphi models of the gather protocol and the merger (outside CI) |
| `make engine-place`, `make top-place` | one flow stage; each stage restarts from the database of the one before |
| `make early-engine`, `make early-top` | sign-off's early checks of constraints |
| `make engine-eco`, `make top-eco` | the scripted ECO on each level's routed database, written as the flow variant `eco` |
| `make engine-views`, `make top-views` | each level's LEF and one Liberty view a corner, each in a session of its own, from sign-off's parasitics |
| `make cfg-sync-reset`, `make cfg-sync-reset-bad` | resets of either clock domain across every cycle of a register crossing, registers written during a core reset, the status copy through a fabric reset, and the same bench on broken copies |
| `make busy-status`, `make busy-status-bad` | `STATUS.busy` while a detection's records wait for `tgt_ready`, on the top's RTL, and on a broken copy of the merger |
| `make checks-all`, `make checks-bad` | the project's own sign-off checks on both levels (flat timing, clock report, partition budgets, hold buffers, IR, floorplan, TopMetal2, four-state, scan, cell count, worst paths), and each on a bad input that it must fail, the LEF antenna step's too |
| `make signoff` | every level from a clean checkout to GDS, then `signoff` on each, the project's own checks and the hand-off; a failed sign-off is kept in `build/signoff_status` and fails the target at the end |
| `make doc-pictures` | the placement pictures of both levels from their routed databases, copied into `doc/images/` |
| `make handoff` | builds the hand-off of both levels in `build/handoff` (GDS, LEF, Liberty and SPEF a corner, netlist, SDC, partition budgets, reports, manifest); see the integration notes |
| `bash .ci/run` | what CI runs |

The test command is `bash .ci/run`. It runs `signoff run --only
lock,design,bench,coverage,mutants` on the top and on the engine, each with
its own testbench, the reference model's self-check, the register crossing
reset bench and the busy status test with their broken copies, the
engine's flow through placement with its floorplan and scan check, and
sign-off's early checks on both levels.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | testbench, generated vectors in `tests/cases/` with their generator |
| `model/` | bit-exact reference model, Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings, floorplan generators, power grids and hook scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits, pending items, and release 1.1's footprints (`start/`), whose pins the top keeps |
| `eco/` | release 1.2's patch of the RTL and testbench, whose testbench part the top's testbench takes, and its helpers |
| `doc/` | specification, interface, integration notes, verification, design review |
| `runs/` | table of runs and a record of each |
