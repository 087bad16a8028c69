# ==============================================================================
# route_eco.tcl
# Hold repair of the routed block at FF alone
# ==============================================================================

# With both corners loaded, each port budget counts from the register
# nearest the mean clock arrival at SS and FF together, which can lie a few
# ps from the FF mean that the sign-off timing takes, one corner at a time.
# After the repair on extracted wires, 59 input ports then missed hold by up
# to 2.1 ps at FF alone. This step repairs hold again with the fast corner
# alone, to ROUTE_ECO_HOLD_MARGIN, and routes the changed nets.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_2_route.odb
source $::env(LAYER_PARASITICS_FILE)
source $::env(FLOW_DIR)/timing_modes.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_DIR)/hold_repair.tcl
set ::env(HOLD_SLACK_MARGIN) $::env(ROUTE_ECO_HOLD_MARGIN)

proc report_hold { label } {
  foreach scene [get_scenes] {
    set name [get_name $scene]
    utl::info FLW 985 [format "%-8s %-12s setup %8.1f ps  hold %8.1f ps" $label $name \
      [sta::worst_slack -max -scene $name] [sta::worst_slack -min -scene $name]]
  }
}

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_hold routed

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

global_route -start_incremental
repair_timing_helper -hold
detailed_placement
global_route -end_incremental

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1 {*}$route_args
if { ![design_is_routed] } {
  utl::error FLW 986 "The hold repair at FF left unrouted nets."
}
if { [file size $::env(REPORTS_DIR)/5_route_eco_drc.rpt] > 0 } {
  utl::error FLW 987 "The hold repair at FF left routing faults, listed in 5_route_eco_drc.rpt."
}

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_hold repaired
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
