# ==============================================================================
# route_repair.tcl
# Setup and hold repair on the extracted routes
# ==============================================================================

source $::env(FLOW_DIR)/timing_modes.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_DIR)/hold_repair.tcl

proc report_slacks { label } {
  foreach scene [get_scenes] {
    set name [get_name $scene]
    utl::info FLW 980 [format "%-8s %-12s setup %8.1f ps  hold %8.1f ps" $label $name \
      [sta::worst_slack -max -scene $name] [sta::worst_slack -min -scene $name]]
  }
}

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_slacks routed

# ------------------------------------------------------------------------------
# Repair round
# ------------------------------------------------------------------------------

# The sign-off extraction reads a long wire slower than the flow's own, by
# up to 1.4 times on a net of 170 um, so slews are repaired with a margin.
global_route -start_incremental
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_SLEW_MARGIN)
repair_timing_helper
detailed_placement
global_route -end_incremental
detailed_route {*}$::all_args

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_slacks repaired
