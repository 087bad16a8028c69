# ==============================================================================
# flow.mk
# Layout stages from the synthesized netlist to placement
# ==============================================================================

FLOW_ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_DIR       := $(FLOW_ROOT)/flow
FLOW_WORK      ?= $(FLOW_ROOT)/build/flow

# The outline of the block: tall (2:1, the default) or square. Each has its
# settings file and its own results folder.
OUTLINE        ?= tall
$(if $(filter tall square,$(OUTLINE)),,$(error OUTLINE is $(OUTLINE), not tall or square))
OUTLINE_CONFIG := $(FLOW_DIR)/outline/$(OUTLINE).mk

# Folder and file names of the square block's own results: views-square,
# attribute_setup_square.toml and so on. The tall block keeps the plain ones.
OUTLINE_NAME   := $(if $(filter tall,$(OUTLINE)),,-$(OUTLINE))
FLOW_VARIANT   ?= $(if $(filter tall,$(OUTLINE)),base,$(OUTLINE))
FLOW_STAMPS    := $(FLOW_WORK)/stamps/$(FLOW_VARIANT)

include $(FLOW_ROOT)/tools/layout.mk

LANES          ?= 4
LAYOUT_NETLIST ?= $(FLOW_ROOT)/build/synth/lanes$(LANES)/attribute_setup.v
LAYOUT_SDC     ?= $(FLOW_ROOT)/constraints/func.sdc
LAYOUT_SHIFT_SDC ?= $(FLOW_ROOT)/constraints/shift.sdc

# The functional SDC takes the period of clk_core from the first clock of
# the design file, wherever a tool reads the SDC or a copy of it.
export DESIGN_JSON ?= $(FLOW_ROOT)/design.json

FLOW_RESULTS   := $(FLOW_WORK)/results/asap7/attribute_setup/$(FLOW_VARIANT)
FLOW_REPORTS   := $(FLOW_WORK)/reports/asap7/attribute_setup/$(FLOW_VARIANT)
FLOW_CONFIG    := $(FLOW_DIR)/config.mk

# Steps are stamped with the settings of both files
STAGE_CONFIG   := $(FLOW_CONFIG):$(OUTLINE_CONFIG)

# Netlist of the last step that continuous integration runs, for the
# equivalence proof
PLACED_NETLIST ?= $(FLOW_RESULTS)/3_3_place_gp.v

# Each step of the stock flow is called by its do- target, which never looks
# at dependencies, so a stage's targets run one after the other even under
# make -j. stage.sh runs a stage only when the content of its inputs, its
# settings or its command changed.
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) FLOW_DIR=$(FLOW_DIR) \
         OUTLINE=$(OUTLINE) FLOW_VARIANT=$(FLOW_VARIANT) \
         $(if $(SQUARE_ARRANGEMENT),SQUARE_ARRANGEMENT=$(SQUARE_ARRANGEMENT)) \
         LAYOUT_NETLIST=$(LAYOUT_NETLIST) LAYOUT_SDC=$(LAYOUT_SDC) \
         LAYOUT_SHIFT_SDC=$(LAYOUT_SHIFT_SDC) FLOW_ROOT=$(FLOW_ROOT) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=4

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
STAGE      = $(FLOW_DIR)/stage.sh $(FLOW_STAMPS)

# Own scripts run in the same tool and with the stock flow's settings, on
# the design that a step saved: $(call run_script,STEP,SCRIPT,LOG)
run_script = env STAGE_DB=$(1) FLOW_ROOT=$(FLOW_ROOT) $(ORFS) run RUN_SCRIPT=$(2) RUN_LOG_NAME_STEM=$(3)

# The same with one corner alone in the session: $(call run_corner,STEP,SCRIPT,LOG,CORNER)
run_corner = env STAGE_DB=$(1) $(ORFS) CORNERS=$(4) run RUN_SCRIPT=$(2) RUN_LOG_NAME_STEM=$(3)

# Files that every step from the clock tree on reads
TIMING_INPUTS = $(LAYOUT_SDC) $(DESIGN_JSON) $(LAYOUT_SHIFT_SDC) $(FLOW_DIR)/timing_modes.tcl

# Files of the SRAM clock report
SRAM_CLOCK_INPUTS = $(TIMING_INPUTS) $(FLOW_DIR)/clock_nets.tcl $(FLOW_DIR)/sram_clock_timing.tcl \
                    $(FLOW_ROOT)/scripts/sram_clock_report.tcl

# Files of the lead check after routing, with the tree step's needs and rows
SRAM_LEAD_INPUTS = $(FLOW_RESULTS)/sram_taps.txt $(FLOW_DIR)/sram_leads.tcl $(FLOW_DIR)/sram_tap_rows.tcl \
                   $(FLOW_DIR)/clock_nets.tcl

# The picture comes from the open viewer, which draws offscreen
IMAGE_EXE ?= openroad

.PHONY: layout-classes layout-hold-pairs layout-hold-causes layout-slvt layout-synth layout-floorplan layout-global-place layout-place \
        layout-cts layout-grt layout-route layout-clock layout-sram-leads layout-sram-clock layout-clock-power \
        layout-check layout-check-fault layout-image \
        layout-route-image layout-clean

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

layout-synth:
	@$(STAGE) 1_synth $(FLOW_RESULTS)/1_synth.odb $(STAGE_CONFIG) Design \
	  -- $(LAYOUT_NETLIST) $(LAYOUT_SDC) $(DESIGN_JSON) \
	  -- bash -c 'mkdir -p $(FLOW_RESULTS) && \
	       cp $(LAYOUT_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v && \
	       cp $(LAYOUT_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc && \
	       $(ORFS) do-1_synth'

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

layout-floorplan: layout-synth
	@$(STAGE) 2_1_floorplan $(FLOW_RESULTS)/2_1_floorplan.odb $(STAGE_CONFIG) Design,Floorplan \
	  -- $(FLOW_RESULTS)/1_synth.odb $(FLOW_RESULTS)/1_synth.sdc $(FLOW_DIR)/layer_rc.tcl \
	     $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/scan_cells.tcl $(FLOW_DIR)/scan_swap.tcl \
	  -- $(ORFS) do-2_1_floorplan
	@$(STAGE) 2_2_floorplan_macro $(FLOW_RESULTS)/2_2_floorplan_macro.odb $(STAGE_CONFIG) Design,Floorplan \
	  -- $(FLOW_RESULTS)/2_1_floorplan.odb $(FLOW_RESULTS)/2_1_floorplan.sdc $(FLOW_DIR)/macro_place.tcl \
	  -- $(ORFS) do-2_2_floorplan_macro
	@$(STAGE) 2_3_floorplan_tapcell $(FLOW_RESULTS)/2_3_floorplan_tapcell.odb $(STAGE_CONFIG) Design,Floorplan \
	  -- $(FLOW_RESULTS)/2_2_floorplan_macro.odb \
	  -- $(ORFS) do-2_3_floorplan_tapcell
	@$(STAGE) 2_4_floorplan_pdn $(FLOW_RESULTS)/2_floorplan.odb $(STAGE_CONFIG) Design,Floorplan \
	  -- $(FLOW_RESULTS)/2_3_floorplan_tapcell.odb $(FLOW_DIR)/pdn.tcl \
	  -- $(ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	@$(STAGE) 2_floorplan_export $(FLOW_RESULTS)/2_floorplan.v $(STAGE_CONFIG) Design \
	  -- $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_DIR)/write_def.tcl \
	  -- $(call run_script,2_floorplan,$(FLOW_DIR)/write_def.tcl,2_floorplan_export)

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# Continuous integration stops here, after the checks of the constraints,
# the macros and the supply nets.
layout-global-place: layout-floorplan
	@$(STAGE) 3_1_place_gp_skip_io $(FLOW_RESULTS)/3_1_place_gp_skip_io.odb $(STAGE_CONFIG) \
	  "Design,Global placement" \
	  -- $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/2_floorplan.sdc \
	  -- $(ORFS) do-3_1_place_gp_skip_io
	@$(STAGE) 3_2_place_iop $(FLOW_RESULTS)/3_2_place_iop.odb $(STAGE_CONFIG) \
	  "Design,Global placement" \
	  -- $(FLOW_RESULTS)/3_1_place_gp_skip_io.odb $(FLOW_DIR)/pins.tcl $(FLOW_DIR)/pin_order.txt \
	  -- $(ORFS) do-3_2_place_iop
	@$(STAGE) 3_3_place_gp $(FLOW_RESULTS)/3_3_place_gp.odb $(STAGE_CONFIG) \
	  "Design,Global placement" \
	  -- $(FLOW_RESULTS)/3_2_place_iop.odb $(FLOW_RESULTS)/2_floorplan.sdc $(FLOW_DIR)/scan_stitch.tcl \
	     $(FLOW_DIR)/pins.tcl $(FLOW_DIR)/global_place_post.tcl $(FLOW_DIR)/gate_split.tcl \
	     $(FLOW_DIR)/spare_cells.tcl $(FLOW_DIR)/pin_order.txt \
	  -- $(ORFS) do-3_3_place_gp
	@$(STAGE) 3_3_place_gp_export $(FLOW_RESULTS)/3_3_place_gp.v $(STAGE_CONFIG) Design \
	  -- $(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_DIR)/write_def.tcl \
	  -- $(call run_script,3_3_place_gp,$(FLOW_DIR)/write_def.tcl,3_3_place_gp_export)
	@$(STAGE) 3_3_place_gp_check $(FLOW_REPORTS)/3_3_place_gp_check.rpt $(STAGE_CONFIG) Design \
	  -- $(FLOW_RESULTS)/3_3_place_gp.odb $(LAYOUT_SDC) $(DESIGN_JSON) $(FLOW_DIR)/load_stage.tcl \
	     $(FLOW_DIR)/place_check.tcl \
	  -- $(call run_script,3_3_place_gp,$(FLOW_DIR)/place_check.tcl,3_3_place_gp_check)

# ------------------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------------------

layout-place: layout-global-place
	@$(STAGE) 3_4_place_resized $(FLOW_RESULTS)/3_4_place_resized.odb $(STAGE_CONFIG) \
	  "Design,Detailed placement" \
	  -- $(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_RESULTS)/2_floorplan.sdc \
	  -- $(ORFS) do-3_4_place_resized
	@$(STAGE) 3_5_place_dp $(FLOW_RESULTS)/3_place.odb $(STAGE_CONFIG) \
	  "Design,Detailed placement" \
	  -- $(FLOW_RESULTS)/3_4_place_resized.odb $(FLOW_DIR)/place_repair.tcl \
	  -- $(ORFS) do-3_5_place_dp do-3_place do-3_place.sdc
	@$(STAGE) 3_place_export $(FLOW_RESULTS)/3_place.v $(STAGE_CONFIG) Design \
	  -- $(FLOW_RESULTS)/3_place.odb $(FLOW_DIR)/write_def.tcl \
	  -- $(call run_script,3_place,$(FLOW_DIR)/write_def.tcl,3_place_export)
	@$(STAGE) 3_place_check $(FLOW_REPORTS)/3_place_check.rpt $(STAGE_CONFIG) Design \
	  -- $(FLOW_RESULTS)/3_place.odb $(LAYOUT_SDC) $(DESIGN_JSON) $(FLOW_DIR)/load_stage.tcl \
	     $(FLOW_DIR)/place_check.tcl \
	  -- env CHECK_LEGAL=1 $(call run_script,3_place,$(FLOW_DIR)/place_check.tcl,3_place_check)
	@$(STAGE) 3_place_timing $(FLOW_REPORTS)/3_place_timing.rpt $(STAGE_CONFIG) \
	  "Design,Detailed placement" \
	  -- $(FLOW_RESULTS)/3_place.odb $(LAYOUT_SDC) $(DESIGN_JSON) $(FLOW_DIR)/load_stage.tcl \
	     $(FLOW_DIR)/place_timing.tcl $(FLOW_ROOT)/scripts/stage_report.tcl \
	  -- $(call run_script,3_place,$(FLOW_DIR)/place_timing.tcl,3_place_timing)

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

layout-cts: layout-place
	@$(STAGE) 4_1_cts $(FLOW_RESULTS)/4_cts.odb $(STAGE_CONFIG) "Design,Clock tree" \
	  -- $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.sdc $(TIMING_INPUTS) \
	     $(FLOW_DIR)/clock_nets.tcl $(FLOW_DIR)/clock_trunk.tcl $(FLOW_DIR)/cts_repair.tcl \
	     $(FLOW_DIR)/sram_taps.tcl $(FLOW_DIR)/sram_tap_rows.tcl $(FLOW_DIR)/hold_links.tcl \
	     $(FLOW_DIR)/scan_order.tcl \
	  -- $(ORFS) do-4_1_cts do-4_cts
	@$(STAGE) 4_cts_sram_clock_slow $(FLOW_REPORTS)/4_cts_sram_clock_slow.rpt $(STAGE_CONFIG) Design \
	  -- $(FLOW_RESULTS)/4_cts.odb $(SRAM_CLOCK_INPUTS) \
	  -- $(call run_corner,4_cts,$(FLOW_DIR)/sram_clock_timing.tcl,4_cts_sram_clock_slow,slow)
	@$(STAGE) 4_cts_sram_clock_fast $(FLOW_REPORTS)/4_cts_sram_clock_fast.rpt $(STAGE_CONFIG) Design \
	  -- $(FLOW_RESULTS)/4_cts.odb $(SRAM_CLOCK_INPUTS) \
	  -- $(call run_corner,4_cts,$(FLOW_DIR)/sram_clock_timing.tcl,4_cts_sram_clock_fast,fast)

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Candidates are judged here, before detailed routing
layout-grt: layout-cts
	@$(STAGE) 5_1_grt $(FLOW_RESULTS)/5_1_grt.odb $(STAGE_CONFIG) "Design,Clock tree,Global route" \
	  -- $(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/4_cts.sdc $(TIMING_INPUTS) $(FLOW_DIR)/route_modes.tcl \
	     $(FLOW_DIR)/hold_repair.tcl $(FLOW_ROOT)/tools/layout.mk \
	  -- $(ORFS) do-5_1_grt

layout-route: layout-grt
	@$(STAGE) 5_2_route $(FLOW_RESULTS)/5_2_route.odb $(STAGE_CONFIG) "Design,Clock tree,Global route,Detailed route" \
	  -- $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_1_grt.sdc $(TIMING_INPUTS) $(FLOW_DIR)/route_repair.tcl \
	     $(FLOW_DIR)/hold_repair.tcl $(FLOW_DIR)/route_eco.tcl $(FLOW_DIR)/vt_recover.tcl \
	     $(FLOW_ROOT)/tools/layout.mk $(SRAM_LEAD_INPUTS) \
	  -- bash -c '$(ORFS) do-5_2_route && \
	       $(call run_corner,5_2_route,$(FLOW_DIR)/route_eco.tcl,5_2_route_eco,fast) && \
	       $(call run_corner,5_2_route,$(FLOW_DIR)/vt_recover.tcl,5_2_route_vt,slow) && \
	       $(call run_corner,5_2_route,$(FLOW_DIR)/sram_leads.tcl,5_2_route_leads,fast)'
	@$(STAGE) 5_3_fillcell $(FLOW_RESULTS)/5_route.odb $(STAGE_CONFIG) Design \
	  -- $(FLOW_RESULTS)/5_2_route.odb \
	  -- $(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	@$(STAGE) 6_report $(FLOW_RESULTS)/6_final.def $(STAGE_CONFIG) Design \
	  -- $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc \
	  -- $(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	@$(STAGE) 6_gds $(FLOW_RESULTS)/6_final.gds $(STAGE_CONFIG) Design \
	  -- $(FLOW_RESULTS)/6_final.def \
	  -- $(ORFS) do-gds
	@$(STAGE) 6_final_scan $(FLOW_REPORTS)/6_final_scan.rpt $(STAGE_CONFIG) Design,Checks \
	  -- $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/scan_chains.txt $(FLOW_DIR)/scan_check.tcl \
	  -- $(call run_script,6_final,$(FLOW_DIR)/scan_check.tcl,6_final_scan)
	@$(STAGE) 6_final_hold_cells $(FLOW_REPORTS)/6_final_hold_cells.rpt $(STAGE_CONFIG) Design \
	  -- $(FLOW_RESULTS)/6_final.odb $(FLOW_DIR)/clock_nets.tcl $(FLOW_DIR)/hold_links.tcl \
	     $(FLOW_DIR)/hold_cells.tcl \
	  -- $(call run_script,6_final,$(FLOW_DIR)/hold_cells.tcl,6_final_hold_cells)
	@$(STAGE) 6_final_parts $(FLOW_REPORTS)/6_final_parts.rpt $(STAGE_CONFIG) Design \
	  -- $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_DIR)/cell_parts.tcl \
	  -- $(call run_script,6_final,$(FLOW_DIR)/cell_parts.tcl,6_final_parts)
	@$(STAGE) 6_final_timing_slow $(FLOW_REPORTS)/6_final_timing_slow.rpt $(STAGE_CONFIG) Design \
	  -- $(FLOW_RESULTS)/6_final.odb $(TIMING_INPUTS) $(FLOW_DIR)/route_timing.tcl \
	     $(FLOW_ROOT)/scripts/stage_report.tcl \
	  -- $(call run_corner,6_final,$(FLOW_DIR)/route_timing.tcl,6_final_timing_slow,slow)
	@$(STAGE) 6_final_timing_fast $(FLOW_REPORTS)/6_final_timing_fast.rpt $(STAGE_CONFIG) Design \
	  -- $(FLOW_RESULTS)/6_final.odb $(TIMING_INPUTS) $(FLOW_DIR)/route_timing.tcl \
	  -- $(call run_corner,6_final,$(FLOW_DIR)/route_timing.tcl,6_final_timing_fast,fast)
	@$(STAGE) 6_final_sram_clock_slow $(FLOW_REPORTS)/6_final_sram_clock_slow.rpt $(STAGE_CONFIG) Design \
	  -- $(FLOW_RESULTS)/6_final.odb $(SRAM_CLOCK_INPUTS) \
	  -- $(call run_corner,6_final,$(FLOW_DIR)/sram_clock_timing.tcl,6_final_sram_clock_slow,slow)
	@$(STAGE) 6_final_sram_clock_fast $(FLOW_REPORTS)/6_final_sram_clock_fast.rpt $(STAGE_CONFIG) Design \
	  -- $(FLOW_RESULTS)/6_final.odb $(SRAM_CLOCK_INPUTS) \
	  -- $(call run_corner,6_final,$(FLOW_DIR)/sram_clock_timing.tcl,6_final_sram_clock_fast,fast)

# ------------------------------------------------------------------------------
# Clock report
# ------------------------------------------------------------------------------

# Insertion delay and skew of the last step with a tree, one corner a
# session. A missed limit stops the target, not the flow.
CLOCK_STAGE ?= $(if $(wildcard $(FLOW_RESULTS)/6_final.odb),6_final,4_cts)

layout-clock:
	$(call run_corner,$(CLOCK_STAGE),$(FLOW_DIR)/clock_timing.tcl,$(CLOCK_STAGE)_clock_slow,slow)
	$(call run_corner,$(CLOCK_STAGE),$(FLOW_DIR)/clock_timing.tcl,$(CLOCK_STAGE)_clock_fast,fast)

# Path classes and stage parts at SS, and the port registers' clock
# arrivals at SS and FF, of the last step with a tree, or of the step named
# by CLASS_STAGE in this outline's results folder: a placement step with an
# ideal clock (no arrivals), the tree or global route step on estimated
# wires.
CLASS_STAGE ?= $(CLOCK_STAGE)

layout-classes:
	@test -s $(FLOW_RESULTS)/$(CLASS_STAGE).odb || { echo "layout-classes: no $(CLASS_STAGE).odb in $(FLOW_RESULTS)"; exit 1; }
	$(call run_corner,$(CLASS_STAGE),$(FLOW_DIR)/class_timing.tcl,$(CLASS_STAGE)_classes_slow,slow)
	$(if $(filter 2_% 3_%,$(CLASS_STAGE)),,$(call run_corner,$(CLASS_STAGE),$(FLOW_DIR)/class_timing.tcl,$(CLASS_STAGE)_classes_fast,fast))

# Data-input hold cells of the routed block by register pair at FF, against
# the pin file of another layout's run when HOLD_PAIRS_BASE names one
HOLD_PAIRS_BASE ?=

layout-hold-pairs:
	env HOLD_PAIRS_BASE=$(HOLD_PAIRS_BASE) \
	  $(call run_corner,6_final,$(FLOW_DIR)/hold_pairs.tcl,6_final_hold_pairs,fast)

# Every hold cell of the routed block with the worst FF hold path through it
# and the cause of its cell, by the classes of the class report, whose
# figures it must find again
layout-hold-causes:
	$(call run_corner,6_final,$(FLOW_DIR)/hold_causes.tcl,6_final_hold_causes,fast)

# SLVT share after each step that resizes cells. The route step's share
# before and after its swap to LVT is in 5_route_vt.rpt.
SLVT_STEPS = 3_place 4_cts 5_1_grt 6_final

layout-slvt:
	@$(foreach step,$(SLVT_STEPS),$(call run_script,$(step),$(FLOW_DIR)/slvt_count.tcl,$(step)_slvt) > /dev/null &&) true
	@grep slvt_share $(dir $(LAYOUT_NETLIST))slvt.txt
	@cat $(foreach step,$(SLVT_STEPS),$(FLOW_REPORTS)/$(step)_slvt.rpt)
	@grep -E 'SLVT (before|after)' $(FLOW_REPORTS)/5_route_vt.rpt

# Lead check and tap moves of the routed step alone, as the route step runs
# them (SRAM_LEAD_TEST_RAISE in the environment raises needs for a test)
layout-sram-leads:
	$(call run_corner,5_2_route,$(FLOW_DIR)/sram_leads.tcl,5_2_route_leads,fast)

# Arrival and lead of every SRAM macro, and the enable checks of its gate
layout-sram-clock:
	$(call run_corner,$(CLOCK_STAGE),$(FLOW_DIR)/sram_clock_timing.tcl,$(CLOCK_STAGE)_sram_clock_slow,slow)
	$(call run_corner,$(CLOCK_STAGE),$(FLOW_DIR)/sram_clock_timing.tcl,$(CLOCK_STAGE)_sram_clock_fast,fast)

# Clock power of the workload by net class, at the typical corner
layout-clock-power:
	$(call run_corner,$(CLOCK_STAGE),$(FLOW_DIR)/clock_power.tcl,$(CLOCK_STAGE)_clock_power,typical)

# ------------------------------------------------------------------------------
# Floorplan check and picture
# ------------------------------------------------------------------------------

# The last placed DEF is held to the floorplan and scan targets: that of
# detailed placement when it was run, else that of global placement, whose
# cells are not on legal sites yet.
CHECK_DEF    ?= $(firstword $(wildcard $(FLOW_RESULTS)/3_place.def) $(FLOW_RESULTS)/3_3_place_gp.def)
CHECK_LEGAL  ?= $(if $(filter %/3_place.def,$(CHECK_DEF)),1,0)
CHECK_CONFIG ?= $(STAGE_CONFIG)
CHECK_PIN_ORDER ?= $(FLOW_DIR)/pin_order.txt
CHECK_OUTLINE_REPORT ?= $(FLOW_REPORTS)/outline.rpt

layout-check:
	env CHECK_DEF=$(CHECK_DEF) CHECK_LEGAL=$(CHECK_LEGAL) CHECK_CONFIG=$(CHECK_CONFIG) \
	  CHECK_PIN_ORDER=$(CHECK_PIN_ORDER) CHECK_OUTLINE_REPORT=$(CHECK_OUTLINE_REPORT) \
	  $(PNR_EXE) -no_init -exit $(FLOW_ROOT)/scripts/check_floorplan.tcl

# The check must fail on copies of the square block's inputs, each with one
# damage, and on each for the fault of its damage (mode:text, + for a
# space). The undamaged copies are checked first, so that a fault they
# already show counts for none of the damages.
CHECK_FAULT_VARIANT ?= square
CHECK_FAULT_RESULTS  = $(FLOW_WORK)/results/asap7/attribute_setup/$(CHECK_FAULT_VARIANT)
CHECK_FAULT_REPORTS  = $(FLOW_WORK)/reports/asap7/attribute_setup/$(CHECK_FAULT_VARIANT)
CHECK_FAULT_DIR      = $(FLOW_WORK)/check-fault
CHECK_FAULTS        := aspect:not+OUTLINE_ASPECT+2+times \
                       bank:not+at+its+place \
                       pins:stands+before \
                       reach:chain+4+ends \
                       utilization:56.00%+at+the+outline+is+off

check_copies = $(or $(PYTHON),python3) $(FLOW_ROOT)/tests/floorplan/damage.py $(1) \
  --def $(CHECK_FAULT_RESULTS)/3_3_place_gp.def --settings $(FLOW_DIR)/outline/square.mk \
  --pins $(FLOW_DIR)/pin_order.txt --report $(CHECK_FAULT_REPORTS)/outline.rpt \
  --chains $(CHECK_FAULT_RESULTS)/scan_chains_placed.txt --out $(CHECK_FAULT_DIR)/$(1)
check_copy = env CHECK_DEF=$(CHECK_FAULT_DIR)/$(1)/layout.def CHECK_LEGAL=0 \
  CHECK_CONFIG=$(FLOW_CONFIG):$(CHECK_FAULT_DIR)/$(1)/outline.mk CHECK_PIN_ORDER=$(CHECK_FAULT_DIR)/$(1)/pin_order.txt \
  CHECK_OUTLINE_REPORT=$(CHECK_FAULT_DIR)/$(1)/outline.rpt \
  $(PNR_EXE) -no_init -exit $(FLOW_ROOT)/scripts/check_floorplan.tcl > $(CHECK_FAULT_DIR)/$(1).log 2>&1

layout-check-fault:
	@rm -rf $(CHECK_FAULT_DIR) && mkdir -p $(CHECK_FAULT_DIR)
	@$(call check_copies,none)
	@$(call check_copy,none) || true
	@grep '^FAULT' $(CHECK_FAULT_DIR)/none.log > $(CHECK_FAULT_DIR)/none.faults || true
	@echo "layout-check-fault: the undamaged copies show $$(wc -l < $(CHECK_FAULT_DIR)/none.faults) faults"
	@cat $(CHECK_FAULT_DIR)/none.faults
	@rm -rf $(CHECK_FAULT_DIR)/none
	@for fault in $(CHECK_FAULTS); do \
	  mode=$${fault%%:*}; says=$$(echo "$${fault#*:}" | tr + ' '); \
	  $(call check_copies,$$mode) || exit 1; \
	  if $(call check_copy,$$mode); then \
	    tail -n 20 $(CHECK_FAULT_DIR)/$$mode.log; echo "FAIL layout-check-fault: the $$mode copy passed"; exit 1; \
	  fi; \
	  grep '^FAULT' $(CHECK_FAULT_DIR)/$$mode.log | grep -v -x -F -f $(CHECK_FAULT_DIR)/none.faults \
	    > $(CHECK_FAULT_DIR)/$$mode.faults; \
	  echo "$$mode:"; \
	  grep -F -m 1 -- "$$says" $(CHECK_FAULT_DIR)/$$mode.faults || \
	    { tail -n 20 $(CHECK_FAULT_DIR)/$$mode.log; \
	      echo "FAIL layout-check-fault: the $$mode copy failed for another reason"; exit 1; }; \
	  rm -rf $(CHECK_FAULT_DIR)/$$mode; \
	done
	@echo "PASS layout-check-fault: the check failed on each of the $(words $(CHECK_FAULTS)) damaged copies"

IMAGE_DEF    ?= $(FLOW_RESULTS)/3_place.def
IMAGE_PNG    ?= $(FLOW_ROOT)/runs/placement.png
IMAGE_HEIGHT ?= 1200

layout-image:
	env QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(IMAGE_DEF) IMAGE_PNG=$(IMAGE_PNG) \
	  IMAGE_HEIGHT=$(IMAGE_HEIGHT) $(IMAGE_EXE) -no_splash -exit $(FLOW_DIR)/image.tcl
	@test -s $(IMAGE_PNG)

ROUTE_IMAGE_PNG ?= $(FLOW_ROOT)/runs/route.png

layout-route-image:
	env QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FLOW_RESULTS)/6_final.def IMAGE_PNG=$(ROUTE_IMAGE_PNG) \
	  IMAGE_HEIGHT=$(IMAGE_HEIGHT) $(IMAGE_EXE) -no_splash -exit $(FLOW_DIR)/image.tcl
	@test -s $(ROUTE_IMAGE_PNG)

layout-clean:
	rm -rf $(FLOW_WORK)
