# ==============================================================================
# hold_cells.tcl
# Hold cells of the routed block by link class
# ==============================================================================

read_db $::env(RESULTS_DIR)/$::env(STAGE_DB).odb
source $::env(FLOW_DIR)/clock_nets.tcl
source $::env(FLOW_DIR)/hold_links.tcl
report_hold_cells $::env(REPORTS_DIR)/$::env(STAGE_DB)_hold_cells.rpt
