# ==============================================================================
# views_sdc.tcl
# Stand-alone constraints of both modes
# ==============================================================================

# Both corners are loaded, as in the flow, so that each budget counts from
# the register nearest the mean clock arrival at SS and at FF alike. The
# wires are extracted first, since that register depends on them.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_DIR)/views_label.tcl
read_db $::env(VIEW_LAYOUT)/6_final.odb
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
source $::env(FLOW_DIR)/timing_modes.tcl

# Each budget is written as a number against a named register clock pin,
# which takes the place of the arrival helper that the sources call. The
# writer names the slow library of each port driver, which an FF session
# does not hold, so the name is dropped and the cell found in any corner.
foreach mode {func shift} {
  set target $::env(VIEW_FOLDER)/$::env(DESIGN_NAME)_$mode.sdc
  write_sdc -mode $mode -digits 4 $target.new

  set in  [open $target.new r]
  set out [open $target.free w]
  while { [gets $in line] >= 0 } {
    if { [string match {set_driving_cell *} $line] } {
      regsub { -library \S+} $line {} line
    }
    puts $out $line
  }
  close $in
  close $out
  file delete $target.new
  relabel $target.free $target flow/views_sdc.tcl
}
