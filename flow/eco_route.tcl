# ==============================================================================
# eco_route.tcl
# Routes the nets of a metal-only change, every other wire held
# ==============================================================================

read_db $::env(ECO_EDIT_ODB)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Nets of the change
# ------------------------------------------------------------------------------

set routed [dict create]
set stream [open $::env(ECO_NETS) r]
while { [gets $stream name] >= 0 } {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    utl::error ECO 40 "Net $name of the change is not in the design."
  }
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} } {
    utl::error ECO 41 "Net $name of the change is a supply or clock net."
  }
  dict set routed $name $net
}
close $stream
if { [dict size $routed] == 0 } {
  if { ![info exists ::env(ECO_ALLOW_EMPTY)] } {
    utl::error ECO 42 "The change names no net."
  }
  utl::info ECO 39 "No net to route; the design is written as read."
  write_db $::env(ECO_ROUTED_ODB)
  exit
}

# Held signal nets with M1 or M2 shapes over a cell that the change placed
# must make way for its pins, so they are routed again with the change.
if { [info exists ::env(ECO_NEW_CELLS)] } {
  set units  [$block getDbUnitsPerMicron]
  set margin [expr { round($::env(ECO_CLOCK_KEEPOUT_UM) * $units) }]
  set boxes  {}
  set stream [open $::env(ECO_NEW_CELLS) r]
  while { [gets $stream line] >= 0 } {
    set inst [$block findInst [lindex $line 0]]
    if { $inst eq "NULL" } {
      utl::error ECO 38 "Cell [lindex $line 0] of the change is not in the design."
    }
    set box [$inst getBBox]
    lappend boxes [list [expr { [$box xMin] - $margin }] [expr { [$box yMin] - $margin }] \
      [expr { [$box xMax] + $margin }] [expr { [$box yMax] + $margin }]]
  }
  close $stream
  set shape  [odb::new_dbShape]
  set shapes [odb::new_dbWireShapeItr]
  set over 0
  foreach net [$block getNets] {
    if { [$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net getWire] eq "NULL"
         || [dict exists $routed [$net getName]] } {
      continue
    }
    set net_box [[$net getWire] getBBox]
    set near {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if { [$net_box xMin] <= $x1 && [$net_box xMax] >= $x0 && [$net_box yMin] <= $y1 && [$net_box yMax] >= $y0 } {
        lappend near $box
      }
    }
    if { [llength $near] == 0 } {
      continue
    }
    odb::dbWireShapeItr_begin $shapes [$net getWire]
    while { ![dict exists $routed [$net getName]] && [odb::dbWireShapeItr_next $shapes $shape] } {
      if { [$shape isVia] } {
        set layer [[[$shape getTechVia] getBottomLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if { $layer ni {M1 M2} } {
        continue
      }
      foreach box $near {
        lassign $box x0 y0 x1 y1
        if { [$shape xMin] <= $x1 && [$shape xMax] >= $x0 && [$shape yMin] <= $y1 && [$shape yMax] >= $y0 } {
          dict set routed [$net getName] $net
          incr over
          break
        }
      }
    }
  }
  utl::info ECO 37 "$over held nets lie over cells of the change and are routed with it."
}

dict for { name net } $routed {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}

# ------------------------------------------------------------------------------
# Held nets
# ------------------------------------------------------------------------------

# The router moves neighbours and clock trunks to make way, whatever their
# wire type. A special net is never routed, and its wires stand as they are,
# so every other signal net is made special for the route and made regular
# again before the design is written.
# With ECO_HOLD_SIGNALS 0 only the clock nets are held, and the router may
# move signal neighbours to make way, so that the change's nets and those
# it lies over keep near their old paths.
set hold_signals [expr { [info exists ::env(ECO_HOLD_SIGNALS)] ? $::env(ECO_HOLD_SIGNALS) : 1 }]
set held {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [dict exists $routed [$net getName]] } {
    continue
  }
  if { !$hold_signals && [$net getSigType] ne "CLOCK" } {
    continue
  }
  $net setSpecial
  lappend held $net
}
utl::info ECO 43 "[dict size $routed] nets to route, [llength $held] nets held."

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

# A change of cells can put a pin beside a held wire. Each further round
# frees the held signal nets that a design rule fault names, removes their
# wires and routes them again with the change. Clock nets are never freed.
set rounds [expr { [info exists ::env(ECO_FREE_ROUNDS)] ? $::env(ECO_FREE_ROUNDS) : 0 }]
set freed [dict create]
set start [clock milliseconds]
for { set round 0 } { 1 } { incr round } {
  global_route -start_incremental
  global_route -end_incremental
  detailed_route -verbose 1
  if { $round >= $rounds } {
    break
  }
  drt::check_drc -output_file $::env(ECO_DRC_REPORT)
  set stream [open $::env(ECO_DRC_REPORT) r]
  set names [regexp -all -inline {net:\S+} [read $stream]]
  close $stream
  set free {}
  foreach name [lsort -unique $names] {
    set net [$block findNet [string range $name 4 end]]
    if { $net ne "NULL" && [lsearch -exact $held $net] >= 0 && [$net getSigType] eq "SIGNAL" } {
      lappend free $net
    }
  }
  if { [llength $free] == 0 } {
    break
  }
  foreach net $free {
    $net clearSpecial
    set held [lsearch -all -inline -not -exact $held $net]
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
    dict set routed [$net getName] $net
    dict set freed [$net getName] 1
  }
  utl::info ECO 49 "Round [expr { $round + 1 }]: [llength $free] held nets freed beside the change."
}
utl::info ECO 44 [format "Route of the change: %.1f s, %d held nets freed." \
  [expr { ([clock milliseconds] - $start) / 1000.0 }] [dict size $freed]]

foreach net $held {
  $net clearSpecial
}

if { [info exists ::env(ECO_FREED)] } {
  set stream [open $::env(ECO_FREED) w]
  foreach name [lsort [dict keys $freed]] {
    puts $stream $name
  }
  close $stream
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

set open {}
dict for { name net } $routed {
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL" } {
    lappend open $name
  }
}
if { [llength $open] > 0 } {
  utl::error ECO 45 "Nets of the change left without wire: [join [lrange $open 0 9] {, }]"
}

set faults [check_wiring]
if { $faults != 0 } {
  utl::error ECO 46 "The wiring has $faults opens, dead ends or rings."
}
drt::check_drc -output_file $::env(ECO_DRC_REPORT)
set stream [open $::env(ECO_DRC_REPORT) r]
set violations [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream
if { $violations != 0 } {
  utl::error ECO 47 "The routed change has $violations design rule violations ($::env(ECO_DRC_REPORT))."
}
utl::info ECO 48 "Wiring and design rules: no fault."
write_db $::env(ECO_ROUTED_ODB)
