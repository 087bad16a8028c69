# ==============================================================================
# eco.mk : ECO 1, culling by facing, on patched copies
# ==============================================================================

ECO_DIR      ?= $(BUILD)/eco
ECO_SOURCE   := $(ECO_DIR)/src
ECO_DESIGN   := $(ECO_DIR)/design.json
ECO_PATCHES  := eco/rtl.patch eco/model.patch eco/bench.patch
ECO_INPUTS    = $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/*.f tb/cells/*.sv)) \
                design.json $(ECO_PATCHES) eco/design.py

ECO_RTL_FILES = $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
ECO_NETLIST   = $(ECO_DIR)/synth/lanes$(LANES)/$(TOP).v

.PHONY: eco-source eco-synth eco-netlist eco-reset-check eco-reset-check-fault eco-bench-faults

# $(call eco_patch,FOLDER,PATCHES) applies each patch to the copies in FOLDER
define eco_patch
	@for patch in $(2); do \
	  patch -d $(1) -p1 --forward --quiet --no-backup-if-mismatch < $$patch \
	    || { echo "$@: $$patch does not apply"; exit 1; }; \
	done
endef

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

eco-source: $(ECO_DESIGN)

$(ECO_DIR)/source.sha256: FORCE
	$(call content_stamp,$(ECO_INPUTS),eco source)

# The copies are made afresh each time, so that no patch meets its own output.
$(ECO_DESIGN): $(ECO_DIR)/source.sha256
	@rm -rf $(ECO_SOURCE) $@
	@mkdir -p $(ECO_SOURCE)
	@cp -r rtl model tb $(ECO_SOURCE)/
	$(call eco_patch,$(ECO_SOURCE),$(ECO_PATCHES))
	@$(PYTHON) eco/design.py design.json $(ECO_SOURCE) -o $@
	@echo "eco-source: patched copies in $(ECO_SOURCE), design in $@"

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# The project's own synthesis rule, on the patched RTL and into the ECO folder
eco-synth: $(ECO_DESIGN)
	@$(MAKE) --no-print-directory BUILD=$(ECO_DIR) ECO_DIR=$(ECO_DIR) \
	    RTL_FILES="$(ECO_RTL_FILES)" $(ECO_NETLIST)

# The netlist that the ECO's layout is proved against: release 1.2's
# synthesized netlist with the cones of the registers that the change gives
# copied in from the synthesis of the patched RTL. A fresh synthesis builds
# the lanes' products another way, which the equivalence check could not
# decide for 151 registers.
ECO_REGISTERS := u_axi_regs.w_data_reg[2] u_axi_regs.w_data_reg[3] u_axi_regs.cull_cw \
                 u_axi_regs.cull_ccw u_axi_regs.axi_rdata[2] u_axi_regs.axi_rdata[3] \
                 u_axi_regs.axi_rdata[8] u_axi_regs.axi_rdata[9] u_setup_front.cull
ECO_PATCHED   := $(ECO_DIR)/patched/$(TOP).v

eco-netlist: $(ECO_PATCHED)

$(ECO_DIR)/patched/inputs.sha256: $(SYNTH_NETLIST) FORCE
	@$(MAKE) --no-print-directory eco-synth
	$(call content_stamp,$(SYNTH_NETLIST) $(ECO_NETLIST) eco/patch_netlist.py,$(ECO_REGISTERS))

$(ECO_PATCHED): $(ECO_DIR)/patched/inputs.sha256
	$(PYTHON) eco/patch_netlist.py $(SYNTH_NETLIST) $(ECO_NETLIST) \
	  --registers $(foreach register,$(ECO_REGISTERS),'$(register)') -o $@

# ------------------------------------------------------------------------------
# Four-state reset
# ------------------------------------------------------------------------------

# The reset check of the simulator rules runs from the top of the copies,
# with their file list and a patched copy of the reset testbench, which reads
# CONTROL after each reset.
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

# The fault is the patched copy of axi_regs without the reset of CULL_CW,
# which must read unknown after power-up and 1 after the AXI reset.
ECO_RESET_FAULT := $(ECO_DIR)/reset-fault

eco-reset-check-fault: $(ECO_RESET_BENCH)
	@rm -rf $(ECO_RESET_FAULT)
	@cd $(ECO_SOURCE) && $(PYTHON) -B tests/reset/drop_reset.py --file-list tb/rtl.f \
	    --source rtl/axi_regs.sv --register cull_cw --out-dir $(abspath $(ECO_RESET_FAULT))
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
# Fault cases of the testbench
# ------------------------------------------------------------------------------

# The patched testbench must fail on a design without the change or with the
# fields sampled one cycle late. Each fault is a copy of the patched sources
# with its own design description, judged by the sign-off command's testbench
# check alone. A fault passes only if every run named for it fails.
ECO_FAULTS               := unpatched late
ECO_FAULT_RUNS_unpatched := test=registers,seed=7 test=axi_reset,seed=9 test=random,seed=3 \
                            test=random,seed=11
ECO_FAULT_RUNS_late      := test=registers,seed=7
ECO_FAULT_DIR            := $(ECO_DIR)/faults
ECO_MACROS               := fakeram_256x64 fakeram7_256x256

eco-bench-faults: $(ECO_DESIGN)
	@for fault in $(ECO_FAULTS); do \
	  $(MAKE) --no-print-directory $(ECO_FAULT_DIR)/$$fault/verdict.txt || exit 1; \
	done

$(ECO_FAULT_DIR)/%/inputs.sha256: $(ECO_DESIGN) FORCE
	$(call content_stamp,$(ECO_DIR)/source.sha256 eco/late_sampling.patch,fault=$* $(ECO_FAULT_RUNS_$*))

$(ECO_FAULT_DIR)/%/verdict.txt: $(ECO_FAULT_DIR)/%/inputs.sha256
	@rm -rf $(@D)/src $(@D)/signoff $@
	@cp -r $(ECO_SOURCE) $(@D)/src
	@if [ $* = unpatched ]; then rm -rf $(@D)/src/rtl && cp -r rtl $(@D)/src/; fi
	$(if $(filter late,$*),$(call eco_patch,$(@D)/src,eco/late_sampling.patch))
	@$(PYTHON) eco/design.py design.json $(@D)/src -o $(@D)/design.json
	@printf '%s\n' 'include = "signoff/$(TOP).limits.toml"' 'design  = "$(@D)/design.json"' \
	    $(foreach macro,$(ECO_MACROS),'[[macro]]' 'name = "$(macro)"') > $(@D)/fault.toml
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
