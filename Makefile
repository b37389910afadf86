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
include flow/handoff.mk
include flow/bench_source.mk

.PHONY: help model check-model bench early-engine early-top floorplan-check ci-flow signoff \
	signoff-engine signoff-top

help:
	@echo "model            protocol models (Murphi), outside CI"
	@echo "check-model      reference model self-check"
	@echo "bench-source     the top-level testbench's sources, tb/ with its release 1.2 part"
	@echo "bench            top-level testbench, every run"
	@echo "cfg-sync-reset   cfg_sync bench: resets of either domain never tear a crossing value"
	@echo "busy-status      STATUS busy while a detection's records wait for tgt_ready"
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
bench: bench-source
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

# Views of the engine after its ECO, one corner a session, from sign-off's
# parasitics of that corner
ENGINE_VIEWS_SPEF_DIR ?= $(BUILD)/signoff/cfar_engine/parasitics
.PHONY: engine-views
engine-views:
	rm -f $(ENGINE_VIEWS_DIR)/cfar_engine.lef $(ENGINE_VIEWS_DIR)/cfar_engine_*.lib \
	  $(ENGINE_VIEWS_DIR)/cfar_engine_clock_*.txt
	for corner in fast typ slow; do \
	  case $$corner in slow) full=slow_1p08V_125C;; typ) full=typ_1p20V_25C;; fast) full=fast_1p32V_m40C;; esac; \
	  test -f $(ENGINE_VIEWS_SPEF_DIR)/$$full.spef || { echo "engine-views: no $(ENGINE_VIEWS_SPEF_DIR)/$$full.spef"; exit 1; }; \
	  $(ENGINE_ORFS) FLOW_VARIANT=eco run CORNERS=$$corner ABSTRACT_SOURCE=6_final \
	    VIEWS_DIR=$(abspath $(ENGINE_VIEWS_DIR)) RUN_SCRIPT=$(abspath $(ENGINE_HOOKS)/write_views.tcl) \
	    VIEWS_SPEF=$(abspath $(ENGINE_VIEWS_SPEF_DIR))/$$full.spef RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done

# The engine's LEF without its antenna values, first with one pin renamed,
# then with test_mode not named as unread: pin_antennas.py must refuse both
.PHONY: checks-bad-pin-antennas
checks-bad-pin-antennas:
	@mkdir -p $(CHECKS_BAD)
	grep -v ANTENNA $(ENGINE_VIEWS_DIR)/cfar_engine.lef > $(CHECKS_BAD)/cfar_engine_abstract.lef
	sed 's/^  PIN disp_ready$$/  PIN disp_ready_renamed/; s/^  END disp_ready$$/  END disp_ready_renamed/' \
	  $(CHECKS_BAD)/cfar_engine_abstract.lef > $(CHECKS_BAD)/cfar_engine_renamed.lef
	! cmp -s $(CHECKS_BAD)/cfar_engine_abstract.lef $(CHECKS_BAD)/cfar_engine_renamed.lef
	$(CHECKS_PIN) openroad -python -no_splash -exit flow/scripts/pin_antennas.py \
	  --odb $(CHECKS_ENGINE_RESULTS)/6_final.odb --lef $(CHECKS_BAD)/cfar_engine_renamed.lef \
	  --out $(CHECKS_BAD)/cfar_engine_renamed_out.lef --table $(CHECKS_BAD)/cfar_engine_renamed_antennas.txt \
	  --unread test_mode > $(CHECKS_BAD)/pin_antennas_renamed.log 2>&1; test $$? -ne 0
	grep 'FAIL, LEF pin disp_ready_renamed matches no pin' $(CHECKS_BAD)/pin_antennas_renamed.log
	$(CHECKS_PIN) openroad -python -no_splash -exit flow/scripts/pin_antennas.py \
	  --odb $(CHECKS_ENGINE_RESULTS)/6_final.odb --lef $(CHECKS_BAD)/cfar_engine_abstract.lef \
	  --out $(CHECKS_BAD)/cfar_engine_unread_out.lef --table $(CHECKS_BAD)/cfar_engine_unread_antennas.txt \
	  > $(CHECKS_BAD)/pin_antennas_unread.log 2>&1; test $$? -ne 0
	grep 'input test_mode reaches no gate' $(CHECKS_BAD)/pin_antennas_unread.log
	@echo "checks-bad-pin-antennas: failed as it must"

# Full sign-off of both levels from a clean checkout. A failed sign-off run
# is written down and the build goes on, so that one run gives every result:
# each level's verdict is kept in build/signoff_status, and make signoff
# fails at the end if a level is not signed off or an own check fails.
SIGNOFF_STATUS = $(BUILD)/signoff_status

signoff-engine: engine-final
	$(MAKE) --no-print-directory engine-eco
	@mkdir -p $(SIGNOFF_STATUS)
	signoff run signoff/cfar_engine.toml -j $(SIGNOFF_CORES); echo $$? > $(SIGNOFF_STATUS)/cfar_engine
	$(MAKE) --no-print-directory engine-views

signoff-top: signoff-engine
	$(MAKE) --no-print-directory top-final
	$(MAKE) --no-print-directory top-eco
	$(MAKE) --no-print-directory bench-source
	@mkdir -p $(SIGNOFF_STATUS)
	signoff run signoff/angle_cfar.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff_top; \
	  echo $$? > $(SIGNOFF_STATUS)/angle_cfar

signoff: signoff-top
	@failed=""; \
	$(MAKE) --no-print-directory checks-all || failed="$$failed checks-all"; \
	$(MAKE) --no-print-directory handoff || failed="$$failed handoff"; \
	for level in cfar_engine angle_cfar; do \
	  test "$$(cat $(SIGNOFF_STATUS)/$$level 2>/dev/null)" = 0 || failed="$$failed signoff-$$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL,$$failed"; exit 1; fi; \
	echo "signoff: PASS, both levels signed off, every own check passed, hand-off written"

# Hand-off of both levels: LEF and Liberty written again from the signed-off
# databases, GDS, netlist and SPEF as sign-off judged them, the SDC of each
# mode with the engine's budgets, its clock arrivals and the reports. The
# SDCs read a helper of the sign-off tool, so the constraints that sign-off
# resolved from them go along for each mode and corner. Each entry of
# HANDOFF_VIEWS is DESTINATION=SOURCE.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_TOP_SIGNOFF ?= $(BUILD)/signoff_top
# Views that only a release's own hand-off adds, as DESTINATION=SOURCE
HANDOFF_EXTRA_VIEWS ?=
HANDOFF_REPORTS ?= $(CHECKS_OUT)/clocks/clock_report.rst $(CHECKS_OUT)/budgets/budget_report_func.rst \
  $(CHECKS_OUT)/budgets/budget_report_shift.rst $(CHECKS_OUT)/cells/cell_count.txt \
  $(CHECKS_OUT)/worst_paths/worst_paths.txt
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
handoff_spef = $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(1)_$(firstword $(subst _, ,$(corner))).spef=$(2)/$(corner).spef)
HANDOFF_VIEWS = \
  cfar_engine/cfar_engine.gds=$(ENGINE_ECO_RESULTS)/6_final.gds \
  cfar_engine/cfar_engine.lef=$(ENGINE_VIEWS_DIR)/cfar_engine.lef \
  cfar_engine/cfar_engine_antennas.txt=$(ENGINE_VIEWS_DIR)/cfar_engine_antennas.txt \
  $(foreach corner,slow typ fast,cfar_engine/cfar_engine_$(corner).lib=$(ENGINE_VIEWS_DIR)/cfar_engine_$(corner).lib) \
  cfar_engine/cfar_engine.v=$(BUILD)/signoff/cfar_engine/layout/final.v \
  $(call handoff_spef,cfar_engine,$(BUILD)/signoff/cfar_engine/parasitics) \
  cfar_engine/cfar_engine.sdc=constraints/cfar_engine.sdc \
  cfar_engine/cfar_engine_budgets.sdc=$(ENGINE_SDC_BUDGETS) \
  $(foreach corner,slow typ fast,cfar_engine/cfar_engine_clock_$(corner).txt=$(ENGINE_VIEWS_DIR)/cfar_engine_clock_$(corner).txt) \
  angle_cfar/angle_cfar.gds=$(TOP_ECO_RESULTS)/6_final.gds \
  angle_cfar/angle_cfar.lef=$(TOP_VIEWS_DIR)/angle_cfar.lef \
  angle_cfar/angle_cfar_antennas.txt=$(TOP_VIEWS_DIR)/angle_cfar_antennas.txt \
  $(foreach corner,slow typ fast,angle_cfar/angle_cfar_$(corner).lib=$(TOP_VIEWS_DIR)/angle_cfar_$(corner).lib) \
  angle_cfar/angle_cfar.v=$(HANDOFF_TOP_SIGNOFF)/layout/final.v \
  $(call handoff_spef,angle_cfar,$(HANDOFF_TOP_SIGNOFF)/parasitics) \
  angle_cfar/angle_cfar_func.sdc=constraints/angle_cfar_func.sdc \
  angle_cfar/angle_cfar_shift.sdc=constraints/angle_cfar_shift.sdc \
  $(HANDOFF_EXTRA_VIEWS) \
  $(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),\
    angle_cfar/effective/angle_cfar_$(mode)_$(corner).sdc=$(HANDOFF_TOP_SIGNOFF)/timing/$(mode)/$(corner)/effective.sdc \
    cfar_engine/effective/cfar_engine_$(mode)_$(corner).sdc=$(BUILD)/signoff/cfar_engine/timing/$(mode)/$(corner)/effective.sdc)) \
  $(foreach report,$(HANDOFF_REPORTS),reports/$(notdir $(report))=$(report))

.PHONY: handoff
handoff: engine-views top-views
	@test -n "$(HANDOFF)" || { echo "handoff: HANDOFF is empty"; exit 1; }
	@missing=0; \
	for view in $(HANDOFF_VIEWS); do \
	  test -f $${view#*=} || { echo "handoff: missing $${view%%=*}, no $${view#*=}"; missing=$$((missing + 1)); }; \
	done; \
	test $$missing = 0 || { echo "handoff: $$missing views missing, nothing copied"; exit 1; }

	@echo "handoff: copy $(words $(HANDOFF_VIEWS)) files into $(HANDOFF)"
	rm -rf $(HANDOFF)/cfar_engine $(HANDOFF)/angle_cfar $(HANDOFF)/reports $(HANDOFF)/manifest.txt
	@mkdir -p $(HANDOFF)/cfar_engine/effective $(HANDOFF)/angle_cfar/effective $(HANDOFF)/reports
	@echo "# Written by make handoff: file, bytes, source" > $(HANDOFF)/manifest.txt
	@for view in $(HANDOFF_VIEWS); do \
	  file=$${view%%=*}; source=$$(realpath -s $${view#*=}); \
	  cp $$source $(HANDOFF)/$$file || exit 1; \
	  printf '%-40s %10d  %s\n' $$file $$(stat -c %s $(HANDOFF)/$$file) $${source#$(CURDIR)/} >> $(HANDOFF)/manifest.txt; \
	done
	@echo "handoff: views in $(HANDOFF), listed in $(HANDOFF)/manifest.txt"

# Reset checks of the register handshake (cfg_sync): no torn value, the
# first core copy after a core reset, and the status through a fabric reset
# The bad target runs the bench on mutated copies of cfg_sync.sv and
# succeeds only if the bench fails on every one.
CFG_SYNC_CPUS ?=
CFG_SYNC_PIN = $(if $(CFG_SYNC_CPUS),taskset -c $(CFG_SYNC_CPUS))
.PHONY: cfg-sync-reset cfg-sync-reset-bad
# The second run holds rst_n for 2 fclk cycles of a 40 ns fclk: a core reset
# shorter than 2 fclk cycles can leave the status handshake out of step
cfg-sync-reset:
	$(CFG_SYNC_PIN) bash tests/run_cfg_sync_reset.sh
	CFG_SYNC_BUILD=$(abspath $(BUILD))/cfg_sync_reset_slow_fabric \
	  CFG_SYNC_PLUSARGS="+fabric_period_ns=40 +core_reset_cycles=12" $(CFG_SYNC_PIN) bash tests/run_cfg_sync_reset.sh

cfg-sync-reset-bad:
	$(CFG_SYNC_PIN) bash tests/run_cfg_sync_reset.sh --bad

# STATUS busy of the top while the target output is held
# The bench models are made by the bench-source recipe into a folder of
# their own. The bad target mutates the merger's busy back to the slot
# pointers alone and succeeds only if the test fails.
BUSY_MODELS = $(BUILD)/busy_status_models
.PHONY: busy-status busy-status-bad busy-status-models
busy-status-models:
	$(MAKE) --no-print-directory bench-source BENCH_SOURCE=$(BUSY_MODELS)

busy-status: busy-status-models
	BUSY_MODELS=$(abspath $(BUSY_MODELS))/tb $(CFG_SYNC_PIN) bash tests/run_busy.sh

busy-status-bad: busy-status-models
	BUSY_MODELS=$(abspath $(BUSY_MODELS))/tb BUSY_BUILD=$(abspath $(BUILD))/busy_status_bad \
	  $(CFG_SYNC_PIN) bash tests/run_busy.sh --bad
