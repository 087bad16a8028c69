# ==============================================================================
# sram_clock_timing.tcl
# SRAM clock report of a saved step at one corner
# ==============================================================================

# CORNERS names the one corner of this session. A routed step is extracted,
# an earlier one estimated with the clock wires on M5.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE_DB).odb
source $::env(LAYER_PARASITICS_FILE)
source $::env(FLOW_DIR)/timing_modes.tcl
source $::env(FLOW_DIR)/clock_nets.tcl

if { [design_is_routed] } {
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set ::env(SRAM_CLOCK_CORNER) $::env(CORNERS)
set ::env(SRAM_CLOCK_REPORT) $::env(REPORTS_DIR)/$::env(STAGE_DB)_sram_clock_$::env(CORNERS).rpt
source $::env(FLOW_ROOT)/scripts/sram_clock_report.tcl
