# angle_cfar stage targets

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TOP_CONFIG := $(TOP_ROOT)/flow/angle_cfar/config.mk
TOP_WORK ?= $(TOP_ROOT)/build/angle_cfar
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/angle_cfar/base
TOP_STAMPS = $(TOP_WORK)/stamps
TOP_ENGINE_VIEWS ?= $(TOP_ROOT)/build/cfar_engine/views
TOP_ENGINE_GDS ?= $(TOP_ROOT)/build/cfar_engine/results/ihp-sg13g2/cfar_engine/eco/6_final.gds
TOP_SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
# The engine is read as its Liberty view, so its own sources stay out
TOP_ENGINE_SOURCES = rtl/cfar_engine_pkg.sv rtl/cfar_engine.sv rtl/engine_%.sv rtl/sram_tp_256x32.sv
TOP_RTL ?= $(addprefix $(TOP_ROOT)/,$(filter-out $(TOP_ENGINE_SOURCES),\
	$(shell python3 -c 'import json; print(" ".join(json.load(open("$(TOP_ROOT)/design.json"))["files"]))')))
TOP_CORES ?= 4
# A CPU list such as 8-11 pins the flow's threads
TOP_CPUS ?=

TOP_ORFS = $(if $(TOP_CPUS),taskset -c $(TOP_CPUS)) $(MAKE) -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_CORES) \
	ENGINE_VIEWS=$(TOP_ENGINE_VIEWS) ENGINE_GDS=$(TOP_ENGINE_GDS) VERILOG_FILES="$(TOP_RTL)"

# Stage inputs by content
TOP_FLOW_HOOKS = $(TOP_ROOT)/flow/scripts
TOP_OWN_HOOKS = $(TOP_ROOT)/flow/angle_cfar
TOP_SDC = $(TOP_ROOT)/constraints/angle_cfar_func.sdc
TOP_SYNTH_INPUTS = $(TOP_STAMPS)/synth.settings $(TOP_RTL) $(TOP_SDC) $(TOP_FLOW_HOOKS)/synth.tcl \
	$(TOP_ENGINE_VIEWS)/cfar_engine_slow.lib
TOP_FLOORPLAN_INPUTS = $(TOP_STAMPS)/floorplan.settings $(TOP_ROOT)/flow/angle_cfar.mk \
	$(TOP_ROOT)/flow/floorplan/top_floorplan.py $(TOP_ENGINE_VIEWS)/cfar_engine.lef \
	$(addprefix $(TOP_OWN_HOOKS)/,cut_rows.tcl pdn.tcl pins.tcl) $(TOP_ROOT)/signoff/start/angle_cfar_1v1.def \
	$(addprefix $(TOP_FLOW_HOOKS)/,scan_replace.tcl check_grid.tcl make_tracks.tcl set_rc.tcl)
TOP_PLACE_INPUTS = $(TOP_STAMPS)/place.settings $(TOP_SDC) $(wildcard $(TOP_ENGINE_VIEWS)/cfar_engine_*.lib) \
	$(addprefix $(TOP_OWN_HOOKS)/,post_global_place.tcl group_sram_ties.tcl check_inputs.tcl repair_place.tcl) \
	$(addprefix $(TOP_FLOW_HOOKS)/,scan_stitch.tcl place_spares.tcl check_macros.tcl check_legal.tcl fastroute.tcl)
TOP_CTS_INPUTS = $(TOP_STAMPS)/cts.settings $(TOP_ENGINE_VIEWS)/cfar_engine_clock_slow.txt \
	$(addprefix $(TOP_OWN_HOOKS)/,clock_trunk.tcl split_clock_gates.tcl clock_balance.tcl hang_sram_clocks.tcl post_cts.tcl \
	scan_enable_tree.tcl buffer_sram_inputs.tcl engine_input_hold.tcl) $(TOP_ROOT)/constraints/cfar_engine_budgets.sdc \
	$(addprefix $(TOP_FLOW_HOOKS)/,pre_cts.tcl post_cts.tcl)
TOP_GRT_INPUTS = $(TOP_STAMPS)/grt.settings $(addprefix $(TOP_OWN_HOOKS)/,pre_global_route.tcl engine_antennas.tcl)
TOP_ROUTE_INPUTS = $(TOP_STAMPS)/route.settings
TOP_FINAL_INPUTS = $(TOP_STAMPS)/final.settings $(TOP_ENGINE_GDS)

# Rewrite a stamp only when the checksums of its inputs change
define top_stamp
$(TOP_STAMPS)/$(1).md5: top-force $(TOP_STAMPS)/$(1).settings
	@mkdir -p $$(@D)
	@md5sum $$(sort $(2)) >$$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# Each stage reads the config up to the section of the stage after it, so
# that a later setting doesn't redo an earlier stage
TOP_SECTION_synth = Floorplan
TOP_SECTION_floorplan = Placement
TOP_SECTION_place = Clock tree
TOP_SECTION_cts = Global routing
TOP_SECTION_grt = Detailed routing
TOP_SECTION_route = Finishing
TOP_SECTION_final = END
$(TOP_STAMPS)/%.settings: top-force
	@mkdir -p $(@D)
	@sed -n '1,/^# $(TOP_SECTION_$*)/p' $(TOP_CONFIG) >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(eval $(call top_stamp,synth,$(TOP_SYNTH_INPUTS)))
$(eval $(call top_stamp,floorplan,$(TOP_FLOORPLAN_INPUTS)))
$(eval $(call top_stamp,place,$(TOP_PLACE_INPUTS)))
$(eval $(call top_stamp,cts,$(TOP_CTS_INPUTS)))
$(eval $(call top_stamp,grt,$(TOP_GRT_INPUTS)))
$(eval $(call top_stamp,route,$(TOP_ROUTE_INPUTS)))
$(eval $(call top_stamp,final,$(TOP_FINAL_INPUTS)))

.PHONY: top-force top-synth top-floorplan top-place top-cts top-grt top-route top-final
.PHONY: top-place-report top-early top-tm2-check top-check-floorplan top-clean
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
		--rob-lef $(TOP_SRAM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
		--synth-stat $(TOP_WORK)/reports/ihp-sg13g2/angle_cfar/base/synth_stat.txt \
		--halo $(word 1,$(shell sed -n 's/^export MACRO_PLACE_HALO = //p' $(TOP_CONFIG)))
	$(TOP_ORFS) do-floorplan
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb

# Global and detailed placement with repair at both corners
$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_STAMPS)/place.md5
	$(TOP_ORFS) do-place
top-place: $(TOP_RESULTS)/3_place.odb

# Clock trunk and taps, then the tree below the taps and timing repair
$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_STAMPS)/cts.md5
	$(TOP_ORFS) do-cts
top-cts: $(TOP_RESULTS)/4_cts.odb

# Antenna cells at the engines' edges, global routing and repair
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_STAMPS)/grt.md5
	$(TOP_ORFS) do-grt
top-grt: $(TOP_RESULTS)/5_1_grt.odb

# Detailed routing and filler cells
$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb $(TOP_STAMPS)/route.md5
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
top-route: $(TOP_RESULTS)/5_route.odb

# Final database, parasitics, report and the merged GDS
$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_route.odb $(TOP_STAMPS)/final.md5
	$(TOP_ORFS) do-finish do-gds
top-final: $(TOP_RESULTS)/6_final.gds

# Timing, own cells, spine utilization and congestion at placement
top-place-report: $(TOP_RESULTS)/3_place.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/angle_cfar/report_place.tcl RUN_LOG_NAME_STEM=report_place

# Sign-off's early checks on the placed top
top-early: $(TOP_RESULTS)/3_place.odb
	cd $(TOP_ROOT) && signoff run signoff/angle_cfar.toml --early $(TOP_RESULTS)/3_place.odb

# The top after its clock tree stage against the floorplan and scan rules:
# the scan-enable tree is built in that stage, and the placed database
# still has the placer's strings of small buffers on scan_en
top-check-floorplan: $(TOP_RESULTS)/4_cts.odb
	cd $(TOP_ROOT) && openroad -python -exit scripts/check_floorplan.py --level angle_cfar \
		--odb $(TOP_RESULTS)/4_cts.odb --config $(TOP_CONFIG)

# TopMetal2 spacing of the power grid
top-tm2-check: $(TOP_RESULTS)/2_floorplan.odb
	openroad -no_init -exit -python $(TOP_ROOT)/scripts/check_tm2_spacing.py $(TOP_RESULTS)/2_floorplan.odb

top-clean:
	rm -rf $(TOP_WORK)
