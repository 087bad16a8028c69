# ==============================================================================
# mutants.mk : proof of a mutant that no test can catch
# ==============================================================================

MUTANT_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
MUTANT_MAKEFILE := $(abspath $(firstword $(MAKEFILE_LIST)))
MUTANT_WORK     ?= $(MUTANT_ROOT)/build/mutant-proof
MUTANT_DIR       = $(abspath $(MUTANT_WORK))
MUTANT_SCRIPTS  := $(MUTANT_ROOT)/tests/mutants

.PHONY: mutant-proof mutant-proof-fault

# ------------------------------------------------------------------------------
# Tools and inputs
# ------------------------------------------------------------------------------

MUTANT_YOSYS  ?= yosys
MUTANT_ABC    ?= yosys-abc
MUTANT_PYTHON ?= python3 -B
MUTANT_WALL   ?= 900

MUTANT_RTL   := $(addprefix $(MUTANT_ROOT)/,$(shell cd $(MUTANT_ROOT) && \
                  $(MUTANT_PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
MUTANT_CELLS := $(wildcard $(MUTANT_ROOT)/tb/cells/*.sv)

# Survivor 104 (103 before release 1.1) inverts the hold select of rw1. The fault case holds the
# select at 0, so that rw1 never loads and lane 1 reads a stale value in A+9.
MUTANT_MODE       ?= inv
MUTANT_FAULT_MODE ?= const0

MUTANT_READ = read_verilog -sv -lib $(MUTANT_CELLS); \
  read_slang --top attribute_setup --best-effort-hierarchy --ignore-assertions $(MUTANT_RTL)
MUTANT_EDIT = mutate -mode $(MUTANT_MODE) -module gate -cell mutation_site_0 -port \S -portbit 0

MUTANT_PROVE = read_aiger miter.aig; strash; scleanup; print_stats; \
  &get; &scorr; &put; scleanup; print_stats; pdr -T $(MUTANT_WALL)

# ------------------------------------------------------------------------------
# Proof
# ------------------------------------------------------------------------------

# Only an inductive invariant passes. A trace, a time-out or any other end of
# the prover fails.
mutant-proof:
	@rm -rf $(MUTANT_DIR) && mkdir -p $(MUTANT_DIR)
	@cd $(MUTANT_DIR) && $(MUTANT_YOSYS) -q -l miter.log \
	    -p '$(MUTANT_READ); script $(MUTANT_SCRIPTS)/scope.ys; $(MUTANT_EDIT); script $(MUTANT_SCRIPTS)/miter.ys' \
	    > /dev/null 2>&1 \
	  || { grep -E 'ERROR' miter.log | head -n 5; \
	       echo "FAIL mutant-proof: no miter, log $(MUTANT_DIR)/miter.log"; exit 1; }
	@cd $(MUTANT_DIR) && timeout $$(( $(MUTANT_WALL) + 60 )) $(MUTANT_ABC) -c '$(MUTANT_PROVE)' > proof.log 2>&1; \
	  status=$$?; \
	  grep -E 'i/o =|Invariant|Property|asserted' proof.log | sed 's/\x1b\[[0-9;]*m//g'; \
	  if [ $$status -eq 0 ] && grep -q '^Property proved' proof.log; then \
	    echo "PASS mutant-proof: outputs equal in every reachable state ($(MUTANT_MODE))"; \
	  elif grep -q 'was asserted in frame' proof.log; then \
	    echo "FAIL mutant-proof: the outputs differ ($(MUTANT_MODE)), log $(MUTANT_DIR)/proof.log"; exit 1; \
	  else \
	    echo "FAIL mutant-proof: undecided, exit $$status (124 is the time-out), log $(MUTANT_DIR)/proof.log"; \
	    exit 1; \
	  fi

# ------------------------------------------------------------------------------
# Fault case
# ------------------------------------------------------------------------------

mutant-proof-fault:
	@$(MAKE) --no-print-directory -f $(MUTANT_MAKEFILE) mutant-proof \
	    MUTANT_MODE=$(MUTANT_FAULT_MODE) MUTANT_WORK=$(MUTANT_DIR)-fault > $(MUTANT_DIR)-fault.log 2>&1; \
	grep -E '^(PASS|FAIL) ' $(MUTANT_DIR)-fault.log | tail -n 1; \
	if grep -q '^FAIL mutant-proof: the outputs differ' $(MUTANT_DIR)-fault.log; then \
	  echo "PASS mutant-proof-fault: the proof finds the fault case ($(MUTANT_FAULT_MODE))"; \
	else \
	  echo "FAIL mutant-proof-fault: the proof misses the fault case ($(MUTANT_FAULT_MODE)), log $(MUTANT_DIR)-fault.log"; \
	  exit 1; \
	fi
