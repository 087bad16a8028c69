# ==============================================================================
# timing_modes.tcl
# Functional and shift modes at both corners
# ==============================================================================

# The port budgets count from the registers' mean clock arrival once the
# tree stands, so the constraints are read again from their sources rather
# than from the copy that the last step wrote. The first named mode takes
# the place of the loaded one.
set ::clock_tree_built 1
read_sdc -mode func $::env(LAYOUT_SDC)
read_sdc -mode shift $::env(LAYOUT_SHIFT_SDC)
foreach corner $::env(CORNERS) {
  define_scene shift_$corner -mode shift -liberty $::env([string toupper $corner]_LIB_FILES)
}
set_mode func
set_propagated_clock [all_clocks]
