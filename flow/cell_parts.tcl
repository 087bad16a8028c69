# ==============================================================================
# cell_parts.tcl
# Standard cells of the routed block by origin
# ==============================================================================

read_db $::env(RESULTS_DIR)/$::env(STAGE_DB).odb

# Instance names of the synthesized netlist
set synthesized [dict create]
set stream [open $::env(RESULTS_DIR)/1_2_yosys.v r]
while { [gets $stream line] >= 0 } {
  if { [regexp {^\s+[A-Za-z0-9]+_ASAP7_75t_[A-Z]+\s+\\?(\S+)\s*\(} $line -> name] } {
    dict set synthesized $name 1
  }
}
close $stream
if { [dict size $synthesized] == 0 } {
  utl::error FLW 995 "No cell read from the synthesized netlist."
}

# Classes in order of precedence
set classes {
  taps            {^TAP}
  fill            {^(FILLER|DECAP)}
  spares          {^spare_g[0-9]+_}
  ties            {^TIE}
  hold            {^hold[0-9]+$}
  clones          {_split[0-9]+$}
  clock           {^(clkbuf_|clock_|clkload)}
  scan            {^(scan_en_buffer_|test_mode_buffer_|scan_out_buffer_)}
}
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  set name  [string map {\\ {}} [$inst getName]]
  set class ""
  foreach { label pattern } $classes {
    set subject [expr { $label in {taps fill ties} ? [$master getName] : $name }]
    if { [regexp $pattern $subject] && ($label ne "clones" || [string match ICG* [$master getName]]) } {
      set class $label
      break
    }
  }
  if { $class eq "" } {
    set class [expr { [dict exists $synthesized $name] ? "synthesized" : "repair" }]
  }
  dict incr counts $class
}

set report [open $::env(REPORTS_DIR)/$::env(STAGE_DB)_parts.rpt w]
set cells 0
foreach class {synthesized ties scan clones clock repair hold spares} label {
  "synthesized cells, names kept" "tie cells" "scan enable, test mode trees, chain ends"
  "clock gate clones" "clock trunk and tree buffers" "cells added or rebuilt by repair" "hold repair"
  "spare groups, tie cells included"
} {
  set count [expr { [dict exists $counts $class] ? [dict get $counts $class] : 0 }]
  incr cells $count
  puts $report [format "%-42s %8d" $label $count]
}
puts $report [format "%-42s %8d" "standard cells" $cells]
foreach class {taps fill} label {taps "fill and decap"} {
  puts $report [format "%-42s %8d" $label [expr { [dict exists $counts $class] ? [dict get $counts $class] : 0 }]]
}
close $report
