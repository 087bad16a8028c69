# ==============================================================================
# views_timing.tcl
# Liberty and SPEF of the routed block at one corner
# ==============================================================================

# CORNERS names the one corner of this session. With both loaded, the fast
# model takes the slow clock-to-output times.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_DIR)/views_label.tcl
read_db $::env(VIEW_LAYOUT)/6_final.odb

# The constraints are the functional ones without the port drivers, which
# would be counted into every arc of the model. The budgets count from the
# registers' mean clock arrival, as after the tree.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

set target $::env(VIEW_FOLDER)/$::env(DESIGN_NAME)_$::env(VIEW_CORNER)

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $target.spef.new
read_spef $target.spef.new

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

write_timing_model -library_name $::env(DESIGN_NAME)_$::env(VIEW_CORNER) \
  -cell_name $::env(DESIGN_NAME) $target.lib.new
relabel $target.lib.new $target.lib flow/views_timing.tcl
relabel $target.spef.new $target.spef flow/views_timing.tcl
