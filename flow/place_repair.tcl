# ==============================================================================
# place_repair.tcl
# Setup repair after detailed placement
# ==============================================================================

# The stock placement only repairs slew and load; setup is repaired here on
# placed wires, before the clock tree, and the cells are legalized again.
# Hold waits for the tree.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
optimize_mirroring
global_connect
estimate_parasitics -placement
