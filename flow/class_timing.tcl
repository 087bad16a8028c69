# ==============================================================================
# class_timing.tcl
# Path classes and port register arrivals of a routed block
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE_DB).odb
source $::env(LAYER_PARASITICS_FILE)
source $::env(FLOW_DIR)/timing_modes.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing

set stage  $::env(STAGE_DB)
set corner $::env(CORNERS)

set ::env(PORT_ARRIVAL_REPORT) $::env(REPORTS_DIR)/${stage}_port_arrivals_$corner.rpt
source $::env(FLOW_ROOT)/scripts/port_arrivals.tcl

if { $corner eq "slow" } {
  set ::env(CLASS_REPORT) $::env(REPORTS_DIR)/${stage}_classes.rpt
  file delete $::env(CLASS_REPORT)
  source $::env(FLOW_ROOT)/scripts/timing_classes.tcl
}
