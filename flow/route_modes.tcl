# ==============================================================================
# route_modes.tcl
# Both modes for the repairs on global routes
# ==============================================================================

source $::env(FLOW_DIR)/timing_modes.tcl
source $::env(FLOW_DIR)/hold_repair.tcl
