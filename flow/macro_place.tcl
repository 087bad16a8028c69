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
proc snap { value step direction } {
  set count [expr { $value / $step }]
  if { $direction eq "up" } {
    set count [expr { ceil($count - 1e-6) }]
  } else {
    set count [expr { floor($count + 1e-6) }]
  }
  return [expr { $count * $step }]
}

set x_step 0.108
set y_step 0.048

# ------------------------------------------------------------------------------
# Find the macros
# ------------------------------------------------------------------------------

set banks       {}
set record_low  {}
set record_high {}
set positions   {}
set others      {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ne "BLOCK" } {
    continue
  }
  set name [$inst getName]
  set cell [$master getName]
  if { $cell eq "fakeram_256x64" && [string match *u_param_buffer* $name] } {
    lappend banks $inst
  } elseif { $cell eq "fakeram7_256x256" && [string match *u_triangle_buffer* $name] } {
    lappend record_low $inst
  } elseif { $cell eq "fakeram_256x64" && [string match *u_triangle_buffer* $name] } {
    lappend record_high $inst
  } elseif { $cell eq "fakeram_256x64" && [string match *u_position_table* $name] } {
    lappend positions $inst
  } else {
    lappend others $name
  }
}
if { [llength $banks] != 8 || [llength $record_low] != 1 || [llength $record_high] != 1
     || [llength $positions] != 2 } {
  utl::error FLW 910 "Expected 8 banks, 2 record and 2 position macros, found [llength $banks],\
    [expr { [llength $record_low] + [llength $record_high] }] and [llength $positions]."
}
if { [llength $others] > 0 } {
  utl::error FLW 911 "Macros with no place in the floorplan: $others"
}
proc by_name { insts } {
  return [lmap entry [lsort -dictionary -index 0 [lmap inst $insts { list [$inst getName] $inst }]] {
    lindex $entry 1
  }]
}
set banks     [by_name $banks]
set positions [by_name $positions]

# ------------------------------------------------------------------------------
# Positions
# ------------------------------------------------------------------------------

set core    [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

set edge    $::env(MACRO_EDGE_UM)
set channel $::env(MACRO_CHANNEL_UM)
set halo    $::env(MACRO_HALO_UM)

set bank_master [[lindex $banks 0] getMaster]
set bank_width  [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set low_master  [[lindex $record_low 0] getMaster]
set low_width   [microns [$low_master getWidth]]
set low_height  [microns [$low_master getHeight]]

# Parameter banks: two columns of four in the southeast, beside the quad
# pins, at the edge distance from the south edge, so that rows run between
# the banks and the scan pins below them. The pins of a bank are all on its
# west edge, so the east column stands as drawn and the west column is
# mirrored: both face the channel between them. The lowest pin of a bank
# (rd_out[0]) lies 24 nm beside its ground bar and can only be reached from
# below, so the banks of a column stand apart.
set east_x [snap [expr { $core_x1 - $edge - $bank_width }] $x_step down]
set west_x [snap [expr { $east_x - $channel - $bank_width }] $x_step down]
set bank_y [snap [expr { $core_y0 + $edge }] $y_step up]
set bank_pitch [expr { $bank_height + $::env(MACRO_STACK_GAP_UM) }]
set bank_top   [expr { $bank_y + 3 * $bank_pitch + $bank_height }]

set placements {}
for { set index 0 } { $index < 8 } { incr index } {
  set column [expr { $index / 4 }]
  set row    [expr { $index % 4 }]
  set x      [expr { $column == 0 ? $east_x : $west_x }]
  set orient [expr { $column == 0 ? "R0" : "MY" }]
  set y      [expr { $bank_y + $row * $bank_pitch }]
  lappend placements [lindex $banks $index] $x $y $orient
}

# Record macros on the north edge, facing each other across the channel
# that holds the record write and the plane port. The 256x64 one stands over
# the east bank column beside the plane pins. The 256x256 one is too tall to
# stand over the banks, so it stands west of them, mirrored, at the edge
# distance from the west edge.
set high_x $east_x
set high_y [expr { $core_y1 - $bank_height }]
set low_x  [snap [expr { $core_x0 + $edge }] $x_step up]
set low_y  [expr { $core_y1 - $low_height }]
lappend placements [lindex $record_high 0] $high_x $high_y R0
lappend placements [lindex $record_low 0] $low_x $low_y MY

set short [expr { 2 * $halo - ($high_y - $bank_top) }]
if { $short > 1e-3 } {
  utl::error FLW 915 [format "The core is %.2f um too short for the banks and the 256x64 record macro." $short]
}
set short [expr { 2 * $halo - ($west_x - ($low_x + $low_width)) }]
if { $short > 1e-3 } {
  utl::error FLW 916 [format "The core is %.2f um too narrow for the 256x256 record macro west of the banks." $short]
}

# Position macros: a column of two on the west side, mirrored to face the
# setup front, at the edge distance from the west pins so that the vertex
# and triangle inputs keep a strip beside them. The column is centred in the
# height that the 256x256 record macro leaves free.
set position_x   [snap [expr { $core_x0 + $edge }] $x_step up]
set column_height [expr { 2 * $bank_height + $::env(MACRO_STACK_GAP_UM) }]
set free_top     [expr { $low_y - 2 * $halo }]
set position_y   [snap [expr { ($core_y0 + $free_top - $column_height) / 2 }] $y_step down]
if { $position_y - $core_y0 < $edge - 1e-3 || $free_top - ($position_y + $column_height) < 2 * $halo - 1e-3 } {
  utl::error FLW 917 "The position macros do not fit below the 256x256 record macro."
}
set row 0
foreach inst $positions {
  lappend placements $inst $position_x [expr { $position_y + $row * $bank_pitch }] MY
  incr row
}

foreach {inst x y orient} $placements {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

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
  utl::info FLW 914 [format "%-48s %-5s at %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]]]
}
