# ==============================================================================
# eco_paths.tcl
# Worst setup path into each register group of ECO 2
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
source $::env(FLOW_DIR)/timing_modes.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing

# The new paths, by the registers that end them. Those of the box test are
# the ECO's stages, held to the slack below; the others end on released
# registers or on clk_axi registers and are reported beside them.
set groups {
  {A+3  "third vertex of the box"       stage {u_setup_front.box_x2_q* u_setup_front.box_y2_q*}}
  {A+4  "sample test of the box"        stage {u_setup_front.box_empty_q*}}
  {A+6  "cull with CULL_SMALL"          stage {u_setup_front.cull$*}}
  {axi  "CULL_SMALL and write data"     other {u_axi_regs.cull_small* u_axi_regs.w_data_reg\[4\]*}}
  {axi  "read data, bits 4 and 8"       other {u_axi_regs.axi_rdata\[4\]* u_axi_regs.axi_rdata\[8\]*}}
}
set least_slack $::env(ECO_PATH_SLACK_PS)

set report [open $::env(REPORTS_DIR)/6_final_eco_paths.rpt w]
puts $report [format "Setup paths of ECO 2 at SS, extracted wires, stages held to %.0f ps" $least_slack]
puts $report ""
puts $report [format "%-5s %-30s %5s %9s  %-6s %s" cycle group ends slack result "worst path"]
puts $report [string repeat - 120]
set misses 0
foreach entry $groups {
  lassign $entry cycle name kind patterns
  set endpoints {}
  foreach pattern $patterns {
    set cells [get_cells -quiet $pattern]
    if { [llength $cells] == 0 } {
      utl::error ECO 90 "Pattern $pattern of $name matches no register."
    }
    foreach pin [get_pins -of_objects $cells -filter "direction == input"] {
      if { [get_property $pin lib_pin_name] eq "D" } {
        lappend endpoints $pin
      }
    }
  }
  set path [lindex [find_timing_paths -to $endpoints -path_delay max -group_path_count 1 \
                      -endpoint_path_count 1 -scenes slow] 0]
  if { $path eq "" } {
    utl::error ECO 91 "$name has no timed path."
  }
  set slack [get_property $path slack]
  set result ok
  if { $kind eq "stage" && $slack < $least_slack } {
    set result slack
    incr misses
  } elseif { $slack <= 0 } {
    set result slack
    incr misses
  }
  puts $report [format "%-5s %-30s %5d %9.1f  %-6s %s -> %s" $cycle $name [llength $endpoints] $slack \
    $result [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts $report ""
puts $report "[llength $groups] groups, $misses missing their slack"
close $report
if { $misses > 0 } {
  utl::error ECO 92 "$misses groups of ECO 2 miss their slack (6_final_eco_paths.rpt)."
}
