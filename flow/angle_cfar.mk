# angle_cfar stage targets

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TOP_CONFIG := $(TOP_ROOT)/flow/angle_cfar/config.mk
TOP_WORK ?= $(TOP_ROOT)/build/angle_cfar
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/angle_cfar/base
TOP_STAMPS = $(TOP_WORK)/stamps
TOP_ENGINE_VIEWS ?= $(TOP_ROOT)/build/cfar_engine/views
TOP_SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TOP_RTL ?= $(addprefix $(TOP_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(TOP_ROOT)/design.json"))["files"]))'))
TOP_CORES ?= 4
# A CPU list such as 8-11 pins the flow's threads
TOP_CPUS ?=

TOP_ORFS = $(if $(TOP_CPUS),taskset -c $(TOP_CPUS)) $(MAKE) -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_CORES) \
	ENGINE_VIEWS=$(TOP_ENGINE_VIEWS) VERILOG_FILES="$(TOP_RTL)"

# Stage inputs by content
TOP_SETTINGS = $(TOP_CONFIG) $(TOP_ROOT)/flow/angle_cfar.mk
TOP_FLOW_HOOKS = $(TOP_ROOT)/flow/scripts
TOP_HOOKS = $(wildcard $(TOP_FLOW_HOOKS)/*.tcl $(TOP_FLOW_HOOKS)/*.py)
TOP_SDC = $(TOP_ROOT)/constraints/angle_cfar_func.sdc
TOP_SYNTH_INPUTS = $(TOP_STAMPS)/synth.settings $(TOP_RTL) $(TOP_SDC) $(TOP_FLOW_HOOKS)/synth.tcl \
	$(TOP_ENGINE_VIEWS)/cfar_engine_slow.lib
TOP_FLOORPLAN_INPUTS = $(TOP_SETTINGS) $(TOP_HOOKS) $(TOP_ROOT)/flow/floorplan/top_floorplan.py \
	$(addprefix $(TOP_ROOT)/flow/angle_cfar/,cut_rows.tcl pdn.tcl) $(TOP_ENGINE_VIEWS)/cfar_engine.lef
TOP_PLACE_INPUTS = $(TOP_SETTINGS) $(TOP_HOOKS) $(TOP_SDC) $(wildcard $(TOP_ENGINE_VIEWS)/cfar_engine_*.lib) \
	$(addprefix $(TOP_ROOT)/flow/angle_cfar/,post_global_place.tcl group_sram_ties.tcl check_inputs.tcl)

# Rewrite a stamp only when the checksums of its inputs change
define top_stamp
$(TOP_STAMPS)/$(1).md5: top-force
	@mkdir -p $$(@D)
	@md5sum $$(sort $(2)) >$$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# Synthesis reads only the settings above the floorplan section of the config
$(TOP_STAMPS)/synth.settings: top-force
	@mkdir -p $(@D)
	@sed -n '1,/^# Floorplan/p' $(TOP_CONFIG) >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(TOP_STAMPS)/synth.md5: $(TOP_STAMPS)/synth.settings
$(eval $(call top_stamp,synth,$(TOP_SYNTH_INPUTS)))
$(eval $(call top_stamp,floorplan,$(TOP_FLOORPLAN_INPUTS)))
$(eval $(call top_stamp,place,$(TOP_PLACE_INPUTS)))

.PHONY: top-force top-synth top-floorplan top-place top-place-report top-early top-tm2-check top-clean
top-force:

# Synthesis
$(TOP_RESULTS)/1_synth.odb: $(TOP_STAMPS)/synth.md5
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth
top-synth: $(TOP_RESULTS)/1_synth.odb

# Floorplan, macros, rows and power grid
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_STAMPS)/floorplan.md5
	python3 $(TOP_ROOT)/flow/floorplan/top_floorplan.py --out $(TOP_WORK)/floorplan \
		--engine-lef $(TOP_ENGINE_VIEWS)/cfar_engine.lef \
		--desc-lef $(TOP_SRAM_DIR)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
		--rob-lef $(TOP_SRAM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
	$(TOP_ORFS) do-floorplan
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb

# Global and detailed placement with repair at both corners
$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_STAMPS)/place.md5
	$(TOP_ORFS) do-place
top-place: $(TOP_RESULTS)/3_place.odb

# Timing, own cells, spine utilization and congestion at placement
top-place-report: $(TOP_RESULTS)/3_place.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/angle_cfar/report_place.tcl RUN_LOG_NAME_STEM=report_place

# Sign-off's early checks on the placed top
top-early: $(TOP_RESULTS)/3_place.odb
	cd $(TOP_ROOT) && signoff run signoff/angle_cfar.toml --early $(TOP_RESULTS)/3_place.odb

# TopMetal2 spacing of the power grid
top-tm2-check: $(TOP_RESULTS)/2_floorplan.odb
	openroad -no_init -exit -python $(TOP_ROOT)/scripts/check_tm2_spacing.py $(TOP_RESULTS)/2_floorplan.odb

top-clean:
	rm -rf $(TOP_WORK)
