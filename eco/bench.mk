# ==============================================================================
# bench.mk : ECO 2 testbench, reset, position and mutant checks
# ==============================================================================

.PHONY: eco-bench eco-bench-lanes5 eco-bench-faults eco-reset-check eco-reset-check-fault \
        eco-position-check eco-function eco-mutants eco-gate-check

ECO_MACROS := fakeram_256x64 fakeram7_256x256

# $(call eco_config,DESIGN,INCLUDE) writes $@: the include, the design file
# and the macros
eco_config = printf '%s\n' 'include = "$(2)"' 'design  = "$(1)"' \
               $(foreach macro,$(ECO_MACROS),'' '[[macro]]' 'name = "$(macro)"') > $@

# $(call eco_runs,FOLDER) lists each run of a testbench check in FOLDER with
# its verdict, processor time and the box test's count
eco_runs = for log in $(1)/bench/run.*.log; do \
             run=$${log\#\#*/run.}; \
             printf '%-28s %-10s %8s s  %s\n' "$${run%.log}" \
               "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1 | cut -d' ' -f2)" \
               "$$(grep -oE 'cpu [0-9.]+ s' $$log | tail -n 1 | cut -d' ' -f2)" \
               "$$(grep -m 1 '^box: .* culled by the box test' $$log)"; \
           done

# ------------------------------------------------------------------------------
# Testbench on the patched copies
# ------------------------------------------------------------------------------

ECO_BENCH_DIR := $(ECO_DIR)/bench

$(ECO_BENCH_DIR)/bench.toml: $(ECO_DESIGN)
	@mkdir -p $(@D)
	@$(call eco_config,$(ECO_DESIGN),signoff/$(TOP).limits.toml)

eco-bench: $(ECO_BENCH_DIR)/bench.toml
	@$(SIGNOFF) run $< --only design,bench -j $(THREADS) --out $(ECO_BENCH_DIR)/signoff \
	    > $(ECO_BENCH_DIR)/signoff.log 2>&1; \
	  status=$$?; \
	  $(call eco_runs,$(ECO_BENCH_DIR)/signoff); \
	  grep -E '^(PASS|FAIL) |^SIGNOFF' $(ECO_BENCH_DIR)/signoff.log; \
	  [ $$status -eq 0 ] && tail -n 1 $(ECO_BENCH_DIR)/signoff.log | grep -q '^SIGNOFF PARTIAL'

# The LANES 5 copy: the patched sources with the top's LANES defaulting to 5,
# and the model built with BENCH_LANES 5. The testbench does not override
# the parameter, so the copy carries it.
ECO_LANES5 := $(ECO_DIR)/lanes5

$(ECO_LANES5)/design.json: $(ECO_DESIGN)
	@rm -rf $(@D)/src $@
	@mkdir -p $(@D)/src
	@cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/model $(ECO_SOURCE)/tb $(@D)/src/
	@sed -i 's/^  parameter int LANES = 4$$/  parameter int LANES = 5/' $(@D)/src/rtl/$(TOP).sv
	@grep -q '^  parameter int LANES = 5$$' $(@D)/src/rtl/$(TOP).sv \
	  || { echo "eco-bench-lanes5: the LANES default of $(TOP).sv was not found"; exit 1; }
	@$(PYTHON) eco/design.py design.json $(@D)/src -o $(@D)/design4.json
	@$(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  design["bench"]["defines"] = {"BENCH_LANES": 5}; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $(@D)/design4.json $@

$(ECO_LANES5)/bench.toml: $(ECO_LANES5)/design.json
	@$(call eco_config,$<,signoff/$(TOP).limits.toml)

eco-bench-lanes5: $(ECO_LANES5)/bench.toml
	@$(SIGNOFF) run $< --only design,bench -j $(THREADS) --out $(ECO_LANES5)/signoff \
	    > $(ECO_LANES5)/signoff.log 2>&1; \
	  status=$$?; \
	  $(call eco_runs,$(ECO_LANES5)/signoff); \
	  grep -E '^(PASS|FAIL) |^SIGNOFF' $(ECO_LANES5)/signoff.log; \
	  [ $$status -eq 0 ] && tail -n 1 $(ECO_LANES5)/signoff.log | grep -q '^SIGNOFF PARTIAL'

# ------------------------------------------------------------------------------
# Fault case of the testbench
# ------------------------------------------------------------------------------

# The patched RTL without the box term in the cull (no_box.patch), which
# still reads IDENT revision 0x03. Every run that checks CULL_SMALL records
# must fail on it, judged by the sign-off command's testbench check alone.
ECO_FAULTS            := no_box
ECO_FAULT_RUNS_no_box := test=registers,seed=7 test=axi_reset,seed=9 test=random,seed=3 \
                         test=random,seed=11
ECO_FAULT_DIR         := $(ECO_DIR)/faults

eco-bench-faults: $(ECO_DESIGN)
	@for fault in $(ECO_FAULTS); do \
	  $(MAKE) --no-print-directory $(ECO_FAULT_DIR)/$$fault/verdict.txt || exit 1; \
	done

$(ECO_FAULT_DIR)/%/inputs.sha256: $(ECO_DESIGN) FORCE
	$(call content_stamp,$(ECO_DIR)/source.sha256 eco/$*.patch,fault=$* $(ECO_FAULT_RUNS_$*))

$(ECO_FAULT_DIR)/%/verdict.txt: $(ECO_FAULT_DIR)/%/inputs.sha256
	@rm -rf $(@D)/src $(@D)/signoff $@
	@cp -r $(ECO_SOURCE) $(@D)/src
	$(call eco_patch,$(@D)/src,eco/$*.patch)
	@$(PYTHON) eco/design.py design.json $(@D)/src -o $(@D)/design.json
	@$(MAKE) --no-print-directory $(@D)/fault.toml
	@$(SIGNOFF) run $(@D)/fault.toml --only design,bench -j $(THREADS) --out $(@D)/signoff \
	    > $(@D)/signoff.log 2>&1; \
	  tail -n 1 $(@D)/signoff.log; \
	  caught=0; named=0; \
	  for run in $(ECO_FAULT_RUNS_$*); do \
	    named=$$((named + 1)); \
	    log=$(@D)/signoff/bench/run.$$run.log; \
	    if [ -s $$log ] && ! grep -q '^BENCH PASS' $$log && grep -q '^BENCH FAIL' $$log; then \
	      caught=$$((caught + 1)); echo "$* $$run: $$(grep -m 1 '^ERROR' $$log)"; \
	    else \
	      echo "$* $$run: not failed, log $$log"; \
	    fi; \
	  done; \
	  if [ $$caught -eq $$named ]; then echo "PASS eco-bench-faults: $*, $$caught of $$named runs fail" | tee $@; \
	  else echo "FAIL eco-bench-faults: $*, $$caught of $$named runs fail"; exit 1; fi

$(ECO_FAULT_DIR)/%/fault.toml: FORCE
	@$(call eco_config,$(@D)/design.json,signoff/$(TOP).limits.toml)

# ------------------------------------------------------------------------------
# Four-state reset
# ------------------------------------------------------------------------------

# The reset check of the simulator rules runs from the top of the copies,
# with their file list and a patched copy of the reset testbench, which
# reads CONTROL with CULL_SMALL set before and after each reset.
ECO_RESET_DIR   := $(ECO_DIR)/reset
ECO_RESET_BENCH := $(ECO_SOURCE)/tests/reset/reset_tb.sv

eco-reset-check: $(ECO_RESET_DIR)/verdict.txt
	@cat $<

$(ECO_RESET_BENCH): $(ECO_DESIGN) $(wildcard tests/reset/*) eco/reset.patch
	@rm -rf $(ECO_SOURCE)/tests/reset
	@mkdir -p $(ECO_SOURCE)/tests
	@cp -r tests/reset $(ECO_SOURCE)/tests/
	$(call eco_patch,$(ECO_SOURCE),eco/reset.patch)

$(ECO_RESET_DIR)/inputs.sha256: $(ECO_RESET_BENCH) FORCE
	$(call content_stamp,$(ECO_DIR)/source.sha256 $(ECO_RESET_BENCH) tools/sim.mk,lanes=$(LANES))

$(ECO_RESET_DIR)/verdict.txt: $(ECO_RESET_DIR)/inputs.sha256
	@rm -f $@
	@$(MAKE) --no-print-directory reset-check SIM_ROOT=$(abspath $(ECO_SOURCE)) \
	    RESET_FILE_LIST=$(abspath $(ECO_SOURCE))/tb/rtl.f RESET_WORK=$(abspath $(@D)) \
	    > $(@D)/check.log 2>&1; \
	  status=$$?; cat $(@D)/check.log; \
	  [ $$status -eq 0 ] && grep '^PASS reset-check' $(@D)/check.log > $@

# The fault is the patched copy of axi_regs without the reset of CULL_SMALL,
# which must read unknown after power-up and 1 after the AXI reset.
ECO_RESET_FAULT := $(ECO_DIR)/reset-fault

eco-reset-check-fault: $(ECO_RESET_BENCH)
	@rm -rf $(ECO_RESET_FAULT)
	@cd $(ECO_SOURCE) && $(PYTHON) -B tests/reset/drop_reset.py --file-list tb/rtl.f \
	    --source rtl/axi_regs.sv --register cull_small --out-dir $(abspath $(ECO_RESET_FAULT))
	@$(MAKE) --no-print-directory reset-check SIM_ROOT=$(abspath $(ECO_SOURCE)) \
	    RESET_FILE_LIST=$(abspath $(ECO_RESET_FAULT))/rtl.f RESET_WORK=$(abspath $(ECO_RESET_FAULT))/run \
	    > $(ECO_RESET_FAULT)/check.log 2>&1; \
	  grep -E '^ERROR' $(ECO_RESET_FAULT)/run/sim.log | head -n 4; \
	  grep -E '^(FAIL|PASS) ' $(ECO_RESET_FAULT)/check.log | tail -n 1; \
	  if grep -qE '^FAIL reset-check: [1-9][0-9]* errors' $(ECO_RESET_FAULT)/check.log; then \
	    echo "PASS eco-reset-check-fault: 1 of 1 faults detected"; \
	  else \
	    echo "FAIL eco-reset-check-fault: 0 of 1 faults detected, log $(ECO_RESET_FAULT)/check.log"; exit 1; \
	  fi

# ------------------------------------------------------------------------------
# Position writes
# ------------------------------------------------------------------------------

# The position check of back-to-back vertices on the patched RTL, with LANES
# 4 and 5, from the top of the copies
ECO_POSITION_DIR := $(ECO_DIR)/position

eco-position-check: $(ECO_DESIGN)
	@rm -rf $(ECO_SOURCE)/tests/position
	@mkdir -p $(ECO_SOURCE)/tests
	@cp -r tests/position $(ECO_SOURCE)/tests/
	@for lanes in 4 5; do \
	  echo "LANES $$lanes"; \
	  $(MAKE) --no-print-directory position-check SIM_ROOT=$(abspath $(ECO_SOURCE)) SIM_LANES=$$lanes \
	      POSITION_FILE_LIST=$(abspath $(ECO_SOURCE))/tb/rtl.f \
	      POSITION_WORK=$(abspath $(ECO_POSITION_DIR))/lanes$$lanes || exit 1; \
	done

# ------------------------------------------------------------------------------
# Coverage and mutants
# ------------------------------------------------------------------------------

# The sign-off command's function checks on the patched design: the full
# draw of mutants over all modules, and a draw held to the modules that the
# change touches (axi_regs, setup_front and the top), with every other
# module kept as written. Clock gates, the divider gate, the SRAM wrappers
# and fp_add have no instance of their own in the mutant check's view, and
# a keep must match one.
ECO_FUNCTION_DIR := $(ECO_DIR)/function
ECO_MUTANTS_DIR  := $(ECO_DIR)/mutants
ECO_UNTOUCHED    := clock_reset fp_mul_lane reciprocal position_table vertex_input triangle_input \
                    lane_scheduler setup_back param_write param_buffer quad_fetch triangle_buffer plane_port

# The settings of both outlines name the macros, and the design file is the
# patched one.
$(ECO_FUNCTION_DIR)/function.toml: $(ECO_DESIGN)
	@mkdir -p $(@D)
	@printf '%s\n' 'include = "signoff/$(TOP)_eco2.common.toml"' 'design  = "$(ECO_DESIGN)"' > $@

$(ECO_MUTANTS_DIR)/mutants.toml: $(ECO_FUNCTION_DIR)/function.toml
	@mkdir -p $(@D)
	@{ cat $<; \
	   for module in $(ECO_UNTOUCHED); do \
	     printf '\n%s\n%s\n%s\n' '[[mutants.keep]]' "module = \"$$module\"" \
	       'reason = "not changed by ECO 2; its mutants are judged on the released design"'; \
	   done; } > $@

eco-function: $(ECO_FUNCTION_DIR)/function.toml
	$(SIGNOFF) run $< --only design,bench,coverage,mutants -j $(THREADS) --out $(ECO_FUNCTION_DIR)/signoff

eco-mutants: $(ECO_MUTANTS_DIR)/mutants.toml
	$(SIGNOFF) run $< --only design,bench,mutants -j $(THREADS) --out $(ECO_MUTANTS_DIR)/signoff

# ------------------------------------------------------------------------------
# Macro gate check
# ------------------------------------------------------------------------------

# The gate check of the simulator rules on the patched copies, with a copy
# of its monitor beside them
ECO_GATE_DIR := $(ECO_DIR)/gate

eco-gate-check: $(ECO_DESIGN)
	@rm -rf $(ECO_SOURCE)/tests/gates
	@mkdir -p $(ECO_SOURCE)/tests
	@cp -r tests/gates $(ECO_SOURCE)/tests/
	@$(MAKE) --no-print-directory gate-check SIM_ROOT=$(abspath $(ECO_SOURCE)) \
	    GATE_FILE_LIST=$(abspath $(ECO_SOURCE))/tb/rtl.f GATE_WORK=$(abspath $(ECO_GATE_DIR))
