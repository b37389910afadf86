# Angle CFAR extractor

SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD := build
PYTHON ?= python3
SIGNOFF_CORES ?= 4

include flow/cfar_engine.mk
include flow/cfar_engine_eco.mk
include flow/angle_cfar.mk
include flow/angle_cfar_eco.mk
-include flow/checks.mk

.PHONY: help model check-model bench early-engine early-top floorplan-check ci-flow signoff \
	signoff-engine signoff-top

help:
	@echo "model            protocol models (Murphi), outside CI"
	@echo "check-model      reference model self-check"
	@echo "bench            top-level testbench, every run"
	@echo "engine-STAGE     engine flow: synth floorplan place cts route final abstract"
	@echo "top-STAGE        top flow: synth floorplan place and the later stages"
	@echo "early-engine     sign-off's early checks on the placed engine"
	@echo "early-top        sign-off's early checks on the synthesised top"
	@echo "floorplan-check  placed engine against the floorplan and scan targets"
	@echo "ci-flow          the flow part of CI"
	@echo "signoff          every level from a clean checkout to GDS, then sign-off and own checks"
	@echo "handoff          GDS, netlists, SPEF, LEF, Liberty and SDC of both levels"

# Protocol models
model:
	bash model/murphi/run.sh $(BUILD)/model
	bash model/murphi/run_merger.sh $(BUILD)/model

check-model:
	$(PYTHON) model/check_model.py

# Testbench
bench:
	bash tests/run_bench.sh

# Early sign-off checks, each into its own folder
early-engine: engine-place
	signoff run signoff/cfar_engine.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff_early/cfar_engine \
	  --early $(ENGINE_RESULTS)/3_place.odb

early-top: top-synth
	signoff run signoff/angle_cfar.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff_early/angle_cfar \
	  --early $(TOP_RESULTS)/1_2_yosys.v

# Floorplan and scan targets of the placed engine
floorplan-check: engine-check-floorplan

# CI: the engine through placement, views from the placed engine, the top's synthesis
ci-flow:
	$(MAKE) --no-print-directory engine-place
	$(MAKE) --no-print-directory floorplan-check
	$(MAKE) --no-print-directory early-engine
	$(MAKE) --no-print-directory engine-abstract ENGINE_ABSTRACT_SOURCE=3_place
	$(MAKE) --no-print-directory early-top

# Views of the engine after its ECO, one corner a session
.PHONY: engine-views
engine-views:
	for corner in fast typ slow; do \
	  $(ENGINE_ORFS) FLOW_VARIANT=eco run CORNERS=$$corner ABSTRACT_SOURCE=6_final \
	    VIEWS_DIR=$(abspath $(ENGINE_VIEWS_DIR)) RUN_SCRIPT=$(abspath $(ENGINE_HOOKS)/write_views.tcl) \
	    RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done

# Full sign-off of both levels from a clean checkout
signoff-engine: engine-final
	$(MAKE) --no-print-directory engine-eco
	$(MAKE) --no-print-directory engine-views
	signoff run signoff/cfar_engine.toml -j $(SIGNOFF_CORES)

signoff-top: signoff-engine
	$(MAKE) --no-print-directory top-final
	$(MAKE) --no-print-directory top-eco
	signoff run signoff/angle_cfar.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff_top

signoff: signoff-top
	$(MAKE) --no-print-directory checks-all
	$(MAKE) --no-print-directory handoff

# Hand-off views of both levels: GDS, netlist and SPEF as sign-off judged
# them, the engine's LEF and Liberty, and the SDC of each mode
HANDOFF = $(BUILD)/handoff
.PHONY: handoff
handoff:
	@for file in $(ENGINE_ECO_RESULTS)/6_final.gds $(TOP_ECO_RESULTS)/6_final.gds \
	  $(BUILD)/signoff/cfar_engine/layout/final.v $(BUILD)/signoff_top/layout/final.v \
	  $(ENGINE_VIEWS_DIR)/cfar_engine.lef; do \
	  test -f $$file || { echo "handoff: no $$file"; exit 1; }; \
	done
	mkdir -p $(HANDOFF)/cfar_engine $(HANDOFF)/angle_cfar
	cp $(ENGINE_ECO_RESULTS)/6_final.gds $(HANDOFF)/cfar_engine/cfar_engine.gds
	cp $(BUILD)/signoff/cfar_engine/layout/final.v $(HANDOFF)/cfar_engine/cfar_engine.v
	cp $(BUILD)/signoff/cfar_engine/parasitics/*.spef $(HANDOFF)/cfar_engine/
	cp $(ENGINE_VIEWS_DIR)/cfar_engine.lef $(ENGINE_VIEWS_DIR)/cfar_engine_*.lib $(HANDOFF)/cfar_engine/
	cp constraints/cfar_engine.sdc $(HANDOFF)/cfar_engine/
	cp $(TOP_ECO_RESULTS)/6_final.gds $(HANDOFF)/angle_cfar/angle_cfar.gds
	cp $(BUILD)/signoff_top/layout/final.v $(HANDOFF)/angle_cfar/angle_cfar.v
	cp $(BUILD)/signoff_top/parasitics/*.spef $(HANDOFF)/angle_cfar/
	cp constraints/angle_cfar_func.sdc constraints/angle_cfar_shift.sdc $(HANDOFF)/angle_cfar/
	cp $(CHECKS_OUT)/clocks/clock_report.rst $(HANDOFF)/angle_cfar/
	@echo "handoff: views in $(HANDOFF)"
