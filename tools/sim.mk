# ==============================================================================
# sim.mk : simulator commands of the project's checks
# ==============================================================================

SIM_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
SIM_MAKEFILE := $(abspath $(firstword $(MAKEFILE_LIST)))
SIM_WORK     ?= $(SIM_ROOT)/build/sims

.PHONY: scan-shift scan-shift-faults reset-check reset-check-fault position-check position-check-fault gate-check-mutant \
        reset-check-gate-fault gate-check gate-check-fault sims-clean

# ------------------------------------------------------------------------------
# Simulator
# ------------------------------------------------------------------------------

# Poppy simulates in four states. A run that passes the wall time counts as
# failed.
SIM_POPPY   ?= poppy
SIM_PYTHON  ?= python3 -B
SIM_THREADS ?= 4
SIM_WALL    ?= 600
SIM_LANES   ?= $(or $(LANES),4)
SIM_FLAGS   := --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --timescale 1ns/1ps

# $(call sim_verdict,CHECK,LOG) follows the simulator command on the same
# shell line. It shows the log's findings and ends with one PASS or FAIL line.
sim_verdict = status=$$?; \
  grep -E '^(ERROR|chain |cycle |macro |note: )' $(2) | head -n 60; \
  last=$$(grep -E '^(PASS|FAIL) $(1):' $(2) | tail -n 1); \
  if [ -z "$$last" ]; then \
    tail -n 20 $(2); \
    echo "FAIL $(1): 0 checks, no result, simulator exit $$status (124 is the time-out), log $(2)"; \
    exit 1; \
  fi; \
  if [ $$status -ne 0 ]; then echo "FAIL $(1): simulator exit $$status after '$$last'"; exit 1; fi; \
  echo "$$last"; \
  [ "$${last%% *}" = PASS ]

# ------------------------------------------------------------------------------
# Scan shift on the placed or routed netlist
# ------------------------------------------------------------------------------

# Cells come from the kit's Liberty functions, except those with a model of
# our own in tb/cells (clock gates and SRAM macros).
FLOW_HOME       ?= /opt/orfs/flow
SIM_LIB_DIR      = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SIM_LIBERTY      = $(foreach vt,LVT SLVT RVT,                                 \
                     $(SIM_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz     \
                     $(SIM_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                     $(SIM_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz     \
                     $(SIM_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib       \
                     $(SIM_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
SIM_CELL_MODELS := $(wildcard $(SIM_ROOT)/tb/cells/*.sv)

SCAN_NETLIST    ?= $(or $(PLACED_NETLIST),$(SIM_ROOT)/build/flow/results/asap7/attribute_setup/base/3_3_place_gp.v)
SCAN_CHAINS     ?= 16
SCAN_WORK       ?= $(SIM_WORK)/scan
SCAN_FAULTS     ?= swap tie-si tie-se
SCAN_SOURCE      = $(abspath $(SCAN_NETLIST))
SCAN_DIR         = $(abspath $(SCAN_WORK))

# Chain lengths and inversions are traced from the netlist itself, not taken
# from the layout flow's chain list.
scan-shift:
	@test -s "$(SCAN_SOURCE)" || { echo "FAIL scan-shift: 0 checks, no netlist at '$(SCAN_SOURCE)'"; exit 1; }
	@rm -rf $(SCAN_DIR)
	@mkdir -p $(SCAN_DIR)/include
	@echo "scan shift of $(SCAN_SOURCE)"
	@$(SIM_PYTHON) $(SIM_ROOT)/tests/scan/cell_models.py $(SCAN_SOURCE) --liberty $(SIM_LIBERTY) \
	    --own $(SIM_CELL_MODELS) -o $(SCAN_DIR)/cells.v \
	  || { echo "FAIL scan-shift: 0 checks, no cell models"; exit 1; }
	@$(SIM_PYTHON) $(SIM_ROOT)/tests/scan/trace_chains.py $(SCAN_SOURCE) --liberty $(SIM_LIBERTY) \
	    --chains $(SCAN_CHAINS) --header $(SCAN_DIR)/include/scan_chains.svh \
	    --report $(SCAN_DIR)/scan_chains.rpt \
	  || { echo "FAIL scan-shift: 0 checks, the chains do not trace"; exit 1; }
	@cd $(SCAN_DIR) && timeout $(SIM_WALL) $(SIM_POPPY) sim $(SIM_FLAGS) -nospecify -I include \
	    $(SIM_ROOT)/tests/scan/scan_shift_tb.sv cells.v $(SIM_CELL_MODELS) $(SCAN_SOURCE) \
	    --top scan_shift_tb > sim.log 2>&1; \
	  $(call sim_verdict,scan-shift,$(SCAN_DIR)/sim.log)

# Each fault is put into a copy of the netlist, and scan-shift must fail on
# every copy for a reason of its own, swap and tie-si in the trace and tie-se
# in the simulation. A run that fails without a finding does not count.
SCAN_FINDING := ^FAIL scan-shift: ([0-9]+ of [0-9]+ chains wrong|0 checks, the chains do not trace)

scan-shift-faults:
	@test -s "$(SCAN_SOURCE)" || { echo "FAIL scan-shift-faults: 0 faults, no netlist at '$(SCAN_SOURCE)'"; exit 1; }
	@detected=0; total=0; \
	for fault in $(SCAN_FAULTS); do \
	  work=$(abspath $(SIM_WORK))/scan-fault-$$fault; \
	  rm -rf $$work && mkdir -p $$work; \
	  $(SIM_PYTHON) $(SIM_ROOT)/tests/scan/fault_netlist.py $(SCAN_SOURCE) --liberty $(SIM_LIBERTY) \
	      --fault $$fault -o $$work/netlist.v || exit 1; \
	  total=$$((total + 1)); \
	  $(MAKE) --no-print-directory -f $(SIM_MAKEFILE) scan-shift \
	      SCAN_NETLIST=$$work/netlist.v SCAN_WORK=$$work/run > $$work/check.log 2>&1; \
	  grep -E '^(error|ERROR)' $$work/check.log | head -n 3; \
	  grep -E '^(FAIL|PASS) ' $$work/check.log | tail -n 1; \
	  if grep -qE '$(SCAN_FINDING)' $$work/check.log; then \
	    detected=$$((detected + 1)); echo "fault $$fault: detected"; \
	  else \
	    echo "fault $$fault: not detected, log $$work/check.log"; \
	  fi; \
	done; \
	if [ $$detected -eq $$total ]; then echo "PASS scan-shift-faults: $$detected of $$total faults detected"; \
	else echo "FAIL scan-shift-faults: $$detected of $$total faults detected"; exit 1; fi

# ------------------------------------------------------------------------------
# Four-state reset on the RTL
# ------------------------------------------------------------------------------

# The file list names its files from the top of the repository, so the
# simulator runs there.
RESET_FILE_LIST      ?= $(SIM_ROOT)/tb/rtl.f
RESET_WORK           ?= $(SIM_WORK)/reset
RESET_FAULT_SOURCE   ?= rtl/quad_fetch.sv
RESET_FAULT_REGISTER ?= skid_valid
RESET_LIST            = $(abspath $(RESET_FILE_LIST))
RESET_DIR             = $(abspath $(RESET_WORK))

reset-check:
	@test -s "$(RESET_LIST)" || { echo "FAIL reset-check: 0 checks, no file list '$(RESET_LIST)'"; exit 1; }
	@mkdir -p $(RESET_DIR)
	@rm -f $(RESET_DIR)/sim.log
	@cd $(SIM_ROOT) && timeout $(SIM_WALL) $(SIM_POPPY) sim $(SIM_FLAGS) -G LANES=$(SIM_LANES) \
	    -f $(RESET_LIST) tests/reset/reset_tb.sv --top reset_tb > $(RESET_DIR)/sim.log 2>&1; \
	  $(call sim_verdict,reset-check,$(RESET_DIR)/sim.log)

# The fault is a copy of one RTL file without the reset of one valid
# register. A valid whose next value does not depend on itself would not
# show, because in the first cycle the reset pipeline is unknown, an if on it
# takes the else branch and the register loads a known value.
reset-check-fault:
	@rm -rf $(abspath $(SIM_WORK))/reset-fault
	@cd $(SIM_ROOT) && $(SIM_PYTHON) tests/reset/drop_reset.py --file-list tb/rtl.f \
	    --source $(RESET_FAULT_SOURCE) --register $(RESET_FAULT_REGISTER) \
	    --out-dir $(abspath $(SIM_WORK))/reset-fault
	@work=$(abspath $(SIM_WORK))/reset-fault; \
	$(MAKE) --no-print-directory -f $(SIM_MAKEFILE) reset-check \
	    RESET_FILE_LIST=$$work/rtl.f RESET_WORK=$$work/run > $$work/check.log 2>&1; \
	grep -E '^ERROR' $$work/check.log | head -n 3; \
	grep -E '^(FAIL|PASS) ' $$work/check.log | tail -n 1; \
	if grep -qE '^FAIL reset-check: .*[1-9][0-9]* errors' $$work/check.log; then \
	  echo "PASS reset-check-fault: 1 of 1 faults detected"; \
	else \
	  echo "FAIL reset-check-fault: 0 of 1 faults detected, log $$work/check.log"; exit 1; \
	fi

# The gate fault is a copy of rtl/ in which the record_low gate stays open
# until the first access, on a register without reset. Its enable is unknown
# from the reset to that access, which only the gate enable rule can see.
RESET_GATE_PATCH ?= tests/reset/unknown_gate.patch

reset-check-gate-fault:
	@work=$(abspath $(SIM_WORK))/reset-gate-fault; rm -rf $$work; mkdir -p $$work; \
	cp -r $(SIM_ROOT)/rtl $$work/rtl; \
	patch -d $$work -p1 --forward --quiet --no-backup-if-mismatch < $(SIM_ROOT)/$(RESET_GATE_PATCH) \
	  || { echo "FAIL reset-check-gate-fault: $(RESET_GATE_PATCH) does not apply"; exit 1; }; \
	sed -e "s|^rtl/|$$work/rtl/|" $(RESET_LIST) > $$work/rtl.f; \
	$(MAKE) --no-print-directory -f $(SIM_MAKEFILE) reset-check \
	    RESET_FILE_LIST=$$work/rtl.f RESET_WORK=$$work/run > $$work/check.log 2>&1; \
	grep -E '^ERROR' $$work/check.log | head -n 3; \
	grep -E '^(FAIL|PASS) ' $$work/check.log | tail -n 1; \
	if grep -qE '^FAIL reset-check: [1-9][0-9]* errors' $$work/check.log \
	    && grep -q 'clock gate enable of macro record_low unknown' $$work/check.log; then \
	  echo "PASS reset-check-gate-fault: 1 of 1 faults detected"; \
	else \
	  echo "FAIL reset-check-gate-fault: 0 of 1 faults detected, log $$work/check.log"; exit 1; \
	fi

# ------------------------------------------------------------------------------
# Position writes of back-to-back vertices on the RTL
# ------------------------------------------------------------------------------

POSITION_FILE_LIST    ?= $(SIM_ROOT)/tb/rtl.f
POSITION_WORK         ?= $(SIM_WORK)/position
POSITION_SEED         ?= 1
POSITION_FAULT_SOURCE ?= position_table.sv
POSITION_FAULT_EDIT   ?= s/assign write_addr = held_valid ? held_addr : wr_addr;/assign write_addr = wr_addr;/; s/assign write_data = held_valid ? held_data : wr_data;/assign write_data = held_valid ? {wr_data[79:32], held_data[31:0]} : wr_data;/
POSITION_LIST          = $(abspath $(POSITION_FILE_LIST))
POSITION_DIR           = $(abspath $(POSITION_WORK))

position-check:
	@test -s "$(POSITION_LIST)" || { echo "FAIL position-check: 0 checks, no file list '$(POSITION_LIST)'"; exit 1; }
	@mkdir -p $(POSITION_DIR)
	@rm -f $(POSITION_DIR)/sim.log
	@cd $(SIM_ROOT) && timeout $(SIM_WALL) $(SIM_POPPY) sim $(SIM_FLAGS) -G LANES=$(SIM_LANES) -G SEED=$(POSITION_SEED) \
	    -f $(POSITION_LIST) model/attribute_setup_arith.sv tests/position/position_tb.sv \
	    --top position_tb > $(POSITION_DIR)/sim.log 2>&1; \
	  $(call sim_verdict,position-check,$(POSITION_DIR)/sim.log)

# The fault is a copy of rtl/ in which the sed edit changes one file. The
# check must fail on it with record errors. The default edit keeps only rw
# in the held write and takes the slot, x and y from the head registers,
# which only a beat 0 five cycles after the last one can show.
position-check-fault:
	@work=$(abspath $(SIM_WORK))/position-fault; rm -rf $$work; mkdir -p $$work; \
	cp -r $(SIM_ROOT)/rtl $$work/rtl; \
	sed -e '$(POSITION_FAULT_EDIT)' $(SIM_ROOT)/rtl/$(POSITION_FAULT_SOURCE) > $$work/rtl/$(POSITION_FAULT_SOURCE); \
	changed=$$(diff $(SIM_ROOT)/rtl/$(POSITION_FAULT_SOURCE) $$work/rtl/$(POSITION_FAULT_SOURCE) | grep -c '^>'); \
	if [ "$$changed" -lt 1 ]; then \
	  echo "FAIL position-check-fault: the edit changed no line of rtl/$(POSITION_FAULT_SOURCE)"; exit 1; \
	fi; \
	diff $(SIM_ROOT)/rtl/$(POSITION_FAULT_SOURCE) $$work/rtl/$(POSITION_FAULT_SOURCE) | grep '^[<>]'; \
	sed -e "s|^rtl/|$$work/rtl/|" $(POSITION_LIST) > $$work/rtl.f; \
	$(MAKE) --no-print-directory -f $(SIM_MAKEFILE) position-check \
	    POSITION_FILE_LIST=$$work/rtl.f POSITION_WORK=$$work/run > $$work/check.log 2>&1; \
	grep -E '^ERROR' $$work/check.log | head -n 3; \
	grep -E '^(FAIL|PASS) ' $$work/check.log | tail -n 1; \
	if grep -qE 'FAIL position-check: [1-9][0-9]* errors in' $$work/check.log; then \
	  echo "PASS position-check-fault: 1 of 1 faults detected"; \
	else \
	  echo "FAIL position-check-fault: 0 of 1 faults detected, log $$work/check.log"; exit 1; \
	fi

# ------------------------------------------------------------------------------
# Macro clock gates on the sign-off workload
# ------------------------------------------------------------------------------

# gate_check.sv is a second top beside the testbench. The testbench reads its
# vectors from tests/cases, so the simulator runs at the top of the
# repository.
GATE_FILE_LIST    ?= $(SIM_ROOT)/tb/rtl.f
GATE_WORK         ?= $(SIM_WORK)/gates
GATE_RUN          ?= +test=workload +seed=1
GATE_FAULT_SOURCE ?= sram_256x256.sv
GATE_FAULT_EDIT   ?= s/\.enable    (ce),/.enable    (1),/
GATE_LIST          = $(abspath $(GATE_FILE_LIST))
GATE_DIR           = $(abspath $(GATE_WORK))

gate-check:
	@test -s "$(GATE_LIST)" || { echo "FAIL gate-check: 0 checks, no file list '$(GATE_LIST)'"; exit 1; }
	@mkdir -p $(GATE_DIR)
	@rm -f $(GATE_DIR)/sim.log
	@cd $(SIM_ROOT) && timeout $(SIM_WALL) $(SIM_POPPY) sim $(SIM_FLAGS) -f $(GATE_LIST) \
	    model/attribute_setup_arith.sv model/attribute_setup_model.sv tb/attribute_setup_tb.sv \
	    tests/gates/gate_check.sv --top attribute_setup_tb --top gate_check $(GATE_RUN) \
	    > $(GATE_DIR)/sim.log 2>&1; \
	  status=$$?; \
	  if grep -qE '^(PASS|FAIL) gate-check:' $(GATE_DIR)/sim.log && ! grep -q '^BENCH PASS' $(GATE_DIR)/sim.log; then \
	    echo "FAIL gate-check: the testbench did not pass" >> $(GATE_DIR)/sim.log; \
	  fi; \
	  (exit $$status); $(call sim_verdict,gate-check,$(GATE_DIR)/sim.log)

# The fault is a copy of rtl/ with one gate held open. The macro still reads
# and writes correctly, so only the edge count can show it.
gate-check-fault:
	@work=$(abspath $(SIM_WORK))/gate-fault; rm -rf $$work; mkdir -p $$work; \
	cp -r $(SIM_ROOT)/rtl $$work/rtl; \
	sed -e '$(GATE_FAULT_EDIT)' $(SIM_ROOT)/rtl/$(GATE_FAULT_SOURCE) > $$work/rtl/$(GATE_FAULT_SOURCE); \
	changed=$$(diff $(SIM_ROOT)/rtl/$(GATE_FAULT_SOURCE) $$work/rtl/$(GATE_FAULT_SOURCE) | grep -c '^>'); \
	if [ "$$changed" -lt 1 ]; then \
	  echo "FAIL gate-check-fault: the edit changed no line of rtl/$(GATE_FAULT_SOURCE)"; exit 1; \
	fi; \
	diff $(SIM_ROOT)/rtl/$(GATE_FAULT_SOURCE) $$work/rtl/$(GATE_FAULT_SOURCE) | grep '^[<>]'; \
	sed -e "s|^rtl/|$$work/rtl/|" $(GATE_LIST) > $$work/rtl.f; \
	$(MAKE) --no-print-directory -f $(SIM_MAKEFILE) gate-check \
	    GATE_FILE_LIST=$$work/rtl.f GATE_WORK=$$work/run > $$work/check.log 2>&1; \
	grep -E '^ERROR' $$work/check.log | head -n 3; \
	grep -E '^(FAIL|PASS) ' $$work/check.log | tail -n 1; \
	if grep -qE '^FAIL gate-check: [1-9][0-9]* of [0-9]+ macros' $$work/check.log; then \
	  echo "PASS gate-check-fault: 1 of 1 faults detected"; \
	else \
	  echo "FAIL gate-check-fault: 0 of 1 faults detected, log $$work/check.log"; exit 1; \
	fi

# The sign-off mutant check left survivor 110, which widens bank 0's grant
# into idle cycles: no access changes, so only the bank enable rule of the
# gate check can show it. The patch is the mutant as an RTL edit.
GATE_MUTANT_PATCH ?= $(SIM_ROOT)/tests/gates/mutant_110.patch

gate-check-mutant:
	@work=$(abspath $(SIM_WORK))/gate-mutant; rm -rf $$work; mkdir -p $$work; \
	cp -r $(SIM_ROOT)/rtl $$work/rtl; \
	patch -d $$work -p1 --forward --quiet --no-backup-if-mismatch < $(GATE_MUTANT_PATCH) \
	  || { echo "FAIL gate-check-mutant: $(GATE_MUTANT_PATCH) does not apply"; exit 1; }; \
	sed -e "s|^rtl/|$$work/rtl/|" $(GATE_LIST) > $$work/rtl.f; \
	$(MAKE) --no-print-directory -f $(SIM_MAKEFILE) gate-check \
	    GATE_FILE_LIST=$$work/rtl.f GATE_WORK=$$work/run > $$work/check.log 2>&1; \
	grep -E '^ERROR' $$work/check.log | head -n 3; \
	grep -E '^(FAIL|PASS) ' $$work/check.log | tail -n 1; \
	if grep -qE '^FAIL gate-check: [1-9][0-9]* of [0-9]+ macros' $$work/check.log \
	   && grep -q '^BENCH PASS' $$work/run/sim.log; then \
	  echo "PASS gate-check-mutant: the testbench passes the mutant and the gate check fails it"; \
	else \
	  echo "FAIL gate-check-mutant: the mutant was not caught by the gate check alone, log $$work/check.log"; exit 1; \
	fi

sims-clean:
	rm -rf $(SIM_WORK)
