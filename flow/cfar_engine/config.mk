# cfar_engine flow settings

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

# Synthesis
export SYNTH_SCRIPT = $(FLOW_SCRIPTS)/synth.tcl
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7142
export REMOVE_ABC_BUFFERS = 1
export CLOCK_GATE_CELL = sg13g2_slgcp_1 GATE:CLK:GCLK
export CLOCK_GATE_TEST_PIN = SCE
export CLOCK_GATE_MIN_FLOPS = 8
export SCAN_ENABLE_PORT = scan_en

# Floorplan: the engine box of the architecture
export DIE_AREA = 0 0 1200 720
export CORE_AREA = 10.08 7.56 1190.4 710.64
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

# Clock tree: the Liberty fanout limit of 8 binds the tree as well
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export POST_CTS_SDC = $(SDC_FILE)

# Timing repair
export HOLD_SLACK_MARGIN = 0.08
export SETUP_SLACK_MARGIN = 0.05
export TNS_END_PERCENT = 100

# Routing: fill without decap cells, which break Metal1 rules once added after routing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Views for the top
export ABSTRACT_SOURCE ?= 6_final
export VIEWS_SDC = $(SDC_FILE)

# Runs
export NUM_CORES ?= 4
export SKIP_REPORT_METRICS ?= 0
