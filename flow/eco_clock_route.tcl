# ==============================================================================
# eco_clock_route.tcl
# Branches from held leaf nets to an ECO's new flip-flops
# ==============================================================================

read_db $::env(ECO_CLOCK_START_ODB)
set block [ord::get_db_block]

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

# ------------------------------------------------------------------------------
# Branch nets
# ------------------------------------------------------------------------------

# The router rebuilds a net whose pins change, which would move every start
# shape of the leaf. Each leaf keeps its wires, held, and a branch net takes
# its new sinks with the nearest old sink as the joint. The branch's wires
# reach the joint's pin beside the leaf's own and are moved into the leaf
# after the route.
set names {}
set stream [open $::env(ECO_CLOCK_NETS) r]
while { [gets $stream name] >= 0 } {
  lappend names $name
}
close $stream
set branches {}
foreach name $names {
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
  set joint ""
  foreach iterm $old_pins {
    lassign [inst_center [$iterm getInst]] sink_x sink_y
    set distance [expr { abs($sink_x - $x) + abs($sink_y - $y) }]
    if { $joint eq "" || $distance < $joint_distance } {
      set joint $iterm
      set joint_distance $distance
    }
  }

  set branch [odb::dbNet_create $block "${name}_eco_branch"]
  $branch setSigType [$net getSigType]
  foreach iterm [concat $new_pins [list $joint]] {
    $iterm disconnect
    $iterm connect $branch
  }
  lappend branches [list $net $branch $joint $new_pins]
}
if { [llength $branches] == 0 } {
  utl::error ECO 72 "No leaf net gains a sink."
}

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

# Every other net is held as special wiring, as in the signal route.
set branch_names [dict create]
foreach branch $branches {
  dict set branch_names [[lindex $branch 1] getName] 1
}
set held {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [dict exists $branch_names [$net getName]] } {
    continue
  }
  $net setSpecial
  lappend held $net
}
utl::info ECO 73 "[llength $branches] branches to route, [llength $held] nets held."

set start [clock milliseconds]
global_route -start_incremental
global_route -end_incremental
detailed_route -verbose 1
utl::info ECO 74 [format "Route of the branches: %.1f s." [expr { ([clock milliseconds] - $start) / 1000.0 }]]

foreach net $held {
  $net clearSpecial
}

# ------------------------------------------------------------------------------
# Branches into their leaves
# ------------------------------------------------------------------------------

foreach branch $branches {
  lassign $branch net branch_net joint new_pins
  set wire [$branch_net getWire]
  if { $wire eq "NULL" } {
    utl::error ECO 75 "Branch [$branch_net getName] was left without wire."
  }
  foreach iterm [concat $new_pins [list $joint]] {
    $iterm disconnect
    $iterm connect $net
  }
  [$net getWire] append $wire
  odb::dbNet_destroy $branch_net
  utl::info ECO 76 [format "%s: %d sinks added through %s." [$net getName] [llength $new_pins] \
    [[$joint getInst] getName]]
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Faults between the patch's signal nets and held wires are the signal
# route's to clear, and its wiring check follows. Only faults that touch a
# leaf count here.
set leaves [dict create]
foreach branch $branches {
  dict set leaves [[lindex $branch 0] getName] 1
}
drt::check_drc -output_file $::env(ECO_DRC_REPORT)
set stream [open $::env(ECO_DRC_REPORT) r]
set violations 0
foreach line [split [read $stream] "\n"] {
  if { ![regexp {^\s*srcs:(.*)$} $line -> sources] } {
    continue
  }
  foreach source [split [string trim $sources]] {
    if { [regexp {^net:(.*)$} $source -> name] && [dict exists $leaves $name] } {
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
