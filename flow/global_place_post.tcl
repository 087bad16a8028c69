# ==============================================================================
# global_place_post.tcl
# Clock gate clones and scan chains after global placement
# ==============================================================================

source $::env(FLOW_DIR)/gate_split.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl
