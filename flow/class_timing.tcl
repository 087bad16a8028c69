# ==============================================================================
# class_timing.tcl
# Path classes and port register arrivals of a layout step
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE_DB).odb
source $::env(LAYER_PARASITICS_FILE)

set stage  $::env(STAGE_DB)
set corner $::env(CORNERS)

# Placement steps are timed with an ideal clock, the tree and global route
# steps on estimated wires, routed steps on extracted ones.
set ideal [string match {[23]_*} $stage]
if { $ideal } {
  set ::clock_tree_built 0
  read_sdc -mode func $::env(LAYOUT_SDC)
  read_sdc -mode shift $::env(LAYOUT_SHIFT_SDC)
  foreach scene_corner $::env(CORNERS) {
    define_scene shift_$scene_corner -mode shift -liberty $::env([string toupper $scene_corner]_LIB_FILES)
  }
  set_mode func
  estimate_parasitics -placement
} else {
  source $::env(FLOW_DIR)/timing_modes.tcl
  switch -glob -- $stage {
    4_* { estimate_parasitics -placement }
    5_1_grt { estimate_parasitics -global_routing }
    default { extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing }
  }
}

if { !$ideal } {
  set ::env(PORT_ARRIVAL_REPORT) $::env(REPORTS_DIR)/${stage}_port_arrivals_$corner.rpt
  source $::env(FLOW_ROOT)/scripts/port_arrivals.tcl
}

if { $corner eq "slow" } {
  set ::env(CLASS_REPORT) $::env(REPORTS_DIR)/${stage}_classes.rpt
  file delete $::env(CLASS_REPORT)
  source $::env(FLOW_ROOT)/scripts/timing_classes.tcl
}
