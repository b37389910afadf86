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

The picture is the routed top of run R4 after its clock window ECO, the four
engines east of the spine (`klayout -zz -r scripts/layout_picture.py -rd
gds=... -rd png=...` draws it from the GDS).

**RTL freeze** is at commit 5551111: every level since is built from that
RTL, and a change to `rtl/` now needs a reason from a report, a review or a
failing test.

**Status: signed off.** Both levels have SIGNOFF PASS: the engine partition
on run E5 after its fanout ECO, the top on run R4 after its clock window
ECO. The project's own checks (`make checks-all`) pass on both levels
together. `signoff/pending` lists nothing.

## Targets and results

Each figure names the run and the commit of the flow scripts that built the
measured layout. The runs are in [runs/](runs/index.rst), and excerpts of
their reports in [runs/excerpts/](runs/excerpts). E5 ECO is the engine after
its fanout ECO, R4 ECO the top after its clock window ECO, both on the frozen
RTL. The flat figures come from the project's own scripts (`make
checks-all`), which read both netlists as sign-off exported them, with each
instance's extracted parasitics.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Top sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 31 checks | R4 ECO, 9a1fccd |
| Engine sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks | E5 ECO, 3ae57bd |
| Throughput, `bench_cycles_per_cell` | at most 260 | 256.2 | bench `workload` in both sign-off runs |
| Flat setup over both levels, `func` and `shift`, slow corner | 0 ns or more | +0.127 ns | R4 ECO, 9a1fccd |
| Flat hold over both levels, `func` and `shift`, fast corner | 0 ns or more | +0.032 ns | R4 ECO, 9a1fccd |
| Clock insertion delay, `clk` port to any core sink | at most 5.1 ns | 3.917 ns | R4 ECO, 9a1fccd |
| Clock skew over both levels and all four engines | at most 0.6 ns | 0.324 ns | R4 ECO, 9a1fccd |
| Engine clock pins, from `clk` | within 0.1 ns | 0.065 ns apart | R4 ECO, 9a1fccd |
| Engine clock pin to its latest sink, each instance | at most 1.2 ns | 1.146 to 1.147 ns | R4 ECO, 9a1fccd |
| Spread inside each engine | at most 0.25 ns | 0.238 ns | R4 ECO, 9a1fccd |
| Top sinks against the mean engine register arrival | within 0.15 ns | 0.140 ns | R4 ECO, 9a1fccd |
| Hold buffers, share of standard-cell area | under 10% | 1.12% (engine 0.77%, top 2.78%) | E5 ECO and R4 ECO |
| Static IR drop per rail, both levels summed | at most 3% | 0.073% (`VDD`), 0.086% (`VSS`) | E5 ECO and R4 ECO |
| Engine utilization at placement | 52% | 51.7% | E5, 2114e00 |
| Channels between engines | at most 30 um | 29.82 um | R4, 1e603c8 |
| TopMetal2 spacing of wide lines | 5 um over 50 um | met | R4, 1e603c8 |
| Placed cells over all levels | about 80,000 | 73,184 (`all_levels_cells`) | top sign-off, R4 ECO |
| Engine placed cells | about 17,000 | 21,043 | E5, 2114e00 |
| Top cells of its own | about 12,000 | 15,122 after routing, with 1,269 antenna cells and the clock and hold buffers | R4 ECO, 9a1fccd |
| Coverage, lines and branches | 90% each | 100%, 99.4% | top sign-off, R4 ECO |
| Mutants caught, all and control logic | | 96.7%, 85% | top sign-off, R4 ECO |

The outline is 1738.08 x 3228.12 um (5.61 mm2), derived in the
specification (Floorplan). Sign-off's own `utilisation_pct` (cells and
macros over the core) reads 63.9% for the engine; the 52% target counts
standard cells over the rows left by the macros and their halos, which the
floorplan check measures. The engine's own sign-off reads a clock latency
(`clock_latency_ns`) of 1.23 ns with its own constraints. The budget is
judged in place, on the routed top, where the clock report reads 1.146 ns from
each engine's pin to its latest sink without derates (1.203 ns with the 5%
late derate).

## What is needed

- The project's sign-off command, `signoff`, installed on the machine. Only
  its SIGNOFF PASS counts as signed off.
- OpenROAD-flow-scripts in `$FLOW_HOME` with the `ihp-sg13g2` platform, and
  the IHP SG13G2 kit in `$PDK_ROOT` (cells, SRAMs).
- Yosys with `read_slang`, Verilator 5, Icarus Verilog, OpenROAD, KLayout,
  Python 3, and Rumur for the protocol models (`apt-get install rumur`).

## Use

| Command | What it does |
|---|---|
| `make bench` | builds the testbench with Verilator and runs every bench run |
| `make check-model` | the reference model's self-check |
| `make model` | the Murphi models of the gather protocol and the merger (outside CI) |
| `make engine-place`, `make top-place` | one flow stage; each stage restarts from the database of the one before |
| `make early-engine`, `make early-top` | sign-off's early checks of constraints |
| `make engine-eco`, `make top-eco` | the scripted ECO on each level's routed database, written as the flow variant `eco` |
| `make engine-views` | the engine's LEF and one Liberty view a corner, each in a session of its own |
| `make checks-all`, `make checks-bad` | the project's own sign-off checks on both levels, and each on a bad input that it must fail |
| `make signoff` | every level from a clean checkout to GDS, then `signoff` and the project's own checks |
| `make handoff` | copies the hand-off views of both levels (GDS, netlist, SPEF, LEF, Liberty, SDC, clock report) to `build/handoff` |
| `bash .ci/run` | what CI runs |

The test command is `bash .ci/run`. It runs `signoff run --only
lock,design,bench,coverage,mutants` on the top and the bench on the engine,
the reference model's self-check, the engine's flow through placement with
its floorplan and scan check, and sign-off's early checks on both levels.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | testbench, generated vectors in `tests/cases/` with their generator |
| `model/` | bit-exact reference model, Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings, floorplan generators, power grids and hook scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `doc/` | specification, interface, integration notes, verification, design review |
| `runs/` | table of runs and a record of each |
