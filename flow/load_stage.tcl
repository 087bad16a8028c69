# ==============================================================================
# load_stage.tcl
# Saved layout step with libraries and constraints
# ==============================================================================

# Loads $STAGE_DB with the corner's libraries and reads the block's own SDC,
# keeping whatever the read reported in ::sdc_messages for the checks.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE_DB).odb

utl::teeStringBegin
read_sdc $::env(LAYOUT_SDC)
set ::sdc_messages [utl::teeStringEnd]

source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
