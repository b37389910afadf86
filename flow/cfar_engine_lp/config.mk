# cfar_engine flow settings, release 1.3

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_SCRIPTS := $(PROJECT_ROOT)/flow/scripts
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
ENGINE_MACROS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

export DESIGN_NAME = cfar_engine
export DESIGN_NICKNAME = cfar_engine
export PLATFORM = ihp-sg13g2

# Sources
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/rtl/, \
    cfar_engine_pkg.sv $(notdir $(wildcard $(PROJECT_ROOT)/rtl/engine_*.sv)) \
    sram_sp_256x32.sv sram_tp_256x32.sv clock_gate.sv cfar_engine.sv)
export SDC_FILE = $(PROJECT_ROOT)/constraints/cfar_engine.sdc
export ENGINE_BUDGETS = $(PROJECT_ROOT)/constraints/cfar_engine_budgets.sdc
export SYNTH_HDL_FRONTEND = slang

# Macros, taken where the kit keeps them
export ADDITIONAL_LEFS = $(foreach m,$(ENGINE_MACROS),$(SRAM_VIEWS)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(ENGINE_MACROS),$(SRAM_VIEWS)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(ENGINE_MACROS),$(SRAM_VIEWS)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(ENGINE_MACROS),$(SRAM_VIEWS)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(ENGINE_MACROS),$(SRAM_VIEWS)/lib/$(m)_typ_1p20V_25C.lib)
export LOAD_ADDITIONAL_FILES = 0

# Corners: setup at slow, hold at fast, repaired at both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
export LIB_FILES = $(SLOW_LIB_FILES)

# Wire parasitics: sign-off extracts max RC at slow and min RC at fast with
# the kit's nominal rules, capacitance times 1.12 and 0.88
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/set_rc.tcl
export RC_CAP_SCALE = slow 1.12 fast 0.88

# Clock nets are routed on Metal4 and Metal5, and estimated there
export CLOCK_WIRE_LAYERS = Metal4 Metal5

# Synthesis
export SYNTH_SCRIPT = $(FLOW_SCRIPTS)/synth.tcl
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7142
export REMOVE_ABC_BUFFERS = 1
export CLOCK_GATE_CELL = sg13g2_slgcp_1 GATE:CLK:GCLK
export CLOCK_GATE_TEST_PIN = SCE
export CLOCK_GATE_MIN_FLOPS = 8
export SCAN_ENABLE_PORT = scan_en

# Floorplan: 52% utilization, standard-cell area over the rows, which are
# the core less the macros and their keep-outs.
#   cells at placement           about 377,800 um2, so 726,600 um2 of rows
#   core 1270.08 x 763.56 um     2,645 sites by 202 rows, 969,800 um2
#   u_hsum and its 20 um halo    723.2 x 162.5 um of rows cut, to the core's top
#   u_spec0, u_spec1 and halos   893.6 x 139.9 um of rows cut
#   rows                         727,206 um2, so 52.0%
# The die is a whole number of sites and rows wide and tall, with two rows
# and 21 sites of margin, so that the top can place it on its own grid.
export DIE_AREA = 0 0 1290.24 778.68
export CORE_AREA = 10.08 7.56 1280.16 771.12
export MACRO_PLACE_HALO = 20 20
export MACRO_KEEPOUT = $(MACRO_PLACE_HALO)
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan_generate.tcl
export FLOORPLAN_GENERATOR = $(PROJECT_ROOT)/flow/floorplan/engine_floorplan.py
export FLOORPLAN_DIR = $(WORK_HOME)/floorplan
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/engine_macros.tcl
export FOOTPRINT_TCL = $(FLOORPLAN_DIR)/engine_pins.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/check_macros.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/cut_rows.tcl
export MAKE_TRACKS = $(FLOW_SCRIPTS)/make_tracks.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/cfar_engine/pdn.tcl
export UTILIZATION_TARGET = 52

# Routing layers: signals on Metal2 to Metal5, supply pins on TopMetal1
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/fastroute.tcl
export ROUTING_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15

# Scan: swap before the grid, stitch once cells have places
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/check_grid.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/check_legal.tcl
export SCAN_CHAINS = clk:0-3
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_AVOID_LAST =

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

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
# A spare flop in every cluster
export SPARE_FLOP_EVERY = 1

# Buffer every switching SRAM pin just outside its keep-out
export MACRO_INPUT_BUFFER = sg13g2_buf_4
export MACRO_OUTPUT_BUFFER = sg13g2_buf_4
export MACRO_CLOCK_PINS = A_CLK B_CLK

# Repair slew and load with 20% to spare: routed wires read longer than the
# placement estimate, and sign-off reads them at max RC
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Clock tree: the Liberty fanout limit of 8 binds the tree as well. Gates
# that clock more than 40 registers are cloned by location first, and the
# SRAM clock pins join leaves of the register tree after it is built, as in
# release 1.1. The gates form the tree builder's macro tree, clustered by
# eight within 300 um.
export CLOCK_GATE_MAX_SINKS = 40
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 100
export CTS_BUF_DISTANCE = 300
# Buffers sized for power: sg13g2_buf_8 at the root and the levels, and
# sg13g2_buf_4 at the leaves, where a sg13g2_buf_16 drew four times the
# internal power for the same eight registers. No dummy loads.
export CLOCK_ROOT_BUFFER = sg13g2_buf_8
export CLOCK_LEAF_BUFFER = sg13g2_buf_4
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $(CTS_BUF_DISTANCE) -macro_clustering_size 8 -macro_clustering_max_diameter 300 \
  -buf_list "sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8" -root_buf $(CLOCK_ROOT_BUFFER) \
  -sink_clustering_buffer $(CLOCK_LEAF_BUFFER) -dont_use_dummy_load
# Leaves whose pins would see more than 0.16 ns of slew at the slow corner
# on the placement estimate, about 0.11 ns at the typical one, take the next
# size after the tree and the SRAM clock pins are in.
export CLOCK_LEAF_SIZES = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CLOCK_LEAF_SLEW = 0.16
# A sink more than 0.1 ns before the mean of the sinks gets a buffer stage:
# the tree builder can leave a register on a branch net above the leaves.
export CLOCK_EARLY_SINK_LIMIT = 0.1
export CLOCK_PAD_BUFFER = sg13g2_buf_4
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/cfar_engine_lp/post_cts.tcl
export POST_CTS_SDC = $(SDC_FILE)

# Timing repair: the slow corner's estimate follows sign-off's max RC, so
# 0.1 ns of setup margin covers the step from estimate to extraction. With
# 0.08 ns of hold margin an SRAM address input missed by 8 ps at sign-off.
export HOLD_SLACK_MARGIN = 0.12
export SETUP_SLACK_MARGIN = 0.1
export TNS_END_PERCENT = 100

# Routing: no second repair at global route. Its estimate reads about 0.7 ns
# worse than sign-off's extraction (-0.35 against +0.36 ns), so it only adds
# buffers, and the incremental route after them stopped on GRT-0116 although
# a full route of the same netlist has no overflow. The repair after the tree
# carries the margins instead.
export SKIP_INCREMENTAL_REPAIR = 1

# Fill without decap cells, which break Metal1 rules once added after routing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Views for the top
export ABSTRACT_SOURCE ?= 6_final
export VIEWS_SDC = $(SDC_FILE)

# Runs
export NUM_CORES ?= 4
export SKIP_REPORT_METRICS ?= 0
