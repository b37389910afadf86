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

The picture is the routed top of run R2, the four engines east of the spine
(`klayout -zz -r scripts/layout_picture.py -rd gds=... -rd png=...` draws it
from the GDS).

**RTL freeze** is at commit 5551111: every level since is built from that
RTL, and a change to `rtl/` now needs a reason from a report, a review or a
failing test.

**Status: not signed off.** The engine partition has SIGNOFF PASS. The top
reaches GDS on the resized engine (run R2), but its sign-off run is not
complete, and the clock skew across both levels misses its limit. What is
open is in `signoff/pending` and in the table below.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, `bench_cycles_per_cell` | at most 260 | 256.2 | bench `workload`, sign-off of E5 |
| Engine placed cells | about 17,000 | 21,043 | engine E5 |
| Engine utilization at placement | 52% | 51.6% | engine E5 |
| Engine sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks | engine sign-off of E5 ECO |
| Engine setup at 7.142 ns, slow corner, max RC | 0 ns or more | +0.127 ns | engine sign-off E5 ECO |
| Engine hold, fast corner, min RC | 0 ns or more | +0.032 ns | engine sign-off E5 |
| Spread inside an engine | at most 0.25 ns | 0.237 ns | engine sign-off E5 |
| Latency inside an engine | 1.2 ns budget | **1.314 ns, missed** | engine sign-off E5 |
| Engine DRC, LVS, antennas | clean | clean | engine sign-off E5 |
| Engine static IR drop | at most 1.5% | 0.044% | engine sign-off E5 |
| Engine coverage, lines and branches | 90% | 100%, 99.6% | engine sign-off E5 |
| Flat setup / hold over both levels, every mode, slow and fast | 0 ns or more | +0.066 / +0.032 ns | own flat timing on E5 ECO and R2 |
| Clock insertion delay, port to any sink | at most 5.1 ns | 4.552 ns | own clock report on R2 |
| Clock skew over both levels | at most 0.6 ns | **0.959 ns, missed** | own clock report on R2 |
| Top sinks against the mean engine register arrival | within 0.15 ns | **0.764 ns, missed** | own clock report on R2 |
| Engine clock pins, spread | within 0.1 ns | 0.089 ns | own clock report on R2 |
| Channels between engines | at most 30 um | 29.82 um | top floorplan on the resized engine |
| Hold buffers, share of cell area | under 10% | 1.39% (engine 0.77%, top 4.41%) | own check on E5 ECO and R2 |
| Static IR drop per rail, both levels | at most 3% | top's figure pending its sign-off run | |

The figures name the runs in [runs/](runs/index.rst); excerpts of the
reports are in [runs/excerpts/](runs/excerpts). E5 ECO is the resized engine
after its fanout ECO, R2 the top routed on it, both on the frozen RTL. The
flat figures come from the project's own scripts (`make checks-all`), which
read both netlists with each instance's extracted parasitics. Sign-off's own
`utilisation_pct` (cells and macros over the core) reads 63.9% for the
engine; the 52% target counts standard cells over the rows left by the
macros and their halos, which the floorplan check measures.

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
| `make signoff` | every level from a clean checkout to GDS, then `signoff` and the project's own checks |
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
