# ==============================================================================
# config.mk
# Layout settings of attribute_setup, by stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# The outline, its macro arrangement, pins, grid pitch, trunk and windows
OUTLINE                   ?= tall
include $(FLOW_DIR)/outline/$(OUTLINE).mk

export DESIGN_NAME         = attribute_setup
export DESIGN_NICKNAME     = attribute_setup
export PLATFORM            = asap7

# The netlist mixes LVT and SLVT, and the constraints name RVT port drivers,
# so every library is read. LVT comes first because the platform takes taps,
# ties and fill from the first one.
export ASAP7_USE_VT        = LVT RVT SLVT
export CORNER              = WC

# Repairs and reports see both corners, each with its macro views
export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export ADDITIONAL_LEFS     = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                             $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
export ADDITIONAL_LIBS     = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                             $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib

export SYNTH_NETLIST_FILES = $(LAYOUT_NETLIST)
export SDC_FILE            = $(LAYOUT_SDC)

# Also gives M8 and M9 a resistance, which the platform leaves out
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

export NUM_CORES           = 4

# Setup slack in ps that every repair aims at. The position reads closed at
# 10 ps after routing without it.
export SETUP_SLACK_MARGIN  = 20

# The platform sets its own list after this file, so the list is forced. RVT
# stays out as in synthesis, and repairs make no scan flops or clock gates.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
                                 DFFHQx4_* *_ASAP7_75t_R

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl

export TARGET_UTILIZATION  = 53
export CORE_MARGIN_UM      = 2.16
export MACRO_HALO_UM       = 2.16
export MACRO_STACK_GAP_UM  = 2.16

export MACRO_PLACE_HALO    = $(MACRO_HALO_UM) $(MACRO_HALO_UM)
export MACRO_ROWS_HALO_X   = $(MACRO_HALO_UM)
export MACRO_ROWS_HALO_Y   = $(MACRO_HALO_UM)

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

export POST_GLOBAL_PLACE_TCL         = $(FLOW_DIR)/global_place_post.tcl
export PRE_IO_PLACEMENT_TCL          = $(FLOW_DIR)/pins.tcl

# Side, layer and order of every signal pin, from the 1.x hand-off LEF
export PIN_ORDER                     = $(FLOW_DIR)/pin_order.txt

# Each clock gate drives at most this many registers, with clones placed
# among them
export GATE_SPLIT_FLOPS       = 8

# Spare groups on a diamond lattice of this pitch, every register within
# the cover distance of one (Manhattan), the lattice origin searched in
# steps. The reach of 20 um is counted to a group's farthest cell, about
# 1.6 um from the group's centre, a group can stand about 1 um off its
# anchor, and registers still move some 2 um after global placement, so
# pitch and cover are 16 um. The setup repair after placement moved 17 of
# 7,116 registers by more than 2 um and one by 13 um, out of reach, in the
# layouts route-r21a to route-r21j, so a lattice point stays unless each of
# its registers has another group within 2 um (SPARE_MOVE_UM of 14).
export SPARE_LATTICE_UM       = 16
export SPARE_COVER_UM         = 16
export SPARE_MOVE_UM          = 14
export SPARE_SEARCH_UM        = 3

export SCAN_CHAINS            = 16

export PLACE_DENSITY          = 0.50
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# ------------------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------------------

export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl

export PLACE_WNS_TARGET_PS   = -47

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

export PRE_CTS_TCL            = $(FLOW_DIR)/clock_trunk.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_repair.tcl

# Timing is repaired in the hook, after the constraints are read again
export SKIP_CTS_REPAIR_TIMING = 1

export CLOCK_PORT             = clk_core
export SRAM_COUNT             = 12
export SRAM_GATE_CELL         = ICGx8DC_ASAP7_75t_SL

# Tap rows that the flow times for every macro after the tree
# (depth:cell+cell+gate, where depth 0 is clock_root and -1 the trunk net
# at the root buffer's input, and gate is the macro's own clock gate,
# resized to SRAM_GATE_CELL). The first cell stands beside the root buffer
# and carries the long wire, so that the registers keep their arrival, and
# the gate stands at the pin. The gate is about 15 ps slower at FF than the
# inverter that drove the pin in release 2.0, so no row starts below the
# root. The rows run roughly from the latest clock to the earliest, but the
# order of the drive strengths changes with the wire, so every row is
# timed. The weakest first cell is a BUFx4, as in release 2.1's rows.
export SRAM_TAP_CANDIDATES    = 0:BUFx4_ASAP7_75t_SL+gate \
                                0:BUFx4f_ASAP7_75t_SL+gate \
                                0:BUFx5_ASAP7_75t_SL+gate \
                                0:BUFx6f_ASAP7_75t_SL+gate \
                                0:BUFx8_ASAP7_75t_SL+gate \
                                0:BUFx10_ASAP7_75t_SL+gate \
                                0:BUFx12_ASAP7_75t_SL+gate \
                                0:BUFx12f_ASAP7_75t_SL+gate \
                                0:BUFx16f_ASAP7_75t_SL+gate \
                                0:BUFx24_ASAP7_75t_SL+gate \
                                -1:BUFx4_ASAP7_75t_SL+BUFx4_ASAP7_75t_SL+gate \
                                -1:BUFx4_ASAP7_75t_SL+BUFx5_ASAP7_75t_SL+gate \
                                -1:BUFx4_ASAP7_75t_SL+BUFx6f_ASAP7_75t_SL+gate \
                                -1:BUFx4_ASAP7_75t_SL+BUFx8_ASAP7_75t_SL+gate \
                                -1:BUFx4_ASAP7_75t_SL+BUFx12f_ASAP7_75t_SL+gate \
                                -1:BUFx5_ASAP7_75t_SL+BUFx5_ASAP7_75t_SL+gate \
                                -1:BUFx5_ASAP7_75t_SL+BUFx6f_ASAP7_75t_SL+gate \
                                -1:BUFx5_ASAP7_75t_SL+BUFx8_ASAP7_75t_SL+gate \
                                -1:BUFx5_ASAP7_75t_SL+BUFx12f_ASAP7_75t_SL+gate \
                                -1:BUFx4_ASAP7_75t_SL+BUFx16f_ASAP7_75t_SL+gate \
                                -1:BUFx6f_ASAP7_75t_SL+BUFx16f_ASAP7_75t_SL+gate \
                                $(SRAM_TAP_LATE_ROWS)

# Wire in um that a cell of a row may drive for each unit of its drive
# strength. Against the routed block, the placement estimate read a BUFx4
# over 74 um of tap wire (18.5 um a unit) 13 ps early at SS in taps-b,
# and a BUFx5 over 75 um (15 um a unit) up to 6 ps early in taps-a.
export SRAM_TAP_REACH_UM      = 16

# The rows share the root and trunk nets, so each macro's row is timed
# again with the others in place, for at most this many rounds.
export SRAM_TAP_ROUNDS        = 8

# The tree step times the rows on the placement estimate, so both windows
# are narrowed by what the routed block may lose against it. In taps-a
# to taps-e the routed leads at FF came up to 2.2 ps under the step's
# and the routed skew up to 3.7 ps over it. Margins of 2.5 ps and 4 ps left
# banks 3 and 6 and position 1 no row at 943 ps (taps-f), so the
# margins cover the usual loss and the spare of each choice the rest.
export SRAM_LEAD_MARGIN_PS    = 1.5
export SRAM_SKEW_MARGIN_PS    = 3

# Lead needs derived from hold at FF: the hold cells that the SRAM inputs of
# each macro group may take (SRAM_HOLD_BUDGETS of the outline), shared
# evenly by the group's macros, and the hold margin of the last repair at
# FF, which must follow ROUTE_ECO_HOLD_MARGIN.
export SRAM_HOLD_MARGIN_PS    = 7

# The tree clocks the banks' launching registers up to 8 ps earlier than
# release 2.0's tree did, which closed the window between a bank's lead and
# the skew. Registers that launch into macros of SRAM_LAG_MACROS alone
# therefore take a lag cell on each leaf net. At 893 ps, on the placement
# of taps-b, the tree step found no row for position 1 with lags on the
# banks alone (2.2 ps short of its lead window within the skew window), nor
# with lags on the position registers that launch into one macro alone
# (0.5 ps short), so the registers shared by both position macros are
# lagged too. A lag that lifts its leaf past the latest of the other
# flip-flops, less SRAM_LAUNCH_MARGIN_PS, would make a lagged register the
# latest sink of the block, and the next cell of the list is tried. A BUFx8
# lagged a leaf by about 20 ps in the tree step's estimate, so that only 6
# of 46 lags stayed (route-r21h and route-r21i).
export SRAM_LAG_MACROS        = u_param_buffer.* u_position_table.*
export SRAM_LAG_CELLS         = BUFx16f_ASAP7_75t_SL
# With 2 ps, 8 of 43 lags stayed in route-r21k and bank 6 came 0.1 ps short
# of its lead.
export SRAM_LAUNCH_MARGIN_PS  = 1

export CLOCK_TRUNK_LAYERS     = M6-M7

# The corner-fed tree misses its insertion limit in LVT by about 30 ps, so
# the trunk and the tree are built from SLVT buffers of one family.
export CLOCK_TRUNK_CELL       = BUFx24_ASAP7_75t_SL

export CTS_BUF_LIST           = BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL \
                                BUFx10_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL \
                                BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL

# Scan chains are stitched again with the registers of each ungated leaf
# net together, before timing repair
export SCAN_ORDER_BY_LEAF     = 1

export HOLD_SLACK_MARGIN      = 0
export HOLD_DELAY_CELLS       = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L \
                                HB4xp67_ASAP7_75t_L
export HOLD_BUFFER_PERCENT    = 40

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/route_modes.tcl

# Hold slack of the repairs on routes, in ps. Sign-off read one scan link
# 3.7 ps below the flow's own figure, so the repairs aim at 5 ps.
export ROUTE_HOLD_MARGIN      = 5

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

export POST_DETAIL_ROUTE_TCL  = $(FLOW_DIR)/route_repair.tcl

# Hold slack of the scripted repair at FF alone on the routed block, in ps.
# On route-r21m sign-off read 3.5 ps at FF where this flow read 5.1 ps (a
# scan link into a spare flip-flop), under release 2.0's +3.8 ps.
export ROUTE_ECO_HOLD_MARGIN  = 7

# Slew and capacitance margin of the repair on extracted wires, in percent
export ROUTE_SLEW_MARGIN      = 30

# Rounds of tap moves for a macro whose routed lead at FF is under its need
# (sram_leads.tcl), each with the moved clock nets routed again
export SRAM_LEAD_ROUNDS       = 3

# SLVT cells of ample slack go back to LVT after the repairs (vt_recover.tcl):
# the share goal in percent of the logic cells, under the specification's
# 32 %, the least setup slack at SS of a cell that may be swapped, and the
# slack under which a path's swapped cells return to SLVT, both in percent
# of the clk_core period (100 and 60 ps at 893 ps; release 2.1 used 100 and
# 60 ps at 943 ps).
export VT_RECOVER_SHARE           = 30
export VT_RECOVER_SLACK_PERCENT   = 11.2
export VT_RECOVER_FLOOR_PERCENT   = 6.72

# ------------------------------------------------------------------------------
# Clock power
# ------------------------------------------------------------------------------

# The power estimate runs at the typical corner, as sign-off's power does
export TYPICAL_LIB_FILES      = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
