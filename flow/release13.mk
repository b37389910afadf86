# Release 1.3: release 1.2's function with clock trees planned for power

# Both levels are built again from synthesis in build folders of their own,
# with their own settings, beside release 1.1's. Include after every other
# flow file.
LP_ENGINE_WORK = $(BUILD)/cfar_engine_lp
LP_ENGINE_CONFIG = flow/cfar_engine_lp/config.mk
LP_ENGINE_CTS_INPUTS = $(ENGINE_CTS_INPUTS) flow/cfar_engine_lp/post_cts.tcl $(ENGINE_HOOKS)/size_clock_leaves.tcl
LP_ENGINE_SIGNOFF = $(BUILD)/signoff/cfar_engine_lp
LP_ENGINE_MAKE = $(MAKE) --no-print-directory ENGINE_WORK=$(LP_ENGINE_WORK) ENGINE_CONFIG=$(LP_ENGINE_CONFIG) \
  ENGINE_CTS_INPUTS="$(LP_ENGINE_CTS_INPUTS)"

# Release 1.1's footprint of each level as a database for the frozen check.
# The committed footprints hold the outline, rows, macros and pins of
# release 1.1's final layouts, and the core area, which a DEF cannot state.
LP_FROZEN = $(BUILD)/frozen
LP_PLATFORM_LEFS = $(addprefix $(FLOW_HOME)/platforms/ihp-sg13g2/lef/,sg13g2_tech.lef sg13g2_stdcell.lef)
LP_SRAM_LEFS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
.PHONY: lp-frozen-engine lp-frozen-top
lp-frozen-engine:
	openroad -python -no_splash -exit scripts/frozen_start_odb.py --def signoff/start/cfar_engine_1v1.def \
	  --lef $(LP_PLATFORM_LEFS) $(addprefix $(LP_SRAM_LEFS)/,RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
	    RM_IHPSG13_2P_256x32_c2_bm_bist.lef) --out $(LP_FROZEN)/cfar_engine_1v1.odb

lp-frozen-top:
	openroad -python -no_splash -exit scripts/frozen_start_odb.py --def signoff/start/angle_cfar_1v1.def \
	  --lef $(LP_PLATFORM_LEFS) $(addprefix $(LP_SRAM_LEFS)/,RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
	    RM_IHPSG13_1P_256x64_c2_bm_bist.lef) $(LP_TOP_ENGINE_VIEWS)/cfar_engine.lef \
	  --out $(LP_FROZEN)/angle_cfar_1v1.odb

.PHONY: signoff-engine-lp
engine-lp-%:
	$(LP_ENGINE_MAKE) engine-$*

# Sign-off of the engine, then its views one corner a session
signoff-engine-lp:
	$(LP_ENGINE_MAKE) engine-final
	$(LP_ENGINE_MAKE) engine-eco
	$(MAKE) --no-print-directory lp-frozen-engine
	@mkdir -p $(SIGNOFF_STATUS)
	signoff run signoff/cfar_engine_lp.toml -j $(SIGNOFF_CORES) --out $(LP_ENGINE_SIGNOFF); \
	  echo $$? > $(SIGNOFF_STATUS)/cfar_engine_lp
	$(LP_ENGINE_MAKE) engine-views ENGINE_VIEWS_SPEF_DIR=$(LP_ENGINE_SIGNOFF)/parasitics

# The top from the patched RTL, with the engine's release 1.3 views
LP_TOP_WORK = $(abspath $(BUILD))/angle_cfar_lp
LP_TOP_CONFIG = $(TOP_ROOT)/flow/angle_cfar_lp/config.mk
LP_TOP_SIGNOFF = $(BUILD)/signoff/angle_cfar_lp
LP_TOP_ENGINE_VIEWS = $(abspath $(LP_ENGINE_WORK))/views
LP_TOP_ENGINE_GDS = $(abspath $(LP_ENGINE_WORK))/results/ihp-sg13g2/cfar_engine/eco/6_final.gds
LP_TOP_RTL = $(patsubst $(TOP_ROOT)/rtl/%,$(abspath $(SPARE_ECO_SOURCE))/rtl/%,$(TOP_RTL))
# The top's list names its own stamp folder and the engine's views, so
# both are moved to release 1.3's before the list goes to the sub-make
LP_TOP_CTS_INPUTS = $(subst $(TOP_STAMPS)/,$(LP_TOP_WORK)/stamps/,$(subst $(TOP_ENGINE_VIEWS)/,$(LP_TOP_ENGINE_VIEWS)/,\
  $(TOP_CTS_INPUTS))) $(addprefix $(TOP_ROOT)/flow/angle_cfar_lp/,clock_trunk.tcl post_cts.tcl) \
  $(TOP_FLOW_HOOKS)/size_clock_leaves.tcl
LP_TOP_FLOORPLAN_INPUTS = $(subst $(TOP_STAMPS)/,$(LP_TOP_WORK)/stamps/,$(subst $(TOP_ENGINE_VIEWS)/,$(LP_TOP_ENGINE_VIEWS)/,\
  $(TOP_FLOORPLAN_INPUTS))) $(TOP_ROOT)/flow/angle_cfar_lp/pins.tcl $(TOP_ROOT)/signoff/start/angle_cfar_1v1.def
LP_TOP_MAKE = $(MAKE) --no-print-directory TOP_WORK=$(LP_TOP_WORK) TOP_CONFIG=$(LP_TOP_CONFIG) \
  TOP_ENGINE_VIEWS=$(LP_TOP_ENGINE_VIEWS) TOP_ENGINE_GDS=$(LP_TOP_ENGINE_GDS) TOP_RTL="$(LP_TOP_RTL)" \
  TOP_FLOORPLAN_INPUTS="$(LP_TOP_FLOORPLAN_INPUTS)" TOP_CTS_INPUTS="$(LP_TOP_CTS_INPUTS)"
LP_TOP_ECO_RESULTS = $(LP_TOP_WORK)/results/ihp-sg13g2/angle_cfar/eco
LP_ENGINE_ECO_RESULTS = $(LP_ENGINE_WORK)/results/ihp-sg13g2/cfar_engine/eco

.PHONY: top-lp-synth
top-lp-synth: spare-eco-source
	$(LP_TOP_MAKE) top-synth
top-lp-%: top-lp-synth
	$(LP_TOP_MAKE) top-$*

# The top's clock window ECO as release 1.1 runs it, with the extraction
# taken from release 1.3's sign-off configuration and a setup repair on it
LP_TOP_ECO_SETUP_MARGIN ?= 0.05
.PHONY: top-lp-eco top-lp-eco-run
top-lp-eco: top-lp-final
	$(LP_TOP_MAKE) top-lp-eco-run

top-lp-eco-run:
	@mkdir -p $(TOP_ECO_DIR) $(TOP_ECO_RESULTS)
	@test -n "$(TOP_ECO_ENGINE_LATENCY)" || { echo "top-lp-eco: no mean clock arrival in $(TOP_ECO_ENGINE_CLOCK)"; exit 1; }
	@echo "top-lp-eco: start from $(TOP_RESULTS)/6_final.odb"
	cp $(TOP_RESULTS)/6_final.odb $(TOP_ECO_DIR)/start.odb
	cp $(TOP_RESULTS)/6_final.def $(TOP_ECO_DIR)/start.def
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO_DIR)/start.sdc
	cp $(TOP_RESULTS)/6_final.spef $(TOP_ECO_DIR)/start.spef

	@echo "top-lp-eco: sign-off's extraction of the routed top"
	signoff run signoff/angle_cfar_lp.toml --only parasitics -j 1 -D top_eco=$(TOP_RESULTS) \
	  --out $(TOP_ECO_DIR)/extracted
	test -f $(TOP_ECO_DIR)/extracted/parasitics/slow_1p08V_125C.spef

	@echo "top-lp-eco: move late clock gates, repair setup, reroute, fill"
	$(TOP_ECO_ORFS) run CORNERS=slow RUN_SCRIPT=$(TOP_ROOT)/flow/angle_cfar_lp/eco.tcl RUN_LOG_NAME_STEM=eco \
	  ECO_SETUP_MARGIN=$(LP_TOP_ECO_SETUP_MARGIN) \
	  ECO_START=$(abspath $(TOP_ECO_DIR)/start.odb) ECO_SDC=$(abspath $(TOP_ECO_DIR)/start.sdc) \
	  ECO_SPEF=$(abspath $(TOP_ECO_DIR)/start.spef) \
	  ECO_EXTRACTED_SPEF=$(abspath $(TOP_ECO_DIR)/extracted/parasitics/slow_1p08V_125C.spef) \
	  ECO_WINDOW=$(TOP_ECO_WINDOW) \
	  ECO_MARGIN=$(TOP_ECO_MARGIN) ECO_ENGINE_LATENCY=$(TOP_ECO_ENGINE_LATENCY) \
	  ECO_PIN_SPREAD=$(TOP_ECO_PIN_SPREAD) ECO_CAP_SCALE=$(TOP_ECO_CAP_SCALE) \
	  ECO_CAP_MARGIN=$(TOP_ECO_CAP_MARGIN) ECO_CAP_BUFFER=$(TOP_ECO_CAP_BUFFER)
	test -f $(TOP_ECO_RESULTS)/6_1_fill.odb

	@echo "top-lp-eco: final report, netlist and GDS"
	rm -f $(TOP_ECO_RESULTS)/6_final.* $(TOP_ECO_RESULTS)/6_1_merged.gds
	$(TOP_ECO_ORFS) do-6_report do-gds
	cp $(TOP_ECO_DIR)/start.sdc $(TOP_ECO_RESULTS)/6_final.sdc

# Sign-off of the top with the engine's release 1.3 views
.PHONY: signoff-top-lp release13
signoff-top-lp:
	$(MAKE) --no-print-directory top-lp-eco
	$(MAKE) --no-print-directory lp-frozen-top
	@mkdir -p $(SIGNOFF_STATUS)
	signoff run signoff/angle_cfar_lp.toml -j $(SIGNOFF_CORES) --out $(LP_TOP_SIGNOFF); \
	  echo $$? > $(SIGNOFF_STATUS)/angle_cfar_lp

# Release 1.3 from a clean checkout: both levels from synthesis, their
# sign-off, every own check and the hand-off. A failed step is written down
# and the build goes on, so that one run gives every result.
release13:
	@failed=""; \
	$(MAKE) --no-print-directory signoff-engine-lp || failed="$$failed signoff-engine-lp"; \
	$(MAKE) --no-print-directory signoff-top-lp || failed="$$failed signoff-top-lp"; \
	$(MAKE) --no-print-directory checks-lp || failed="$$failed checks-lp"; \
	$(MAKE) --no-print-directory handoff-lp || failed="$$failed handoff-lp"; \
	$(MAKE) --no-print-directory checks-bad-lp || failed="$$failed checks-bad-lp"; \
	for level in cfar_engine_lp angle_cfar_lp; do \
	  test "$$(cat $(SIGNOFF_STATUS)/$$level 2>/dev/null)" = 0 || failed="$$failed signoff-$$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "release13: FAIL,$$failed"; exit 1; fi; \
	echo "release13: PASS, both levels of release 1.3 signed off, every own check passed, hand-off written"

# CI: release 1.3's engine through placement, its views from the placed
# engine, the top's synthesis, and sign-off's early checks on both. The
# patched sources are made beforehand, since CI's benches read them while
# this runs.
LP_ENGINE_RESULTS = $(LP_ENGINE_WORK)/results/ihp-sg13g2/cfar_engine/base
LP_TOP_RESULTS = $(LP_TOP_WORK)/results/ihp-sg13g2/angle_cfar/base
.PHONY: ci-flow-lp
ci-flow-lp:
	$(LP_ENGINE_MAKE) engine-place
	signoff run signoff/cfar_engine_lp.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff_early/cfar_engine_lp \
	  --early $(LP_ENGINE_RESULTS)/3_place.odb
	$(LP_ENGINE_MAKE) engine-abstract ENGINE_ABSTRACT_SOURCE=3_place
	@test -f $(SPARE_ECO_SOURCE)/design.json || { echo "ci-flow-lp: run make spare-eco-source first"; exit 1; }
	$(LP_TOP_MAKE) top-synth
	signoff run signoff/angle_cfar_lp.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff_early/angle_cfar_lp \
	  --early $(LP_TOP_RESULTS)/1_2_yosys.v

include flow/release13_checks.mk
include flow/stamps_1v1.mk
