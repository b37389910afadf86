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

<img src="doc/images/angle_cfar_placed.png" alt="placed top" width="280">

The picture is the placed top, engines to the east of the spine
(`scripts/layout_picture.py` draws it from a GDS).

**Status: not signed off.** Both levels reach GDS, but no level has a
SIGNOFF PASS yet. What is open is in `signoff/pending` and below.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, `bench_cycles_per_cell` | at most 260 | 256.2 | bench `workload`, sign-off bench at a09e95f and later |
| Engine placed cells | about 17,000 | 20,810 | engine sign-off E3 |
| Engine utilization at placement | 52% | 51.7% | CI flow at 2114e00 |
| Channels between engines | at most 30 um | 29.70 um | top R1 |
| Engine setup at 7.142 ns, slow corner, max RC | 0 ns or more | +0.362 ns | engine sign-off E3 |
| Engine hold, fast corner, min RC | 0 ns or more | -0.008 ns | engine sign-off E3 |
| Top setup / hold (flow, extracted) | 0 ns or more | +0.472 / -0.007 ns | top R1 |
| Clock insertion delay, port to any sink | at most 5.1 ns | 4.60 ns | top R1 with engine E1 views |
| Clock skew over both levels | at most 0.6 ns | 0.593 ns | top R1 with engine E1 views |
| Engine clock pins, spread | within 0.1 ns | 0.066 ns | top R1 |
| Spread inside an engine | at most 0.25 ns | 0.29 ns | engine sign-off E3 |
| Hold buffers, share of cell area | under 10% | 0.62% (engine 0.47%, top 1.37%) | checks on E3 and the top's tree |
| Static IR drop per rail | at most 3% (1.5% a level) | engine 0.043%, top not yet measured | engine sign-off E3 |
| Engine DRC and LVS | clean | clean | engine sign-off E3 |

The figures name the runs in [runs/](runs/index.rst). Run E3 is the resized
engine; the top was routed against the views of the first engine (E1), so
the flat figures are estimates until the top is rerun with the resized
engine.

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
