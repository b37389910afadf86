# Angle CFAR extractor

SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD := build
PYTHON ?= python3

include flow/cfar_engine.mk
include flow/angle_cfar.mk

.PHONY: help model check-model bench lint early floorplan-check ci signoff views

help:
	@echo "model            protocol models (Murphi), outside CI"
	@echo "check-model      reference model self-check"
	@echo "bench            top-level testbench, every run"
	@echo "engine-STAGE     engine flow: synth floorplan place cts route final abstract"
	@echo "top-STAGE        top flow: synth floorplan place"
	@echo "early            sign-off's early checks on both levels"
	@echo "floorplan-check  placed design against the floorplan and scan targets"
	@echo "ci               what CI runs"
	@echo "signoff          every level from a clean checkout to GDS, then sign-off"

# Protocol models
model:
	bash model/murphi/run.sh $(BUILD)/model
	bash model/murphi/run_merger.sh $(BUILD)/model

check-model:
	$(PYTHON) model/check_model.py

# Testbench
bench:
	bash tests/run_bench.sh

# Early sign-off checks
early: engine-place top-synth
	signoff run signoff/cfar_engine.toml --early $(ENGINE_RESULTS)/3_place.odb
	signoff run signoff/angle_cfar.toml --early $(TOP_RESULTS)/1_synth.v

# Floorplan and scan targets at placement
floorplan-check: engine-place
	$(PYTHON) scripts/check_floorplan.py --level cfar_engine --odb $(ENGINE_RESULTS)/3_place.odb \
	  --config $(ENGINE_CONFIG)
