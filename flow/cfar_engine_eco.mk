# cfar_engine fanout ECO

# The routed engine stays where the flow wrote it. A copy of it is the ECO's
# start, and the result is the flow variant eco, whose 6_final.* are written
# by the flow's own final report and GDS merge. Include after cfar_engine.mk.
ENGINE_ECO_VARIANT = eco
ENGINE_ECO_DIR = $(ENGINE_WORK)/eco
ENGINE_ECO_RESULTS = $(ENGINE_WORK)/results/ihp-sg13g2/cfar_engine/$(ENGINE_ECO_VARIANT)
ENGINE_ECO_BUFFER ?= sg13g2_buf_4
# SRAM inputs whose hold slack at the fast corner, on the flow's nominal
# parasitics, is under the target get a delay cell where their setup slack
# at the slow corner allows it. Sign-off's fast corner reads 0.88 of the
# nominal capacitance and the SRAMs' fast views are at -55 C.
ENGINE_ECO_HOLD_CELL ?= sg13g2_dlygate4sd3_1
ENGINE_ECO_HOLD_TARGET ?= 0.06
ENGINE_ECO_HOLD_SETUP ?= 1.5

ENGINE_ECO_ORFS = $(ENGINE_ORFS) FLOW_VARIANT=$(ENGINE_ECO_VARIANT)

.PHONY: engine-eco
engine-eco:
	@mkdir -p $(ENGINE_ECO_DIR) $(ENGINE_ECO_RESULTS)

	@echo "engine-eco: start from $(ENGINE_RESULTS)/6_final.odb"
	cp $(ENGINE_RESULTS)/6_final.odb $(ENGINE_ECO_DIR)/start.odb
	cp $(ENGINE_RESULTS)/6_final.def $(ENGINE_ECO_DIR)/start.def
	cp $(ENGINE_RESULTS)/6_final.sdc $(ENGINE_ECO_DIR)/start.sdc
	cp $(ENGINE_RESULTS)/6_final.spef $(ENGINE_ECO_DIR)/start.spef

	@echo "engine-eco: buffer, legalise, reroute, fill"
	$(ENGINE_ECO_ORFS) run RUN_SCRIPT=$(abspath flow/cfar_engine/eco.tcl) RUN_LOG_NAME_STEM=eco \
	  ECO_START=$(abspath $(ENGINE_ECO_DIR)/start.odb) ECO_SDC=$(abspath $(ENGINE_ECO_DIR)/start.sdc) \
	  ECO_BUFFER_CELL=$(ENGINE_ECO_BUFFER) ECO_SPEF=$(abspath $(ENGINE_ECO_DIR)/start.spef) \
	  ECO_HOLD_CELL=$(ENGINE_ECO_HOLD_CELL) ECO_HOLD_TARGET=$(ENGINE_ECO_HOLD_TARGET) \
	  ECO_HOLD_SETUP=$(ENGINE_ECO_HOLD_SETUP)
	test -f $(ENGINE_ECO_RESULTS)/6_1_fill.odb

	@echo "engine-eco: final report, netlist and GDS"
	rm -f $(ENGINE_ECO_RESULTS)/6_final.* $(ENGINE_ECO_RESULTS)/6_1_merged.gds
	$(ENGINE_ECO_ORFS) do-6_report do-gds
	cp $(ENGINE_ECO_DIR)/start.sdc $(ENGINE_ECO_RESULTS)/6_final.sdc

	@echo "engine-eco: nets whose wiring differs from the start"
# The router drops TAPER from the segments of non-default-rule nets that it
# rewrites. Those rules keep the default widths, so the flag is left out.
	@awk '/^NETS /{ inside = 1; next } /^END NETS/{ inside = 0 } \
	  inside { if ($$1 == "-") name = $$2; line = $$0; gsub(/ TAPER/, "", line); \
	    wiring[FILENAME, name] = wiring[FILENAME, name] line "\n"; \
	    if (FILENAME == ARGV[2]) seen[name] = 1 } \
	  END { for (name in seen) if (wiring[ARGV[1], name] != wiring[ARGV[2], name]) { count++; print "  " name } \
	    print "engine-eco: " count + 0 " nets rerouted or added" }' \
	  $(ENGINE_ECO_DIR)/start.def $(ENGINE_ECO_RESULTS)/6_final.def
