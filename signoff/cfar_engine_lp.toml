# cfar_engine sign-off configuration, release 1.3
include = "signoff/cfar_engine_lp.limits.toml"
design = "designs/cfar_engine.json"

[vars]
engine = "build/cfar_engine_lp/results/ihp-sg13g2/cfar_engine"

[files]
synth = "$engine/base/1_2_yosys.v"
# The fanout ECO (flow variant eco) on the routed base layout
odb = "$engine/eco/6_final.odb"
gds = "$engine/eco/6_final.gds"

# Release 1.1's footprint: its final layout's outline, rows, SRAMs and pins,
# cut from its final DEF by scripts/frozen_start.py, made a database with
# its core area by make lp-frozen-engine
[frozen]
start = "build/frozen/cfar_engine_1v1.odb"
keep = ["ports", "pins", "outline"]
reason = "release 1.3 builds the engine again from synthesis with a new clock tree, in release 1.1's footprint"

# Modes: one SDC, switched by ENGINE_MODE
[[mode]]
name = "func"
sdc = ["constraints/cfar_engine.sdc"]
vars = { ENGINE_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/cfar_engine.sdc"]
vars = { ENGINE_MODE = "shift" }

# Port budgets of the partition, counted from the mean register clock arrival
[[timing.port]]
name = ["*"]
input_ns = [0.1, 2.5]          # a spine repeater register drives every input
output_ns = [0.0, 2.5]         # a spine register captures every output
driver = "sg13g2_buf_4"
load_ff = 10.0

# SRAMs of the kit
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Scan flops and chains come in after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after synthesis and stitched by location after global placement"

# The reset bypass of test mode sits at the top, behind each engine's reset
# register, so the engine's own test_mode port is declared but not read
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the top's reset bypass uses test_mode; the engine keeps the port so that its LEF and RTL agree"
