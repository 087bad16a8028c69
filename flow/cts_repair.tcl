# ==============================================================================
# cts_repair.tcl
# SRAM clocks on the register tree, timing repair
# ==============================================================================

# ------------------------------------------------------------------------------
# Scan order
# ------------------------------------------------------------------------------

# The tree step writes the chains of the clocked block, so that a placement
# run again never leaves its own order beside a kept tree.
if { $::env(SCAN_ORDER_BY_LEAF) } {
  source $::env(FLOW_DIR)/scan_order.tcl
} else {
  file copy -force $::env(RESULTS_DIR)/scan_chains_placed.txt $::env(RESULTS_DIR)/scan_chains.txt
}

# ------------------------------------------------------------------------------
# Timing modes
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/timing_modes.tcl

# ------------------------------------------------------------------------------
# SRAM clock taps
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/sram_taps.tcl

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

repair_timing_helper -setup

# Most hold misses are on scan shift paths between leaves of the tree and on
# the SRAM inputs, which want about 50 ps at every corner. The delay cells
# (HB*xp67), which the platform bars, take up to three buffers' delay in one
# cell, so they are freed for hold repair alone.
source $::env(FLOW_DIR)/hold_links.tcl
report_hold_links $::env(REPORTS_DIR)/4_cts_hold_links.rpt \
  [concat $::env(CORNERS) [lmap corner $::env(CORNERS) { string cat shift_ $corner }]]

set delay_cells [get_lib_cells $::env(HOLD_DELAY_CELLS)]
unset_dont_use $delay_cells
repair_timing_helper -hold -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
set_dont_use $delay_cells

detailed_placement
check_placement -verbose
