# ==============================================================================
# pins.tcl
# Pin sides by interface
# ==============================================================================

set block [ord::get_db_block]

proc microns { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

# ------------------------------------------------------------------------------
# Ports by edge
# ------------------------------------------------------------------------------

# The last scan chain holds the clk_axi registers, which sit with the AXI
# block in the northwest, so its pins go to the west end of the south edge.
set axi_chain [expr { $::env(SCAN_CHAINS) - 1 }]
set axi_scan  [list "scan_in\[$axi_chain\]" "scan_out\[$axi_chain\]"]

set sides [dict create left {} right_plane {} right_quad {} top {} bottom {}]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  if { $name eq "clk_core" || $name in $axi_scan } {
    continue
  }
  switch -glob -- $name {
    vtx_* - tri_*  { dict lappend sides left $name }
    pl_*           { dict lappend sides right_plane $name }
    q0_* - q1_*    { dict lappend sides right_quad $name }
    axi_*          { dict lappend sides top $name }
    default        { dict lappend sides bottom $name }
  }
}

# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------

set die    [$block getDieArea]
set width  [microns [$die dx]]
set height [microns [$die dy]]

# The plane pins face the record macros in the northeast and the quad pins
# the banks below them. The AXI pins stay west of the record macros, over the
# register block in the northwest.
set record_bottom $height
set record_west   $width
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" && [string match *u_triangle_buffer* [$inst getName]] } {
    set box [$inst getBBox]
    set record_bottom [expr { min($record_bottom, [microns [$box yMin]]) }]
    set record_west   [expr { min($record_west, [microns [$box xMin]]) }]
  }
}
if { $record_bottom >= $height } {
  utl::error FLW 920 "No record macro is placed; the east pins cannot be split."
}
set split [format %.2f [expr { $record_bottom - $::env(MACRO_EDGE_UM) }]]

set_io_pin_constraint -pin_names [dict get $sides left]        -region left:*
set_io_pin_constraint -pin_names [dict get $sides right_quad]  -region right:0-$split
set_io_pin_constraint -pin_names [dict get $sides right_plane] -region right:$split-[format %.2f $height]
set_io_pin_constraint -pin_names [dict get $sides top]         -region top:0-[format %.2f $record_west]
set_io_pin_constraint -pin_names [dict get $sides bottom]      -region bottom:*

# The clock enters at the southwest corner, where the spine of the GPU ends.
set_io_pin_constraint -pin_names clk_core -region bottom:0-8
set_io_pin_constraint -pin_names $axi_scan -region bottom:8-40

# ------------------------------------------------------------------------------
# Pin map of the hand-off LEF
# ------------------------------------------------------------------------------

# The GPU top places its ten instances against the pins of the hand-off LEF
# kept in views/, so every signal pin is fixed where that LEF draws it, and
# the constraints above only take the place of that map where it is not
# read. The LEF must hold every signal port of the block and no other.
set lef_pins [dict create]
set stream [open $::env(PIN_LEF) r]
set pin ""
while { [gets $stream line] >= 0 } {
  if { [regexp {^\s*PIN\s+(\S+)} $line -> name] } {
    set pin $name
    set layer ""
  } elseif { $pin ne "" && [regexp {^\s*USE\s+(POWER|GROUND)} $line] } {
    set pin ""
  } elseif { $pin ne "" && [regexp {^\s*LAYER\s+(\S+)} $line -> name] } {
    set layer $name
  } elseif { $pin ne "" && [regexp {^\s*(POLYGON|RECT\s+MASK)} $line] } {
    utl::error FLW 924 "Pin $pin of $::env(PIN_LEF) has a shape that is not a plain rectangle."
  } elseif { $pin ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1] } {
    if { [dict exists $lef_pins $pin] } {
      utl::error FLW 924 "Pin $pin of $::env(PIN_LEF) has more than one shape."
    }
    dict set lef_pins $pin [list $layer $x0 $y0 $x1 $y1]
  } elseif { [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin } {
    set pin ""
  }
}
close $stream

set placed 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  if { ![dict exists $lef_pins $name] } {
    utl::error FLW 921 "Port $name has no pin in $::env(PIN_LEF)."
  }
  lassign [dict get $lef_pins $name] layer x0 y0 x1 y1
  place_pin -pin_name $name -layer $layer \
    -location [list [expr { ($x0 + $x1) / 2.0 }] [expr { ($y0 + $y1) / 2.0 }]] \
    -pin_size [list [expr { $x1 - $x0 }] [expr { $y1 - $y0 }]]
  dict unset lef_pins $name
  incr placed
}
if { [dict size $lef_pins] > 0 } {
  utl::error FLW 922 "$::env(PIN_LEF) has pins that the block lacks: [lrange [dict keys $lef_pins] 0 4]"
}
utl::info FLW 923 "Pins: $placed signal pins fixed as in $::env(PIN_LEF)."
