# ==============================================================================
# congestion.tcl
# Routing congestion of a placed step, by region
# ==============================================================================

# Run through the layout flow's run_script on STAGE_DB. The router routes a
# copy of the placed design globally and lists its crowded places, which are
# counted here in square bins over the die.
read_db $::env(RESULTS_DIR)/$::env(STAGE_DB).odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(PLATFORM_DIR)/fastroute.tcl

set places $::env(REPORTS_DIR)/$::env(STAGE_DB)_congestion_places.rpt
set clean [check_routability -allow_congestion -report_file $places]

set block [ord::get_db_block]
set die   [$block getDieArea]
set bin   [ord::microns_to_dbu 20.0]
set columns [expr { ([$die dx] + $bin - 1) / $bin }]
set rows    [expr { ([$die dy] + $bin - 1) / $bin }]
set counts  [dict create]
set markers 0
if { [file exists $places] } {
  set stream [open $places]
  foreach line [split [read $stream] "\n"] {
    if { [regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line -> x0 y0 x1 y1] } {
      set column [expr { int(($x0 + $x1) / 2.0 / 20.0) }]
      set row    [expr { int(($y0 + $y1) / 2.0 / 20.0) }]
      dict incr counts "$column $row"
      incr markers
    }
  }
  close $stream
}
if { !$clean && $markers == 0 } {
  error "The router found congestion, but no place could be read from $places."
}

set report [open $::env(REPORTS_DIR)/$::env(STAGE_DB)_congestion.rpt w]
puts $report "Crowded places of $::env(STAGE_DB) by 20 um bin, north at the top ([expr { $clean ? "routes clean" : "congested" }], $markers places)"
puts $report ""
for { set row [expr { $rows - 1 }] } { $row >= 0 } { incr row -1 } {
  set line [format "%6.0f " [expr { $row * 20.0 }]]
  for { set column 0 } { $column < $columns } { incr column } {
    set count [expr { [dict exists $counts "$column $row"] ? [dict get $counts "$column $row"] : 0 }]
    append line [format "%5s" [expr { $count == 0 ? "." : $count }]]
  }
  puts $report $line
}
close $report
puts [exec cat $::env(REPORTS_DIR)/$::env(STAGE_DB)_congestion.rpt]
