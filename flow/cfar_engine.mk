# cfar_engine flow stages

# Each engine-STAGE target restarts the flow from the database of the stage
# before it. A stage runs again only when the content of its inputs, or of
# the stage before it, has changed: its key is a hash of both, kept under
# build/cfar_engine/stamps.

ENGINE_WORK ?= build/cfar_engine
ENGINE_CONFIG := flow/cfar_engine/config.mk
ENGINE_RTL ?= rtl/cfar_engine_pkg.sv $(sort $(wildcard rtl/engine_*.sv)) rtl/sram_sp_256x32.sv \
  rtl/sram_tp_256x32.sv rtl/clock_gate.sv rtl/cfar_engine.sv
ENGINE_SDC := constraints/cfar_engine.sdc
ENGINE_SDC_BUDGETS := constraints/cfar_engine_budgets.sdc
ENGINE_RESULTS = $(ENGINE_WORK)/results/ihp-sg13g2/cfar_engine/base
ENGINE_STAMPS = $(ENGINE_WORK)/stamps
ENGINE_VIEWS_DIR = $(ENGINE_WORK)/views
ENGINE_ABSTRACT_SOURCE ?= 6_final
ENGINE_THREADS ?= 4
# ENGINE_CPUS pins the runs to a CPU list for taskset, such as 8-11
ENGINE_CPUS ?=

ENGINE_ORFS = $(if $(ENGINE_CPUS),taskset -c $(ENGINE_CPUS)) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath $(ENGINE_CONFIG)) WORK_HOME=$(abspath $(ENGINE_WORK)) \
  VERILOG_FILES="$(abspath $(ENGINE_RTL))" NUM_CORES=$(ENGINE_THREADS) $(ENGINE_ORFS_ARGS)

ENGINE_HOOKS = flow/scripts

# Inputs of each stage, beside the stage before it
ENGINE_SYNTH_INPUTS = $(ENGINE_RTL) $(ENGINE_SDC) $(ENGINE_SDC_BUDGETS) $(addprefix $(ENGINE_HOOKS)/,synth.tcl set_rc.tcl)
ENGINE_FLOORPLAN_INPUTS = $(ENGINE_SDC) $(ENGINE_SDC_BUDGETS) flow/floorplan/engine_floorplan.py \
  flow/cfar_engine/pdn.tcl $(addprefix $(ENGINE_HOOKS)/,make_tracks.tcl fastroute.tcl cut_rows.tcl \
  floorplan_generate.tcl scan_replace.tcl check_grid.tcl check_macros.tcl)
ENGINE_PLACE_INPUTS = $(addprefix $(ENGINE_HOOKS)/,post_global_place.tcl scan_stitch.tcl place_spares.tcl \
  buffer_macro_pins.tcl check_legal.tcl)
ENGINE_CTS_INPUTS = $(addprefix $(ENGINE_HOOKS)/,pre_cts.tcl clone_clock_gates.tcl post_cts.tcl \
  hang_macro_clocks.tcl split_clock_fanout.tcl pad_early_sinks.tcl)
ENGINE_ROUTE_INPUTS =
ENGINE_FINAL_INPUTS =
ENGINE_ABSTRACT_INPUTS = $(addprefix $(ENGINE_HOOKS)/,write_views.tcl pin_antennas.py)

# Run a stage if its key changed: 1 stage, 2 stage before, 3 inputs, 4 output, 5 commands
define engine_stage
.PHONY: engine-$(1)
engine-$(1): $(if $(2),engine-$(2))
	@mkdir -p $(ENGINE_STAMPS)
	@key=$$$$( { cat $(if $(2),$(ENGINE_STAMPS)/$(2).key) /dev/null; sha256sum $(3) /dev/null; \
	    echo "$(ENGINE_ORFS_ARGS) $(ENGINE_RTL)"; } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(4) ] && [ "$$$$key" = "$$$$(cat $(ENGINE_STAMPS)/$(1).key 2>/dev/null)" ]; then \
	  echo "engine-$(1): inputs unchanged, kept $(4)"; \
	else \
	  echo "engine-$(1): running"; \
	  rm -f $(ENGINE_STAMPS)/$(1).key; \
	  $(5) && echo $$$$key > $(ENGINE_STAMPS)/$(1).key; \
	fi
endef

# Each stage reads the config up to the section of the stage after it, so
# that a later setting doesn't redo an earlier stage
ENGINE_SECTION_synth = Floorplan
ENGINE_SECTION_floorplan = Placement
ENGINE_SECTION_place = Clock tree
ENGINE_SECTION_cts = Routing:
ENGINE_SECTION_route = END
ENGINE_SECTION_final = END
ENGINE_SECTION_abstract = END
$(ENGINE_STAMPS)/%.settings: $(ENGINE_CONFIG) ENGINE_FORCE
	@mkdir -p $(@D)
	@sed -n '1,/^# $(ENGINE_SECTION_$*)/p' $(ENGINE_CONFIG) > $@.new
	@cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

$(eval $(call engine_stage,synth,,$(ENGINE_SYNTH_INPUTS) $(ENGINE_STAMPS)/synth.settings,\
  $(ENGINE_RESULTS)/1_synth.odb,\
  $(ENGINE_ORFS) do-yosys-canonicalize do-yosys do-1_synth))
$(eval $(call engine_stage,floorplan,synth,$(ENGINE_FLOORPLAN_INPUTS) $(ENGINE_STAMPS)/floorplan.settings,\
  $(ENGINE_RESULTS)/2_floorplan.odb,\
  $(ENGINE_ORFS) do-floorplan))
$(eval $(call engine_stage,place,floorplan,$(ENGINE_PLACE_INPUTS) $(ENGINE_STAMPS)/place.settings,\
  $(ENGINE_RESULTS)/3_place.odb,\
  $(ENGINE_ORFS) do-place))
$(eval $(call engine_stage,cts,place,$(ENGINE_CTS_INPUTS) $(ENGINE_STAMPS)/cts.settings,\
  $(ENGINE_RESULTS)/4_cts.odb,\
  $(ENGINE_ORFS) do-cts))
$(eval $(call engine_stage,route,cts,$(ENGINE_ROUTE_INPUTS) $(ENGINE_STAMPS)/route.settings,\
  $(ENGINE_RESULTS)/5_route.odb,\
  $(ENGINE_ORFS) do-route))
$(eval $(call engine_stage,final,route,$(ENGINE_FINAL_INPUTS) $(ENGINE_STAMPS)/final.settings,\
  $(ENGINE_RESULTS)/6_final.gds,\
  $(ENGINE_ORFS) do-finish do-gds))
$(foreach stage,synth floorplan place cts route final abstract,\
  $(eval engine-$(stage): $(ENGINE_STAMPS)/$(stage).settings))

# Views for the top, one corner a session: with several corners loaded the
# fast view would take the slow clock-to-output and hide hold misses.
ENGINE_ABSTRACT_FROM = $(patsubst 2_%,floorplan,$(patsubst 3_%,place,$(patsubst 4_%,cts,\
  $(patsubst 5_%,route,$(patsubst 6_%,final,$(ENGINE_ABSTRACT_SOURCE))))))
$(eval $(call engine_stage,abstract,$(ENGINE_ABSTRACT_FROM),$(ENGINE_ABSTRACT_INPUTS) $(ENGINE_SDC) \
  $(ENGINE_STAMPS)/abstract.settings,\
  $(ENGINE_VIEWS_DIR)/cfar_engine.lef,\
  for corner in fast typ slow; do \
    $(ENGINE_ORFS) run CORNERS=$$$$corner ABSTRACT_SOURCE=$(ENGINE_ABSTRACT_SOURCE) \
      VIEWS_DIR=$(abspath $(ENGINE_VIEWS_DIR)) RUN_SCRIPT=$(abspath $(ENGINE_HOOKS)/write_views.tcl) \
      RUN_LOG_NAME_STEM=views_$$$$corner || exit 1; \
  done))

# Hold the placed design to the floorplan and scan rules
.PHONY: engine-check-floorplan
engine-check-floorplan: engine-place
	openroad -python -exit scripts/check_floorplan.py --level cfar_engine \
	  --odb $(ENGINE_RESULTS)/3_place.odb --config $(ENGINE_CONFIG)

.PHONY: ENGINE_FORCE
ENGINE_FORCE:

# Clock figures of the routed engine at the slow and fast corners, against
# the partition's latency budget: 1.2 ns from clk to every register and SRAM
# clock pin at the slow corner, spread at most 0.25 ns
ENGINE_SRAM_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
ENGINE_CELL_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
ENGINE_CLOCK_LIBS_slow = $(ENGINE_CELL_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib,$(ENGINE_SRAM_LIBS)/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib,$(ENGINE_SRAM_LIBS)/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
ENGINE_CLOCK_LIBS_fast = $(ENGINE_CELL_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib,$(ENGINE_SRAM_LIBS)/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib,$(ENGINE_SRAM_LIBS)/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib

.PHONY: engine-clock-report
engine-clock-report: engine-final
	$(PYTHON) scripts/clock_report.py --odb $(ENGINE_RESULTS)/6_final.odb --sdc $(ENGINE_SDC) \
	  --var ENGINE_MODE=func --source clk --clock clk \
	  --corner slow=$(ENGINE_CLOCK_LIBS_slow) --corner fast=$(ENGINE_CLOCK_LIBS_fast) \
	  --rcx-rules $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules --rc-scale slow=1.12 --rc-scale fast=0.88 \
	  --group spectrum=u_spec*.u_mem --group sums=u_hsum.u_mem \
	  --max-latency 1.2 --max-spread 0.25 --out $(ENGINE_WORK)/clock_report
