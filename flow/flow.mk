# ==============================================================================
# flow.mk
# Layout stages from the synthesized netlist to placement
# ==============================================================================

FLOW_ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_DIR       := $(FLOW_ROOT)/flow
FLOW_WORK      ?= $(FLOW_ROOT)/build/flow
FLOW_STAMPS    := $(FLOW_WORK)/stamps

include $(FLOW_ROOT)/tools/layout.mk

LANES          ?= 4
LAYOUT_NETLIST ?= $(FLOW_ROOT)/build/synth/lanes$(LANES)/attribute_setup.v
LAYOUT_SDC     ?= $(FLOW_ROOT)/constraints/func.sdc

FLOW_RESULTS   := $(FLOW_WORK)/results/asap7/attribute_setup/base
FLOW_REPORTS   := $(FLOW_WORK)/reports/asap7/attribute_setup/base
FLOW_CONFIG    := $(FLOW_DIR)/config.mk

# Netlist of the last step that continuous integration runs, for the
# equivalence proof
PLACED_NETLIST ?= $(FLOW_RESULTS)/3_3_place_gp.v

# Each step of the stock flow is called by its do- target, which never looks
# at dependencies; stage.sh runs it only when the content of its inputs, its
# settings or its command changed.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) FLOW_DIR=$(FLOW_DIR) \
         LAYOUT_NETLIST=$(LAYOUT_NETLIST) LAYOUT_SDC=$(LAYOUT_SDC) \
         OPENROAD_EXE=$(PNR_EXE) NUM_CORES=4

FLOW_HOME ?= /opt/orfs/flow
STAGE      = $(FLOW_DIR)/stage.sh $(FLOW_STAMPS)

# Own scripts run in the same tool and with the stock flow's settings, on
# the design that a step saved: $(call run_script,STEP,SCRIPT,LOG)
run_script = env STAGE_DB=$(1) FLOW_ROOT=$(FLOW_ROOT) $(ORFS) run RUN_SCRIPT=$(2) RUN_LOG_NAME_STEM=$(3)

# The picture comes from the open viewer, which draws offscreen
IMAGE_EXE ?= openroad

.PHONY: layout-synth layout-floorplan layout-global-place layout-place \
        layout-check layout-image layout-clean

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

layout-synth:
	@$(STAGE) 1_synth $(FLOW_RESULTS)/1_synth.odb $(FLOW_CONFIG) Design \
	  -- $(LAYOUT_NETLIST) $(LAYOUT_SDC) \
	  -- bash -c 'mkdir -p $(FLOW_RESULTS) && \
	       cp $(LAYOUT_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v && \
	       cp $(LAYOUT_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc && \
	       $(ORFS) do-1_synth'

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

layout-floorplan: layout-synth
	@$(STAGE) 2_1_floorplan $(FLOW_RESULTS)/2_1_floorplan.odb $(FLOW_CONFIG) Design,Floorplan \
	  -- $(FLOW_RESULTS)/1_synth.odb $(FLOW_RESULTS)/1_synth.sdc $(FLOW_DIR)/layer_rc.tcl \
	     $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/scan_cells.tcl $(FLOW_DIR)/scan_swap.tcl \
	  -- $(ORFS) do-2_1_floorplan
	@$(STAGE) 2_2_floorplan_macro $(FLOW_RESULTS)/2_2_floorplan_macro.odb $(FLOW_CONFIG) Design,Floorplan \
	  -- $(FLOW_RESULTS)/2_1_floorplan.odb $(FLOW_RESULTS)/2_1_floorplan.sdc $(FLOW_DIR)/macro_place.tcl \
	  -- $(ORFS) do-2_2_floorplan_macro
	@$(STAGE) 2_3_floorplan_tapcell $(FLOW_RESULTS)/2_3_floorplan_tapcell.odb $(FLOW_CONFIG) Design,Floorplan \
	  -- $(FLOW_RESULTS)/2_2_floorplan_macro.odb \
	  -- $(ORFS) do-2_3_floorplan_tapcell
	@$(STAGE) 2_4_floorplan_pdn $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_CONFIG) Design,Floorplan \
	  -- $(FLOW_RESULTS)/2_3_floorplan_tapcell.odb $(FLOW_DIR)/pdn.tcl \
	  -- $(ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	@$(STAGE) 2_floorplan_export $(FLOW_RESULTS)/2_floorplan.v $(FLOW_CONFIG) Design \
	  -- $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_DIR)/write_def.tcl \
	  -- $(call run_script,2_floorplan,$(FLOW_DIR)/write_def.tcl,2_floorplan_export)

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# Continuous integration stops here, after the checks of the constraints,
# the macros and the supply nets.
layout-global-place: layout-floorplan
	@$(STAGE) 3_1_place_gp_skip_io $(FLOW_RESULTS)/3_1_place_gp_skip_io.odb $(FLOW_CONFIG) \
	  "Design,Global placement" \
	  -- $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/2_floorplan.sdc $(FLOW_DIR)/scan_stitch.tcl \
	  -- $(ORFS) do-3_1_place_gp_skip_io
	@$(STAGE) 3_2_place_iop $(FLOW_RESULTS)/3_2_place_iop.odb $(FLOW_CONFIG) \
	  "Design,Global placement" \
	  -- $(FLOW_RESULTS)/3_1_place_gp_skip_io.odb $(FLOW_DIR)/pins.tcl \
	  -- $(ORFS) do-3_2_place_iop
	@$(STAGE) 3_3_place_gp $(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_CONFIG) \
	  "Design,Global placement" \
	  -- $(FLOW_RESULTS)/3_2_place_iop.odb $(FLOW_RESULTS)/2_floorplan.sdc \
	  -- $(ORFS) do-3_3_place_gp
	@$(STAGE) 3_3_place_gp_export $(FLOW_RESULTS)/3_3_place_gp.v $(FLOW_CONFIG) Design \
	  -- $(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_DIR)/write_def.tcl \
	  -- $(call run_script,3_3_place_gp,$(FLOW_DIR)/write_def.tcl,3_3_place_gp_export)
	@$(STAGE) 3_3_place_gp_check $(FLOW_REPORTS)/3_3_place_gp_check.rpt $(FLOW_CONFIG) Design \
	  -- $(FLOW_RESULTS)/3_3_place_gp.odb $(LAYOUT_SDC) $(FLOW_DIR)/load_stage.tcl \
	     $(FLOW_DIR)/place_check.tcl \
	  -- $(call run_script,3_3_place_gp,$(FLOW_DIR)/place_check.tcl,3_3_place_gp_check)

# ------------------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------------------

layout-place: layout-global-place
	@$(STAGE) 3_4_place_resized $(FLOW_RESULTS)/3_4_place_resized.odb $(FLOW_CONFIG) \
	  "Design,Detailed placement" \
	  -- $(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_RESULTS)/2_floorplan.sdc \
	  -- $(ORFS) do-3_4_place_resized
	@$(STAGE) 3_5_place_dp $(FLOW_RESULTS)/3_place.odb $(FLOW_CONFIG) \
	  "Design,Detailed placement" \
	  -- $(FLOW_RESULTS)/3_4_place_resized.odb $(FLOW_DIR)/place_repair.tcl \
	  -- $(ORFS) do-3_5_place_dp do-3_place do-3_place.sdc
	@$(STAGE) 3_place_export $(FLOW_RESULTS)/3_place.v $(FLOW_CONFIG) Design \
	  -- $(FLOW_RESULTS)/3_place.odb $(FLOW_DIR)/write_def.tcl \
	  -- $(call run_script,3_place,$(FLOW_DIR)/write_def.tcl,3_place_export)
	@$(STAGE) 3_place_check $(FLOW_REPORTS)/3_place_check.rpt $(FLOW_CONFIG) Design \
	  -- $(FLOW_RESULTS)/3_place.odb $(LAYOUT_SDC) $(FLOW_DIR)/load_stage.tcl \
	     $(FLOW_DIR)/place_check.tcl \
	  -- env CHECK_LEGAL=1 $(call run_script,3_place,$(FLOW_DIR)/place_check.tcl,3_place_check)
	@$(STAGE) 3_place_timing $(FLOW_REPORTS)/3_place_timing.rpt $(FLOW_CONFIG) \
	  "Design,Detailed placement" \
	  -- $(FLOW_RESULTS)/3_place.odb $(LAYOUT_SDC) $(FLOW_DIR)/load_stage.tcl \
	     $(FLOW_DIR)/place_timing.tcl $(FLOW_ROOT)/scripts/stage_report.tcl \
	  -- $(call run_script,3_place,$(FLOW_DIR)/place_timing.tcl,3_place_timing)

# ------------------------------------------------------------------------------
# Floorplan check and picture
# ------------------------------------------------------------------------------

# The last placed DEF is held to the floorplan and scan targets: that of
# detailed placement when it was run, else that of global placement, whose
# cells are not on legal sites yet.
CHECK_DEF    ?= $(firstword $(wildcard $(FLOW_RESULTS)/3_place.def) $(FLOW_RESULTS)/3_3_place_gp.def)
CHECK_LEGAL  ?= $(if $(filter %/3_place.def,$(CHECK_DEF)),1,0)
CHECK_CONFIG ?= $(FLOW_CONFIG)

layout-check:
	env CHECK_DEF=$(CHECK_DEF) CHECK_LEGAL=$(CHECK_LEGAL) CHECK_CONFIG=$(CHECK_CONFIG) \
	  $(PNR_EXE) -no_init -exit $(FLOW_ROOT)/scripts/check_floorplan.tcl

IMAGE_DEF    ?= $(FLOW_RESULTS)/3_place.def
IMAGE_PNG    ?= $(FLOW_ROOT)/runs/placement.png
IMAGE_HEIGHT ?= 1200

layout-image:
	env QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(IMAGE_DEF) IMAGE_PNG=$(IMAGE_PNG) \
	  IMAGE_HEIGHT=$(IMAGE_HEIGHT) $(IMAGE_EXE) -no_splash -exit $(FLOW_DIR)/image.tcl
	@test -s $(IMAGE_PNG)

layout-clean:
	rm -rf $(FLOW_WORK)
