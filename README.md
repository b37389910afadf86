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

The picture is the routed top of run R9 after its ECO, the four engines east
of the spine (`klayout -zz -r scripts/layout_picture.py -rd gds=... -rd
png=...` draws it from the GDS). The placement pictures of the top
([doc/images/top_placement.png](doc/images/top_placement.png)) and of the
engine ([doc/images/engine_placement.png](doc/images/engine_placement.png))
show the units, macros, spare cells and the `clk` port (`make
doc-pictures`).

**Release 1.1, at commit a4bf838.** From a fresh clone of that commit with
an empty `build/`, one uninterrupted `make signoff` rebuilt both levels to
GDS with both ECOs (runs E10 and R9), gave SIGNOFF PASS at both levels with
the outline fixed at RTL freeze as a goal and the record check, passed every
own check (`make checks-all`), and wrote the hand-off (`make handoff`), in
7,696 s at eight threads. Later commits change no input of release 1.1's
build: they add release 1.2's files beside it, documents, excerpts and
pictures. The RTL is frozen at commit 5551111. `signoff/pending`
lists nothing for the engine's and the top's configurations. The run is recorded in
[runs/r9_release.rst](runs/r9_release.rst), beside release 1.0's
([runs/r7_release.rst](runs/r7_release.rst)).

**Release 1.2, at commit 7bab84c.** Release 1.2 is a metal-only change on
release 1.1's routed top: the base layers, from the wells to Cont, are
release 1.1's, every cell is where release 1.1 placed it, none is added,
removed or resized, and the engine is release 1.1's, unchanged. From a
fresh clone of that commit with an empty `build/`, one uninterrupted `make
release` rebuilt release 1.1 unchanged (`make signoff`, the same DEFs as
release 1.1's at both levels, SIGNOFF PASS at the engine and the top, every
own check, the hand-off), then made release 1.2's change on release 1.1's
final top from its spare cells, proved the change's false path, gave
SIGNOFF PASS on the changed top with the unchanged engine (32 checks, the
frozen goals of 0 cells added, removed, moved and resized met, equivalence
to the patched RTL proved), failed the patched testbench on release 1.1's
netlists in the new checks alone, as it must, passed every own check of the
changed top and wrote its hand-off, in 10,711 s at eight threads.
The run is recorded in [runs/r12_release.rst](runs/r12_release.rst), and
the change, its derivation and its false path in its last preview,
[runs/r11_spare_eco_preview.rst](runs/r11_spare_eco_preview.rst), which R12
reproduced exactly. Release 1.0's and 1.1's records stay as they were.
Later commits change no input of the build but `runs/signoff.csv`, whose
rows for the changed top now hold R11 preview's figures, which R12 gave
again. `signoff/pending` lists nothing.

Changed in release 1.2 (interface description, Releases):

- A write to `STRIDE` whose merged value (after the byte lanes) is 0 is
  ignored as a whole and sets `param_error`, as an illegal `CFAR` write
  does. `STRIDE`'s reset value stays 1.
- The data phase of every write to `STRIDE` has one wait state:
  `ahb_readyout`, a tie in release 1.1, is now driven, and must reach the
  interconnect's HREADY. A read right after a `STRIDE` write returns the
  register as the write left it.
- `ID` reads 0x4143_0101.
- The changed top's views: GDS, netlist, SPEF and Liberty differ from
  release 1.1's; its LEF differs only in the diffusion area on
  `ahb_readyout`'s pin; its functional constraints are
  `constraints/angle_cfar_spare_eco_func.sdc`, release 1.1's with one false
  path, proved with Z3 on the changed layout (`make spare-eco-false-path`).
  The change needs the masks from Metal1 to TopMetal1 with their vias
  (Metal1 for the Via1 pads on the spares' pins, specification, Spare
  cells).
- The top's scan input hold (`scan_in[17]` into chain 17) is mended with a
  spare delay cell 20.7 um away: +0.013 ns to +0.105 ns at sign-off.

The first run of the change (R10 preview,
[runs/r10_spare_eco_preview.rst](runs/r10_spare_eco_preview.rst)) had no
wait state and missed setup by 2.556 ns on the AHB read path, since a read
in the data phase of a write met the zero check.

| Figure of the changed top, with the unchanged engines | Release 1.1 (R9) | Release 1.2 (R12) |
|---|---|---|
| Top sign-off | SIGNOFF PASS, 32 checks | **SIGNOFF PASS**, 32 checks, frozen goals met |
| Sign-off setup, worst of both modes and all corners | +0.096 ns | +0.099 ns |
| Sign-off setup, `shift`, slow | +5.443 ns | +5.443 ns |
| Sign-off hold, `func` and `shift`, fast | +0.013 ns | +0.105 ns |
| Flat setup, `func`, slow (`fclk` worst) | +0.096 ns | +0.099 ns (`fclk` +0.322 ns) |
| Flat setup, `shift`, slow | +5.443 ns | +5.443 ns |
| Flat hold, both modes, fast | +0.024 ns | +0.055 ns (inside an engine) |
| Clock insertion, skew, engine pins apart | 3.985, 0.231, 0.040 ns | 3.985, 0.231, 0.040 ns |
| Top sinks against the engine register mean | -0.105 to +0.104 ns | -0.105 to +0.104 ns |
| Hold cells, share of standard-cell area | 1.17% | 1.17% |
| Cells | 16,157, 928 of them spares | the same cells; 62 spares wired (54 of logic and the port buffer, the hold delay cell, 1 idle spare tied by the released tie, 5 antenna buffers) |
| Exceptions (endpoints they cover) | 16 (6,170) | 17 (6,187) |
| Nets rerouted (sign-off) | | 647 |
| Cell area, power | 364,702 um2, 118.34 mW | 364,702 um2, 118.34 mW |

<img src="doc/images/spare_eco_change.png" alt="changed area of release 1.2" width="240">

**Release 1.3, in progress, not declared.** Release 1.3 is release 1.2's
function (the same RTL with the same locked patch, `ID` 0x4143_0101 and
the same wait state) on a new layout of both levels, built again from
synthesis with clock trees planned for power, in release 1.1's footprint.
Its flow (`make release13`) builds both levels in `build/cfar_engine_lp`
and `build/angle_cfar_lp`, signs them off as `cfar_engine_lp` and
`angle_cfar_lp`, runs the own checks (`make checks-lp`, `make
checks-bad-lp`) and writes the hand-off (`make handoff-lp`). Its
development run R13 preview ([runs/r13_preview.rst](runs/r13_preview.rst))
gave SIGNOFF PASS at `cfar_engine_lp` (30 checks, with `--record`), and on
its second top run 31 of 32 checks passed at `angle_cfar_lp` and the record
failed only because the recorded figures were the first top run's. Both
power goals are met: the engine draws 19.48 mW (goal 20.8 mW, release 1.1
24.41 mW) and the block 93.82 mW (goal 100.0 mW, release 1.1 118.34 mW),
with clock trees of 4.89 mW in the engine and 8.33 mW at the top against
9.78 and 13.09 mW ([runs/clock_power_1v3.rst](runs/clock_power_1v3.rst)).
The frozen footprint holds at both levels. Two rows of the own checks miss
on the second top, so no clean release run of 1.3 has been declared:

- The top's gated sinks on the northmost tap arrive up to 0.253 ns after
  the engine register mean, against the specification's 0.15 ns, and the
  earliest top sink 0.153 ns before it. The routed top tree spreads over
  0.406 ns where its tree stage spread over 0.159 ns, and the top's ECO
  made the late side worse: its six gate moves added loads to nets of the
  tree above other sinks (0.174 ns late before the ECO, 0.253 ns after).
- One engine output's min budget is missed by 5 ps (`u_engine3`
  `res_data[18]`, -0.005 ns against 0.0 ns at the fast corner), though flat
  hold is +0.046 ns.

Every other row passes: flat setup +0.144 ns and hold +0.046 ns in both
modes, insertion 4.228 ns, skew 0.406 ns, engine pins 2.503 to 2.560 ns and
0.057 ns apart, engine pin to latest sink 1.393 to 1.395 ns against the
1.45 ns that release 1.3's row allows (specification, Clocks and resets),
spread 0.238 ns, the views within 0.02 ns, hold cells 2.01%, IR, four-state
simulation and scan shift. The floorplan, TopMetal2, cell count and worst
path checks and `make checks-bad-lp` were not run on it. Four clean runs of
`make release13` were started and stopped, each once a fault of its commit
was found (the top's pins moved, the pin placer stopping on fixed pins,
the record, the own checks above); none is recorded. Releases 1.1 and 1.2 are not rebuilt by
release 1.3's flow, and their inputs are unchanged: `make stamps-1v1
STAMPS_1V1_REFERENCE=DIR` recomputes the stage stamps of release 1.1's
build from the checkout and finds every one equal to those of release run
R12's build, and release 1.1's 57 unstamped inputs equal R12's clone. The
plan, its trials and its review are in
[runs/clock_power_plan_1v3.rst](runs/clock_power_plan_1v3.rst) and the
design review (DR-15 to DR-20).

<img src="doc/images/cfar_engine_lp_clock_tree.png" alt="release 1.3 engine clock tree" width="320">
<img src="doc/images/angle_cfar_lp_clock_tree.png" alt="release 1.3 top clock tree" width="160">

The pictures are release 1.3's clock trees of the engine and the top from
R13 preview's final databases (engine and second top, `make
clock-pictures-lp`, which also draws the placement pictures
[doc/images/engine_lp_placement.png](doc/images/engine_lp_placement.png)
and [doc/images/top_lp_placement.png](doc/images/top_lp_placement.png)),
each tree cell coloured by stage and sized by drive.

Changed in release 1.1, since release 1.0 (commit 5a421f5):

- Spare cells in the base layers of both levels, 43 clusters in each engine
  and 64 at the top, each with eleven kinds of cell, and a spare flop on the
  clock tree in every engine cluster and every second top cluster
  (specification, Spare cells).
- Both LEF views give every input its antenna gate area and every output
  its driver's diffusion area, so the top's antenna repair and check judge
  the engines' pins and the SoC's can judge the block's.
- The engine has its own testbench at the partition interface, which
  catches two more control mutants. The verification notes argue in writing
  why the other two cannot be seen at the engine's ports (Engine
  testbench), which no tool has proved.
- Wider clock margins at the top (balance aim, a last sweep of late delay
  stages, ECO decisions from sign-off's extraction) and more hold margin at
  the top's SRAM inputs.
- Placement pictures, the worst paths of each check, and one count of the
  top's engine input delay cells as hold cells.

## Targets and results

Every figure comes from the release run (E10 and R9, commit a4bf838) unless
the row says otherwise. The flat figures come from the project's own
scripts (`make checks-all`), which read both netlists as sign-off exported
them, with each instance's extracted parasitics. Release 1.0's figures are
in its record.

| Target | Limit | Measured in E10 and R9 |
|---|---|---|
| Top sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 32 checks, setup +0.096 ns, hold +0.013 ns |
| Engine sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 31 checks, setup +0.148 ns, hold +0.055 ns |
| Outline, both levels | goal `die_area_um2` | met: 1738.08 x 3228.12 um and 1290.24 x 778.68 um |
| Throughput, `bench_cycles_per_cell` | at most 260 | 256.2 |
| Flat setup over both levels, `func` and `shift`, slow corner | 0 ns or more | +0.096 ns |
| Flat hold over both levels, `func` and `shift`, fast corner | 0 ns or more | +0.024 ns |
| Clock insertion delay, `clk` port to any core sink | at most 5.1 ns | 3.985 ns |
| Clock skew over both levels and all four engines | at most 0.6 ns | 0.231 ns |
| `clk` to each engine clock pin | at most 2.7 ns | 2.586 to 2.626 ns |
| Engine clock pins, from `clk` | within 0.1 ns | 0.040 ns apart |
| Engine clock pin to its latest sink, each instance | at most 1.2 ns | 1.167 to 1.172 ns |
| Spread inside each engine | at most 0.25 ns | 0.188 ns |
| Top sinks against the mean engine register arrival | within 0.15 ns | 0.105 ns before to 0.104 ns after |
| Engine in place against its views, every corner | within 0.02 ns | 0.011 ns at most |
| Partition port budgets, each instance, both modes | the budgets file | all 72 figures met in each mode |
| Hold delay cells, share of standard-cell area, spares aside | under 10% | 1.17% (engine 0.77%, top 3.13%) |
| Spare cells, share of standard-cell area | about 1 to 2% | engine 1.8%, top 2.8% (7,802 and 10,045 um2) |
| Static IR drop per rail, both levels summed | at most 3% | 0.102% (`VDD`), 0.115% (`VSS`) |
| Engine utilization at placement | 52% | 52.7%, of which spares 1.1 points |
| Channels between engines | at most 30 um | 29.82 um |
| Placed cells over all levels, without tap, fill, antenna and spares | about 98,000 (specification) | 97,953 (engine 21,007, top 13,925) |
| Spare cells over all levels | | 3,508 (645 in each engine, 928 at the top) |
| Synthesized cells over all levels, `all_levels_cells` | | 73,184 |
| Coverage, lines and branches | 90% each | top 100%, 99.4%; engine 100%, 100% |
| Mutants caught, all and control logic | | top (R9) 96.7%, 85%; engine (E10) 96.7%, 90% |

The excerpts are in [runs/excerpts/](runs/excerpts): `signoff_r9.txt`,
`own_checks_r9.txt`, `clock_report_r9.rst`, `budget_report_func_r9.rst`,
`budget_report_shift_r9.rst`, `cell_count_r9.txt`, `hold_buffers_r9.txt`,
`worst_paths_r9.txt`, `checks_bad_r9.txt` and `handoff_manifest_r9.txt`.
The engine's own sign-off reads a clock latency (`clock_latency_ns`) of
1.23 ns: it is the mean register arrival with the 5% derate and the port
driver that sign-off allows on `clk` (`sg13g2_buf_4`), where the top drives
it with `sg13g2_buf_16`. The budget is stated and judged in place
(specification, Clocks and resets).

## What is closed, open and estimated

- Closed in E10 and R9: sign-off of both levels with the outline goal and
  the record, the antenna check of every engine input at the top, flat
  timing, every row of the clock latency budget, agreement of the engine's
  views with the engine in place at every corner, the partition budgets of
  every instance in both modes, hold delay cells, IR drop, floorplan,
  TopMetal2 spacing, four-state simulation, scan shift through all 20
  chains, the register crossing reset sweep, the cell count, the worst
  paths and the hand-off views. `make checks-bad` ran on the same build,
  and each check failed its bad input.
- Margins: every row of the clock budget is at least 0.02 ns inside its
  limit but one. The engine's agreement with its views (limit 0.02 ns) is
  0.009 ns inside it, as that row is a consistency check with no room for
  a margin of its own. The top's sign-off hold is +0.013 ns, short of the
  +0.03 ns aimed for, at `scan_in[17]` into the first flop of chain 17. The
  port's budget is counted from a register whose clock arrives at 1.570 ns
  at the fast corner, and the capture flop's at 1.744 ns, and the path has
  only the scan input buffer. The top's SRAM inputs, the worst in release
  1.0 (+0.026 ns), now have +0.106 ns or more. The engine's sign-off hold
  is +0.055 ns.
- The spare share at the top is above 2%. Its registers lie along the whole
  3.2 mm spine and beside the engines' ports, so 64 clusters are needed to
  keep every register within 97.1 um of one, and the listed kinds take at
  least 118 um2 a cluster.
- Open, for release 1.3: the clock trees of releases 1.1 and 1.2 are built
  almost wholly of `sg13g2_buf_16`. Release 1.3's development run recovers
  half of the engine's tree power and 36% of the top's, but its top misses
  the clock window of its own sinks (see Release 1.3 above).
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
- Z3, which the derivation of release 1.2's change asks for inputs that
  tell registers apart, and `patch`, which applies its RTL change.

## Use

| Command | What it does |
|---|---|
| `make bench` | builds both testbenches (the top's and the engine's) with Verilator and runs every run of each |
| `make check-model` | the reference model's self-check |
| `make model` | the Murphi models of the gather protocol and the merger (outside CI) |
| `make engine-place`, `make top-place` | one flow stage; each stage restarts from the database of the one before |
| `make early-engine`, `make early-top` | sign-off's early checks of constraints |
| `make engine-eco`, `make top-eco` | the scripted ECO on each level's routed database, written as the flow variant `eco` |
| `make engine-views`, `make top-views` | each level's LEF and one Liberty view a corner, each in a session of its own, from sign-off's parasitics |
| `make cfg-sync-reset`, `make cfg-sync-reset-bad` | resets of either clock domain across every cycle of a register crossing, and the same bench on broken copies |
| `make checks-all`, `make checks-bad` | the project's own sign-off checks on both levels (flat timing, clock report, partition budgets, hold buffers, IR, floorplan, TopMetal2, four-state, scan, cell count, worst paths), and each on a bad input that it must fail, the LEF antenna step's too |
| `make signoff` | every level from a clean checkout to GDS, then `signoff` on each, the project's own checks and the hand-off; a failed sign-off is kept in `build/signoff_status` and fails the target at the end |
| `make doc-pictures` | the placement pictures of both levels from their routed databases, copied into `doc/images/` |
| `make handoff` | builds the hand-off of both levels in `build/handoff` (GDS, LEF, Liberty and SPEF a corner, netlist, SDC, partition budgets, reports, manifest); see the integration notes |
| `make spare-eco-source` | release 1.2's RTL and testbench: a copy of `rtl/` and `tb/` with `eco/stride_refusal.patch` applied |
| `make spare-eco`, `make signoff-spare-eco` | release 1.2's change on spares of release 1.1's routed top (flow variant `spare_eco`), and its sign-off |
| `make spare-eco-bench-1v1` | release 1.2's testbench on release 1.1's netlists, where it must fail |
| `make spare-eco-false-path` | the Z3 proof of the changed top's one false path on its netlist, and its failure on a true path |
| `make checks-spare-eco`, `make handoff-spare-eco`, `make spare-eco-picture` | the own checks, the hand-off and the picture of the changed top |
| `make release` | `make signoff`, then release 1.2's change, its false path's proof, its sign-off, the patched testbench on release 1.1, its own checks and hand-off |
| `make release13` | release 1.3 from a clean checkout: both levels from synthesis with their power-sized clock trees (`signoff-engine-lp`, `signoff-top-lp`), their sign-off, every own check (`checks-lp`, `checks-bad-lp`) and the hand-off (`handoff-lp`); release 1.1 and 1.2 are not rebuilt |
| `make engine-lp-STAGE`, `make top-lp-STAGE`, `make top-lp-eco` | one flow stage of release 1.3's engine or top, in `build/cfar_engine_lp` and `build/angle_cfar_lp` |
| `make lp-frozen-engine`, `make lp-frozen-top` | release 1.1's footprint of each level (`signoff/start/`) as the database that release 1.3's frozen check starts from |
| `make handoff-compare-lp` | release 1.3's hand-off against release 1.2's, from a build that holds both (`LP_COMPARE_BUILD`); fails if a LEF's size, pins or pin shapes differ |
| `make clock-power-lp`, `make clock-pictures-lp` | release 1.3's clock power by cell, stage and gating, and the clock tree and placement pictures of both levels |
| `make stamps-1v1 STAMPS_1V1_REFERENCE=DIR` | release 1.1's stage inputs in the checkout against the input stamps of a release build, without building anything |
| `bash .ci/run` | what CI runs |

The test command is `bash .ci/run`. It runs `signoff run --only
lock,design,bench,coverage,mutants` on the top, on release 1.2's patched
copy of the top and on the engine, each with its own testbench,
the reference model's self-check, the register crossing reset bench with its
broken copies, the engine's flow through placement with its floorplan and
scan check, and sign-off's early checks on both levels. Release 1.3's
configurations name the same design files and testbenches as the engine's
and release 1.2's, which CI runs in full, so CI runs only `lock` and
`design` on them, then release 1.3's engine through placement, its views,
the top's synthesis and sign-off's early checks on both (`make
ci-flow-lp`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | testbench, generated vectors in `tests/cases/` with their generator |
| `model/` | bit-exact reference model, Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings, floorplan generators, power grids and hook scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits, pending items, and release 1.1's footprints (`start/`) that release 1.3 keeps |
| `eco/` | release 1.2's patch of the RTL and testbench, and its helpers |
| `doc/` | specification, interface, integration notes, verification, design review |
| `runs/` | table of runs and a record of each |
