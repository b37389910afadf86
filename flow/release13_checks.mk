# Release 1.3 checks, hand-off and pictures

# Include after release13.mk. Every target runs release 1.1's own targets
# in a sub-make whose command line points them at release 1.3's folders.
CHECKS_LP_OUT ?= $(BUILD)/checks_lp
HANDOFF_LP ?= $(BUILD)/handoff_lp
LP_ENGINE_LOGS = $(LP_ENGINE_WORK)/logs/ihp-sg13g2/cfar_engine/base
LP_ENGINE_VIEWS = $(LP_ENGINE_WORK)/views
LP_TOP_LOGS = $(LP_TOP_WORK)/logs/ihp-sg13g2/angle_cfar/base
LP_TOP_VIEWS = $(LP_TOP_WORK)/views
# The four-state simulation reads the file lists of design.json and
# designs/cfar_engine.json at the project root and takes each file from
# this folder, so the patched copy must hold the same files
LP_RTL_ROOT = $(abspath $(SPARE_ECO_SOURCE))

# Sub-make on both levels of release 1.3
# The engine's overrides are those of LP_ENGINE_MAKE, less its command.
LP_ENGINE_OVERRIDES = $(filter-out $(MAKE) --no-print-directory,$(LP_ENGINE_MAKE))
LP_CHECKS_OVERRIDES = CHECKS_OUT=$(CHECKS_LP_OUT) \
  ENGINE_RESULTS=$(LP_ENGINE_RESULTS) CHECKS_ENGINE_RESULTS=$(LP_ENGINE_ECO_RESULTS) \
  TOP_RESULTS=$(LP_TOP_RESULTS) CHECKS_TOP_RESULTS=$(LP_TOP_ECO_RESULTS) \
  CHECKS_ENGINE_LOGS=$(LP_ENGINE_LOGS) CHECKS_TOP_LOGS=$(LP_TOP_LOGS) \
  CHECKS_ENGINE_SIGNOFF=$(LP_ENGINE_SIGNOFF) CHECKS_TOP_SIGNOFF=$(LP_TOP_SIGNOFF) \
  CHECKS_ENGINE_VIEWS=$(LP_ENGINE_VIEWS) \
  CHECKS_SDC_func=constraints/angle_cfar_func.sdc CHECKS_SDC_shift=constraints/angle_cfar_shift.sdc \
  FOUR_STATE_RTL_ROOT=$(LP_RTL_ROOT) \
  CHECKS_CLOCK_LIMITS="$(subst cfar_engine_budgets.sdc,cfar_engine_lp_budgets.sdc,$(CHECKS_CLOCK_LIMITS))" \
  CHECKS_TARGETS="$(subst checks-budgets,checks-budgets-lp,$(CHECKS_TARGETS))"
LP_CHECKS_MAKE = $(LP_TOP_MAKE) $(LP_ENGINE_OVERRIDES) $(LP_CHECKS_OVERRIDES)

.PHONY: checks-lp checks-bad-lp checks-lp-source checks-bad-lp-four-state checks-bad-lp-floorplan \
  checks-bad-lp-handoff-compare handoff-lp clock-pictures-lp clock-power-lp

# Check that the patched copy is there and is patched. It is not made
# again here, since the top's flow may be reading it.
checks-lp-source:
	@test -f $(LP_RTL_ROOT)/rtl/ahb_regs.sv || { echo "checks-lp: no $(LP_RTL_ROOT), run make spare-eco-source"; exit 1; }
	@! cmp -s rtl/ahb_regs.sv $(LP_RTL_ROOT)/rtl/ahb_regs.sv || \
	  { echo "checks-lp: $(LP_RTL_ROOT)/rtl/ahb_regs.sv is release 1.1's"; exit 1; }

checks-lp: checks-lp-source
	+$(LP_CHECKS_MAKE) checks-all

# Partition budgets with release 1.3's clock latency row. checks-budgets
# names release 1.1's budgets file, whose 1.2 ns row release 1.3 moved.
LP_BUDGETS = constraints/cfar_engine_lp_budgets.sdc
.PHONY: checks-budgets-lp
checks-budgets-lp: checks-budgets-sessions
	@failed=0; \
	$(foreach mode,$(CHECKS_MODES),\
	  python3 scripts/flat_budgets.py --budgets $(LP_BUDGETS) $(call checks_budget_inputs,$(mode)) \
	    --table $(CHECKS_OUT)/budgets/budget_report_$(mode).rst || failed=1;) \
	exit $$failed

# Bad inputs of every check. Two of checks-bad run again on release 1.3's
# own inputs, since checks-bad-four-state breaks release 1.1's RTL and
# checks-bad-floorplan reads release 1.1's top settings.
checks-bad-lp: checks-lp-source
	+$(LP_CHECKS_MAKE) checks-bad checks-bad-lp-four-state checks-bad-lp-floorplan checks-bad-lp-handoff-compare

# Patched RTL copy whose gth_rd_credit register has lost its reset
checks-bad-lp-four-state:
	rm -rf $(CHECKS_BAD)/four_state_lp_rtl
	mkdir -p $(CHECKS_BAD)/four_state_lp_rtl
	cp -r $(LP_RTL_ROOT)/rtl $(CHECKS_BAD)/four_state_lp_rtl/
	sed -i "/gth_rd_credit <= 1'b0;/d" $(CHECKS_BAD)/four_state_lp_rtl/rtl/gather.sv
	! cmp -s $(LP_RTL_ROOT)/rtl/gather.sv $(CHECKS_BAD)/four_state_lp_rtl/rtl/gather.sv
	FOUR_STATE_RTL_ROOT=$(abspath $(CHECKS_BAD))/four_state_lp_rtl FOUR_STATE_CYCLES=100 \
	  $(CHECKS_PIN) bash scripts/four_state_sim.sh $(abspath $(CHECKS_BAD))/four_state_lp; test $$? -ne 0
	@echo "checks-bad-lp-four-state: failed as it must"

# The placed top against its own settings
checks-bad-lp-floorplan:
	@mkdir -p $(CHECKS_BAD)
	$(CHECKS_PIN) openroad -python -no_splash -exit scripts/check_floorplan.py --level angle_cfar \
	  --odb $(TOP_RESULTS)/3_place.odb --config $(TOP_CONFIG) > $(CHECKS_BAD)/floorplan_lp.log 2>&1; test $$? -ne 0
	grep 'FAIL' $(CHECKS_BAD)/floorplan_lp.log
	@echo "checks-bad-lp-floorplan: failed as it must"

# Hand-off views of release 1.3
# HANDOFF_VIEWS names the engine's sign-off folder outright, so every
# source is moved to its release 1.3 folder here and the list is passed whole.
lp_view_source = $(patsubst $(ENGINE_ECO_RESULTS)/%,$(LP_ENGINE_ECO_RESULTS)/%,\
  $(patsubst $(ENGINE_VIEWS_DIR)/%,$(LP_ENGINE_VIEWS)/%,\
  $(patsubst $(BUILD)/signoff/cfar_engine/%,$(LP_ENGINE_SIGNOFF)/%,\
  $(patsubst $(TOP_ECO_RESULTS)/%,$(LP_TOP_ECO_RESULTS)/%,\
  $(patsubst $(TOP_VIEWS_DIR)/%,$(LP_TOP_VIEWS)/%,\
  $(patsubst $(HANDOFF_TOP_SIGNOFF)/%,$(LP_TOP_SIGNOFF)/%,\
  $(patsubst $(CHECKS_OUT)/%,$(CHECKS_LP_OUT)/%,$(1))))))))
HANDOFF_LP_VIEWS = $(foreach view,$(HANDOFF_VIEWS),\
  $(firstword $(subst =, ,$(view)))=$(call lp_view_source,$(word 2,$(subst =, ,$(view)))))

handoff-lp:
	+$(LP_TOP_MAKE) $(LP_ENGINE_OVERRIDES) handoff HANDOFF=$(HANDOFF_LP) \
	  ENGINE_VIEWS_SPEF_DIR=$(LP_ENGINE_SIGNOFF)/parasitics TOP_VIEWS_DIR=$(LP_TOP_VIEWS) \
	  TOP_VIEWS_SPEF_DIR=$(LP_TOP_SIGNOFF)/parasitics HANDOFF_TOP_SIGNOFF=$(LP_TOP_SIGNOFF) \
	  CHECKS_OUT=$(CHECKS_LP_OUT) HANDOFF_VIEWS="$(HANDOFF_LP_VIEWS)"

	@echo "handoff-lp: files by source folder"
	@awk 'NR > 1 { sub(/\/[^\/]*$$/, "", $$3); sub(/\/timing\/.*/, "/timing", $$3); print $$3 }' \
	  $(HANDOFF_LP)/manifest.txt | sort | uniq -c

# Release 1.3's views against release 1.2's, from a build that holds both,
# such as a release 1.2 run's build folder: the footprint must be the same
LP_COMPARE_BUILD ?= $(BUILD)
LP_COMPARE_ENGINE_HANDOFF ?= $(LP_COMPARE_BUILD)/handoff/cfar_engine
LP_COMPARE_ENGINE_SIGNOFF ?= $(LP_COMPARE_BUILD)/signoff/cfar_engine
LP_COMPARE_TOP_HANDOFF ?= $(LP_COMPARE_BUILD)/handoff_spare_eco/angle_cfar
LP_COMPARE_TOP_SIGNOFF ?= $(LP_COMPARE_BUILD)/signoff_spare_eco
.PHONY: handoff-compare-lp
handoff-compare-lp:
	$(PYTHON) scripts/handoff_compare.py --level cfar_engine \
	  --old $(LP_COMPARE_ENGINE_HANDOFF) --new $(HANDOFF_LP)/cfar_engine \
	  --old-report $(LP_COMPARE_ENGINE_SIGNOFF)/report.json --new-report $(LP_ENGINE_SIGNOFF)/report.json
	$(PYTHON) scripts/handoff_compare.py --level angle_cfar \
	  --old $(LP_COMPARE_TOP_HANDOFF) --new $(HANDOFF_LP)/angle_cfar \
	  --old-report $(LP_COMPARE_TOP_SIGNOFF)/report.json --new-report $(LP_TOP_SIGNOFF)/report.json

# Release 1.3's engine views with disp_ready moved 0.38 um north, then
# with the LEF cut inside the macro, without the fast Liberty, and with
# the typical Liberty's last brace gone
LP_BAD_HANDOFF = $(CHECKS_BAD)/handoff_compare
LP_BAD_HANDOFF_BASE = $(HANDOFF_LP)/cfar_engine
checks-bad-lp-handoff-compare:
	rm -rf $(LP_BAD_HANDOFF)
	mkdir -p $(LP_BAD_HANDOFF)
	cp -r $(LP_BAD_HANDOFF_BASE) $(LP_BAD_HANDOFF)/moved
	awk '/^  PIN disp_ready$$/ { inside = 1 } inside && $$1 == "RECT" && !done { $$3 += 0.38; $$5 += 0.38; done = 1 } \
	  /^  END disp_ready$$/ { inside = 0 } 1' $(LP_BAD_HANDOFF_BASE)/cfar_engine.lef > $(LP_BAD_HANDOFF)/moved/cfar_engine.lef
	! cmp -s $(LP_BAD_HANDOFF_BASE)/cfar_engine.lef $(LP_BAD_HANDOFF)/moved/cfar_engine.lef
	$(PYTHON) scripts/handoff_compare.py --level cfar_engine --old $(LP_BAD_HANDOFF_BASE) \
	  --new $(LP_BAD_HANDOFF)/moved > $(LP_BAD_HANDOFF)/moved.log; test $$? -ne 0
	grep 'footprint: pins with other shapes (1): disp_ready' $(LP_BAD_HANDOFF)/moved.log
	cp -r $(LP_BAD_HANDOFF_BASE) $(LP_BAD_HANDOFF)/cut
	head -n 400 $(LP_BAD_HANDOFF_BASE)/cfar_engine.lef > $(LP_BAD_HANDOFF)/cut/cfar_engine.lef
	$(PYTHON) scripts/handoff_compare.py --level cfar_engine --old $(LP_BAD_HANDOFF_BASE) \
	  --new $(LP_BAD_HANDOFF)/cut > $(LP_BAD_HANDOFF)/cut.log; test $$? -ne 0
	grep 'FAIL, .* ends inside macro cfar_engine' $(LP_BAD_HANDOFF)/cut.log
	cp -r $(LP_BAD_HANDOFF_BASE) $(LP_BAD_HANDOFF)/partial
	rm $(LP_BAD_HANDOFF)/partial/cfar_engine_fast.lib
	$(PYTHON) scripts/handoff_compare.py --level cfar_engine --old $(LP_BAD_HANDOFF_BASE) \
	  --new $(LP_BAD_HANDOFF)/partial > $(LP_BAD_HANDOFF)/partial.log; test $$? -ne 0
	grep 'FAIL, no file .*cfar_engine_fast.lib' $(LP_BAD_HANDOFF)/partial.log
	cp -r $(LP_BAD_HANDOFF_BASE) $(LP_BAD_HANDOFF)/open
	sed '$$d' $(LP_BAD_HANDOFF_BASE)/cfar_engine_typ.lib > $(LP_BAD_HANDOFF)/open/cfar_engine_typ.lib
	$(PYTHON) scripts/handoff_compare.py --level cfar_engine --old $(LP_BAD_HANDOFF_BASE) \
	  --new $(LP_BAD_HANDOFF)/open > $(LP_BAD_HANDOFF)/open.log; test $$? -ne 0
	grep 'FAIL, .*cfar_engine_typ.lib line [0-9]*: the file ends inside a group' $(LP_BAD_HANDOFF)/open.log
	@echo "checks-bad-lp-handoff-compare: failed as it must"

# Clock tree and placement pictures of both final databases
LP_RUN ?=
LP_PICTURES ?= doc/images
LP_PICTURE_CELLS = $(CHECKS_LP_OUT)/pictures
LP_KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
clock-pictures-lp:
	@mkdir -p $(LP_PICTURE_CELLS) $(LP_PICTURES)

	@echo "clock-pictures-lp: cfar_engine"
	$(CHECKS_PIN) openroad -python -no_splash -exit scripts/clock_tree_picture.py dump \
	  --odb $(LP_ENGINE_ECO_RESULTS)/6_final.odb --out $(LP_PICTURE_CELLS)/cfar_engine_lp_clock_tree.tsv
	$(CHECKS_PIN) $(LP_KLAYOUT_PYTHON) scripts/clock_tree_picture.py draw \
	  --tree $(LP_PICTURE_CELLS)/cfar_engine_lp_clock_tree.tsv --png $(LP_PICTURES)/cfar_engine_lp_clock_tree.png \
	  $(if $(LP_RUN),--run "$(LP_RUN)")
	$(CHECKS_PIN) openroad -python -no_splash -exit scripts/placement_picture.py dump \
	  --odb $(LP_ENGINE_ECO_RESULTS)/6_final.odb --port clk --out $(LP_PICTURE_CELLS)/engine_lp_placement.tsv
	$(CHECKS_PIN) $(LP_KLAYOUT_PYTHON) scripts/placement_picture.py draw \
	  --cells $(LP_PICTURE_CELLS)/engine_lp_placement.tsv --png $(LP_PICTURES)/engine_lp_placement.png \
	  $(if $(LP_RUN),--run "$(LP_RUN)")

	@echo "clock-pictures-lp: angle_cfar"
	$(CHECKS_PIN) openroad -python -no_splash -exit scripts/clock_tree_picture.py dump \
	  --odb $(LP_TOP_ECO_RESULTS)/6_final.odb --out $(LP_PICTURE_CELLS)/angle_cfar_lp_clock_tree.tsv
	$(CHECKS_PIN) $(LP_KLAYOUT_PYTHON) scripts/clock_tree_picture.py draw \
	  --tree $(LP_PICTURE_CELLS)/angle_cfar_lp_clock_tree.tsv --png $(LP_PICTURES)/angle_cfar_lp_clock_tree.png \
	  $(if $(LP_RUN),--run "$(LP_RUN)")
	$(CHECKS_PIN) openroad -python -no_splash -exit scripts/placement_picture.py dump \
	  --odb $(LP_TOP_ECO_RESULTS)/6_final.odb --port clk --out $(LP_PICTURE_CELLS)/top_lp_placement.tsv
	$(CHECKS_PIN) $(LP_KLAYOUT_PYTHON) scripts/placement_picture.py draw \
	  --cells $(LP_PICTURE_CELLS)/top_lp_placement.tsv --png $(LP_PICTURES)/top_lp_placement.png \
	  $(if $(LP_RUN),--run "$(LP_RUN)")

# Clock power of both levels by cell, stage and gating
LP_CLOCK_POWER = $(CHECKS_LP_OUT)/clock_power
clock-power-lp:
	@mkdir -p $(LP_CLOCK_POWER)
	$(CHECKS_PIN) $(PYTHON) scripts/clock_power_breakdown.py --level cfar_engine --signoff $(LP_ENGINE_SIGNOFF) \
	  --out $(LP_CLOCK_POWER)/cfar_engine.rst
	$(CHECKS_PIN) $(PYTHON) scripts/clock_power_breakdown.py --level angle_cfar --signoff $(LP_TOP_SIGNOFF) \
	  --block-report cfar_engine=$(LP_ENGINE_SIGNOFF)/report.json --out $(LP_CLOCK_POWER)/angle_cfar.rst
