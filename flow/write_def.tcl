# ==============================================================================
# write_def.tcl
# DEF and netlist of a saved layout step
# ==============================================================================

read_db $::env(RESULTS_DIR)/$::env(STAGE_DB).odb
write_def $::env(RESULTS_DIR)/$::env(STAGE_DB).def

# Taps carry no logic and stay out of the netlist for the equivalence proof.
write_verilog -remove_cells {TAPCELL*} $::env(RESULTS_DIR)/$::env(STAGE_DB).v
