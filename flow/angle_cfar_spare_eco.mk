# angle_cfar release 1.2: spare cell ECO on release 1.1's routed top

# Release 1.1's final top (flow variant eco) is the start and is never
# written. The patched RTL's synthesis, the edits and the changed top are
# the flow variant spare_eco. Include after angle_cfar_eco.mk and
# spare_eco_source.mk.
SPARE_ECO_VARIANT = spare_eco
SPARE_ECO_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/angle_cfar/$(SPARE_ECO_VARIANT)
SPARE_ECO_REPORTS = $(TOP_WORK)/reports/ihp-sg13g2/angle_cfar/$(SPARE_ECO_VARIANT)
SPARE_ECO_LOGS = $(TOP_WORK)/logs/ihp-sg13g2/angle_cfar/$(SPARE_ECO_VARIANT)
SPARE_ECO_ORFS = $(TOP_ORFS) FLOW_VARIANT=$(SPARE_ECO_VARIANT)
SPARE_ECO_START = $(TOP_ECO_RESULTS)
SPARE_ECO_RTL = $(patsubst $(TOP_ROOT)/rtl/%,$(abspath $(SPARE_ECO_SOURCE))/rtl/%,$(TOP_RTL))
# Release 1.1's sign-off output of the top, whose extraction the hold mend reads
SPARE_ECO_START_SIGNOFF ?= $(BUILD)/signoff_top
SPARE_ECO_SIGNOFF ?= $(BUILD)/signoff_spare_eco
SPARE_ECO_CHECKS ?= $(BUILD)/checks_spare_eco
SPARE_ECO_VIEWS ?= $(SPARE_ECO_BUILD)/views
SPARE_ECO_HANDOFF ?= $(BUILD)/handoff_spare_eco

# Spare kinds that the logic may take, the delay cell for hold, and the aim
SPARE_ECO_KINDS = sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_and2_1 sg13g2_or2_1 sg13g2_inv_1 sg13g2_buf_1 \
  sg13g2_xor2_1 sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_o21ai_1
SPARE_ECO_DELAY_CELL = sg13g2_dlygate4sd1_1
# Rounds of antenna buffers and their kind
SPARE_ECO_ANTENNA_ROUNDS ?= 2
SPARE_ECO_ANTENNA_BUFFER = sg13g2_buf_1
SPARE_ECO_HOLD_AIM ?= 0.03
SPARE_ECO_SCOPE = u_ahb_regs.
# Outputs that the change drives anew: HREADYOUT, a tie in release 1.1
SPARE_ECO_OUTPUTS = ahb_readyout
# Functional constraints of the changed top: release 1.1's and the change's
# own exception
SPARE_ECO_FUNC_SDC = constraints/angle_cfar_spare_eco_func.sdc
SPARE_ECO_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SPARE_ECO_MACRO_LIBERTY = $(foreach sram,RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist,\
  $(TOP_SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib) $(TOP_ENGINE_VIEWS)/cfar_engine_typ.lib

.PHONY: spare-eco-synth spare-eco-hold spare-eco-patch spare-eco spare-eco-false-path signoff-spare-eco \
  checks-spare-eco handoff-spare-eco release

# Synthesis of the patched RTL, with release 1.1's settings
spare-eco-synth: spare-eco-source
	$(SPARE_ECO_ORFS) VERILOG_FILES="$(SPARE_ECO_RTL)" do-yosys-canonicalize do-yosys
	test -s $(SPARE_ECO_RESULTS)/1_2_yosys.v

# Hold endpoints of release 1.1's top below the aim, at the fast corner
# with sign-off's extraction, in each mode
spare-eco-hold:
	test -f $(SPARE_ECO_START_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
	@mkdir -p $(SPARE_ECO_BUILD)/hold
	for mode in func shift; do \
	  $(SPARE_ECO_ORFS) --no-print-directory run CORNERS=fast RUN_SCRIPT=$(TOP_OWN_HOOKS)/spare_eco_hold.tcl \
	    RUN_LOG_NAME_STEM=spare_eco_hold_$$mode HOLD_DB=$(SPARE_ECO_START)/6_final.odb \
	    HOLD_SPEF=$(abspath $(SPARE_ECO_START_SIGNOFF))/parasitics/fast_1p32V_m40C.spef \
	    HOLD_SDC=$(TOP_ROOT)/constraints/angle_cfar_$$mode.sdc HOLD_AIM=$(SPARE_ECO_HOLD_AIM) \
	    HOLD_OUT=$(abspath $(SPARE_ECO_BUILD))/hold/$$mode.txt > /dev/null || exit 1; \
	  grep '^spare_eco_hold:' $(SPARE_ECO_LOGS)/spare_eco_hold_$$mode.log; \
	done

# The change's logic from the patched synthesis, mapped onto spares
spare-eco-patch: spare-eco-synth
	@mkdir -p $(SPARE_ECO_BUILD)/patch
	$(PYTHON) flow/scripts/spare_eco_patch.py --routed $(SPARE_ECO_START)/6_final.v \
	  --patched $(SPARE_ECO_RESULTS)/1_2_yosys.v --def $(SPARE_ECO_START)/6_final.def \
	  --liberty $(SPARE_ECO_LIBERTY) --macro-liberty $(SPARE_ECO_MACRO_LIBERTY) \
	  --hold scan_en=0 test_mode=0 --ignore-output 'scan_out.*' --patch-output $(SPARE_ECO_OUTPUTS) \
	  --scope $(SPARE_ECO_SCOPE) \
	  --spare-kinds $(SPARE_ECO_KINDS) --liberty-map $(SPARE_ECO_LIBERTY) \
	  --work $(SPARE_ECO_BUILD)/patch --out $(SPARE_ECO_BUILD)/patch/edits.json

# Wire the spares, reroute, and finish with the flow's report and GDS steps
spare-eco: spare-eco-patch spare-eco-hold
	@start=$$(date +%s); \
	rm -f $(SPARE_ECO_RESULTS)/6_1_fill.* $(SPARE_ECO_RESULTS)/6_final.* $(SPARE_ECO_RESULTS)/6_1_merged.gds; \
	$(SPARE_ECO_ORFS) run RUN_SCRIPT=$(TOP_OWN_HOOKS)/spare_eco.tcl RUN_LOG_NAME_STEM=spare_eco \
	  ECO_START=$(SPARE_ECO_START)/6_final.odb ECO_EDITS=$(abspath $(SPARE_ECO_BUILD))/patch/edits.json \
	  ECO_HOLD="$(abspath $(SPARE_ECO_BUILD))/hold/func.txt $(abspath $(SPARE_ECO_BUILD))/hold/shift.txt" \
	  ECO_DELAY_CELL=$(SPARE_ECO_DELAY_CELL) \
	  ECO_ANTENNA_BUFFER=$(SPARE_ECO_ANTENNA_BUFFER) ECO_ANTENNA_ROUNDS=$(SPARE_ECO_ANTENNA_ROUNDS) ECO_REPORT=$(abspath $(SPARE_ECO_BUILD))/spare_eco_report.txt \
	  ECO_TOUCHED=$(abspath $(SPARE_ECO_BUILD))/touched_nets.txt > /dev/null || \
	  { tail -n 20 $(SPARE_ECO_LOGS)/spare_eco.log; exit 1; }; \
	grep '^spare_eco:' $(SPARE_ECO_LOGS)/spare_eco.log; \
	test -f $(SPARE_ECO_RESULTS)/6_1_fill.odb && \
	{ cat $(SPARE_ECO_START)/6_final.sdc; grep -v '^source' $(SPARE_ECO_FUNC_SDC); } > $(SPARE_ECO_RESULTS)/6_1_fill.sdc && \
	$(SPARE_ECO_ORFS) do-6_report do-gds > $(SPARE_ECO_LOGS)/spare_eco_finish.log 2>&1 || \
	  { tail -n 20 $(SPARE_ECO_LOGS)/spare_eco_finish.log; exit 1; }; \
	cp $(SPARE_ECO_RESULTS)/6_1_fill.sdc $(SPARE_ECO_RESULTS)/6_final.sdc; \
	echo "spare-eco: $$(( $$(date +%s) - start )) s from the edits to the GDS"
	$(PYTHON) scripts/spare_eco_layers.py --start $(SPARE_ECO_START)/6_final.def \
	  --final $(SPARE_ECO_RESULTS)/6_final.def --out $(SPARE_ECO_BUILD)/layers.txt

# Proof of the changed top's false path (constraints/angle_cfar_spare_eco_func.sdc):
# with ahb_ready low whenever ahb_readyout is, the write data reach no read
# data register through its pins, and without that assumption they do. As a
# bad input, the same exception through _09186_/A, where the next value of
# CTRL's enable enters the read multiplexer (a read in the data phase of a
# CTRL write, a true path), must fail the proof.
SPARE_ECO_TRUE_PIN = _09186_/A
spare-eco-false-path:
	test -f $(SPARE_ECO_RESULTS)/6_final.v
	@mkdir -p $(SPARE_ECO_BUILD)/false_path
	sed 's|-through \[get_pins {[^}]*}\]|-through [get_pins {$(SPARE_ECO_TRUE_PIN)}]|' $(SPARE_ECO_FUNC_SDC) \
	  > $(SPARE_ECO_BUILD)/false_path/true_path.sdc
	grep -q '$(SPARE_ECO_TRUE_PIN)' $(SPARE_ECO_BUILD)/false_path/true_path.sdc
	! $(PYTHON) flow/scripts/spare_eco_false_path.py --netlist $(SPARE_ECO_RESULTS)/6_final.v \
	  --sdc $(SPARE_ECO_BUILD)/false_path/true_path.sdc \
	  --liberty $(SPARE_ECO_LIBERTY) --macro-liberty $(SPARE_ECO_MACRO_LIBERTY) --hold scan_en=0 test_mode=0 \
	  --work $(SPARE_ECO_BUILD)/false_path
	@echo "spare-eco-false-path: the proof fails on the true path through $(SPARE_ECO_TRUE_PIN), as it must"
	$(PYTHON) flow/scripts/spare_eco_false_path.py --netlist $(SPARE_ECO_RESULTS)/6_final.v --sdc $(SPARE_ECO_FUNC_SDC) \
	  --liberty $(SPARE_ECO_LIBERTY) --macro-liberty $(SPARE_ECO_MACRO_LIBERTY) --hold scan_en=0 test_mode=0 \
	  --work $(SPARE_ECO_BUILD)/false_path
	$(PYTHON) flow/scripts/spare_eco_false_path.py --netlist $(SPARE_ECO_RESULTS)/6_final.v --sdc $(SPARE_ECO_FUNC_SDC) \
	  --liberty $(SPARE_ECO_LIBERTY) --macro-liberty $(SPARE_ECO_MACRO_LIBERTY) --hold scan_en=0 test_mode=0 \
	  --work $(SPARE_ECO_BUILD)/false_path --no-bus

# Sign-off of the changed top, judged with release 1.1's engine
signoff-spare-eco:
	@mkdir -p $(SIGNOFF_STATUS)
	signoff run signoff/angle_cfar_spare_eco.toml -j $(SIGNOFF_CORES) --out $(SPARE_ECO_SIGNOFF); \
	  echo $$? > $(SIGNOFF_STATUS)/angle_cfar_spare_eco

# Own checks of the changed top with the unchanged engines
checks-spare-eco:
	$(MAKE) --no-print-directory checks-all CHECKS_OUT=$(SPARE_ECO_CHECKS) \
	  CHECKS_TOP_RESULTS=$(patsubst $(CURDIR)/%,%,$(SPARE_ECO_RESULTS)) CHECKS_TOP_SIGNOFF=$(SPARE_ECO_SIGNOFF) \
	  CHECKS_SDC_func=$(SPARE_ECO_FUNC_SDC)

# Hand-off of the changed top, its views written one corner a session
handoff-spare-eco:
	$(MAKE) --no-print-directory handoff HANDOFF=$(SPARE_ECO_HANDOFF) TOP_ECO_VARIANT=$(SPARE_ECO_VARIANT) \
	  TOP_VIEWS_DIR=$(SPARE_ECO_VIEWS) TOP_VIEWS_SPEF_DIR=$(SPARE_ECO_SIGNOFF)/parasitics \
	  HANDOFF_TOP_SIGNOFF=$(SPARE_ECO_SIGNOFF) CHECKS_OUT=$(SPARE_ECO_CHECKS) \
	  TOP_VIEWS_SDC=$(abspath $(SPARE_ECO_FUNC_SDC)) \
	  HANDOFF_EXTRA_VIEWS=angle_cfar/angle_cfar_spare_eco_func.sdc=$(SPARE_ECO_FUNC_SDC)
	@for file in angle_cfar.lef angle_cfar_antennas.txt; do \
	  cmp -s $(HANDOFF)/angle_cfar/$$file $(SPARE_ECO_HANDOFF)/angle_cfar/$$file && \
	    echo "handoff-spare-eco: $$file equals release 1.1's" || \
	    { echo "handoff-spare-eco: $$file differs from release 1.1's:"; \
	      diff $(HANDOFF)/angle_cfar/$$file $(SPARE_ECO_HANDOFF)/angle_cfar/$$file | head -n 40; }; \
	done

# Release 1.2 from a clean checkout: release 1.1 rebuilt and signed off,
# then the ECO, its sign-off, the patched testbench on release 1.1's
# netlists, the own checks and the hand-off of the changed top
release: signoff
	@failed=""; \
	$(MAKE) --no-print-directory spare-eco || failed="$$failed spare-eco"; \
	$(MAKE) --no-print-directory spare-eco-false-path || failed="$$failed spare-eco-false-path"; \
	$(MAKE) --no-print-directory signoff-spare-eco; \
	test "$$(cat $(SIGNOFF_STATUS)/angle_cfar_spare_eco 2>/dev/null)" = 0 || failed="$$failed signoff-spare-eco"; \
	$(MAKE) --no-print-directory spare-eco-bench-1v1 || failed="$$failed spare-eco-bench-1v1"; \
	$(MAKE) --no-print-directory checks-spare-eco || failed="$$failed checks-spare-eco"; \
	$(MAKE) --no-print-directory handoff-spare-eco || failed="$$failed handoff-spare-eco"; \
	if [ -n "$$failed" ]; then echo "release: FAIL,$$failed"; exit 1; fi; \
	echo "release: PASS, release 1.1 rebuilt and signed off, the changed top signed off, checked and handed off"
