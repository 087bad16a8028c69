# ==============================================================================
# square.mk
# Outline settings of the square block
# ==============================================================================

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Die height over die width
export OUTLINE_ASPECT      = 1

# Arrangement a: the banks in two pairs of columns of two, flush with the
# south core edge in the southeast, each pair facing a channel of 22 um, the
# east pair 15 um from the east edge; the record macros on the north edge in
# the northeast, facing each other across a channel of 44 um beside the
# plane pins; the position macros in one column 15 um from the west edge,
# centred. Arrangement b keeps the banks 15 um above the south edge, and so
# moves the 256x256 record macro to the northwest corner, 15 um from the
# west edge, the position macros below it, flush with the south edge, and
# narrows the west bank channel to 16.2 um. Lower left corners in die
# coordinates.
SQUARE_ARRANGEMENT        ?= a

export MACRO_EDGE_UM       = 15
export MACRO_CHANNEL_UM    = 22

MACRO_PLACES_a             = u_param_buffer.g_bank??0??.u_bank.u_macro  147.528   2.160 R0 \
                             u_param_buffer.g_bank??1??.u_bank.u_macro  147.528  46.320 R0 \
                             u_param_buffer.g_bank??2??.u_bank.u_macro  108.756   2.160 MY \
                             u_param_buffer.g_bank??3??.u_bank.u_macro  108.756  46.320 MY \
                             u_param_buffer.g_bank??4??.u_bank.u_macro   87.696   2.160 R0 \
                             u_param_buffer.g_bank??5??.u_bank.u_macro   87.696  46.320 R0 \
                             u_param_buffer.g_bank??6??.u_bank.u_macro   48.924   2.160 MY \
                             u_param_buffer.g_bank??7??.u_bank.u_macro   48.924  46.320 MY \
                             u_position_table.u_sram0.u_macro            17.172  47.616 MY \
                             u_position_table.u_sram1.u_macro            17.172  91.776 MY \
                             u_triangle_buffer.u_record_high.u_macro    147.528 137.280 R0 \
                             u_triangle_buffer.u_record_low.u_macro      70.200  95.280 MY

MACRO_PLACES_b             = u_param_buffer.g_bank??0??.u_bank.u_macro  147.528  17.184 R0 \
                             u_param_buffer.g_bank??1??.u_bank.u_macro  147.528  61.344 R0 \
                             u_param_buffer.g_bank??2??.u_bank.u_macro  108.756  17.184 MY \
                             u_param_buffer.g_bank??3??.u_bank.u_macro  108.756  61.344 MY \
                             u_param_buffer.g_bank??4??.u_bank.u_macro   87.696  17.184 R0 \
                             u_param_buffer.g_bank??5??.u_bank.u_macro   87.696  61.344 R0 \
                             u_param_buffer.g_bank??6??.u_bank.u_macro   54.756  17.184 MY \
                             u_param_buffer.g_bank??7??.u_bank.u_macro   54.756  61.344 MY \
                             u_position_table.u_sram0.u_macro            17.172   2.160 MY \
                             u_position_table.u_sram1.u_macro            17.172  46.320 MY \
                             u_triangle_buffer.u_record_high.u_macro    147.528 137.280 R0 \
                             u_triangle_buffer.u_record_low.u_macro      17.172  95.280 MY

export MACRO_PLACES        = $(MACRO_PLACES_$(SQUARE_ARRANGEMENT))

export PDN_M9_PITCH_UM     = 5.4

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# The east edge's 795 pins take every fourth M4 track, the closest pitch
# that keeps two free tracks between neighbours.
export PIN_EDGES           = west:1.056:2.16:179.28 north:1.632:2.16:179.28 \
                             east:0.192:2.16:179.28 south:4.896:2.16:179.28

# The stitch trades a chain end beyond this reach for a nearer register of
# another chain. route-s30a traded 25 ends at 31.3 um, and its scan input
# class of two branches took 60 hold cells against a budget of 40. At 46 um
# (route-s30c) the route repairs left 37.7% SLVT, and the swap to LVT
# stopped at 31.0% against its goal of 30%.
export SCAN_END_REACH_UM   = 31.3

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

export CLOCK_TRUNK_START_UM = 2
export CLOCK_TRUNK_STEP_UM  = 120

# The root stands at the corner of the bank array, and in arrangement a the
# nearest bank's weakest row from the root came 10.8 ps ahead of the skew
# window at SS. Rows one buffer below the root, on the way to the macro's
# leaf, come later.
export SRAM_TAP_LATE_ROWS  = 1:BUFx4_ASAP7_75t_SL+gate \
                             1:BUFx6f_ASAP7_75t_SL+gate \
                             1:BUFx8_ASAP7_75t_SL+gate \
                             1:BUFx12f_ASAP7_75t_SL+gate

# No floor: each macro's lead need is derived from the hold of its inputs
# against the SRAM input budgets of the specification's hold budget
export SRAM_LEAD_NEEDS     =
export SRAM_HOLD_BUDGETS   = banks:50 positions:25 records:25
export SRAM_SKEW_LIMIT_PS  = 75

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# The chain ends must lie within 51.4 um of their pins, the 2:1 block's
# reach. The clk_axi chain needs it: its registers lie under the north pins
# between the record macro and the position macros, and its scan_out pin
# by the southwest corner, 37.6 um along the edge in route-s30a.
export SCAN_END_LIMIT_UM   = 51.4
