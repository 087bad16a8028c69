# ==============================================================================
# macro_place.tcl
# Banks, record and position macros by data flow
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

# x steps of two sites keep the macros on the M1 and M3 tracks, y steps of
# the M4 pitch keep their pins on the M4 tracks.
set x_step 0.108
set y_step 0.048

# ------------------------------------------------------------------------------
# Places
# ------------------------------------------------------------------------------

# The outline's settings give each macro's lower left corner in die
# coordinates and its orientation. Every macro must match exactly one entry.
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    lappend macros $inst
  }
}
set places $::env(MACRO_PLACES)
if { [llength $places] % 4 != 0 } {
  utl::error FLW 918 "MACRO_PLACES holds [llength $places] words, not a name, x, y and orientation for each macro."
}

set placements {}
set placed [dict create]
foreach {pattern x y orient} $places {
  set found {}
  foreach inst $macros {
    if { [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 910 "MACRO_PLACES entry $pattern matches [llength $found] macros, not one."
  }
  set inst [lindex $found 0]
  if { [dict exists $placed [$inst getName]] } {
    utl::error FLW 915 "[$inst getName] has two places in MACRO_PLACES."
  }
  if { $orient ni {R0 MY MX R180} } {
    utl::error FLW 916 "[$inst getName] has the orientation $orient, which turns its M4 pins off their tracks."
  }
  if { abs($x / $x_step - round($x / $x_step)) > 1e-6 || abs($y / $y_step - round($y / $y_step)) > 1e-6 } {
    utl::error FLW 917 "[$inst getName] at $x $y is off the $x_step by $y_step um grid of the tracks."
  }
  dict set placed [$inst getName] 1
  lappend placements $inst $x $y $orient
}
set others {}
foreach inst $macros {
  if { ![dict exists $placed [$inst getName]] } {
    lappend others [$inst getName]
  }
}
if { [llength $others] > 0 } {
  utl::error FLW 911 "Macros with no place in the floorplan: $others"
}

foreach {inst x y orient} $placements {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

set core    [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set edge    $::env(MACRO_EDGE_UM)
set halo    $::env(MACRO_HALO_UM)

# Macros stand at least the stack gap apart, and a gap under two halos lies
# wholly under their keep-outs.
set gap_least $::env(MACRO_STACK_GAP_UM)

# A hard blockage covers each macro and its halo, so that no cell crowds the
# pin edges and no sliver of row is left between stacked macros.
foreach {inst x y orient} $placements {
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr { [microns [$box xMin]] - $halo }] [expr { [microns [$box yMin]] - $halo }] \
    [expr { [microns [$box xMax]] + $halo }] [expr { [microns [$box yMax]] + $halo }]]
}

# ------------------------------------------------------------------------------
# Report and check
# ------------------------------------------------------------------------------

foreach {inst x y orient} $placements {
  set box [$inst getBBox]
  set left   [expr { [microns [$box xMin]] - $core_x0 }]
  set right  [expr { $core_x1 - [microns [$box xMax]] }]
  set bottom [expr { [microns [$box yMin]] - $core_y0 }]
  set top    [expr { $core_y1 - [microns [$box yMax]] }]
  foreach gap [list $left $right $bottom $top] {
    if { $gap < $edge - 1e-3 && $gap > 1e-3 } {
      utl::error FLW 912 "[$inst getName] stands [format %.2f $gap] um from the core edge."
    }
    if { $gap < -1e-3 } {
      utl::error FLW 913 "[$inst getName] lies outside the core."
    }
  }
  foreach {other ox oy oorient} $placements {
    if { $other eq $inst } {
      continue
    }
    set obox [$other getBBox]
    if { [microns [$box xMin]] < [microns [$obox xMax]] + $gap_least - 1e-3
         && [microns [$obox xMin]] < [microns [$box xMax]] + $gap_least - 1e-3
         && [microns [$box yMin]] < [microns [$obox yMax]] + $gap_least - 1e-3
         && [microns [$obox yMin]] < [microns [$box yMax]] + $gap_least - 1e-3 } {
      utl::error FLW 919 "[$inst getName] stands closer than $gap_least um to [$other getName]."
    }
  }
  utl::info FLW 914 [format "%-48s %-5s at %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]]]
}
