# ==============================================================================
# tall.mk
# Outline settings of the 2:1 block
# ==============================================================================

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Die height over die width
export OUTLINE_ASPECT      = 2

# Banks in two columns of four in the southeast, 15 um from the south and
# east core edges, facing a channel of 22 um; the record macros on the north
# edge and the position macros in one column 15 um from the west edge
# (specification, section 12.4). Lower left corners in die coordinates.
export MACRO_EDGE_UM       = 15
export MACRO_CHANNEL_UM    = 22
export MACRO_PLACES        = u_param_buffer.g_bank??0??.u_bank.u_macro    94.608  17.184 R0 \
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

# Pitch of the M9 straps, which are the supply pins, from one VDD strap to
# the next
export PDN_M9_PITCH_UM     = 5.4

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# Pitch and span of the pins on each edge (edge:pitch:from:to, in um along
# the edge). The pins are centred in the span, and the pitch is a whole
# number of the layer's tracks.
export PIN_EDGES           = west:1.536:2.16:254.88 north:1.152:2.16:126.36 \
                             east:0.288:2.16:254.88 south:3.408:2.16:126.36

# The stitch trades a chain end beyond this reach for a nearer register of
# another chain, 5 um inside the checks' limit for the moves after
# stitching. In route-r22a four strips had no register within reach.
export SCAN_END_REACH_UM   = 46

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

export CLOCK_TRUNK_START_UM = 2
export CLOCK_TRUNK_STEP_UM  = 120

# Lead window at FF, in ps (pattern:ps, first match first): the mean clock
# arrival of the registers that launch into a macro less the macro's own
# must be at least its need, the head start of the macro's hold checks.
# Each macro's need is derived from the hold of its inputs against the SRAM
# input budgets of the specification's hold budget. The banks take the
# larger of that and their lead of release 2.0 (route-r20a), since a bank
# input short of its lead takes a chain of delay cells, and the derived
# needs alone gave the bank inputs 135 hold cells against their 50. The
# other macros have no floor. The database escapes the brackets of g_bank,
# which ?? matches.
export SRAM_LEAD_NEEDS     = u_param_buffer.g_bank??0*:33.5 \
                             u_param_buffer.g_bank??1*:32.9 \
                             u_param_buffer.g_bank??2*:33.1 \
                             u_param_buffer.g_bank??3*:37.6 \
                             u_param_buffer.g_bank??4*:38.4 \
                             u_param_buffer.g_bank??5*:31.7 \
                             u_param_buffer.g_bank??6*:35.7 \
                             u_param_buffer.g_bank??7*:31.8 \
                             u_position_table.*:0 \
                             u_triangle_buffer.*:0

# Bank 6 and position 1 lie nearest the root, where every row of the list
# can come ahead of the skew window at SS. A third buffer on a trunk row
# delays the pin by about one buffer, which lies between the rows from the
# root and rows one buffer below it.
export SRAM_TAP_LATE_ROWS  = -1:BUFx4_ASAP7_75t_SL+BUFx4_ASAP7_75t_SL+BUFx4_ASAP7_75t_SL+gate \
                             -1:BUFx4_ASAP7_75t_SL+BUFx5_ASAP7_75t_SL+BUFx5_ASAP7_75t_SL+gate

# Hold cells that the SRAM inputs of each macro group may take, from which
# the tree step derives each macro's lead need (release 2.2's budget)
export SRAM_HOLD_BUDGETS   = banks:50 positions:25 records:25

# Skew window at SS, in ps: no macro may come earlier than the latest
# clk_core sink less this figure. It keeps the skew over all sinks 5 ps
# under the clock report's limit of 80 ps (release 2.1: 69.9 ps). With 72
# ps the placement of route-r22c at 893 ps left bank 6 no row: its latest
# row that met its lead came 1.5 ps early.
export SRAM_SKEW_LIMIT_PS  = 75

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# The chain ends must lie within a fifth of the die height (51.4 um) of
# their pins.
export SCAN_END_LIMIT_UM   = 51.4
