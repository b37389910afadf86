# angle_cfar sign-off configuration
include = "signoff/angle_cfar.limits.toml"
design = "design.json"

[vars]
top_results = "build/angle_cfar/results/ihp-sg13g2/angle_cfar/base"
# The clock window ECO (flow variant eco) on the routed base layout
top_eco = "build/angle_cfar/results/ihp-sg13g2/angle_cfar/eco"
engine_views = "build/cfar_engine/views"
engine_gds = "build/cfar_engine/results/ihp-sg13g2/cfar_engine/eco/6_final.gds"

[files]
synth = "$top_results/1_2_yosys.v"
odb = "$top_eco/6_final.odb"
gds = "$top_eco/6_final.gds"

# The clock window ECO keeps every cell and pin where the routed top had it
[frozen]
start = "build/angle_cfar/eco/start.odb"
keep = ["logic", "placement", "pins", "outline"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/angle_cfar_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/angle_cfar_shift.sdc"]

# Kit SRAMs, the two-port one inside the engines
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Hardened engine, one view a corner
[[macro]]
name = "cfar_engine"
lef = "$engine_views/cfar_engine.lef"
gds = "$engine_gds"
lib = { slow = "$engine_views/cfar_engine_slow.lib", typical = "$engine_views/cfar_engine_typ.lib", fast = "$engine_views/cfar_engine_fast.lib" }

# AHB slave output fixed by the protocol choice. The data phase of a STRIDE
# write has a wait state, so HREADYOUT is not constant.
[[allow]]
what = "constant_output"
names = ["ahb_resp"]
reason = "the slave never answers ERROR, so HRESP is always OKAY"

[[allow]]
what = "unread_input"
names = ["ahb_trans[0]"]
reason = "the slave treats NONSEQ and SEQ alike, and its one wait state depends on its own data phase, so only HTRANS[1] (a transfer) is read"

# Scan chains 16 to 19 of the top's own registers
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[16]", "scan_in[17]", "scan_in[18]", "scan_in[19]", "scan_out[16]", "scan_out[17]", "scan_out[18]", "scan_out[19]"]
stage = "layout"
reason = "the flow swaps the top's flops for scan flops and stitches chains 16 to 19 by location after global placement"

# Resets
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test_mode the reset nets behind the synchroniser and the reset registers follow rst_n directly, and the tester holds rst_n inactive through the shift"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset, released through the two-register synchroniser u_rst_sync"

[[crossing]]
scheme = "other"
from = ["frst_n"]
reason = "the SoC releases frst_n on an fclk edge, as an AHB reset is, so it is timed on fclk by recovery and removal and needs no synchroniser"

# The core reset clears the fabric side of the status crossing. Synthesis
# merges the core's reset register with u_engine_rst3's.
[[crossing]]
scheme = "reset"
from = ["u_engine_rst3.released"]
reason = "the core reset clears u_cfg_sync.u_core_alive_sync at once, and its two fclk registers release it: their input core_running is still 0 when they leave reset, so core_alive_seen rises two fclk edges after the core runs"

# Register and status handshake between clk and fclk
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.config_request", "u_cfg_sync.config_acknowledge", "u_cfg_sync.status_request", "u_cfg_sync.status_acknowledge", "u_cfg_sync.core_running"]
reason = "four-phase request and acknowledge of the register and status snapshots, and the core's running flag, each through a two-register synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.config_hold", "u_cfg_sync.status_hold"]
reason = "held snapshots, loaded before the request rises and unchanged until the acknowledge returns; the receiving copy loads only on the synchronised request"
