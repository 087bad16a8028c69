# ==============================================================================
# layout.mk
# Place-and-route tool of the layout flow
# ==============================================================================

PNR_EXE = /usr/local/bin/laypnr

# Hold repair on routes: no padding of ends that meet hold. Without it the
# repair pads every narrowly met end against crosstalk, which no limit of
# the block asks for.
export HOLD_REPAIR_ARGS = -hold_missed_only
