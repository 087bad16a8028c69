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
export OUTLINE_ASPECT     = 2
export CORE_MARGIN_UM     = 2.16
export SCAN_END_LIMIT_UM  = 40
export PIN_EDGES          = west:1.536:2.16:254.88 north:1.152:2.16:126.36 \
                            east:0.288:2.16:254.88 south:3.408:2.16:126.36
export MACRO_PLACES       = u_param_buffer.g_bank??0??.u_bank.u_macro    94.608  17.184 R0 \
                            u_param_buffer.g_bank??1??.u_bank.u_macro    94.608  61.344 R0 \
                            u_param_buffer.g_bank??2??.u_bank.u_macro    94.608 105.504 R0 \
                            u_param_buffer.g_bank??3??.u_bank.u_macro    94.608 149.664 R0 \
                            u_param_buffer.g_bank??4??.u_bank.u_macro    55.836  17.184 MY \
                            u_param_buffer.g_bank??5??.u_bank.u_macro    55.836  61.344 MY \
                            u_param_buffer.g_bank??6??.u_bank.u_macro    55.836 105.504 MY \
                            u_param_buffer.g_bank??7??.u_bank.u_macro    55.836 149.664 MY \
                            u_triangle_buffer.u_record_high.u_macro    94.608 212.880 R0 \
                            u_triangle_buffer.u_record_low.u_macro     17.172 170.880 MY \
                            u_position_table.u_sram0.u_macro           17.172  41.280 MY \
                            u_position_table.u_sram1.u_macro           17.172  85.440 MY
