# ==============================================================================
# view_geometry.tcl
# Layers, vias and cell shapes of the routed block
# ==============================================================================

# The views check draws the shapes of the final DEF with these tables, since
# the DEF names its vias, masters and wire rules without their metal. All is
# in database units, master shapes relative to the master.
foreach name {VIEW_LAYOUT VIEW_GEOMETRY} {
  if { ![info exists ::env($name)] } {
    error "view_geometry: $name is not set"
  }
}
read_db $::env(VIEW_LAYOUT)/6_final.odb

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

proc routing { box } {
  set layer [$box getTechLayer]
  return [expr { $layer ne "NULL" && [$layer getType] eq "ROUTING" }]
}

proc corners { box } {
  return "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

set stream [open $::env(VIEW_GEOMETRY).new w]
puts $stream "units [$block getDbUnitsPerMicron]"

# ------------------------------------------------------------------------------
# Layers and rules
# ------------------------------------------------------------------------------

foreach layer [$tech getLayers] {
  if { [$layer getType] eq "ROUTING" } {
    puts $stream "layer [$layer getName] [$layer getRoutingLevel] [$layer getWidth]"
  }
}

foreach rule [concat [$tech getNonDefaultRules] [$block getNonDefaultRules]] {
  foreach layer_rule [$rule getLayerRules] {
    puts $stream "rule [$rule getName] [[$layer_rule getLayer] getName] [$layer_rule getWidth]"
  }
}

# ------------------------------------------------------------------------------
# Vias
# ------------------------------------------------------------------------------

foreach via [concat [$tech getVias] [$block getVias]] {
  set count 0
  foreach box [$via getBoxes] {
    if { [routing $box] } {
      puts $stream "via [$via getName] [[$box getTechLayer] getName] [corners $box]"
      incr count
    }
  }
  if { $count == 0 } {
    error "view_geometry: via [$via getName] has no metal"
  }
}

# ------------------------------------------------------------------------------
# Masters
# ------------------------------------------------------------------------------

set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}

dict for {name master} $masters {
  set origin [$master getOrigin]
  puts $stream "master $name [$master getWidth] [$master getHeight] [join $origin { }]"
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    if { [$box isVia] } {
      error "view_geometry: master $name has a via in its shapes, which the check cannot draw"
    }
    if { [routing $box] } {
      puts $stream "shape $name [[$box getTechLayer] getName] [corners $box]"
    }
  }
}

puts $stream "# end, [dict size $masters] masters"
close $stream
file rename -force $::env(VIEW_GEOMETRY).new $::env(VIEW_GEOMETRY)
