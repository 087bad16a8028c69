# ==============================================================================
# eco_patch.tcl
# Cones of an all-layer ECO placed into the routed block
# ==============================================================================

source $::env(FLOW_DIR)/scan_cells.tcl

read_db $::env(ECO_START_ODB)
set db    [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Instance names of the layout carry escaped brackets
proc layout_name { name } {
  return [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]
}

proc find_inst { name } {
  global block
  set inst [$block findInst [layout_name $name]]
  if { $inst eq "NULL" } {
    utl::error ECO 50 "Instance $name of the patch is not in the layout."
  }
  return $inst
}

proc inst_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# ------------------------------------------------------------------------------
# Patch list
# ------------------------------------------------------------------------------

set records {}
set stream [open $::env(ECO_CELLS) r]
while { [gets $stream line] >= 0 } {
  if { [string index $line 0] eq "#" || [string trim $line] eq "" } {
    continue
  }
  lappend records $line
}
close $stream
if { [llength $records] == 0 } {
  utl::error ECO 51 "The patch list $::env(ECO_CELLS) is empty."
}

# ------------------------------------------------------------------------------
# Nets at the border
# ------------------------------------------------------------------------------

set new_nets   [dict create]
set border     [dict create]
set tie_count  0
set touched    [dict create]
set lost       [dict create]

proc patch_net { name } {
  global block new_nets
  if { ![dict exists $new_nets $name] } {
    if { [$block findNet $name] ne "NULL" } {
      utl::error ECO 52 "Net $name of the patch is already in the layout."
    }
    dict set new_nets $name [odb::dbNet_create $block $name]
  }
  return [dict get $new_nets $name]
}

# An input port's loads hang on its port buffer. A port that the release
# left unread has none, and gets one of the synthesis's port buffer cell.
set port_buffers [dict create]

proc port_net { name } {
  global block db port_buffers touched
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
    utl::error ECO 53 "Port $name of the patch has no net in the layout."
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if { [llength $loads] == 1 } {
    set inst [[lindex $loads 0] getInst]
    if { [string match BUF* [[$inst getMaster] getName]] } {
      return [[$inst findITerm Y] getNet]
    }
  }
  if { [llength $loads] > 0 } {
    utl::error ECO 69 "Port $name drives logic with no port buffer."
  }
  set buffer_name "eco2_port[dict size $port_buffers]"
  set buffer [odb::dbInst_create $block [$db findMaster $::env(ECO_PORT_BUFFER_CELL)] $buffer_name]
  set output [odb::dbNet_create $block "${buffer_name}_net"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  dict set port_buffers $name [list $buffer $output $bterm]
  dict set touched [$net getName] $net
  return $output
}

# A start cell's net takes one tap buffer beside its driver, which drives
# every new load, so that the start paths through that net see one small
# load more and keep their wires' length.
set taps [dict create]

proc tap_net { net driver } {
  global block db taps
  if { ![dict exists $taps [$net getName]] } {
    set name "eco2_tap[dict size $taps]"
    set tap [odb::dbInst_create $block [$db findMaster $::env(ECO_TAP_CELL)] $name]
    if { $tap eq "NULL" } {
      utl::error ECO 59 "Tap buffer $name of the patch could not be made."
    }
    set output [odb::dbNet_create $block "${name}_net"]
    [$tap findITerm A] connect $net
    [$tap findITerm Y] connect $output
    dict set taps [$net getName] [list $tap $output $driver]
  }
  return [lindex [dict get $taps [$net getName]] 1]
}

proc border_net { spec } {
  global block touched
  switch -- [lindex $spec 0] {
    net {
      return [patch_net [lindex $spec 1]]
    }
    pin {
      set inst [find_inst [lindex $spec 1]]
      set iterm [$inst findITerm [lindex $spec 2]]
      if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
        utl::error ECO 54 "Pin [lindex $spec 1]/[lindex $spec 2] of the patch has no net in the layout."
      }
      set net [$iterm getNet]
      dict set touched [$net getName] $net
      return [tap_net $net $inst]
    }
    port {
      set net [port_net [lindex $spec 1]]
    }
    default {
      utl::error ECO 55 "Unknown border $spec in the patch."
    }
  }
  dict set touched [$net getName] $net
  return $net
}

# ------------------------------------------------------------------------------
# Cells and registers
# ------------------------------------------------------------------------------

set added     {}
set registers {}
set clocks    [dict create]
foreach record $records {
  set kind [lindex $record 0]
  if { $kind ni {cell register} } {
    continue
  }
  lassign $record kind master_name name pins
  if { $kind eq "register" } {
    set master_name [scan_twin $master_name]
    if { $master_name eq "" } {
      utl::error ECO 56 "Register $name of the patch has no scan twin."
    }
  }
  set master [$db findMaster $master_name]
  if { $master eq "NULL" } {
    utl::error ECO 57 "Master $master_name of the patch is not in the libraries."
  }
  set inst [odb::dbInst_create $block $master [layout_name $name]]
  if { $inst eq "NULL" } {
    utl::error ECO 58 "Instance $name of the patch could not be made."
  }
  foreach pin $pins {
    lassign $pin pin_name spec
    if { [lindex $spec 0] eq "clock" } {
      dict set clocks [$inst getName] [lrange $spec 1 end]
      continue
    }
    [$inst findITerm $pin_name] connect [border_net $spec]
  }
  lappend added $inst
  if { $kind eq "register" } {
    lappend registers $inst
  }
}

# Changed registers take their new cones; the old cone is swept below
set old_nets {}
foreach record $records {
  if { [lindex $record 0] ne "rewire" } {
    continue
  }
  lassign $record kind name pin spec
  set iterm [[find_inst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [border_net $spec]
  lappend old_nets [$old getName]
  dict set touched [$old getName] $old
  dict set lost [$old getName] 1
}
dict for { name tap } $taps {
  lassign $tap inst output driver
  lappend added $inst
  dict set new_nets [$output getName] $output
}
dict for { name port } $port_buffers {
  lassign $port inst output bterm
  lappend added $inst
  dict set new_nets [$output getName] $output
}
utl::info ECO 60 "Patch: [llength $added] cells made, [llength $registers] of them registers, [dict size $taps] tap buffers and [dict size $port_buffers] port buffers, [llength $old_nets] registers rewired."

# ------------------------------------------------------------------------------
# Sweep
# ------------------------------------------------------------------------------

# Gates of the old cones that now drive nothing go, repair and hold cells
# included. Registers, macros, clock cells, spares and fixed cells stay.
set removed {}
set pending $old_nets
while { [llength $pending] > 0 } {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if { $net eq "NULL" || [llength [$net getBTerms]] > 0 } {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" } {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if { $loads > 0 || $driver eq "" } {
    if { $loads == 0 && $driver eq "" } {
      dict unset touched [$net getName]
      odb::dbNet_destroy $net
    }
    continue
  }
  set master_name [[$driver getMaster] getName]
  if { [is_register_master $master_name] || [[$driver getMaster] isBlock] || [$driver isDoNotTouch]
       || [string match spare_* [$driver getName]] || [$driver getPlacementStatus] in {FIRM LOCKED}
       || [regexp {^(ICG|TIE)} $master_name] } {
    continue
  }
  set busy 0
  foreach iterm [$driver getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net } {
      set busy 1
    }
  }
  if { $busy } {
    continue
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if { $input ne "NULL" && [$iterm getIoType] eq "INPUT" && [$input getSigType] eq "SIGNAL" } {
      lappend pending [$input getName]
      dict set touched [$input getName] $input
      dict set lost [$input getName] 1
    }
  }
  lappend removed "[$driver getName] $master_name"
  dict unset touched [$net getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
utl::info ECO 61 "Sweep: [llength $removed] cells of the old cones removed."

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Each new cell starts at the mean of the placed pins that its nets reach
# and settles at the mean of its nets' centres, with the start cells fixed.
set fixed_points [dict create]
foreach net [dict values [dict merge $new_nets $touched]] {
  if { [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set points {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [lsearch -exact $added $inst] < 0 } {
      lappend points [inst_center $inst]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
  dict set fixed_points [$net getName] $points
}

# Every register must lie within reach of a spare group that holds a spare
# flip-flop of its clock. A new register whose place at the mean of its
# nets lies further away is anchored at the centre of the nearest such
# group, and its cone settles around it.
proc clock_tree_nets { source } {
  global block
  if { [lindex $source 0] eq "port" } {
    set net [[$block findBTerm [lindex $source 1]] getNet]
  } else {
    set net [[[find_inst [lindex $source 1]] findITerm [lindex $source 2]] getNet]
  }
  set found [dict create]
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { [dict exists $found [$net getName]] } {
      continue
    }
    dict set found [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm getIoType] eq "INPUT" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
        foreach output [$inst getITerms] {
          if { [$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL" } {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set spare_groups [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^(spare_g[0-9]+)_} [$inst getName] -> group] } {
    dict lappend spare_groups $group $inst
  }
}
set reach [expr { $::env(ECO_SPARE_REACH_UM) * $units }]
set anchors [dict create]
set tree_cache [dict create]

set position [dict create]
set sum_x 0
set sum_y 0
set count 0
dict for { name points } $fixed_points {
  foreach point $points {
    set sum_x [expr { $sum_x + [lindex $point 0] }]
    set sum_y [expr { $sum_y + [lindex $point 1] }]
    incr count
  }
}
set centre [list [expr { $sum_x / max($count, 1) }] [expr { $sum_y / max($count, 1) }]]
set tap_cells [dict create]
dict for { name tap } $taps {
  lassign $tap inst output driver
  dict set tap_cells [$inst getName] [inst_center $driver]
}
dict for { name port } $port_buffers {
  lassign $port inst output bterm
  set box [$bterm getBBox]
  dict set tap_cells [$inst getName] [list [expr { ([$box xMin] + [$box xMax]) / 2 }] \
    [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
foreach inst $added {
  if { [dict exists $tap_cells [$inst getName]] } {
    dict set position [$inst getName] [dict get $tap_cells [$inst getName]]
  } else {
    dict set position [$inst getName] $centre
  }
}

proc farthest { cells x y } {
  set distance 0
  foreach cell $cells {
    lassign [inst_center $cell] cell_x cell_y
    set distance [expr { max($distance, hypot($cell_x - $x, $cell_y - $y)) }]
  }
  return $distance
}

proc settle { rounds } {
  global added position fixed_points tap_cells anchors
  for { set round 0 } { $round < $rounds } { incr round } {
    set next [dict create]
    foreach inst $added {
      set sum_x 0.0
      set sum_y 0.0
      set weight 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
          continue
        }
        set points [expr { [dict exists $fixed_points [$net getName]] ? [dict get $fixed_points [$net getName]] : {} }]
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if { $other_inst ne $inst && [dict exists $position [$other_inst getName]] } {
            lappend points [dict get $position [$other_inst getName]]
          }
        }
        if { [llength $points] == 0 } {
          continue
        }
        set net_x 0.0
        set net_y 0.0
        foreach point $points {
          set net_x [expr { $net_x + [lindex $point 0] }]
          set net_y [expr { $net_y + [lindex $point 1] }]
        }
        set sum_x [expr { $sum_x + $net_x / [llength $points] }]
        set sum_y [expr { $sum_y + $net_y / [llength $points] }]
        incr weight
      }
      if { [dict exists $tap_cells [$inst getName]] } {
        dict set next [$inst getName] [dict get $tap_cells [$inst getName]]
      } elseif { [dict exists $anchors [$inst getName]] } {
        dict set next [$inst getName] [dict get $anchors [$inst getName]]
      } elseif { $weight > 0 } {
        dict set next [$inst getName] [list [expr { $sum_x / $weight }] [expr { $sum_y / $weight }]]
      } else {
        dict set next [$inst getName] [dict get $position [$inst getName]]
      }
    }
    set position $next
  }
}

# The nearest spare group with a flip-flop of a register's clock, and the
# distance to its farthest cell
proc spare_group { inst x y {skip {}} } {
  global clocks tree_cache spare_groups
  set source [dict get $clocks [$inst getName]]
  if { ![dict exists $tree_cache $source] } {
    dict set tree_cache $source [clock_tree_nets $source]
  }
  set tree [dict get $tree_cache $source]
  set best ""
  dict for { group cells } $spare_groups {
    set clocked 0
    foreach cell $cells {
      set clock_pin [$cell findITerm CLK]
      if { $clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL" && [dict exists $tree [[$clock_pin getNet] getName]] } {
        set clocked 1
      }
    }
    if { !$clocked || $group in $skip } {
      continue
    }
    set distance [farthest $cells $x $y]
    if { $best eq "" || $distance < [lindex $best 1] } {
      set best [list $group $distance]
    }
  }
  if { $best eq "" } {
    utl::error ECO 89 "No spare group left with a flip-flop of the clock of [$inst getName]."
  }
  return $best
}

settle 60

# Onto the rows, then legalized with every start cell fixed. Fill and
# decap cells are taken out first and put back afterwards.
set site_width 0
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$row getOrient] [$box xMin] [$box xMax]]
  set site_width [[$row getSite] getWidth]
}
set rows [lsort -integer -index 0 $rows]

set fill_masters $::env(FILL_CELLS)
set fill_removed 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] in $fill_masters } {
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}

# Legalized, then held to the spare reach: a new register too far from
# every spare group with a flip-flop of its clock is anchored at the centre
# of the nearest one, and the patch is placed and legalized once more.
set keep_nets [dict create]
set pending {}
foreach inst [$block getInsts] {
  foreach pattern $::env(ECO_KEEP_ENDPOINTS) {
    if { [string match $pattern [$inst getName]] && [is_register_master [[$inst getMaster] getName]] } {
      lappend pending [[$inst findITerm D] getNet]
      break
    }
  }
}
if { [llength $pending] == 0 } {
  utl::error ECO 86 "ECO_KEEP_ENDPOINTS names no register."
}
while { [llength $pending] > 0 } {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if { $net eq "NULL" || [dict exists $keep_nets [$net getName]] } {
    continue
  }
  dict set keep_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    set master_name [[$driver getMaster] getName]
    if { [$iterm getIoType] ne "OUTPUT" || [is_register_master $master_name] || [[$driver getMaster] isBlock] } {
      continue
    }
    foreach input [$driver getITerms] {
      if { [$input getIoType] eq "INPUT" && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL" } {
        lappend pending [$input getNet]
      }
    }
  }
}
utl::info ECO 85 "[dict size $keep_nets] nets of the kept stages."

set anchored_at [dict create]
set first_place [dict create]
for { set pass 1 } { 1 } { incr pass } {
  foreach inst $added {
    lassign [dict get $position [$inst getName]] x y
    # Rows are cut at the macros, so the nearest segment counts its
    # distance across as well as up or down.
    set best ""
    foreach row $rows {
      lassign $row row_y orient row_x0 row_x1
      set distance [expr { abs($row_y - $y) + max(0, $row_x0 - $x, $x - $row_x1) }]
      if { $best eq "" || $distance < $best_distance } {
        set best $row
        set best_distance $distance
      }
    }
    lassign $best row_y orient row_x0 row_x1
    set x [expr { max($row_x0, min($row_x1 - [[$inst getMaster] getWidth], $x)) }]
    set x [expr { $row_x0 + int(($x - $row_x0) / $site_width) * $site_width }]
    $inst setOrient $orient
    $inst setLocation $x $row_y
    $inst setPlacementStatus PLACED
  }

  set held [dict create]
  foreach inst [$block getInsts] {
    if { [lsearch -exact $added $inst] >= 0 } {
      continue
    }
    dict set held [$inst getName] [$inst getPlacementStatus]
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus FIRM
    }
  }

  # Clock wires stay where they are, so no new cell may sit under their M1
  # and M2 shapes. Nor may one sit under the wires of the stages named in
  # ECO_KEEP_ENDPOINTS (the position reads of A+1 and A+2, timed from the
  # macros), whose nets would otherwise be routed again around it.
  # Blockages over them hold the cells off while legalizing.
  set margin [expr { round($::env(ECO_CLOCK_KEEPOUT_UM) * $units) }]
  set blockages {}
  set shape [odb::new_dbShape]
  set shapes [odb::new_dbWireShapeItr]
  foreach net [$block getNets] {
    if { ([$net getSigType] ne "CLOCK" && ![dict exists $keep_nets [$net getName]]) || [$net getWire] eq "NULL" } {
      continue
    }
    odb::dbWireShapeItr_begin $shapes [$net getWire]
    while { [odb::dbWireShapeItr_next $shapes $shape] } {
      if { [$shape isVia] } {
        set layer [[[$shape getTechVia] getBottomLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if { $layer ni {M1 M2} } {
        continue
      }
      lappend blockages [odb::dbBlockage_create $block [expr { [$shape xMin] - $margin }] \
        [expr { [$shape yMin] - $margin }] [expr { [$shape xMax] + $margin }] [expr { [$shape yMax] + $margin }]]
    }
  }
  utl::info ECO 67 "[llength $blockages] clock and kept-stage shapes on M1 and M2 kept clear of new cells."

  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement -max_displacement $::env(ECO_MAX_DISPLACEMENT_UM)
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  if { [catch { check_placement -verbose } message] } {
    utl::error ECO 62 "Placement of the patch is not legal: $message"
  }
  foreach inst [$block getInsts] {
    if { [dict exists $held [$inst getName]] } {
      $inst setPlacementStatus [dict get $held [$inst getName]]
    }
  }

  set far 0
  foreach inst $registers {
    lassign [inst_center $inst] x y
    lassign [spare_group $inst $x $y] group distance
    if { $distance <= $reach } {
      continue
    }
    incr far

    # A register that missed at the centre of one group tries the next
    # nearest, since legalization found no room near the first.
    set missed $distance
    set tried [expr { [dict exists $anchored_at [$inst getName]] ? [dict get $anchored_at [$inst getName]] : {} }]
    if { [llength $tried] > 0 } {
      lassign [dict get $first_place [$inst getName]] x y
    } else {
      dict set first_place [$inst getName] [list $x $y]
    }
    lassign [spare_group $inst $x $y $tried] group distance
    dict lappend anchored_at [$inst getName] $group
    set sum_x 0.0
    set sum_y 0.0
    set cells [dict get $spare_groups $group]
    foreach cell $cells {
      lassign [inst_center $cell] cell_x cell_y
      set sum_x [expr { $sum_x + $cell_x }]
      set sum_y [expr { $sum_y + $cell_y }]
    }
    dict set anchors [$inst getName] [list [expr { $sum_x / [llength $cells] }] [expr { $sum_y / [llength $cells] }]]
    dict set position [$inst getName] [dict get $anchors [$inst getName]]
    utl::info ECO 88 [format "%s: %.1f um from the farthest cell of its nearest spare group once legalized, anchored at the centre of %s." \
      [$inst getName] [expr { $missed / double($units) }] $group]
  }
  if { $far == 0 } {
    break
  }
  if { $pass >= $::env(ECO_PLACE_PASSES) } {
    utl::error ECO 87 "$far new registers lie beyond the spare reach after $pass placements."
  }
  settle 60
}


set moved 0.0
set farthest 0.0
foreach inst $added {
  lassign [dict get $position [$inst getName]] x y
  lassign [inst_center $inst] placed_x placed_y
  set distance [expr { (abs($placed_x - $x) + abs($placed_y - $y)) / double($units) }]
  set moved [expr { $moved + $distance }]
  set farthest [expr { max($farthest, $distance) }]
}
utl::info ECO 63 [format "Legalization: %d cells, mean move %.2f um, largest %.2f um; %d fill cells taken out." \
  [llength $added] [expr { $moved / max([llength $added], 1) }] $farthest $fill_removed]

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

# Each new flip-flop joins the leaf net of its clock that has the nearest
# register sink, so it shares that leaf's arrival. No tree cell is added.
proc clock_leaves { source } {
  global block
  if { [lindex $source 0] eq "port" } {
    set net [[$block findBTerm [lindex $source 1]] getNet]
  } else {
    set net [[[find_inst [lindex $source 1]] findITerm [lindex $source 2]] getNet]
  }
  set leaves {}
  set pending [list $net]
  set seen [dict create]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    set sinks {}
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] ne "INPUT" } {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if { [regexp {^(BUF|INV|HB)} $master_name] } {
        foreach output [$inst getITerms] {
          if { [$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL" } {
            lappend pending [$output getNet]
          }
        }
      } elseif { [is_register_master $master_name] && [$iterm getMTerm] ne "NULL"
                 && [[$iterm getMTerm] getName] eq "CLK" && ![string match spare_* [$inst getName]] } {
        lappend sinks $inst
      }
    }
    if { [llength $sinks] > 0 } {
      lappend leaves [list $net $sinks]
    }
  }
  return $leaves
}

set leaf_cache [dict create]
set grown [dict create]
foreach inst $registers {
  set source [dict get $clocks [$inst getName]]
  if { ![dict exists $leaf_cache $source] } {
    dict set leaf_cache $source [clock_leaves $source]
  }
  lassign [inst_center $inst] x y
  set best ""
  set best_distance 0
  foreach leaf [dict get $leaf_cache $source] {
    lassign $leaf net sinks
    if { [dict exists $grown [$net getName]] && [dict get $grown [$net getName]] >= $::env(ECO_LEAF_SINKS_MAX) } {
      continue
    }
    foreach sink $sinks {
      lassign [inst_center $sink] sink_x sink_y
      set distance [expr { abs($sink_x - $x) + abs($sink_y - $y) }]
      if { $best eq "" || $distance < $best_distance } {
        set best $net
        set best_distance $distance
      }
    }
  }
  if { $best eq "" } {
    utl::error ECO 64 "No leaf net of [lindex $source end] can take [$inst getName]."
  }
  [$inst findITerm CLK] connect $best
  dict incr grown [$best getName]
}
utl::info ECO 65 "Clock: [llength $registers] flip-flops on [dict size $grown] leaf nets."

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# Each new flip-flop enters the chain of its clock after the nearest chain
# member that is not a chain's last, and takes that member's scan enable.
set chains {}
set stream [open $::env(ECO_CHAINS_IN) r]
while { [gets $stream line] >= 0 } {
  if { [llength $line] >= 3 && [lindex $line 0] eq "chain" } {
    lappend chains [lrange $line 2 end]
  }
}
close $stream
if { [llength $chains] != $::env(SCAN_CHAINS) } {
  utl::error ECO 66 "[llength $chains] chains read from $::env(ECO_CHAINS_IN), not $::env(SCAN_CHAINS)."
}
set axi_chain [expr { $::env(SCAN_CHAINS) - 1 }]

foreach inst $registers {
  set on_axi [expr { [lindex [dict get $clocks [$inst getName]] 0] eq "pin" }]
  lassign [inst_center $inst] x y
  set best ""
  for { set chain 0 } { $chain < [llength $chains] } { incr chain } {
    if { ($chain == $axi_chain) != $on_axi } {
      continue
    }
    set members [lindex $chains $chain]
    for { set index 0 } { $index < [llength $members] - 1 } { incr index } {
      set member [$block findInst [lindex $members $index]]
      lassign [inst_center $member] member_x member_y
      set distance [expr { abs($member_x - $x) + abs($member_y - $y) }]
      if { $best eq "" || $distance < [lindex $best 2] } {
        set best [list $chain $index $distance]
      }
    }
  }
  lassign $best chain index
  set members [lindex $chains $chain]
  set before [$block findInst [lindex $members $index]]
  set after  [$block findInst [lindex $members [expr { $index + 1 }]]]
  set link [[$after findITerm SI] getNet]
  [$inst findITerm SI] connect $link
  [$after findITerm SI] disconnect
  [$after findITerm SI] connect [[$inst findITerm QN] getNet]
  set enable [[$before findITerm SE] getNet]
  [$inst findITerm SE] connect $enable
  dict set touched [$link getName] $link
  dict set lost [$link getName] 1
  dict set touched [$enable getName] $enable
  lset chains $chain [linsert $members [expr { $index + 1 }] [$inst getName]]
}

set stream [open $::env(ECO_CHAINS_OUT) w]
for { set chain 0 } { $chain < [llength $chains] } { incr chain } {
  set names {}
  foreach member [lindex $chains $chain] {
    lappend names [layout_name $member]
  }
  puts $stream "chain $chain [join $names { }]"
}
close $stream

# ------------------------------------------------------------------------------
# Fill and lists
# ------------------------------------------------------------------------------

filler_placement $fill_masters
global_connect

# Held signal nets with M1, V1 or M2 shapes over a new cell must make way,
# and are routed again with the patch's own nets.
set bin [expr { 10 * $units }]
set cell_bins [dict create]
foreach inst $added {
  set box [$inst getBBox]
  set cell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  for { set i [expr { [$box xMin] / $bin }] } { $i <= [$box xMax] / $bin } { incr i } {
    for { set j [expr { [$box yMin] / $bin }] } { $j <= [$box yMax] / $bin } { incr j } {
      dict lappend cell_bins "$i,$j" $cell
    }
  }
}
set conflicts [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net getWire] eq "NULL"
       || [dict exists $new_nets [$net getName]] } {
    continue
  }
  set net_box [[$net getWire] getBBox]
  if { $net_box eq "NULL" } {
    continue
  }
  set near {}
  for { set i [expr { [$net_box xMin] / $bin }] } { $i <= [$net_box xMax] / $bin } { incr i } {
    for { set j [expr { [$net_box yMin] / $bin }] } { $j <= [$net_box yMax] / $bin } { incr j } {
      if { [dict exists $cell_bins "$i,$j"] } {
        lappend near {*}[dict get $cell_bins "$i,$j"]
      }
    }
  }
  if { [llength $near] == 0 } {
    continue
  }
  odb::dbWireShapeItr_begin $shapes [$net getWire]
  while { [odb::dbWireShapeItr_next $shapes $shape] } {
    if { [$shape isVia] } {
      set layer [[[$shape getTechVia] getBottomLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if { $layer ni {M1 M2} } {
      continue
    }
    foreach cell $near {
      lassign $cell x0 y0 x1 y1
      if { [$shape xMin] - $margin <= $x1 && [$shape xMax] + $margin >= $x0
           && [$shape yMin] - $margin <= $y1 && [$shape yMax] + $margin >= $y0 } {
        dict set conflicts [$net getName] 1
        break
      }
    }
    if { [dict exists $conflicts [$net getName]] } {
      break
    }
  }
}

# Every signal net of the patch is routed again in full: a branch from a
# held signal net needs its joint pin's access, which the held wire takes.
set full [dict create]
foreach name [dict keys [dict merge $new_nets $touched $conflicts]] {
  set net [$block findNet $name]
  if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
    continue
  }
  dict set full $name 1
}
utl::info ECO 68 "Routing: [dict size $full] signal nets, [dict size $conflicts] of them over new cells."

set stream [open $::env(ECO_NETS) w]
foreach name [lsort [dict keys $full]] {
  puts $stream $name
}
close $stream

set stream [open $::env(ECO_CLOCK_NETS) w]
foreach name [lsort [dict keys $grown]] {
  puts $stream $name
}
close $stream

set stream [open $::env(ECO_ADDED) w]
foreach inst $added {
  puts $stream [list [$inst getName] [[$inst getMaster] getName]]
}
close $stream

set stream [open $::env(ECO_REMOVED) w]
foreach line $removed {
  puts $stream $line
}
close $stream

write_db $::env(ECO_EDIT_ODB)
