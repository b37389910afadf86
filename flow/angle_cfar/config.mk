# angle_cfar flow settings

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_SCRIPTS := $(PROJECT_DIR)/flow/scripts
export TOP_FLOW_DIR := $(PROJECT_DIR)/flow/angle_cfar

export DESIGN_NAME = angle_cfar
export DESIGN_NICKNAME = angle_cfar
export PLATFORM = ihp-sg13g2
export WORK_HOME ?= $(PROJECT_DIR)/build/angle_cfar

# Sources
# The engine is read as its Liberty view, which makes it a black box, so
# its own sources are left out.
ENGINE_SOURCES = rtl/cfar_engine_pkg.sv rtl/cfar_engine.sv rtl/engine_%.sv rtl/sram_tp_256x32.sv
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(filter-out $(ENGINE_SOURCES),\
    $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))')))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/angle_cfar_func.sdc
export SDC_SCAN_ENABLE_FREE = 1

# Macros
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
ENGINE_VIEWS ?= $(PROJECT_DIR)/build/cfar_engine/views
ENGINE_GDS ?= $(PROJECT_DIR)/build/cfar_engine/results/ihp-sg13g2/cfar_engine/eco/6_final.gds
TOP_SRAMS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(TOP_SRAMS),$(SRAM_DIR)/lef/$(sram).lef) $(ENGINE_VIEWS)/cfar_engine.lef
export ADDITIONAL_GDS = $(foreach sram,$(TOP_SRAMS),$(SRAM_DIR)/gds/$(sram).gds) $(ENGINE_GDS)
export LOAD_ADDITIONAL_FILES = 0

# Corners
# The kit's SRAM views are characterised at -55 C for the fast corner.
export CORNERS = slow fast
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(TOP_SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib) $(ENGINE_VIEWS)/cfar_engine_slow.lib
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(TOP_SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib) $(ENGINE_VIEWS)/cfar_engine_fast.lib
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(TOP_SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib) $(ENGINE_VIEWS)/cfar_engine_typ.lib
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis with inferred clock gates
export SYNTH_SCRIPT = $(FLOW_SCRIPTS)/synth.tcl
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7142
export REMOVE_ABC_BUFFERS = 1
export CLOCK_GATE_CELL = sg13g2_slgcp_1 GATE:CLK:GCLK
export CLOCK_GATE_TEST_PIN = SCE
export CLOCK_GATE_MIN_FLOPS = 8
export SCAN_ENABLE_PORT = scan_en
# one reset register per engine and one for the top's own logic
export SYNTH_KEEP_CELLS = *u_core_rst*released* *u_engine_rst*released*

# Floorplan
# top_floorplan.py derives the outline, the macro places and the pin regions.
export FLOORPLAN_DIR = $(WORK_HOME)/floorplan
-include $(FLOORPLAN_DIR)/floorplan.mk
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/macros.tcl
# The pin regions are read first, and the pins then fixed where release
# 1.1 placed them, so every release keeps the same pins.
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export PIN_START_DEF = $(PROJECT_DIR)/signoff/start/angle_cfar_1v1.def
export MACRO_PLACE_HALO = 10 10
export MACRO_KEEPOUT = $(MACRO_PLACE_HALO)
export MACRO_ORIENTATIONS = R0 R90 R270
export TAPCELL_TCL = $(TOP_FLOW_DIR)/cut_rows.tcl
export MAKE_TRACKS = $(FLOW_SCRIPTS)/make_tracks.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl

# Wire parasitics: sign-off extracts max RC at slow and min RC at fast with
# the kit's nominal rules, capacitance times 1.12 and 0.88
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/set_rc.tcl
export RC_CAP_SCALE = slow 1.12 fast 0.88
export CLOCK_WIRE_LAYERS = Metal4 Metal5

# Scan: swap before the grid, stitch once cells have places
# Chains 0 to 15 pass through the engines as the RTL wires them.
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/check_grid.tcl
export SCAN_CHAINS = clk:16-18 fclk:19-19
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_AVOID_LAST = *_sync.meta*

# Placement
# The spine holds the top's own logic at low density, so cells stay near
# their ports and macro pins.
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/check_legal.tcl
export PLACE_DENSITY = 0.45
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# The detailed placement optimizer leaves overlaps and off-site cells in the
# row segments beside the reorder SRAMs (DPL-0033), so only legalization runs.
export ENABLE_DPO = 0

# Spare cells for a metal-only change: clusters after global placement,
# inputs tied low, so that every register has one within SPARE_RADIUS um.
# The listed kinds are the least that a small logic change needs.
export SPARE_CELLS = sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_and2_1 sg13g2_or2_1 sg13g2_inv_1 sg13g2_buf_1 \
  sg13g2_xor2_1 sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_dlygate4sd1_1
export SPARE_FLOP = sg13g2_dfrbpq_1
export SPARE_TIE_CELL = sg13g2_tielo
export SPARE_TIE_FANOUT = 8
export SPARE_RADIUS = 95
export SPARE_GRID = 20
export SPARE_CLUSTER_WIDTH = 20
export SPARE_CLOCK_PORT = clk
# A spare flop in every second cluster: the top's registers lie along the
# whole spine, so it needs more clusters for fewer registers than an engine
export SPARE_FLOP_EVERY = 2

# Repair slew and load with 20% to spare: routed wires read longer than the
# placement estimate, and sign-off reads them at max RC
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Routing layers, read by the placer's congestion estimate too: signals on
# Metal2 to TopMetal1, TopMetal2 for power only
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/fastroute.tcl
# The spine is sparse, and its congestion lies in the long vertical buses
# through the reorder SRAMs' channel, not at the cells' pins, so the lower
# layers keep more of their tracks than in the engine.
export ROUTING_ADJUSTMENTS = Metal2 0.35 Metal3 0.3 Metal4 0.15 Metal5 0.15 TopMetal1 0.15

# Timing repair at both corners, from placement on
# Placement repairs setup as well, because repair_design alone leaves the
# high-fanout reset and scan enable nets on long strings of small buffers.
export POST_RESIZE_TCL = $(TOP_FLOW_DIR)/repair_place.tcl
export HOLD_SLACK_MARGIN = 0.08
export SETUP_SLACK_MARGIN = 0.05
export TNS_END_PERCENT = 100

# Clock tree
# clock_trunk.tcl places the trunk and the split to the engines, moves the
# top's sinks onto four taps and sets CTS_ARGS for the tree below them.
export MACRO_CLOCK_PINS = A_CLK
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/clock_trunk.tcl
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export CLOCK_TRUNK_BUFFER = sg13g2_buf_16
# Clock gates split so that no tree below a gate strings buffers along the
# spine: at most 32 registers a gate, within 150 um (two buffer distances)
export CLOCK_GATE_GROUP_SINKS = 32
export CLOCK_GATE_GROUP_SPAN = 150
export CLOCK_TRUNK_SPACING = 150
# Engine clock drivers sit in the strip east of the reorder SRAMs
export CLOCK_ENGINE_DRIVER_INSET = 30
# Delay stages that bring the top's sinks to the engines' register arrival
export CLOCK_DELAY_BUFFER = sg13g2_buf_4
export CLOCK_BALANCE_TOLERANCE = 0.15
# Aim the top's sinks this far from the engines' mean, because routed leaf
# nets read longer than the placement estimate: in run R7, aimed at the
# mean, they came out of routing from 0.085 ns before to 0.142 ns after it,
# and in run R8, aimed 0.025 ns early, from 0.131 ns before to 0.123 ns after
export CLOCK_BALANCE_OFFSET = -0.02
# Sinks further apart than this (um) get delay stages of their own
export CLOCK_PAD_CLUSTER = 40
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
export POST_CTS_SDC = $(SDC_FILE)
# Engine inputs short of the partition's least input delay (0.1 ns after
# its mean register clock) by less than 0.03 ns get a delay cell, where
# 1 ns of setup slack stays
export ENGINE_BUDGETS = $(PROJECT_DIR)/constraints/cfar_engine_budgets.sdc
export ENGINE_INPUT_HOLD_MARGIN = 0.03
export ENGINE_INPUT_SETUP_KEEP = 1.0
export ENGINE_INPUT_HOLD_CELL = sg13g2_dlygate4sd1_1
# Hold margin of the repair after the tree, above HOLD_SLACK_MARGIN
export CTS_HOLD_SLACK_MARGIN = 0.15
# Hold uncertainty at the SRAM clock pins in that repair, against 0.05 ns
# in the constraints: in run R7 an input of u_desc_mem kept +0.026 ns of
# hold at sign-off. A margin of 0.2 ns on every endpoint in run R8 took the
# top's hold cells from 639 to 2,439, 10.4% of its cell area.
export SRAM_HOLD_UNCERTAINTY = 0.1

# Global routing
# Antenna cells beside the engines' pins go in before the first route.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/pre_global_route.tcl
# The only congestion is vertical, at the south end of the reorder SRAMs,
# where Metal2 and Metal4 are blocked over the SRAMs. The router gets more
# of the low layers there than the placer's estimate assumed.
export GLOBAL_ROUTE_ADJUSTMENTS = Metal2 0.2 Metal3 0.2 Metal4 0.1 Metal5 0.1 TopMetal1 0.1

# Detailed routing
# Fill without decap cells, which break Metal1 rules once added after routing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Finishing
export SKIP_REPORT_METRICS ?= 0
