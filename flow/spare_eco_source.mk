# angle_cfar release 1.2 sources

# Release 1.1's rtl/ and tb/ stay frozen, so release 1.2 is built from a
# patched copy of them. The copy is small and is made again on every call,
# so a change of the patch or of any source always reaches it. Paths in a
# design file are read from the project root, not from the file's folder.
SPARE_ECO_BUILD = $(BUILD)/spare_eco
SPARE_ECO_SOURCE = $(SPARE_ECO_BUILD)/source
SPARE_ECO_PATCH = eco/stride_refusal.patch

.PHONY: spare-eco-source
spare-eco-source:
	rm -rf $(SPARE_ECO_SOURCE)
	mkdir -p $(SPARE_ECO_SOURCE)
	cp -r rtl tb $(SPARE_ECO_SOURCE)/

	@echo "spare-eco-source: apply $(SPARE_ECO_PATCH)"
	cd $(SPARE_ECO_SOURCE) && patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch \
	  --input=$(abspath $(SPARE_ECO_PATCH)) > patch.log; \
	  status=$$?; cat patch.log; \
	  if [ $$status -ne 0 ] || grep -qE 'offset|fuzz|FAILED|ignored|reversed' patch.log; then \
	    echo "spare-eco-source: $(SPARE_ECO_PATCH) does not apply cleanly"; rm -rf $(abspath $(SPARE_ECO_SOURCE)); exit 1; \
	  fi

	$(PYTHON) eco/patched_design.py design.json $(SPARE_ECO_SOURCE) --out $(SPARE_ECO_SOURCE)/design.json

# Patched testbench on release 1.1's netlists: sign-off's gate simulation
# of the release 1.2 configuration with its netlists swapped for release
# 1.1's. Only the runs with the release 1.2 register checks may fail, and
# they must.
SPARE_ECO_BENCH_1V1 = $(SPARE_ECO_BUILD)/bench_1v1
SPARE_ECO_CPUS ?=
SPARE_ECO_PIN = $(if $(SPARE_ECO_CPUS),taskset -c $(SPARE_ECO_CPUS))
SPARE_ECO_1V1_FINAL = $(patsubst $(CURDIR)/%,%,$(TOP_ECO_RESULTS))
SPARE_ECO_1V1_SYNTH = $(patsubst $(CURDIR)/%,%,$(TOP_RESULTS))/1_2_yosys.v

.PHONY: spare-eco-bench-1v1
spare-eco-bench-1v1: spare-eco-source
	test -f $(SPARE_ECO_1V1_FINAL)/6_final.odb
	test -f $(SPARE_ECO_1V1_SYNTH)

	@echo "spare-eco-bench-1v1: gate simulation on $(SPARE_ECO_1V1_FINAL)/6_final.odb and $(SPARE_ECO_1V1_SYNTH)"
	$(SPARE_ECO_PIN) signoff run signoff/angle_cfar_spare_eco.toml -j $(SIGNOFF_CORES) --out $(SPARE_ECO_BENCH_1V1) \
	  --only gatesim -v -D spare_eco=$(SPARE_ECO_1V1_FINAL) -D spare_eco_synth=$(SPARE_ECO_1V1_SYNTH) \
	  > $(SPARE_ECO_BENCH_1V1).log 2>&1; \
	  echo "spare-eco-bench-1v1: sign-off exit status $$?"; grep -E '^(PASS|FAIL|ERROR) |^SIGNOFF' $(SPARE_ECO_BENCH_1V1).log

	$(PYTHON) eco/bench_1v1_failures.py $(SPARE_ECO_BENCH_1V1)
