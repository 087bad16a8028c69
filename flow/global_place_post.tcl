# ==============================================================================
# global_place_post.tcl
# Spare cells, clock gate clones and scan chains
# ==============================================================================

source $::env(FLOW_DIR)/spare_cells.tcl
source $::env(FLOW_DIR)/gate_split.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl
