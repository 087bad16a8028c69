# ==============================================================================
# slvt_count.tcl
# SLVT share of the logic cells of one step
# ==============================================================================

# Logic cells as the sign-off SLVT count takes them: every standard cell but
# taps, fillers and decaps, and no macro.
read_db $::env(RESULTS_DIR)/$::env(STAGE_DB).odb

set total 0
set slvt  0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
    continue
  }
  incr total
  if { [string match *_ASAP7_75t_SL [$master getName]] } {
    incr slvt
  }
}
if { $total == 0 } {
  error "slvt_count: $::env(STAGE_DB) has no logic cell"
}
set stream [open $::env(REPORTS_DIR)/$::env(STAGE_DB)_slvt.rpt w]
puts $stream [format "%-12s %7d logic cells %7d SLVT %6.2f %%" $::env(STAGE_DB) $total $slvt \
  [expr { 100.0 * $slvt / $total }]]
close $stream
