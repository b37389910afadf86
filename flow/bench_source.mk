# Top-level testbench sources

# tb/ holds the testbench of release 1.1. The STRIDE refusal, the wait state
# of a STRIDE write and ID 0x4143_0101, which rtl/ carries, are checked by
# the testbench part of eco/stride_refusal.patch, so the bench is run from a
# copy of tb/ with that part applied. The copy is small and is made again on
# every call, so a change of the patch or of tb/ always reaches it. The
# design file names the copy's files.
BENCH_SOURCE = $(BUILD)/bench_source
BENCH_PATCH = eco/stride_refusal.patch

.PHONY: bench-source
bench-source:
	rm -rf $(BENCH_SOURCE)
	mkdir -p $(BENCH_SOURCE)
	cp -r tb $(BENCH_SOURCE)/
	$(PYTHON) scripts/patch_files.py $(BENCH_PATCH) tb > $(BENCH_SOURCE)/tb.patch
	@echo "bench-source: apply the testbench part of $(BENCH_PATCH)"
	cd $(BENCH_SOURCE) && patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch \
	  --input=tb.patch > patch.log; \
	  status=$$?; cat patch.log; \
	  if [ $$status -ne 0 ] || grep -qE 'offset|fuzz|FAILED|ignored|reversed' patch.log; then \
	    echo "bench-source: the testbench part of $(BENCH_PATCH) does not apply cleanly"; \
	    rm -rf $(abspath $(BENCH_SOURCE)); exit 1; \
	  fi
