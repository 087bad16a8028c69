# ==============================================================================
# layout.mk
# Place-and-route tool of the layout flow
# ==============================================================================

PNR_EXE = /usr/local/bin/laypnr

# Hold repair on routes: no padding of ends that meet hold. Without it the
# repair pads every narrowly met end against crosstalk, which no limit of
# the block asks for.
export HOLD_REPAIR_ARGS = -hold_missed_only

# Crowded places of a placed step, counted by region: the router routes a
# copy globally (make layout-congestion CLASS_STAGE=3_3_place_gp)
.PHONY: layout-congestion
layout-congestion:
	@test -s $(FLOW_RESULTS)/$(CLASS_STAGE).odb || { echo "layout-congestion: no $(CLASS_STAGE).odb in $(FLOW_RESULTS)"; exit 1; }
	$(call run_script,$(CLASS_STAGE),$(FLOW_ROOT)/tools/congestion.tcl,$(CLASS_STAGE)_congestion)
