# ==============================================================================
# eco.mk
# All-layer ECO on the routed block
# ==============================================================================

# An ECO starts from the routed database of the layout flow, which
# layout-route rebuilds from the frozen RTL and scripts, and writes a layout
# variant of its own beside it. The patch list comes from eco-netlist.
ECO_BASE_VARIANT := $(if $(filter tall,$(OUTLINE)),base,$(OUTLINE))
ECO_BASE_RESULTS := $(FLOW_WORK)/results/asap7/attribute_setup/$(ECO_BASE_VARIANT)
ECO_BASE_REPORTS := $(FLOW_WORK)/reports/asap7/attribute_setup/$(ECO_BASE_VARIANT)
ECO_VARIANT      ?= $(ECO_BASE_VARIANT)-eco2
ECO_RESULTS      := $(FLOW_WORK)/results/asap7/attribute_setup/$(ECO_VARIANT)
ECO_REPORTS      := $(FLOW_WORK)/reports/asap7/attribute_setup/$(ECO_VARIANT)
ECO_LOGS         := $(FLOW_WORK)/logs/asap7/attribute_setup/$(ECO_VARIANT)
ECO_ORFS          = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT)
ECO_RUN           = $(ECO_ORFS) run RUN_SCRIPT=$(1) RUN_LOG_NAME_STEM=$(2)

.PHONY: layout-eco layout-eco-finish layout-eco-clock layout-eco-reports layout-eco-image eco-hold-classes eco-sram-leads

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

# Legalization may move a new cell this far from its place at the mean of
# its nets (every start cell is fixed), and a leaf net takes at most this
# many new flip-flops.
export ECO_MAX_DISPLACEMENT_UM = 40
export ECO_LEAF_SINKS_MAX      = 6

# Registers that end the stages whose wires no new cell may sit under: the
# position reads of A+1 and A+2, which the specification bars at 20 ps
export ECO_KEEP_ENDPOINTS      = u_setup_front.diff_x10_q* u_setup_front.diff_y01_q* \
                                 u_setup_front.float_y01_q* u_setup_front.float_x10_q* \
                                 u_setup_front.diff_y20_q* u_setup_front.diff_x02_q* \
                                 u_setup_front.float_y20_q* u_setup_front.float_x02_q* \
                                 u_setup_front.float_y12_q* u_setup_front.float_x21_q*

# Buffer that each start net takes beside its driver for its new loads
export ECO_TAP_CELL            = BUFx2_ASAP7_75t_L

# A new register must lie, once legalized, within this reach of every cell
# of a spare group with a flip-flop of its clock (the spare check's 20 um
# with a margin), or it is placed again at the centre of the nearest one
export ECO_SPARE_REACH_UM      = 18
export ECO_PLACE_PASSES        = 4

# Buffer of a port that the release left unread, as synthesis buffers ports
export ECO_PORT_BUFFER_CELL    = BUFx2_ASAP7_75t_L

# New cells keep this far from the clock wires on M1 and M2
export ECO_CLOCK_KEEPOUT_UM    = 0.1

# A clock branch whose V1 cut stands nearer than this to one of its leaf's
# cuts (the deck's 30 nm corner spacing and a margin) is routed again from
# the next joint, in at most this many rounds
export ECO_CUT_CLEARANCE_UM    = 0.04
export ECO_JOINT_ROUNDS        = 6

# Hold margin in ps of the ECO's repair at FF, under the least hold slack
# of both start layouts on extracted wires (6.8 ps on route-s30d, 7.1 ps
# on route-r22d), so that only endpoints that the ECO reached are repaired
export ECO_HOLD_MARGIN_PS      = 6

# Least setup slack in ps at SS of the box test's paths after routing
export ECO_PATH_SLACK_PS       = 20

# The signal routes hold the clock nets alone and let the router move
# signal neighbours (1 holds every other net)
export ECO_HOLD_SIGNALS        = 0

# Rounds in which the signal route frees held nets that a fault names
export ECO_FREE_ROUNDS         = 3

ECO_SETTINGS = max=$(ECO_MAX_DISPLACEMENT_UM) leaf=$(ECO_LEAF_SINKS_MAX) reach=$(ECO_SPARE_REACH_UM) passes=$(ECO_PLACE_PASSES) keep='$(ECO_KEEP_ENDPOINTS)' tap=$(ECO_TAP_CELL) port=$(ECO_PORT_BUFFER_CELL) \
               keepout=$(ECO_CLOCK_KEEPOUT_UM) rounds=$(ECO_FREE_ROUNDS) hold=$(ECO_HOLD_MARGIN_PS) signals=$(ECO_HOLD_SIGNALS)

ECO_LISTS = ECO_NETS=$(ECO_RESULTS)/eco_nets.txt ECO_CLOCK_NETS=$(ECO_RESULTS)/eco_clock_nets.txt \
            ECO_ADDED=$(ECO_RESULTS)/eco_added.txt ECO_REMOVED=$(ECO_RESULTS)/eco_removed.txt

# The start is held to the routed DEF of the base layout by its hash
ECO_START_SHA256_base   := 319c9528e4c07d15a382a1ddabcb62e1173a6a9a5a90aafbe65f12c716fb3edd
ECO_START_SHA256_square := 3a305e76c9abeaab0109669b6fb70ab7e56c752a8e71da577fe93d5bc0d392b2

layout-eco: layout-route eco-netlist
	@echo "$(ECO_START_SHA256_$(ECO_BASE_VARIANT))  $(ECO_BASE_RESULTS)/6_final.def" | sha256sum --check --quiet \
	  || { echo "layout-eco: the routed start is not the base layout's"; exit 1; }
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	@$(STAGE) eco2_edit $(ECO_RESULTS)/eco_edit.odb $(STAGE_CONFIG) Design \
	  -- $(ECO_BASE_RESULTS)/6_final.odb $(ECO_CELLS) $(ECO_BASE_RESULTS)/scan_chains.txt \
	     $(FLOW_DIR)/eco_patch.tcl $(FLOW_DIR)/scan_cells.tcl \
	  -- env ECO_START_ODB=$(ECO_BASE_RESULTS)/6_final.odb ECO_CELLS=$(abspath $(ECO_CELLS)) \
	       ECO_CHAINS_IN=$(ECO_BASE_RESULTS)/scan_chains.txt ECO_CHAINS_OUT=$(ECO_RESULTS)/scan_chains.txt \
	       ECO_EDIT_ODB=$(ECO_RESULTS)/eco_edit.odb $(ECO_LISTS) $(ECO_SETTINGS) \
	       $(call ECO_RUN,$(FLOW_DIR)/eco_patch.tcl,eco2_edit)
	@$(STAGE) eco2_clock $(ECO_RESULTS)/eco_clocked.odb $(STAGE_CONFIG) Design \
	  -- $(ECO_RESULTS)/eco_edit.odb $(FLOW_DIR)/eco_clock_route.tcl \
	  -- env ECO_CLOCK_START_ODB=$(ECO_RESULTS)/eco_edit.odb ECO_CLOCKED_ODB=$(ECO_RESULTS)/eco_clocked.odb \
	       ECO_DRC_REPORT=$(ECO_REPORTS)/eco2_clock_drc.rpt $(ECO_LISTS) \
	       clearance=$(ECO_CUT_CLEARANCE_UM) rounds=$(ECO_JOINT_ROUNDS) \
	       $(call ECO_RUN,$(FLOW_DIR)/eco_clock_route.tcl,eco2_clock)
	@$(STAGE) eco2_route $(ECO_RESULTS)/eco_routed.odb $(STAGE_CONFIG) Design \
	  -- $(ECO_RESULTS)/eco_clocked.odb $(FLOW_DIR)/eco_route.tcl \
	  -- env ECO_EDIT_ODB=$(ECO_RESULTS)/eco_clocked.odb ECO_ROUTED_ODB=$(ECO_RESULTS)/eco_routed.odb \
	       ECO_FREED=$(ECO_RESULTS)/eco_freed.txt ECO_DRC_REPORT=$(ECO_REPORTS)/eco2_route_drc.rpt \
	       $(ECO_LISTS) $(ECO_SETTINGS) $(call ECO_RUN,$(FLOW_DIR)/eco_route.tcl,eco2_route)
	@$(STAGE) eco2_repair $(ECO_RESULTS)/eco_repaired.odb $(STAGE_CONFIG) Design \
	  -- $(ECO_RESULTS)/eco_routed.odb $(ECO_RESULTS)/eco_added.txt $(TIMING_INPUTS) $(FLOW_DIR)/eco_repair.tcl \
	     $(FLOW_DIR)/hold_repair.tcl \
	  -- env ECO_ROUTED_ODB=$(ECO_RESULTS)/eco_routed.odb ECO_REPAIRED_ODB=$(ECO_RESULTS)/eco_repaired.odb \
	       ECO_ADDED=$(ECO_RESULTS)/eco_added.txt \
	       ECO_REPAIR_NETS=$(ECO_RESULTS)/eco_repair_nets.txt ECO_REPAIR_ADDED=$(ECO_RESULTS)/eco_repair_added.txt \
	       $(ECO_SETTINGS) $(call ECO_RUN,$(FLOW_DIR)/eco_repair.tcl,eco2_repair)
	@$(STAGE) eco2_reroute $(ECO_RESULTS)/eco_rerouted.odb $(STAGE_CONFIG) Design \
	  -- $(ECO_RESULTS)/eco_repaired.odb $(FLOW_DIR)/eco_route.tcl \
	  -- env ECO_EDIT_ODB=$(ECO_RESULTS)/eco_repaired.odb ECO_ROUTED_ODB=$(ECO_RESULTS)/eco_rerouted.odb \
	       ECO_NETS=$(ECO_RESULTS)/eco_repair_nets.txt ECO_FREED=$(ECO_RESULTS)/eco_refreed.txt ECO_ALLOW_EMPTY=1 \
	       ECO_NEW_CELLS=$(ECO_RESULTS)/eco_repair_added.txt \
	       ECO_DRC_REPORT=$(ECO_REPORTS)/eco2_reroute_drc.rpt $(ECO_SETTINGS) \
	       $(call ECO_RUN,$(FLOW_DIR)/eco_route.tcl,eco2_reroute)
	@cp $(ECO_RESULTS)/eco_rerouted.odb $(ECO_RESULTS)/5_route.odb.new
	@cmp -s $(ECO_RESULTS)/5_route.odb.new $(ECO_RESULTS)/5_route.odb \
	  && rm $(ECO_RESULTS)/5_route.odb.new || mv $(ECO_RESULTS)/5_route.odb.new $(ECO_RESULTS)/5_route.odb
	@for file in 5_route.sdc sram_taps.txt; do \
	  cmp -s $(ECO_BASE_RESULTS)/$$file $(ECO_RESULTS)/$$file || cp $(ECO_BASE_RESULTS)/$$file $(ECO_RESULTS)/$$file; \
	done
	@cmp -s $(ECO_PATCHED) $(ECO_RESULTS)/1_2_yosys.v || cp $(ECO_PATCHED) $(ECO_RESULTS)/1_2_yosys.v
	@$(MAKE) --no-print-directory layout-eco-finish FLOW_VARIANT=$(ECO_VARIANT)

# The final steps of the layout flow on the ECO's variant, where
# FLOW_RESULTS and FLOW_REPORTS name the ECO's folders
layout-eco-finish:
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
	@$(STAGE) 6_final_eco_paths $(FLOW_REPORTS)/6_final_eco_paths.rpt $(STAGE_CONFIG) Design \
	  -- $(FLOW_RESULTS)/6_final.odb $(TIMING_INPUTS) $(FLOW_DIR)/eco_paths.tcl \
	  -- env ECO_PATH_SLACK_PS=$(ECO_PATH_SLACK_PS) \
	     $(call run_corner,6_final,$(FLOW_DIR)/eco_paths.tcl,6_final_eco_paths,slow)
	@$(STAGE) 6_final_sram_clock_slow $(FLOW_REPORTS)/6_final_sram_clock_slow.rpt $(STAGE_CONFIG) Design \
	  -- $(FLOW_RESULTS)/6_final.odb $(SRAM_CLOCK_INPUTS) \
	  -- $(call run_corner,6_final,$(FLOW_DIR)/sram_clock_timing.tcl,6_final_sram_clock_slow,slow)
	@$(STAGE) 6_final_sram_clock_fast $(FLOW_REPORTS)/6_final_sram_clock_fast.rpt $(STAGE_CONFIG) Design \
	  -- $(FLOW_RESULTS)/6_final.odb $(SRAM_CLOCK_INPUTS) \
	  -- $(call run_corner,6_final,$(FLOW_DIR)/sram_clock_timing.tcl,6_final_sram_clock_fast,fast)

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# The flow's report targets on the ECO's variant
layout-eco-clock:
	$(MAKE) --no-print-directory layout-clock FLOW_VARIANT=$(ECO_VARIANT)

layout-eco-reports:
	$(MAKE) --no-print-directory layout-clock layout-clock-power layout-classes layout-hold-causes \
	  FLOW_VARIANT=$(ECO_VARIANT)

# Hold cells of the ECO against release 3.0's, class by class
eco-hold-classes:
	$(PYTHON) scripts/hold_classes.py $(ECO_BASE_REPORTS)/6_final_hold_cells.rpt \
	  $(ECO_REPORTS)/6_final_hold_cells.rpt --added $(ECO_RESULTS)/eco_repair_added.txt

# Placement picture of the ECO with its cells marked: the patch's cells and
# tap buffers in red, its flip-flops in green
ECO_IMAGE_PNG ?= $(FLOW_ROOT)/runs/eco2_$(OUTLINE).png

layout-eco-image:
	$(PYTHON) scripts/eco_picture.py $(ECO_RESULTS)/6_final.def --lef $(SPARE_LEFS) \
	  --added $(ECO_RESULTS)/eco_added.txt $(ECO_RESULTS)/eco_repair_added.txt -o $(ECO_IMAGE_PNG)

# Each macro's lead at FF on the ECO's wires against the need that the
# start layout's route step derived (the SRAM inputs do not change)
eco-sram-leads:
	$(PYTHON) scripts/lead_needs.py $(ECO_BASE_REPORTS)/5_route_sram_leads.rpt \
	  $(ECO_REPORTS)/6_final_sram_clock_fast.rpt
