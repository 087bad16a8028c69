# ==============================================================================
# pins.tcl
# Signal pins in their order, at a regular pitch
# ==============================================================================

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Pin order
# ------------------------------------------------------------------------------

# The GPU top keeps each pin's side, layer and order along its edge from the
# 1.x hand-off LEF. The order lives in its own file, so that the flow never
# reads the LEF that it writes.
set edges [dict create west {} north {} east {} south {}]
set layers [dict create]
set stream [open $::env(PIN_ORDER) r]
while { [gets $stream line] >= 0 } {
  if { [regexp {^\s*(#|$)} $line] } {
    continue
  }
  if { ![regexp {^(west|north|east|south)\s+(M\d)\s+(\S+)\s*$} $line -> edge layer name] } {
    utl::error FLW 924 "Unreadable line in $::env(PIN_ORDER): $line"
  }
  if { [dict exists $layers $name] } {
    utl::error FLW 924 "Pin $name stands twice in $::env(PIN_ORDER)."
  }
  dict lappend edges $edge $name
  dict set layers $name $layer
}
close $stream

foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { ![dict exists $layers [$bterm getName]] } {
    utl::error FLW 921 "Port [$bterm getName] has no place in $::env(PIN_ORDER)."
  }
}
dict for { name layer } $layers {
  if { [$block findBTerm $name] eq "NULL" } {
    utl::error FLW 922 "$::env(PIN_ORDER) holds $name, which the block lacks."
  }
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Each edge's pins run at the pitch of the outline's settings, centred in
# the span that the settings give along the edge, every pin on a track.
set die    [$block getDieArea]
set depth  [expr { round(0.084 * $dbu) }]
set width  [expr { round(0.024 * $dbu) }]

set spans [dict create]
foreach entry $::env(PIN_EDGES) {
  if { ![regexp {^(west|north|east|south):([0-9.]+):([0-9.]+):([0-9.]+)$} $entry -> edge pitch from to] } {
    utl::error FLW 928 "Unreadable entry in PIN_EDGES: $entry"
  }
  dict set spans $edge [list [expr { round($pitch * $dbu) }] [expr { round($from * $dbu) }] [expr { round($to * $dbu) }]]
}

set report [open $::env(REPORTS_DIR)/pins.rpt w]
puts $report [format "%-6s %-6s %6s %10s %10s %10s" edge layer pins "pitch um" "first um" "last um"]
set placed 0
dict for { edge names } $edges {
  set count [llength $names]
  if { $count == 0 } {
    continue
  }
  set layer [dict get $layers [lindex $names 0]]
  foreach name $names {
    if { [dict get $layers $name] ne $layer } {
      utl::error FLW 925 "The $edge edge mixes layers $layer and [dict get $layers $name]."
    }
  }
  if { ![dict exists $spans $edge] } {
    utl::error FLW 928 "PIN_EDGES gives no pitch and span for the $edge edge."
  }
  lassign [dict get $spans $edge] pitch low high
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  set tracks [expr { $edge in {west east} ? [$grid getGridY] : [$grid getGridX] }]
  set origin [lindex $tracks 0]
  set step   [expr { [lindex $tracks 1] - $origin }]
  if { $pitch % $step != 0 || $pitch < 2 * $step } {
    utl::error FLW 926 "The $edge edge's pitch of [expr { double($pitch) / $dbu }] um is not a whole number of\
      $layer tracks, two or more."
  }
  if { ($count - 1) * $pitch > $high - $low } {
    utl::error FLW 926 "The $edge edge's span cannot hold its $count pins at [expr { double($pitch) / $dbu }] um."
  }
  set first [expr { ($low + $high - ($count - 1) * $pitch) / 2 }]
  set first [expr { $origin + (($first - $origin + $step / 2) / $step) * $step }]

  set index 0
  foreach name $names {
    set along [expr { $first + $index * $pitch }]
    switch -- $edge {
      west  { set x [expr { [$die xMin] + $depth / 2 }]; set y $along; set size [list $depth $width] }
      east  { set x [expr { [$die xMax] - $depth / 2 }]; set y $along; set size [list $depth $width] }
      south { set x $along; set y [expr { [$die yMin] + $depth / 2 }]; set size [list $width $depth] }
      north { set x $along; set y [expr { [$die yMax] - $depth / 2 }]; set size [list $width $depth] }
    }
    place_pin -pin_name $name -layer $layer \
      -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
      -pin_size [lmap value $size { expr { double($value) / $dbu }}]
    incr index
    incr placed
  }
  puts $report [format "%-6s %-6s %6d %10.3f %10.3f %10.3f" $edge $layer $count \
    [expr { double($pitch) / $dbu }] [expr { double($first) / $dbu }] \
    [expr { double($first + ($count - 1) * $pitch) / $dbu }]]
  utl::info FLW 923 [format "Pins: %d on the %s edge (%s) every %.3f um from %.3f um." \
    $count $edge $layer [expr { double($pitch) / $dbu }] [expr { double($first) / $dbu }]]
}
close $report
utl::info FLW 927 "Pins: $placed signal pins placed in the order of $::env(PIN_ORDER)."
