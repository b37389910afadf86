# angle_cfar clock window ECO

# The routed top stays where the flow wrote it. A copy of it is the ECO's
# start, and the result is the flow variant eco, whose 6_final.* are written
# by the flow's own final report and GDS merge. Include after angle_cfar.mk.
TOP_ECO_VARIANT = eco
TOP_ECO_DIR = $(TOP_WORK)/eco
TOP_ECO_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/angle_cfar/$(TOP_ECO_VARIANT)
# The window of the clock budget, the margin kept inside it, and the
# engine's mean register arrival after its clock pin at the slow corner,
# without derates, as the engine's views step records it
TOP_ECO_WINDOW ?= 0.15
TOP_ECO_MARGIN ?= 0.03
# Trunk stages only where the engine pins are further apart than this,
# 0.02 ns inside the budget's 0.1 ns
TOP_ECO_PIN_SPREAD ?= 0.08
# SRAM output loads: the scale on sign-off's extraction, which carries the
# slow corner's capacitance scale already, and the share of the limit kept
# free
TOP_ECO_CAP_SCALE ?= 1.0
TOP_ECO_CAP_MARGIN ?= 0.05
TOP_ECO_CAP_BUFFER ?= sg13g2_buf_4
TOP_ECO_ENGINE_CLOCK = $(TOP_ENGINE_VIEWS)/cfar_engine_clock_slow.txt
TOP_ECO_ENGINE_LATENCY ?= $(shell sed -n 's/^mean //p' $(TOP_ECO_ENGINE_CLOCK))

TOP_ECO_ORFS = $(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO_VARIANT)

.PHONY: top-eco
top-eco: $(TOP_ECO_RESULTS)/6_final.gds

# The engine's mean arrival reaches the routed top through the clock tree
# stage's content stamp, so it is no prerequisite of its own here
$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.gds $(TOP_OWN_HOOKS)/eco.tcl $(TOP_ROOT)/flow/angle_cfar_eco.mk
	@mkdir -p $(TOP_ECO_DIR) $(TOP_ECO_RESULTS)
	@test -n "$(TOP_ECO_ENGINE_LATENCY)" || { echo "top-eco: no mean clock arrival in $(TOP_ECO_ENGINE_CLOCK)"; exit 1; }
	@echo "top-eco: start from $(TOP_RESULTS)/6_final.odb"
	cp $(TOP_RESULTS)/6_final.odb $(TOP_ECO_DIR)/start.odb
	cp $(TOP_RESULTS)/6_final.def $(TOP_ECO_DIR)/start.def
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO_DIR)/start.sdc
	cp $(TOP_RESULTS)/6_final.spef $(TOP_ECO_DIR)/start.spef

	@echo "top-eco: sign-off's extraction of the routed top"
	signoff run signoff/angle_cfar.toml --only parasitics -j 1 -D top_eco=$(TOP_RESULTS) \
	  --out $(TOP_ECO_DIR)/extracted
	test -f $(TOP_ECO_DIR)/extracted/parasitics/slow_1p08V_125C.spef

	@echo "top-eco: move late clock gates, reroute, fill"
	$(TOP_ECO_ORFS) run CORNERS=slow RUN_SCRIPT=$(TOP_OWN_HOOKS)/eco.tcl RUN_LOG_NAME_STEM=eco \
	  ECO_START=$(abspath $(TOP_ECO_DIR)/start.odb) ECO_SDC=$(abspath $(TOP_ECO_DIR)/start.sdc) \
	  ECO_SPEF=$(abspath $(TOP_ECO_DIR)/start.spef) \
	  ECO_EXTRACTED_SPEF=$(abspath $(TOP_ECO_DIR)/extracted/parasitics/slow_1p08V_125C.spef) \
	  ECO_WINDOW=$(TOP_ECO_WINDOW) \
	  ECO_MARGIN=$(TOP_ECO_MARGIN) ECO_ENGINE_LATENCY=$(TOP_ECO_ENGINE_LATENCY) \
	  ECO_PIN_SPREAD=$(TOP_ECO_PIN_SPREAD) ECO_CAP_SCALE=$(TOP_ECO_CAP_SCALE) \
	  ECO_CAP_MARGIN=$(TOP_ECO_CAP_MARGIN) ECO_CAP_BUFFER=$(TOP_ECO_CAP_BUFFER)
	test -f $(TOP_ECO_RESULTS)/6_1_fill.odb

	@echo "top-eco: final report, netlist and GDS"
	rm -f $(TOP_ECO_RESULTS)/6_final.* $(TOP_ECO_RESULTS)/6_1_merged.gds
	$(TOP_ECO_ORFS) do-6_report do-gds
	cp $(TOP_ECO_DIR)/start.sdc $(TOP_ECO_RESULTS)/6_final.sdc

	@echo "top-eco: nets whose wiring differs from the start"
	@awk '/^NETS /{ inside = 1; next } /^END NETS/{ inside = 0 } \
	  inside { if ($$1 == "-") name = $$2; line = $$0; gsub(/ TAPER/, "", line); \
	    wiring[FILENAME, name] = wiring[FILENAME, name] line "\n"; \
	    if (FILENAME == ARGV[2]) seen[name] = 1 } \
	  END { for (name in seen) if (wiring[ARGV[1], name] != wiring[ARGV[2], name]) { count++; print "  " name } \
	    print "top-eco: " count + 0 " nets rerouted or added" }' \
	  $(TOP_ECO_DIR)/start.def $(TOP_ECO_RESULTS)/6_final.def
