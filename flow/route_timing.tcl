# ==============================================================================
# route_timing.tcl
# Extracted timing of the routed block at one corner
# ==============================================================================

# CORNERS names the one corner of this session. Both modes are timed, and
# the setup stages are reported at the slow corner.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE_DB).odb
source $::env(LAYER_PARASITICS_FILE)
source $::env(FLOW_DIR)/timing_modes.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing

set stage  $::env(STAGE_DB)
set corner $::env(CORNERS)
set report $::env(REPORTS_DIR)/${stage}_timing_$corner.rpt

# ------------------------------------------------------------------------------
# Whole block
# ------------------------------------------------------------------------------

set stream [open $report w]
puts $stream "Timing of $stage at $corner, extracted wires"
puts $stream ""
puts $stream [format "%-6s %10s %12s %8s %10s %12s %8s" mode "setup WNS" "setup TNS" failing \
  "hold WNS" "hold TNS" failing]
foreach mode {func shift} scene [list $corner shift_$corner] {
  set counts {}
  foreach side {max min} {
    lappend counts [sta::worst_slack -$side -scene $scene] [sta::total_negative_slack -$side -scene $scene] \
      [llength [find_timing_paths -path_delay $side -scenes $scene -slack_max 0 \
                  -group_path_count 100000 -endpoint_path_count 1]]
  }
  puts $stream [format "%-6s %10.1f %12.1f %8d %10.1f %12.1f %8d" $mode {*}$counts]
}
puts $stream ""
close $stream

# ------------------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------------------

foreach scene [list $corner shift_$corner] {
  foreach side {max min} {
    report_checks -path_delay $side -scenes $scene -group_path_count 5 -format end >> $report
    report_checks -path_delay $side -scenes $scene -fields {slew capacitance fanout} >> $report
  }
}

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------

# scan_en is timed in shift mode alone, through its tree to every SE pin
foreach side {max min} {
  report_checks -from [get_ports scan_en] -path_delay $side -scenes shift_$corner \
    -fields {slew fanout} >> $report
}

# ------------------------------------------------------------------------------
# Setup stages
# ------------------------------------------------------------------------------

if { $corner eq "slow" } {
  set ::env(STAGE_REPORT) $::env(REPORTS_DIR)/${stage}_stages.rpt
  source $::env(FLOW_ROOT)/scripts/stage_report.tcl
}
