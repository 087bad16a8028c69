# ==============================================================================
# stage_timing.tcl
# Setup stage report of a routed block alone
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE_DB).odb
source $::env(LAYER_PARASITICS_FILE)
source $::env(FLOW_DIR)/timing_modes.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing

source $::env(FLOW_ROOT)/scripts/stage_report.tcl
