# ==============================================================================
# place_timing.tcl
# Setup timing of the placed block at SS
# ==============================================================================

source $::env(FLOW_DIR)/load_stage.tcl

set stage  $::env(STAGE_DB)
set target $::env(PLACE_WNS_TARGET_PS)
set report $::env(REPORTS_DIR)/${stage}_timing.rpt

# ------------------------------------------------------------------------------
# Whole block
# ------------------------------------------------------------------------------

set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set failing [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]

set cells 0
set slvt  0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ne "CORE" } {
    continue
  }
  incr cells
  if { [string match *_ASAP7_75t_SL [$master getName]] } {
    incr slvt
  }
}

set stream [open $report w]
puts $stream "Setup timing of $stage at SS, functional mode, estimated wires"
puts $stream ""
puts $stream [format "%-28s %10.1f ps" "worst slack" $wns]
puts $stream [format "%-28s %10.1f ps" "total negative slack" $tns]
puts $stream [format "%-28s %10d" "failing endpoints" $failing]
puts $stream [format "%-28s %10.1f ps (%s)" "target worst slack" $target \
  [expr { $wns >= $target ? "met" : "missed" }]]
puts $stream [format "%-28s %10d" "standard cells" $cells]
puts $stream [format "%-28s %10.1f %%" "SLVT share" [expr { 100.0 * $slvt / $cells }]]
puts $stream ""
close $stream

# ------------------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------------------

foreach group {clk_core clk_axi} {
  report_checks -path_delay max -path_group $group -group_path_count 5 -format end >> $report
  report_checks -path_delay max -path_group $group -fields {slew capacitance fanout} >> $report
}

# ------------------------------------------------------------------------------
# Setup stages
# ------------------------------------------------------------------------------

set ::env(STAGE_REPORT) $::env(REPORTS_DIR)/${stage}_stages.rpt
source $::env(FLOW_ROOT)/scripts/stage_report.tcl

utl::info FLW 950 [format "%s: worst slack %.1f ps, total %.1f ps, %d failing endpoints (target %s ps)" \
  $stage $wns $tns $failing $target]
