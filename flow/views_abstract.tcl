# ==============================================================================
# views_abstract.tcl
# Abstract LEF and netlist of the routed block
# ==============================================================================

source $::env(FLOW_DIR)/views_label.tcl
read_db $::env(VIEW_LAYOUT)/6_final.odb

set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set units  [$block getDbUnitsPerMicron]
set target $::env(VIEW_FOLDER)/$::env(DESIGN_NAME)

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

# Taps, fillers and decaps carry no logic, so the top's simulation and
# timing read the netlist without them.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $target.v.new
relabel $target.v.new $target.v flow/views_abstract.tcl

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $target.lef.new

# The writer blocks every used layer over the whole die, the implant layers
# and the supply layers too. Signal routing fills M1 to M7, so those stay
# blocked. Above M7 the top must see only the supply straps: the M9 straps
# are the supply pins, and the M8 straps become obstructions of their own
# shape, so that the top can route its grid between them.
set top_signal [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]

set grid_shapes {}
foreach net [$block getNets] {
  if { ![$net isSpecial] || [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if { [$box isVia] } {
        continue
      }
      set layer [$box getTechLayer]
      if { [$layer getType] ne "ROUTING" || [$layer getRoutingLevel] <= $top_signal } {
        continue
      }
      dict lappend grid_shapes [$layer getName] \
        [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
          format %.3f [expr { double($value) / $units }]
        }]
    }
  }
}

set pin_shapes {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend pin_shapes [[$box getTechLayer] getName] \
        [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
          format %.3f [expr { double($value) / $units }]
        }]
    }
  }
}

set in  [open $target.lef.new r]
set out [open $target.lef.obs w]
set section ""
while { [gets $in line] >= 0 } {
  if { [regexp {^\s*OBS\s*$} $line] } {
    set section obs
    set keep 0
    puts $out $line
    continue
  }
  if { $section eq "obs" } {
    if { [regexp {^\s*END\s*$} $line] } {
      dict for {name shapes} $grid_shapes {
        set pins [expr { [dict exists $pin_shapes $name] ? [dict get $pin_shapes $name] : {} }]
        set shapes [lmap shape [lsort -real -index 1 [lsort -unique $shapes]] { expr { $shape in $pins ? [continue] : $shape } }]
        if { [llength $shapes] > 0 } {
          puts $out "    LAYER $name ;"
          foreach shape $shapes {
            puts $out "     RECT  [join $shape { }] ;"
          }
        }
      }
      set section ""
      puts $out $line
      continue
    }
    if { [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name] } {
      set layer [$tech findLayer $name]
      set keep [expr { [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_signal }]
    }
    if { $keep } {
      puts $out $line
    }
    continue
  }
  puts $out $line
}
close $in
close $out
file delete $target.lef.new
relabel $target.lef.obs $target.lef flow/views_abstract.tcl
