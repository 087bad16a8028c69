# ==============================================================================
# config.mk
# Flow settings of the bad floorplan case
# ==============================================================================

export TARGET_UTILIZATION = 53
export MACRO_EDGE_UM      = 15
export MACRO_CHANNEL_UM   = 24
export MACRO_HALO_UM      = 2.16
export SCAN_CHAINS        = 16
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M9
