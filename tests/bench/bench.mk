# ==============================================================================
# bench.mk : fault cases of the testbench
# ==============================================================================

# Each fault is a copy of the sources with one patch applied and its own
# design description, judged by the sign-off command's testbench check alone.
# A fault is caught only if every run named for it fails.
BENCH_FAULTS           := late no_facing late_gate write_gate
BENCH_FAULT_PATCH_late       := tests/bench/late_sampling.patch
BENCH_FAULT_PATCH_no_facing  := tests/bench/no_facing.patch
BENCH_FAULT_PATCH_late_gate  := tests/bench/late_gate.patch
BENCH_FAULT_PATCH_write_gate := tests/bench/write_gate.patch
BENCH_FAULT_RUNS_late       := test=registers,seed=7
BENCH_FAULT_RUNS_no_facing  := test=registers,seed=7 test=axi_reset,seed=9 test=random,seed=3 \
                               test=random,seed=11
BENCH_FAULT_RUNS_late_gate  := test=workload,seed=1 test=random,seed=3 test=core_reset,seed=8 \
                               test=backpressure,seed=10
BENCH_FAULT_RUNS_write_gate := test=workload,seed=1 test=collide,seed=6 test=registers,seed=7 \
                               test=random,seed=11
BENCH_FAULT_DIR        := $(BUILD)/bench-faults
BENCH_FAULT_MACROS     := fakeram_256x64 fakeram7_256x256
BENCH_FAULT_SOURCES     = $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/*.f tb/cells/*.sv)) \
                          design.json tests/bench/design.py

.PHONY: bench-faults

bench-faults:
	@for fault in $(BENCH_FAULTS); do \
	  $(MAKE) --no-print-directory $(BENCH_FAULT_DIR)/$$fault/verdict.txt || exit 1; \
	done

$(BENCH_FAULT_DIR)/%/inputs.sha256: FORCE
	$(call content_stamp,$(BENCH_FAULT_SOURCES) $(BENCH_FAULT_PATCH_$*),fault=$* $(BENCH_FAULT_RUNS_$*))

$(BENCH_FAULT_DIR)/%/verdict.txt: $(BENCH_FAULT_DIR)/%/inputs.sha256
	@rm -rf $(@D)/src $(@D)/signoff $@
	@mkdir -p $(@D)/src
	@cp -r rtl model tb $(@D)/src/
	@patch -d $(@D)/src -p1 --forward --quiet --no-backup-if-mismatch < $(BENCH_FAULT_PATCH_$*) \
	  || { echo "bench-faults: $(BENCH_FAULT_PATCH_$*) does not apply"; exit 1; }
	@$(PYTHON) tests/bench/design.py design.json $(@D)/src -o $(@D)/design.json
	@printf '%s\n' 'include = "signoff/$(TOP).limits.toml"' 'design  = "$(@D)/design.json"' \
	    $(foreach macro,$(BENCH_FAULT_MACROS),'[[macro]]' 'name = "$(macro)"') > $(@D)/fault.toml
	@$(SIGNOFF) run $(@D)/fault.toml --only design,bench -j $(THREADS) --out $(@D)/signoff \
	    > $(@D)/signoff.log 2>&1; \
	  tail -n 1 $(@D)/signoff.log; \
	  caught=0; named=0; \
	  for run in $(BENCH_FAULT_RUNS_$*); do \
	    named=$$((named + 1)); \
	    log=$(@D)/signoff/bench/run.$$run.log; \
	    if [ -s $$log ] && ! grep -q '^BENCH PASS' $$log && grep -q '^BENCH FAIL' $$log; then \
	      caught=$$((caught + 1)); echo "$* $$run: $$(grep -m 1 '^ERROR' $$log)"; \
	    else \
	      echo "$* $$run: not failed, log $$log"; \
	    fi; \
	  done; \
	  if [ $$caught -eq $$named ]; then echo "PASS bench-faults: $*, $$caught of $$named runs fail" | tee $@; \
	  else echo "FAIL bench-faults: $*, $$caught of $$named runs fail"; exit 1; fi
