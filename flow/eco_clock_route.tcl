# ==============================================================================
# eco_clock_route.tcl
# Branches from held leaf nets to an ECO's new flip-flops
# ==============================================================================

read_db $::env(ECO_CLOCK_START_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc inst_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

set added [dict create]
set stream [open $::env(ECO_ADDED) r]
while { [gets $stream line] >= 0 } {
  dict set added [lindex $line 0] 1
}
close $stream

# V1 cuts of a wire, as boxes
set shape  [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
proc wire_cuts { wire } {
  global shape shapes
  set cuts {}
  odb::dbWireShapeItr_begin $shapes $wire
  while { [odb::dbWireShapeItr_next $shapes $shape] } {
    if { [$shape isVia] && [[[$shape getTechVia] getBottomLayer] getName] eq "M1" } {
      lappend cuts [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $cuts
}

# The signal nets of the change are routed in full in the next step. Their
# old wires can shut in the new flip-flops' clock pins, so they are taken
# out before the branches are routed.
set cleared 0
set stream [open $::env(ECO_NETS) r]
while { [gets $stream name] >= 0 } {
  set net [$block findNet $name]
  if { $net ne "NULL" && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
close $stream
utl::info ECO 69 "$cleared wires of the change's signal nets taken out ahead of the branches."

# ------------------------------------------------------------------------------
# Leaves and their joints
# ------------------------------------------------------------------------------

# The router rebuilds a net whose pins change, which would move every start
# shape of the leaf. Each leaf keeps its wires, held, and a branch net takes
# its new sinks with an old sink as the joint. The branch's wires reach the
# joint's pin beside the leaf's own and are moved into the leaf after the
# route. The joints are tried from the nearest old sink outwards.
set leaves {}
set stream [open $::env(ECO_CLOCK_NETS) r]
while { [gets $stream name] >= 0 } {
  set net [$block findNet $name]
  if { $net eq "NULL" || [$net getWire] eq "NULL" } {
    utl::error ECO 70 "Leaf net $name is not a routed net of the design."
  }
  set new_pins {}
  set old_pins {}
  foreach iterm [$net getITerms] {
    if { [dict exists $added [[$iterm getInst] getName]] } {
      lappend new_pins $iterm
    } elseif { [$iterm getIoType] eq "INPUT" } {
      lappend old_pins $iterm
    }
  }
  if { [llength $new_pins] == 0 || [llength $old_pins] == 0 } {
    utl::error ECO 71 "Leaf net $name has [llength $new_pins] new and [llength $old_pins] old sinks."
  }

  set sum_x 0
  set sum_y 0
  foreach iterm $new_pins {
    lassign [inst_center [$iterm getInst]] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  set x [expr { $sum_x / [llength $new_pins] }]
  set y [expr { $sum_y / [llength $new_pins] }]
  set ranked {}
  foreach iterm $old_pins {
    lassign [inst_center [$iterm getInst]] sink_x sink_y
    lappend ranked [list [expr { abs($sink_x - $x) + abs($sink_y - $y) }] $iterm]
  }
  set joints {}
  foreach entry [lsort -integer -index 0 $ranked] {
    lappend joints [lindex $entry 1]
  }
  lappend leaves [dict create net $net new_pins $new_pins joints $joints cuts [wire_cuts [$net getWire]]]
}
close $stream
if { [llength $leaves] == 0 } {
  utl::error ECO 72 "No leaf net gains a sink."
}

# ------------------------------------------------------------------------------
# Route, in rounds
# ------------------------------------------------------------------------------

# A branch's cut on the joint pin can stand diagonally beside the leaf's own
# cut there, closer than the V1 corner spacing that the router does not see
# between two nets (30 nm where neither cut has an M2 end cap). A branch
# with a V1 cut nearer than ECO_CUT_CLEARANCE_UM to one of its leaf's cuts,
# corner to corner or edge to edge, is taken back and routed again from
# the next joint. A cut on the very place of the leaf's own is one cut.
set clearance [expr { round($::env(ECO_CUT_CLEARANCE_UM) * $units) }]
set pending   [lmap leaf $leaves { dict set leaf try 0 }]
set done      {}
set start     [clock milliseconds]
for { set round 1 } { [llength $pending] > 0 } { incr round } {
  if { $round > $::env(ECO_JOINT_ROUNDS) } {
    utl::error ECO 75 "[llength $pending] leaf nets found no joint in $::env(ECO_JOINT_ROUNDS) rounds."
  }

  set branch_names [dict create]
  set routing {}
  foreach leaf $pending {
    set net    [dict get $leaf net]
    set joints [dict get $leaf joints]
    set try    [dict get $leaf try]
    if { $try >= [llength $joints] } {
      utl::error ECO 74 "Leaf net [$net getName] has no joint left."
    }
    set joint  [lindex $joints $try]
    set branch [odb::dbNet_create $block "[$net getName]_eco_branch"]
    $branch setSigType CLOCK
    foreach iterm [concat [dict get $leaf new_pins] [list $joint]] {
      $iterm disconnect
      $iterm connect $branch
    }
    dict set branch_names [$branch getName] 1
    lappend routing [dict merge $leaf [dict create branch $branch joint $joint]]
  }

  # Every other net is held as special wiring, as in the signal route.
  set held {}
  foreach net [$block getNets] {
    if { [$net isSpecial] || [dict exists $branch_names [$net getName]] } {
      continue
    }
    $net setSpecial
    lappend held $net
  }
  global_route -start_incremental
  global_route -end_incremental
  detailed_route -verbose 1
  foreach net $held {
    $net clearSpecial
  }

  set pending {}
  foreach leaf $routing {
    set net    [dict get $leaf net]
    set branch [dict get $leaf branch]
    set wire   [$branch getWire]
    if { $wire eq "NULL" } {
      utl::error ECO 73 "Branch [$branch getName] was left without wire."
    }
    set close 0
    foreach cut [wire_cuts $wire] {
      lassign $cut x0 y0 x1 y1
      foreach own [dict get $leaf cuts] {
        lassign $own a0 b0 a1 b1
        if { $cut eq $own } {
          continue
        }
        set dx [expr { max(0, $a0 - $x1, $x0 - $a1) }]
        set dy [expr { max(0, $b0 - $y1, $y0 - $b1) }]
        if { hypot($dx, $dy) < $clearance } {
          set close 1
        }
      }
    }
    foreach iterm [concat [dict get $leaf new_pins] [list [dict get $leaf joint]]] {
      $iterm disconnect
      $iterm connect $net
    }
    if { $close } {
      odb::dbWire_destroy $wire
      odb::dbNet_destroy $branch
      utl::info ECO 79 [format "%s: the branch's cut stands beside the leaf's at %s, next joint." \
        [$net getName] [[[dict get $leaf joint] getInst] getName]]
      dict incr leaf try
      lappend pending $leaf
      continue
    }
    [$net getWire] append $wire
    odb::dbNet_destroy $branch
    lappend done $leaf
    utl::info ECO 76 [format "%s: %d sinks added through %s." [$net getName] \
      [llength [dict get $leaf new_pins]] [[[dict get $leaf joint] getInst] getName]]
  }
}
utl::info ECO 83 [format "Route of the branches: %.1f s in %d rounds." \
  [expr { ([clock milliseconds] - $start) / 1000.0 }] [expr { $round - 1 }]]

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Faults between the patch's signal nets and held wires are the signal
# route's to clear, and its wiring check follows. Only faults that touch a
# leaf count here.
set leaf_names [dict create]
foreach leaf $done {
  dict set leaf_names [[dict get $leaf net] getName] 1
}
drt::check_drc -output_file $::env(ECO_DRC_REPORT)
set stream [open $::env(ECO_DRC_REPORT) r]
set violations 0
foreach line [split [read $stream] "\n"] {
  if { ![regexp {^\s*srcs:(.*)$} $line -> sources] } {
    continue
  }
  foreach source [split [string trim $sources]] {
    if { [regexp {^net:(.*)$} $source -> name] && [dict exists $leaf_names $name] } {
      incr violations
      break
    }
  }
}
close $stream
if { $violations != 0 } {
  utl::error ECO 77 "The routed branches have $violations design rule violations ($::env(ECO_DRC_REPORT))."
}
utl::info ECO 78 "Branches: no design rule fault on a leaf net."
write_db $::env(ECO_CLOCKED_ODB)
