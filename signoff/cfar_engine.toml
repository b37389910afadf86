# cfar_engine sign-off configuration
include = "signoff/cfar_engine.limits.toml"
design = "designs/cfar_engine.json"

[files]
synth = "build/cfar_engine/results/ihp-sg13g2/cfar_engine/base/1_2_yosys.v"
# The fanout ECO (flow variant eco) on the routed base layout
odb = "build/cfar_engine/results/ihp-sg13g2/cfar_engine/eco/6_final.odb"
gds = "build/cfar_engine/results/ihp-sg13g2/cfar_engine/eco/6_final.gds"

# The fanout ECO keeps every cell and pin where the routed engine had it
[frozen]
start = "build/cfar_engine/eco/start.odb"
keep = ["logic", "placement", "pins", "outline"]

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
