# ==============================================================================
# macro_place.tcl
# Parameter and triangle buffer macros on the east side
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

# x steps of two sites keep the macros on the M1 and M3 tracks. In y the
# macros stand on the core edges, which the outline puts on the M4 pitch.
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

# ------------------------------------------------------------------------------
# Find the macros
# ------------------------------------------------------------------------------

set banks       {}
set record_low  {}
set record_high {}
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
  } else {
    lappend others $name
  }
}
if { [llength $banks] != 8 || [llength $record_low] != 1 || [llength $record_high] != 1 } {
  utl::error FLW 910 "Expected 8 banks and 2 record macros, found [llength $banks],\
    [llength $record_low] and [llength $record_high]."
}
if { [llength $others] > 0 } {
  utl::error FLW 911 "Macros with no place in the floorplan: $others"
}
set banks [lsort -dictionary -index 0 [lmap bank $banks { list [$bank getName] $bank }]]
set banks [lmap entry $banks { lindex $entry 1 }]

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

# Two columns of four banks on the south edge. The pins of a bank are all on
# its west edge, so the east column stands as drawn and the west column is
# mirrored: both face the channel between them. The lowest pin of a bank
# (rd_out[0]) lies 24 nm beside its ground bar and can only be reached from
# below, as it is at the core edge, so the banks of a column stand apart.
set east_x [snap [expr { $core_x1 - $edge - $bank_width }] $x_step down]
set west_x [snap [expr { $east_x - $channel - $bank_width }] $x_step down]
set bank_y $core_y0
set bank_pitch [expr { $bank_height + $::env(MACRO_STACK_GAP_UM) }]

set placements {}
for { set index 0 } { $index < 8 } { incr index } {
  set column [expr { $index / 4 }]
  set row    [expr { $index % 4 }]
  set x      [expr { $column == 0 ? $east_x : $west_x }]
  set orient [expr { $column == 0 ? "R0" : "MY" }]
  set y      [expr { $bank_y + $row * $bank_pitch }]
  lappend placements [lindex $banks $index] $x $y $orient
}

# The record macros sit on the north edge in the northeast, with the plane
# pins, and face a channel as well: the 256x256 array as drawn, the 256x64
# one mirrored west of it.
set low_x  [snap [expr { $core_x1 - $edge - $low_width }] $x_step down]
set low_y  [expr { $core_y1 - $low_height }]
set high_x [snap [expr { $low_x - $channel - $bank_width }] $x_step down]
set high_y [expr { $core_y1 - $bank_height }]
lappend placements [lindex $record_low 0] $low_x $low_y R0
lappend placements [lindex $record_high 0] $high_x $high_y MY

set gap [expr { $low_y - ($bank_y + 3 * $bank_pitch + $bank_height) }]
if { $gap < 2 * $halo } {
  utl::error FLW 915 [format "The core is %.1f um too short for the banks and the record macros." \
    [expr { 2 * $halo - $gap }]]
}

foreach {inst x y orient} $placements {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

# A hard blockage covers each macro and its halo, so that no cell crowds the
# pin edges and no sliver of row is left between stacked banks.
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
