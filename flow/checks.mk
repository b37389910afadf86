# Sign-off checks of the project's own

CHECKS_OUT ?= build/checks
CHECKS_CPUS ?=
CHECKS_PIN = $(if $(CHECKS_CPUS),taskset -c $(CHECKS_CPUS))

# Databases and sign-off output of both levels
ENGINE_RESULTS ?= build/cfar_engine/results/ihp-sg13g2/cfar_engine/base
# The engine's signed-off layout is that of its ECO
CHECKS_ENGINE_RESULTS ?= build/cfar_engine/results/ihp-sg13g2/cfar_engine/eco
TOP_RESULTS ?= build/angle_cfar/results/ihp-sg13g2/angle_cfar/base
# The top's signed-off layout is that of its clock window ECO
CHECKS_TOP_RESULTS ?= build/angle_cfar/results/ihp-sg13g2/angle_cfar/eco
CHECKS_ENGINE_LOGS ?= build/cfar_engine/logs/ihp-sg13g2/cfar_engine/base
CHECKS_TOP_LOGS ?= build/angle_cfar/logs/ihp-sg13g2/angle_cfar/base
CHECKS_ENGINE_SIGNOFF ?= build/signoff/cfar_engine
CHECKS_TOP_SIGNOFF ?= build/signoff_top
CHECKS_ENGINE_NETLIST ?= $(CHECKS_ENGINE_SIGNOFF)/layout/final.v
CHECKS_TOP_NETLIST ?= $(CHECKS_TOP_SIGNOFF)/layout/final.v

# Liberty by corner: cells from the platform, SRAMs from the kit, whose
# fastest view is at -55 C
CHECKS_CELL_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(1).lib
CHECKS_SRAM_LIB = $(foreach sram,RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
  RM_IHPSG13_2P_256x32_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(sram)_$(1).lib)
CHECKS_LIBERTY_slow_1p08V_125C = $(call CHECKS_CELL_LIB,slow_1p08V_125C) $(call CHECKS_SRAM_LIB,slow_1p08V_125C)
CHECKS_LIBERTY_fast_1p32V_m40C = $(call CHECKS_CELL_LIB,fast_1p32V_m40C) $(call CHECKS_SRAM_LIB,fast_1p32V_m55C)
CHECKS_LIBERTY_typ_1p20V_25C = $(call CHECKS_CELL_LIB,typ_1p20V_25C) $(call CHECKS_SRAM_LIB,typ_1p20V_25C)
CHECKS_CORNERS = slow_1p08V_125C fast_1p32V_m40C
CHECKS_CLOCK_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
CHECKS_MODES = func shift

# The top's constraints of each mode
CHECKS_SDC_func ?= constraints/angle_cfar_func.sdc
CHECKS_SDC_shift ?= constraints/angle_cfar_shift.sdc

# One flat session: 1 mode, 2 corner, 3 output folder, 4 engine SPEF if not sign-off's
define checks_flat_session
FLAT_MODE=$(1) FLAT_SDC=$(CHECKS_SDC_$(1)) FLAT_CORNER=$(2) \
  FLAT_LIBERTY="$(CHECKS_LIBERTY_$(2))" \
  FLAT_TOP_NETLIST=$(CHECKS_TOP_NETLIST) FLAT_TOP_SPEF=$(CHECKS_TOP_SIGNOFF)/parasitics/$(2).spef \
  FLAT_ENGINE_NETLIST=$(CHECKS_ENGINE_NETLIST) \
  FLAT_ENGINE_SPEF=$(or $(4),$(CHECKS_ENGINE_SIGNOFF)/parasitics/$(2).spef) \
  FLAT_OUT=$(3) FLAT_ROOT=$(CURDIR) $(CHECKS_PIN) timeout 3600 sta -no_splash -exit scripts/flat_timing.tcl
endef

.PHONY: checks-all checks-flat-timing checks-clocks checks-clocks-arrivals checks-hold-buffers checks-ir \
  checks-four-state checks-scan checks-floorplan checks-tm2 checks-bad

# Every check in order, each run even when one before it failed
CHECKS_TARGETS = checks-flat-timing checks-clocks checks-budgets checks-hold-buffers checks-ir checks-four-state \
  checks-scan checks-floorplan checks-tm2 checks-cells checks-worst-paths
checks-all:
	@failed=""; \
	for target in $(CHECKS_TARGETS); do \
	  echo "== $$target"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks-all: FAIL,$$failed"; exit 1; fi; \
	echo "checks-all: PASS"

# Flat timing in every mode at both corners, one session each; every
# session also writes each engine port's times for checks-budgets
checks-flat-timing:
	@mkdir -p $(CHECKS_OUT)/flat_timing
	@failed=0; \
	$(foreach mode,$(CHECKS_MODES),$(foreach corner,$(CHECKS_CORNERS),\
	  echo "flat_timing: $(mode) at $(corner), log $(CHECKS_OUT)/flat_timing/$(mode)_$(corner).log"; \
	  FLAT_ENGINE_PORTS=1 $(call checks_flat_session,$(mode),$(corner),$(CHECKS_OUT)/flat_timing/$(mode)_$(corner)) \
	    > $(CHECKS_OUT)/flat_timing/$(mode)_$(corner).log 2>&1 || failed=1; \
	  grep -e ' ns ' -e 'FAIL' -e 'PASS' -e 'without parasitics' $(CHECKS_OUT)/flat_timing/$(mode)_$(corner).log;)) \
	exit $$failed

# Clock arrivals per instance and SRAM group at the three corners
checks-clocks-arrivals:
	@mkdir -p $(CHECKS_OUT)/clocks
	@$(foreach corner,$(CHECKS_CLOCK_CORNERS),\
	  echo "flat_timing: clock arrivals at $(corner), log $(CHECKS_OUT)/clocks/$(corner).log"; \
	  FLAT_ARRIVALS=$(CHECKS_OUT)/clocks/$(corner).tsv \
	    $(call checks_flat_session,func,$(corner),$(CHECKS_OUT)/clocks/$(corner)) \
	    > $(CHECKS_OUT)/clocks/$(corner).log 2>&1 || { tail -n 3 $(CHECKS_OUT)/clocks/$(corner).log; exit 1; }; \
	  tail -n 1 $(CHECKS_OUT)/clocks/$(corner).log;)

checks-clocks: checks-clocks-arrivals
	python3 scripts/flat_clock_report.py --limit-corner slow_1p08V_125C $(CHECKS_CLOCK_LIMITS) \
	  $(foreach corner,$(CHECKS_CLOCK_CORNERS),--arrivals $(corner)=$(CHECKS_OUT)/clocks/$(corner).tsv \
	    --engine-clock $(corner)=$(call CHECKS_VIEW_CLOCK,$(corner))) \
	  --table $(CHECKS_OUT)/clocks/clock_report.rst

# Hold buffers in standard-cell area
checks-hold-buffers:
	$(CHECKS_PIN) openroad -python -no_splash -exit scripts/hold_buffers.py \
	  --engine $(CHECKS_ENGINE_RESULTS)/6_final.odb --engine-logs $(CHECKS_ENGINE_LOGS) \
	  --top $(CHECKS_TOP_RESULTS)/6_final.odb --top-logs $(CHECKS_TOP_LOGS)

# Static IR drop of both levels, per rail
checks-ir:
	python3 scripts/ir_sum.py --engine $(CHECKS_ENGINE_SIGNOFF)/report.json --top $(CHECKS_TOP_SIGNOFF)/report.json

# Utilization of each partition and the channels between the engines:
# the placed engine, and the top after its clock tree stage
checks-floorplan:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) engine-check-floorplan
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) top-check-floorplan

# TopMetal2 spacing of the top's grid, power straps included
checks-tm2:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) top-tm2-check

# Four-state simulation after reset
checks-four-state:
	$(CHECKS_PIN) bash scripts/four_state_sim.sh $(abspath $(CHECKS_OUT))/four_state

# Scan shift through every chain of both final netlists
checks-scan:
	$(CHECKS_PIN) bash scripts/scan_shift.sh $(CHECKS_OUT)/scan/cfar_engine $(CHECKS_ENGINE_NETLIST)
	$(CHECKS_PIN) bash scripts/scan_shift.sh $(CHECKS_OUT)/scan/angle_cfar $(CHECKS_ENGINE_NETLIST) \
	  $(CHECKS_TOP_NETLIST)

# Bad inputs, on which each check must fail
CHECKS_BAD = $(CHECKS_OUT)/bad
.PHONY: checks-bad-flat-timing checks-bad-clocks checks-bad-hold-buffers checks-bad-ir checks-bad-four-state \
  checks-bad-scan checks-bad-tm2 checks-bad-floorplan
checks-bad: checks-bad-flat-timing checks-bad-clocks checks-bad-budgets checks-bad-hold-buffers checks-bad-ir \
  checks-bad-four-state checks-bad-scan checks-bad-tm2 checks-bad-floorplan checks-bad-cells checks-bad-worst-paths \
  checks-bad-pin-antennas

# Engine parasitics cut after the first 1,000 nets
checks-bad-flat-timing:
	@mkdir -p $(CHECKS_BAD)
	awk '/^\*D_NET/ { nets++ } nets <= 1000' $(CHECKS_ENGINE_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	  > $(CHECKS_BAD)/engine_cut.spef
	$(call checks_flat_session,func,slow_1p08V_125C,$(CHECKS_BAD)/flat_timing,$(CHECKS_BAD)/engine_cut.spef) \
	  > $(CHECKS_BAD)/flat_timing.log 2>&1; test $$? -ne 0
	grep -e 'FAIL' -e 'without parasitics' $(CHECKS_BAD)/flat_timing.log
	grep -q 'without parasitics, over' $(CHECKS_BAD)/flat_timing.log
	@echo "checks-bad-flat-timing: failed as it must"

# One top register clocked 1 ns later, then one engine register 0.2 ns
# later, then the engine view's mean 0.1 ns later, at the slow corner
checks-bad-clocks:
	@mkdir -p $(CHECKS_BAD)
	test -f $(CHECKS_OUT)/clocks/slow_1p08V_125C.tsv || $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) checks-clocks-arrivals
	awk 'BEGIN { FS = OFS = "\t" } $$1 == "sink" && $$2 !~ /^u_engine/ && !moved { $$4 += 1; $$5 += 1; moved = 1 } 1' \
	  $(CHECKS_OUT)/clocks/slow_1p08V_125C.tsv > $(CHECKS_BAD)/slow_moved.tsv
	python3 scripts/flat_clock_report.py --limit-corner slow $(CHECKS_CLOCK_LIMITS) --arrivals slow=$(CHECKS_BAD)/slow_moved.tsv \
	  --engine-clock slow=$(call CHECKS_VIEW_CLOCK,slow_1p08V_125C) \
	  --table $(CHECKS_BAD)/clock_report.rst > $(CHECKS_BAD)/clocks.log; test $$? -ne 0
	grep 'top sinks from the engine register mean .* MISSED' $(CHECKS_BAD)/clocks.log
	awk 'BEGIN { FS = OFS = "\t" } $$1 == "sink" && $$2 ~ /^u_engine0\// && !moved { $$4 += 0.2; $$5 += 0.2; moved = 1 } 1' \
	  $(CHECKS_OUT)/clocks/slow_1p08V_125C.tsv > $(CHECKS_BAD)/slow_engine_late.tsv
	python3 scripts/flat_clock_report.py --limit-corner slow $(CHECKS_CLOCK_LIMITS) --arrivals slow=$(CHECKS_BAD)/slow_engine_late.tsv \
	  --engine-clock slow=$(call CHECKS_VIEW_CLOCK,slow_1p08V_125C) \
	  --table $(CHECKS_BAD)/clock_report_engine.rst > $(CHECKS_BAD)/clocks_engine.log; test $$? -ne 0
	grep 'u_engine0 clock pin to latest sink .* MISSED' $(CHECKS_BAD)/clocks_engine.log
	awk '$$1 == "mean" { $$2 = sprintf("%.4f", $$2 + 0.1) } 1' $(call CHECKS_VIEW_CLOCK,slow_1p08V_125C) \
	  > $(CHECKS_BAD)/engine_clock_slow_off.txt
	python3 scripts/flat_clock_report.py --limit-corner slow $(CHECKS_CLOCK_LIMITS) \
	  --arrivals slow=$(CHECKS_OUT)/clocks/slow_1p08V_125C.tsv --engine-clock slow=$(CHECKS_BAD)/engine_clock_slow_off.txt \
	  --table $(CHECKS_BAD)/clock_report_view.rst > $(CHECKS_BAD)/clocks_view.log; test $$? -ne 0
	grep 'u_engine0 mean and latest from its pin, against its view .* MISSED' $(CHECKS_BAD)/clocks_view.log
	@echo "checks-bad-clocks: failed as it must"

# The engine's placed database, before any hold repair, against its logs
checks-bad-hold-buffers:
	@mkdir -p $(CHECKS_BAD)
	$(CHECKS_PIN) openroad -python -no_splash -exit scripts/hold_buffers.py \
	  --engine $(ENGINE_RESULTS)/3_place.odb --engine-logs $(CHECKS_ENGINE_LOGS) \
	  --top $(ENGINE_RESULTS)/6_final.odb --top-logs $(CHECKS_ENGINE_LOGS) > $(CHECKS_BAD)/hold_buffers.log; test $$? -ne 0
	grep 'FAIL' $(CHECKS_BAD)/hold_buffers.log
	@echo "checks-bad-hold-buffers: failed as it must"

# Sign-off reports with one rail over its share, and with no ir check
checks-bad-ir:
	@mkdir -p $(CHECKS_BAD)
	echo '{"checks": {"ir": {"items": [{"name": "drop/VDD", "text": "1.7 % (at most 1.5), 20.4 mV"}, {"name": "drop/VSS", "text": "0.4 % (at most 1.5), 4.8 mV"}]}}}' \
	  > $(CHECKS_BAD)/ir_over.json
	echo '{"checks": {}}' > $(CHECKS_BAD)/ir_none.json
	python3 scripts/ir_sum.py --engine $(CHECKS_BAD)/ir_over.json --top $(CHECKS_BAD)/ir_over.json; test $$? -ne 0
	python3 scripts/ir_sum.py --engine $(CHECKS_BAD)/ir_over.json --top $(CHECKS_BAD)/ir_none.json; test $$? -ne 0
	@echo "checks-bad-ir: failed as it must"

# RTL copy whose gth_rd_credit register has lost its reset
checks-bad-four-state:
	rm -rf $(CHECKS_BAD)/four_state_rtl
	mkdir -p $(CHECKS_BAD)/four_state_rtl
	cp -r rtl designs design.json $(CHECKS_BAD)/four_state_rtl/
	sed -i "/gth_rd_credit <= 1'b0;/d" $(CHECKS_BAD)/four_state_rtl/rtl/gather.sv
	! cmp -s rtl/gather.sv $(CHECKS_BAD)/four_state_rtl/rtl/gather.sv
	FOUR_STATE_RTL_ROOT=$(abspath $(CHECKS_BAD))/four_state_rtl FOUR_STATE_CYCLES=100 \
	  bash scripts/four_state_sim.sh $(abspath $(CHECKS_BAD))/four_state; test $$? -ne 0
	@echo "checks-bad-four-state: failed as it must"

# Engine netlist copy with one scan flop's SCD tied low, halfway along the flops
checks-bad-scan:
	@mkdir -p $(CHECKS_BAD)
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  hits = list(re.finditer(r"\.SCD\([^()]*\)", text)); hit = hits[len(hits) // 2]; \
	  print("tying", hit.group(0), "low"); \
	  open(sys.argv[2], "w").write(text[:hit.start()] + ".SCD(1\x27b0)" + text[hit.end():])' \
	  $(ENGINE_RESULTS)/6_final.v $(CHECKS_BAD)/cfar_engine_broken.v
	bash scripts/scan_shift.sh $(CHECKS_BAD)/scan $(CHECKS_BAD)/cfar_engine_broken.v; test $$? -ne 0
	@echo "checks-bad-scan: failed as it must"

# The top's floorplan database with one more wide TopMetal2 strap 3 um beside another
checks-bad-tm2:
	@mkdir -p $(CHECKS_BAD)
	$(CHECKS_PIN) openroad -python -no_splash -exit scripts/make_bad_tm2.py $(TOP_RESULTS)/2_floorplan.odb \
	  $(CHECKS_BAD)/tm2_close.odb
	$(CHECKS_PIN) openroad -python -no_splash -exit scripts/check_tm2_spacing.py $(CHECKS_BAD)/tm2_close.odb \
	  > $(CHECKS_BAD)/tm2.log 2>&1; test $$? -ne 0
	grep 'FAIL' $(CHECKS_BAD)/tm2.log
	@echo "checks-bad-tm2: failed as it must"

# The placed top, whose scan enables still hang on the placer's strings of
# small buffers: the scan-enable tree is built at the clock tree stage
checks-bad-floorplan:
	@mkdir -p $(CHECKS_BAD)
	$(CHECKS_PIN) openroad -python -no_splash -exit scripts/check_floorplan.py --level angle_cfar \
	  --odb $(TOP_RESULTS)/3_place.odb --config flow/angle_cfar/config.mk > $(CHECKS_BAD)/floorplan.log 2>&1; test $$? -ne 0
	grep 'FAIL' $(CHECKS_BAD)/floorplan.log
	@echo "checks-bad-floorplan: failed as it must"

# Cell count per level and over all levels, against the synthesized netlists
.PHONY: checks-cells checks-bad-cells
checks-cells:
	@mkdir -p $(CHECKS_OUT)/cells
	$(CHECKS_PIN) openroad -python -no_splash -exit scripts/cell_count.py \
	  --engine $(CHECKS_ENGINE_RESULTS)/6_final.odb --engine-synth $(ENGINE_RESULTS)/1_2_yosys.v \
	  --top $(CHECKS_TOP_RESULTS)/6_final.odb --top-synth $(TOP_RESULTS)/1_2_yosys.v \
	  --out $(CHECKS_OUT)/cells/cell_count.txt

# The two levels swapped, then the engine netlist cut in half
checks-bad-cells:
	@mkdir -p $(CHECKS_BAD)
	$(CHECKS_PIN) openroad -python -no_splash -exit scripts/cell_count.py \
	  --engine $(CHECKS_TOP_RESULTS)/6_final.odb --engine-synth $(TOP_RESULTS)/1_2_yosys.v \
	  --top $(CHECKS_ENGINE_RESULTS)/6_final.odb --top-synth $(ENGINE_RESULTS)/1_2_yosys.v \
	  > $(CHECKS_BAD)/cells_swapped.log; test $$? -ne 0
	grep 'FAIL' $(CHECKS_BAD)/cells_swapped.log
	head -c $$(( $$(stat -c %s $(ENGINE_RESULTS)/1_2_yosys.v) / 2 )) $(ENGINE_RESULTS)/1_2_yosys.v \
	  > $(CHECKS_BAD)/cfar_engine_cut.v
	$(CHECKS_PIN) openroad -python -no_splash -exit scripts/cell_count.py \
	  --engine $(CHECKS_ENGINE_RESULTS)/6_final.odb --engine-synth $(CHECKS_BAD)/cfar_engine_cut.v \
	  --top $(CHECKS_TOP_RESULTS)/6_final.odb --top-synth $(TOP_RESULTS)/1_2_yosys.v \
	  > $(CHECKS_BAD)/cells_cut.log; test $$? -ne 0
	grep 'FAIL' $(CHECKS_BAD)/cells_cut.log
	@echo "checks-bad-cells: failed as it must"

# Engine view clock files and the clock report's limits
CHECKS_ENGINE_VIEWS ?= build/cfar_engine/views
CHECKS_VIEW_CLOCK = $(CHECKS_ENGINE_VIEWS)/cfar_engine_clock_$(firstword $(subst _, ,$(1))).txt
CHECKS_CLOCK_LIMITS = --max-insertion 5.1 --max-skew 0.6 --max-engine-pin 2.7 --engine-pin-window 0.1 \
  --top-window 0.15 --budgets constraints/cfar_engine_budgets.sdc --view-tolerance 0.02

# Partition budgets at every engine instance in each mode, from the flat
# timing sessions (setup figures at slow, hold figures at fast) and the slow
# clock arrivals; each session runs here only where its output is missing
CHECKS_BUDGET_SESSIONS = slow_1p08V_125C fast_1p32V_m40C
checks_budget_inputs = --engine-sdc constraints/cfar_engine.sdc --mode $(1) \
  --setup slow_1p08V_125C=$(CHECKS_OUT)/flat_timing/$(1)_slow_1p08V_125C/engine_ports.tsv \
  --hold fast_1p32V_m40C=$(CHECKS_OUT)/flat_timing/$(1)_fast_1p32V_m40C/engine_ports.tsv \
  --arrivals slow_1p08V_125C=$(CHECKS_OUT)/clocks/slow_1p08V_125C.tsv
.PHONY: checks-budgets-sessions checks-budgets checks-bad-budgets
checks-budgets-sessions:
	@mkdir -p $(CHECKS_OUT)/flat_timing
	@$(foreach mode,$(CHECKS_MODES),$(foreach corner,$(CHECKS_BUDGET_SESSIONS),\
	  test -f $(CHECKS_OUT)/flat_timing/$(mode)_$(corner)/engine_ports.tsv || { \
	    echo "flat_timing: $(mode) at $(corner), log $(CHECKS_OUT)/flat_timing/$(mode)_$(corner).log"; \
	    FLAT_ENGINE_PORTS=1 $(call checks_flat_session,$(mode),$(corner),$(CHECKS_OUT)/flat_timing/$(mode)_$(corner)) \
	      > $(CHECKS_OUT)/flat_timing/$(mode)_$(corner).log 2>&1; \
	    tail -n 1 $(CHECKS_OUT)/flat_timing/$(mode)_$(corner).log; };))
	@test -f $(CHECKS_OUT)/clocks/slow_1p08V_125C.tsv || \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) checks-clocks-arrivals

checks-budgets: checks-budgets-sessions
	@failed=0; \
	$(foreach mode,$(CHECKS_MODES),\
	  python3 scripts/flat_budgets.py --budgets constraints/cfar_engine_budgets.sdc $(call checks_budget_inputs,$(mode)) \
	    --table $(CHECKS_OUT)/budgets/budget_report_$(mode).rst || failed=1;) \
	exit $$failed

# Budgets with the dispatch inputs' latest delay at 0.5 ns, then with one
# dispatch pattern that matches no port
checks-bad-budgets: checks-budgets-sessions
	@mkdir -p $(CHECKS_BAD)
	sed 's/^  dispatch {input {2.5 0.1}/  dispatch {input {0.5 0.1}/' constraints/cfar_engine_budgets.sdc \
	  > $(CHECKS_BAD)/budgets_input_tight.sdc
	! cmp -s constraints/cfar_engine_budgets.sdc $(CHECKS_BAD)/budgets_input_tight.sdc
	python3 scripts/flat_budgets.py --budgets $(CHECKS_BAD)/budgets_input_tight.sdc $(call checks_budget_inputs,func) \
	  --table $(CHECKS_BAD)/budget_report_tight.rst > $(CHECKS_BAD)/budgets_tight.log; test $$? -ne 0
	grep 'u_engine0 *dispatch input, max .* MISSED' $(CHECKS_BAD)/budgets_tight.log
	sed 's/{disp_start /{disp_begin /' constraints/cfar_engine_budgets.sdc > $(CHECKS_BAD)/budgets_unmatched.sdc
	! cmp -s constraints/cfar_engine_budgets.sdc $(CHECKS_BAD)/budgets_unmatched.sdc
	python3 scripts/flat_budgets.py --budgets $(CHECKS_BAD)/budgets_unmatched.sdc $(call checks_budget_inputs,func) \
	  --table $(CHECKS_BAD)/budget_report_unmatched.rst > $(CHECKS_BAD)/budgets_unmatched.log; test $$? -ne 0
	grep 'no port matches disp_begin' $(CHECKS_BAD)/budgets_unmatched.log
	@echo "checks-bad-budgets: failed as it must"

# Worst paths of flat timing and of each level's sign-off, setup at the slow
# corner and hold at the fast one, in each mode. Sign-off writes the reports
# of the session that it judges by; a flat session runs here only where its
# reports are missing.
CHECKS_FLAT_TIMING ?= $(CHECKS_OUT)/flat_timing
CHECKS_SETUP_CORNER = slow_1p08V_125C
CHECKS_HOLD_CORNER = fast_1p32V_m40C
CHECKS_SIGNOFF_engine = $(CHECKS_ENGINE_SIGNOFF)
CHECKS_SIGNOFF_top = $(CHECKS_TOP_SIGNOFF)
CHECKS_WORST_REPORTS = $(foreach mode,$(CHECKS_MODES),\
  --report flat $(mode) setup $(CHECKS_SETUP_CORNER) $(CHECKS_FLAT_TIMING)/$(mode)_$(CHECKS_SETUP_CORNER)/setup.rpt \
  --report flat $(mode) hold $(CHECKS_HOLD_CORNER) $(CHECKS_FLAT_TIMING)/$(mode)_$(CHECKS_HOLD_CORNER)/hold.rpt \
  $(foreach level,engine top,\
    --report $(level)_signoff $(mode) setup $(CHECKS_SETUP_CORNER) \
      $(CHECKS_SIGNOFF_$(level))/timing/$(mode)/$(CHECKS_SETUP_CORNER)/setup.rpt \
    --report $(level)_signoff $(mode) hold $(CHECKS_HOLD_CORNER) \
      $(CHECKS_SIGNOFF_$(level))/timing/$(mode)/$(CHECKS_HOLD_CORNER)/hold.rpt))
.PHONY: checks-worst-paths-sessions checks-worst-paths checks-bad-worst-paths
checks-worst-paths-sessions:
	@mkdir -p $(CHECKS_FLAT_TIMING)
	@$(foreach mode,$(CHECKS_MODES),$(foreach corner,$(CHECKS_SETUP_CORNER) $(CHECKS_HOLD_CORNER),\
	  test -f $(CHECKS_FLAT_TIMING)/$(mode)_$(corner)/setup.rpt -a -f $(CHECKS_FLAT_TIMING)/$(mode)_$(corner)/hold.rpt || { \
	    echo "flat_timing: $(mode) at $(corner), log $(CHECKS_FLAT_TIMING)/$(mode)_$(corner).log"; \
	    FLAT_ENGINE_PORTS=1 $(call checks_flat_session,$(mode),$(corner),$(CHECKS_FLAT_TIMING)/$(mode)_$(corner)) \
	      > $(CHECKS_FLAT_TIMING)/$(mode)_$(corner).log 2>&1; \
	    tail -n 1 $(CHECKS_FLAT_TIMING)/$(mode)_$(corner).log; };))

checks-worst-paths: checks-worst-paths-sessions
	python3 scripts/worst_paths.py $(CHECKS_WORST_REPORTS) --out $(CHECKS_OUT)/worst_paths/worst_paths.txt

# The engine's slow setup report from sign-off with one pin line garbled,
# then with the slack of its third path cut out, then a hold report given
# as a setup report, then a report that is not there
CHECKS_WORST_BAD_SOURCE = $(CHECKS_ENGINE_SIGNOFF)/timing/func/$(CHECKS_SETUP_CORNER)/setup.rpt
checks-bad-worst-paths:
	@mkdir -p $(CHECKS_BAD)
	awk '!done && / \^ .*\(sg13g2_/ { sub(/\(sg13g2_/, "[sg13g2_"); done = 1 } 1' $(CHECKS_WORST_BAD_SOURCE) \
	  > $(CHECKS_BAD)/setup_garbled.rpt
	! cmp -s $(CHECKS_WORST_BAD_SOURCE) $(CHECKS_BAD)/setup_garbled.rpt
	python3 scripts/worst_paths.py --report engine_signoff func setup $(CHECKS_SETUP_CORNER) $(CHECKS_BAD)/setup_garbled.rpt \
	  --out $(CHECKS_BAD)/worst_paths_garbled.txt > $(CHECKS_BAD)/worst_paths_garbled.log; test $$? -ne 0
	grep 'FAIL, .*setup_garbled.rpt line [0-9]*: cannot parse' $(CHECKS_BAD)/worst_paths_garbled.log
	awk '/^Startpoint/ { paths++ } !(paths == 3 && /slack \(/)' $(CHECKS_WORST_BAD_SOURCE) > $(CHECKS_BAD)/setup_no_slack.rpt
	! cmp -s $(CHECKS_WORST_BAD_SOURCE) $(CHECKS_BAD)/setup_no_slack.rpt
	python3 scripts/worst_paths.py --report engine_signoff func setup $(CHECKS_SETUP_CORNER) $(CHECKS_BAD)/setup_no_slack.rpt \
	  --out $(CHECKS_BAD)/worst_paths_no_slack.txt > $(CHECKS_BAD)/worst_paths_no_slack.log; test $$? -ne 0
	grep 'FAIL, .*lacks its arrival, required time or slack' $(CHECKS_BAD)/worst_paths_no_slack.log
	python3 scripts/worst_paths.py --report engine_signoff func setup $(CHECKS_SETUP_CORNER) \
	  $(CHECKS_ENGINE_SIGNOFF)/timing/func/$(CHECKS_HOLD_CORNER)/hold.rpt \
	  --out $(CHECKS_BAD)/worst_paths_swapped.txt > $(CHECKS_BAD)/worst_paths_swapped.log; test $$? -ne 0
	grep 'FAIL, .*holds min paths, where a setup report has only max paths' $(CHECKS_BAD)/worst_paths_swapped.log
	python3 scripts/worst_paths.py --report engine_signoff func setup $(CHECKS_SETUP_CORNER) $(CHECKS_BAD)/no_such.rpt \
	  --out $(CHECKS_BAD)/worst_paths_missing.txt > $(CHECKS_BAD)/worst_paths_missing.log; test $$? -ne 0
	grep 'FAIL, no report' $(CHECKS_BAD)/worst_paths_missing.log
	! test -f $(CHECKS_BAD)/worst_paths_garbled.txt -o -f $(CHECKS_BAD)/worst_paths_missing.txt
	@echo "checks-bad-worst-paths: failed as it must"

# Placement pictures of both levels from their routed databases, cells
# coloured by unit, and their copies for the documents. The klayout module
# lives in its own Python, so the cell list is written by OpenROAD first.
CHECKS_KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
CHECKS_ENGINE_RUN ?=
CHECKS_TOP_RUN ?=
CHECKS_PICTURES = $(CHECKS_OUT)/pictures
.PHONY: checks-pictures doc-pictures
checks-pictures:
	@mkdir -p $(CHECKS_PICTURES)
	$(CHECKS_PIN) openroad -python -no_splash -exit scripts/placement_picture.py dump \
	  --odb $(CHECKS_TOP_RESULTS)/6_final.odb --port clk --out $(CHECKS_PICTURES)/top_placement.tsv
	$(CHECKS_PIN) $(CHECKS_KLAYOUT_PYTHON) scripts/placement_picture.py draw --cells $(CHECKS_PICTURES)/top_placement.tsv \
	  --png $(CHECKS_PICTURES)/top_placement.png $(if $(CHECKS_TOP_RUN),--run "$(CHECKS_TOP_RUN)")
	$(CHECKS_PIN) openroad -python -no_splash -exit scripts/placement_picture.py dump \
	  --odb $(CHECKS_ENGINE_RESULTS)/6_final.odb --port clk --out $(CHECKS_PICTURES)/engine_placement.tsv
	$(CHECKS_PIN) $(CHECKS_KLAYOUT_PYTHON) scripts/placement_picture.py draw --cells $(CHECKS_PICTURES)/engine_placement.tsv \
	  --png $(CHECKS_PICTURES)/engine_placement.png $(if $(CHECKS_ENGINE_RUN),--run "$(CHECKS_ENGINE_RUN)")

doc-pictures: checks-pictures
	cp $(CHECKS_PICTURES)/top_placement.png $(CHECKS_PICTURES)/engine_placement.png doc/images/
