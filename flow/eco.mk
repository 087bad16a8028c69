# ==============================================================================
# eco.mk
# Metal-only ECO on the routed block
# ==============================================================================

# An ECO starts from the routed database of the layout flow, which
# layout-route rebuilds from the frozen RTL and scripts, and writes a layout
# variant of its own beside it. ECO_SCRIPT is the change on the spare cells;
# no change is made without one.
ECO_VARIANT   ?= eco
ECO_RESULTS   := $(FLOW_WORK)/results/asap7/attribute_setup/$(ECO_VARIANT)
ECO_REPORTS   := $(FLOW_WORK)/reports/asap7/attribute_setup/$(ECO_VARIANT)
ECO_LOGS      := $(FLOW_WORK)/logs/asap7/attribute_setup/$(ECO_VARIANT)
ECO_SCRIPT    ?=
ECO_ORFS       = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT)
ECO_STEP       = env STAGE_DB=$(1) $(ECO_ORFS) run RUN_SCRIPT=$(2) RUN_LOG_NAME_STEM=$(3)
ECO_CORNER     = env STAGE_DB=$(1) $(ECO_ORFS) CORNERS=$(4) run RUN_SCRIPT=$(2) RUN_LOG_NAME_STEM=$(3)

.PHONY: layout-eco layout-eco-clock layout-eco-clock-power

# ------------------------------------------------------------------------------
# Change and route
# ------------------------------------------------------------------------------

# The change is made on the spare cells of the routed block, and only its
# nets are routed, with every other wire held. ECO_BASE names the target
# that brings the base up to date; empty, the base is read as it stands.
ECO_BASE ?= layout-route

layout-eco: $(ECO_BASE)
	$(if $(ECO_SCRIPT),,$(error no change: ECO_SCRIPT names none))
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	@$(STAGE) $(ECO_VARIANT)_edit $(ECO_RESULTS)/$(ECO_VARIANT)_edit.odb $(STAGE_CONFIG) Design \
	  -- $(FLOW_RESULTS)/6_final.odb $(ECO_SCRIPT) \
	  -- bash -c 'env ECO_START_ODB=$(FLOW_RESULTS)/6_final.odb ECO_EDIT_ODB=$(ECO_RESULTS)/$(ECO_VARIANT)_edit.odb \
	       ECO_NETS=$(ECO_RESULTS)/$(ECO_VARIANT)_nets.txt ECO_SPARES=$(ECO_RESULTS)/$(ECO_VARIANT)_spares.txt \
	       $(PNR_EXE) -threads 4 -exit $(ECO_SCRIPT) > $(ECO_LOGS)/$(ECO_VARIANT)_edit.log 2>&1 \
	       || { tail -20 $(ECO_LOGS)/$(ECO_VARIANT)_edit.log; exit 1; }'
	@$(STAGE) $(ECO_VARIANT)_route $(ECO_RESULTS)/6_1_fill.odb $(STAGE_CONFIG) Design \
	  -- $(ECO_RESULTS)/$(ECO_VARIANT)_edit.odb $(ECO_RESULTS)/$(ECO_VARIANT)_nets.txt $(FLOW_DIR)/eco_route.tcl \
	     $(FLOW_RESULTS)/5_route.sdc \
	  -- bash -c 'cp $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc && \
	       cp $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/6_1_fill.sdc && \
	       cp $(FLOW_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v && \
	       cp $(FLOW_RESULTS)/scan_chains.txt $(ECO_RESULTS)/scan_chains.txt && \
	       env ECO_EDIT_ODB=$(ECO_RESULTS)/$(ECO_VARIANT)_edit.odb ECO_NETS=$(ECO_RESULTS)/$(ECO_VARIANT)_nets.txt \
	       ECO_ROUTED_ODB=$(ECO_RESULTS)/6_1_fill.odb ECO_DRC_REPORT=$(ECO_REPORTS)/$(ECO_VARIANT)_drc.rpt \
	       $(PNR_EXE) -threads 4 -exit $(FLOW_DIR)/eco_route.tcl > $(ECO_LOGS)/$(ECO_VARIANT)_route.log 2>&1 \
	       || { tail -20 $(ECO_LOGS)/$(ECO_VARIANT)_route.log; exit 1; }'
	@$(STAGE) $(ECO_VARIANT)_report $(ECO_RESULTS)/6_final.def $(STAGE_CONFIG) Design \
	  -- $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill.sdc \
	  -- $(ECO_ORFS) do-6_final.sdc do-6_report
	@$(STAGE) $(ECO_VARIANT)_gds $(ECO_RESULTS)/6_final.gds $(STAGE_CONFIG) Design \
	  -- $(ECO_RESULTS)/6_final.def \
	  -- $(ECO_ORFS) do-gds
	@$(STAGE) $(ECO_VARIANT)_scan $(ECO_REPORTS)/6_final_scan.rpt $(STAGE_CONFIG) Design \
	  -- $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/scan_chains.txt $(FLOW_DIR)/scan_check.tcl \
	  -- $(call ECO_STEP,6_final,$(FLOW_DIR)/scan_check.tcl,6_final_scan)
	@$(STAGE) $(ECO_VARIANT)_parts $(ECO_REPORTS)/6_final_parts.rpt $(STAGE_CONFIG) Design \
	  -- $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/1_2_yosys.v $(FLOW_DIR)/cell_parts.tcl \
	  -- $(call ECO_STEP,6_final,$(FLOW_DIR)/cell_parts.tcl,6_final_parts)
	@$(STAGE) $(ECO_VARIANT)_timing_slow $(ECO_REPORTS)/6_final_timing_slow.rpt $(STAGE_CONFIG) Design \
	  -- $(ECO_RESULTS)/6_final.odb $(TIMING_INPUTS) $(FLOW_DIR)/route_timing.tcl \
	     $(FLOW_ROOT)/scripts/stage_report.tcl \
	  -- $(call ECO_CORNER,6_final,$(FLOW_DIR)/route_timing.tcl,6_final_timing_slow,slow)
	@$(STAGE) $(ECO_VARIANT)_timing_fast $(ECO_REPORTS)/6_final_timing_fast.rpt $(STAGE_CONFIG) Design \
	  -- $(ECO_RESULTS)/6_final.odb $(TIMING_INPUTS) $(FLOW_DIR)/route_timing.tcl \
	  -- $(call ECO_CORNER,6_final,$(FLOW_DIR)/route_timing.tcl,6_final_timing_fast,fast)

# ------------------------------------------------------------------------------
# Clock report
# ------------------------------------------------------------------------------

layout-eco-clock:
	$(call ECO_CORNER,6_final,$(FLOW_DIR)/clock_timing.tcl,6_final_clock_slow,slow)
	$(call ECO_CORNER,6_final,$(FLOW_DIR)/clock_timing.tcl,6_final_clock_fast,fast)

layout-eco-clock-power:
	$(call ECO_CORNER,6_final,$(FLOW_DIR)/clock_power.tcl,6_final_clock_power,typical)
