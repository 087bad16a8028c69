# ==============================================================================
# check_floorplan.tcl
# Placed layout held to the floorplan and scan targets
# ==============================================================================

set faults {}

proc fault { message } {
  lappend ::faults $message
  puts "FAULT  $message"
}

proc note { message } {
  puts "       $message"
}

proc microns { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

foreach name {CHECK_DEF CHECK_CONFIG CHECK_PIN_ORDER CHECK_OUTLINE_REPORT FLOW_HOME} {
  if { ![info exists ::env($name)] } {
    error "$name is not set"
  }
}
set configs [split $::env(CHECK_CONFIG) :]
foreach file [list $::env(CHECK_DEF) {*}$configs $::env(CHECK_PIN_ORDER)] {
  if { ![file readable $file] } {
    error "cannot read $file"
  }
}

# ------------------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------------------

# The settings files are read as make would read them, in part: continued
# lines are joined, a ?= value yields to the environment (the make command
# line), and references such as $(MACRO_PLACES_$(SQUARE_ARRANGEMENT)) are
# expanded when a setting is used.
set settings [dict create]
foreach config $configs {
  set stream [open $config]
  set text [regsub -all {\\\n} [read $stream] " "]
  close $stream
  foreach line [split $text "\n"] {
    regsub {#.*$} $line "" line
    if { ![regexp {^\s*(?:override\s+)?(?:export\s+)?(\w+)\s*([:?+]?)=\s*(.*?)\s*$} $line -> name kind value] } {
      continue
    }
    if { $kind eq "?" && ([dict exists $settings $name] || [info exists ::env($name)]) } {
      continue
    }
    if { $kind eq "+" && [dict exists $settings $name] } {
      set value "[dict get $settings $name] $value"
    }
    dict set settings $name $value
  }
}

proc expand { text } {
  for { set count 0 } { [regexp -indices {\$\(([^$()]*)\)} $text whole name] } { incr count } {
    set name [string range $text {*}$name]
    if { $count > 1000 } {
      fault "settings: $name refers to itself"
      return ""
    }
    if { [dict exists $::settings $name] } {
      set value [dict get $::settings $name]
    } elseif { [info exists ::env($name)] } {
      set value $::env($name)
    } else {
      fault "settings: $name is not set"
      set value ""
    }
    set text [string replace $text {*}$whole $value]
  }
  return $text
}

proc setting { name } {
  if { ![dict exists $::settings $name] } {
    fault "settings: $name is not set"
    return ""
  }
  return [expand [dict get $::settings $name]]
}

proc number_setting { name } {
  if { ![dict exists $::settings $name] } {
    fault "settings: $name is not set"
    return 0
  }
  set value [setting $name]
  if { ![string is double -strict $value] } {
    fault "settings: $name is '$value', not a number"
    return 0
  }
  return $value
}

set target_utilization [number_setting TARGET_UTILIZATION]
set edge_keep          [number_setting MACRO_EDGE_UM]
set channel            [number_setting MACRO_CHANNEL_UM]
set halo               [number_setting MACRO_HALO_UM]
set chain_count        [number_setting SCAN_CHAINS]
set aspect             [number_setting OUTLINE_ASPECT]
set margin             [number_setting CORE_MARGIN_UM]
set end_reach          [number_setting SCAN_END_LIMIT_UM]

if { $target_utilization != 53 } {
  fault "settings: TARGET_UTILIZATION is $target_utilization, not 53"
}
if { $edge_keep < 15 } {
  fault "settings: MACRO_EDGE_UM is $edge_keep, under 15"
}
if { $channel < 20 || $channel > 28 } {
  fault "settings: MACRO_CHANNEL_UM is $channel, not about 24"
}
if { $chain_count != 16 } {
  fault "settings: SCAN_CHAINS is $chain_count, not 16"
}
if { [setting MAX_ROUTING_LAYER] ne "M7" } {
  fault "settings: signals may reach [setting MAX_ROUTING_LAYER], not M7"
}
if { [setting MIN_ROUTING_LAYER] ni {M1 M2} } {
  fault "settings: signals start on [setting MIN_ROUTING_LAYER]"
}

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_x0  [microns [$die xMin]]
set die_y0  [microns [$die yMin]]
set die_x1  [microns [$die xMax]]
set die_y1  [microns [$die yMax]]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------

# The floorplan rounds the die width to 1.08 um and makes the height
# OUTLINE_ASPECT times the width.
set width_grid 1.08
set width  [expr { $die_x1 - $die_x0 }]
set height [expr { $die_y1 - $die_y0 }]
note [format "outline %.2f x %.2f um, height over width %.3f" $width $height [expr { $height / $width }]]
if { abs($height - $aspect * $width) > $width_grid / 2 } {
  fault [format "outline: %.2f x %.2f um is not OUTLINE_ASPECT %s times as high as wide" $width $height $aspect]
}

set outline_report $::env(CHECK_OUTLINE_REPORT)
set report_lines {}
if { [file readable $outline_report] } {
  set stream [open $outline_report]
  set report_lines [split [read $stream] "\n"]
  close $stream
} else {
  fault "utilization: cannot read the outline report $outline_report"
}
set outline [dict create]
foreach {key label} {
    cells   "standard cell area (um2)"
    scan    "scan swap growth (um2)"
    macros  "macro area (um2)"
    target  "target utilization (%)"
    aspect  "die height over width"
    core    "core area (um2)"
    stated  "utilization at outline (%)"} {
  foreach line $report_lines {
    if { [string first $label $line] == 0 } {
      set value [string trim [string range $line [string length $label] end]]
      if { [string is double -strict $value] } {
        dict set outline $key $value
      }
    }
  }
  if { [llength $report_lines] > 0 && ![dict exists $outline $key] } {
    fault "utilization: no number for '$label' in $outline_report"
  }
}
set die_line [lsearch -inline -regexp $report_lines {^die \(um\)\s}]
if { [llength $report_lines] > 0 &&
     ![regexp {^die \(um\)\s+([0-9.]+) x ([0-9.]+)\s*$} $die_line -> report_width report_height] } {
  fault "utilization: no die size in $outline_report"
}

# Utilization at the outline, held to the target within what the rounding
# of the width can give: the unrounded width lies within half a grid step
# of the die's, and the core area (w - 2m)(a w - 2m) moves with it.
set core_now [expr { ($width - 2 * $margin) * ($aspect * $width - 2 * $margin) }]
if { [dict size $outline] == 7 && [info exists report_width] && $core_now > 0 } {
  if { abs($report_width - $width) > 0.001 || abs($report_height - $height) > 0.001 } {
    fault [format "utilization: the outline report is of a %.2f x %.2f um die, not %.2f x %.2f um" \
      $report_width $report_height $width $height]
  }
  set core_area [expr { ($core_x1 - $core_x0) * ($core_y1 - $core_y0) }]
  if { abs([dict get $outline core] - $core_area) > 0.1 } {
    fault [format "utilization: the outline report gives a core of %.1f um2, the layout %.1f um2" \
      [dict get $outline core] $core_area]
  }
  if { [dict get $outline target] != $target_utilization || [dict get $outline aspect] != $aspect } {
    fault [format "utilization: the outline report was made for %s%% and height over width %s, not TARGET_UTILIZATION %s%% and OUTLINE_ASPECT %s" \
      [dict get $outline target] [dict get $outline aspect] $target_utilization $aspect]
  }
  set used [expr { [dict get $outline cells] + [dict get $outline scan] + [dict get $outline macros] }]
  set utilization [expr { 100.0 * $used / [dict get $outline core] }]
  if { abs($utilization - [dict get $outline stated]) > 0.01 } {
    fault [format "utilization: the outline report states %.2f%%, its areas give %.2f%%" \
      [dict get $outline stated] $utilization]
  }
  set core_low  [expr { ($width - $width_grid / 2 - 2 * $margin) * ($aspect * ($width - $width_grid / 2) - 2 * $margin) }]
  set core_high [expr { ($width + $width_grid / 2 - 2 * $margin) * ($aspect * ($width + $width_grid / 2) - 2 * $margin) }]
  set low  [expr { $target_utilization * $core_low / $core_now }]
  set high [expr { $target_utilization * $core_high / $core_now }]
  note [format "utilization %.2f%% at the outline (%.1f of %.1f um2), %.2f%% to %.2f%% by the width's rounding" \
    $utilization $used [dict get $outline core] $low $high]
  if { $utilization < $low || $utilization > $high } {
    fault [format "utilization: %.2f%% at the outline is off TARGET_UTILIZATION %s%% by more than the rounding (%.2f%% to %.2f%%)" \
      $utilization $target_utilization $low $high]
  }
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Side of the die that a macro's signal pins face, from its orientation: the
# pins of every kit SRAM are on the west edge of the drawn view.
proc pin_side { inst } {
  set master [$inst getMaster]
  set sum 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ne "SIGNAL" } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set sum [expr { $sum + ([$box xMin] + [$box xMax]) / 2.0 }]
        incr count
      }
    }
  }
  set west [expr { $sum / $count < [$master getWidth] / 2.0 }]
  switch -- [$inst getOrient] {
    R0 - MX   { return [expr { $west ? "west" : "east" }] }
    MY - R180 { return [expr { $west ? "east" : "west" }] }
    default   { return "turned" }
  }
}

# Each macro stands exactly at its place of MACRO_PLACES (lower left corner
# in die coordinates, and orientation), and every macro has one place
set places [setting MACRO_PLACES]
if { [llength $places] % 4 != 0 } {
  fault "settings: MACRO_PLACES holds [llength $places] words, not a name, x, y and orientation for each macro"
  set places {}
}
set place_of [dict create]
foreach {pattern x y orient} $places {
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] eq "BLOCK" && [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    fault "macro: the MACRO_PLACES entry $pattern matches [llength $found] macros, not one"
    continue
  }
  dict set place_of [[lindex $found 0] getName] [list $x $y $orient]
}

set banks       {}
set records     {}
set positions   {}
set macro_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  set x0 [microns [$box xMin]]
  set y0 [microns [$box yMin]]
  set x1 [microns [$box xMax]]
  set y1 [microns [$box yMax]]

  if { ![$inst isFixed] } {
    fault "macro: $name is not fixed"
  }
  if { ![dict exists $place_of $name] } {
    fault "macro: $name has no place in MACRO_PLACES"
  } else {
    lassign [dict get $place_of $name] place_x place_y place_orient
    if { abs($x0 - $die_x0 - $place_x) > 0.0005 || abs($y0 - $die_y0 - $place_y) > 0.0005
         || [$inst getOrient] ne $place_orient } {
      fault [format "macro: %s stands at %.3f %.3f %s, not at its place %s %s %s" \
        $name [expr { $x0 - $die_x0 }] [expr { $y0 - $die_y0 }] [$inst getOrient] $place_x $place_y $place_orient]
    }
  }
  foreach gap [list [expr { $x0 - $core_x0 }] [expr { $core_x1 - $x1 }] \
                    [expr { $y0 - $core_y0 }] [expr { $core_y1 - $y1 }]] {
    if { $gap < -0.001 || ($gap > 0.001 && $gap < $edge_keep - 0.001) } {
      fault [format "macro: %s stands %.2f um from the core edge" $name $gap]
    }
  }
  if { [pin_side $inst] eq "turned" } {
    fault "macro: $name is turned ([$inst getOrient]), so its M4 pins run across their tracks"
  }

  # Keep-out: a blockage over the macro and its halo, and no cell inside it
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if { [microns [$area xMin]] <= $x0 - $halo + 0.001 && [microns [$area yMin]] <= $y0 - $halo + 0.001 &&
         [microns [$area xMax]] >= $x1 + $halo - 0.001 && [microns [$area yMax]] >= $y1 + $halo - 0.001 &&
         ![$blockage isSoft] } {
      set covered 1
    }
  }
  if { !$covered } {
    fault "macro: no keep-out covers $name and its halo of $halo um"
  }
  lappend macro_boxes [list $name $x0 $y0 $x1 $y1]

  if { [string match *u_param_buffer* $name] } {
    lappend banks $inst
  } elseif { [string match *u_triangle_buffer* $name] } {
    lappend records $inst
  } elseif { [string match *u_position_table* $name] } {
    lappend positions $inst
  } else {
    fault "macro: $name has no place in the floorplan"
  }
}

# Cells are held out of the keep-outs once they stand on legal sites; after
# global placement they may still straddle an edge.
set legal [expr { [info exists ::env(CHECK_LEGAL)] && $::env(CHECK_LEGAL) }]
foreach inst [expr { $legal ? [$block getInsts] : {} }] {
  set master [$inst getMaster]
  if { [$master getType] ne "CORE" || ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  set x0 [microns [$box xMin]]
  set y0 [microns [$box yMin]]
  set x1 [microns [$box xMax]]
  set y1 [microns [$box yMax]]
  foreach macro $macro_boxes {
    lassign $macro name mx0 my0 mx1 my1
    if { $x1 > $mx0 - $halo + 0.001 && $x0 < $mx1 + $halo - 0.001 &&
         $y1 > $my0 - $halo + 0.001 && $y0 < $my1 + $halo - 0.001 } {
      fault "macro: [$inst getName] lies in the keep-out of $name"
    }
  }
}

# Nearest macro beside a macro's pin edge, level with it, and the gap to it
proc facing { inst side } {
  set box [$inst getBBox]
  set best ""
  set best_gap ""
  foreach other [$::block getInsts] {
    if { $other eq $inst || [[$other getMaster] getType] ne "BLOCK" } {
      continue
    }
    set other_box [$other getBBox]
    if { [$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin] } {
      continue
    }
    set gap [expr { $side eq "east" ? [$other_box xMin] - [$box xMax] : [$box xMin] - [$other_box xMax] }]
    if { $gap >= 0 && ($best eq "" || $gap < $best_gap) } {
      set best $other
      set best_gap $gap
    }
  }
  return [list $best [expr { $best eq "" ? "" : [microns $best_gap] }]]
}

# Every bank's pins face the pins of another bank across the channel, or
# the strip along the east edge. The channels hold the bank registers,
# arbiters and read crossbar, the strip the quad registers.
set channel_slack 0.108
if { [llength $banks] != 8 } {
  fault "macro: [llength $banks] parameter banks, not 8"
}
foreach bank $banks {
  set side [pin_side $bank]
  if { $side ni {east west} } {
    continue
  }
  lassign [facing $bank $side] other gap
  set other_side [expr { $side eq "east" ? "west" : "east" }]
  if { $other eq "" && $side eq "east" } {
    set strip [expr { $core_x1 - [microns [[$bank getBBox] xMax]] }]
    note [format "%s faces the east strip of %.2f um" [$bank getName] $strip]
    if { $strip < $edge_keep - 0.001 } {
      fault [format "macro: %s faces an east strip of %.2f um" [$bank getName] $strip]
    }
  } elseif { $other eq "" || [lsearch -exact $banks $other] < 0 || [pin_side $other] ne $other_side } {
    fault "macro: the pins of [$bank getName] face [expr { $other eq {} ? {the west edge} : [$other getName] }], not the pins of a bank"
  } elseif { abs($gap - $channel) > $channel_slack } {
    fault [format "macro: %s faces %s across %.2f um, not the channel of %s um" \
      [$bank getName] [$other getName] $gap $channel]
  } else {
    note [format "%s faces %s across %.2f um" [$bank getName] [$other getName] $gap]
  }
}

# The banks as a group stand in the east half, with the quad strip east of
# them
if { [llength $banks] > 0 } {
  set bank_x0 [tcl::mathfunc::min {*}[lmap bank $banks { microns [[$bank getBBox] xMin] }]]
  set bank_x1 [tcl::mathfunc::max {*}[lmap bank $banks { microns [[$bank getBBox] xMax] }]]
  set strip [expr { $core_x1 - $bank_x1 }]
  note [format "banks from %.2f to %.2f um, east strip %.2f um" $bank_x0 $bank_x1 $strip]
  if { ($bank_x0 + $bank_x1) / 2 < ($core_x0 + $core_x1) / 2 } {
    fault "macro: the banks are not in the east half"
  }
  if { $strip < $edge_keep - 0.001 } {
    fault [format "macro: the east strip is %.2f um" $strip]
  }
}

# The record macros on the north edge, facing each other
if { [llength $records] != 2 } {
  fault "macro: [llength $records] record macros, not 2"
} else {
  set records [lsort -real -index 0 [lmap record $records { list [microns [[$record getBBox] xMin]] $record }]]
  set record_west [lindex $records 0 1]
  set record_east [lindex $records 1 1]
  foreach record [list $record_west $record_east] {
    if { abs([microns [[$record getBBox] yMax]] - $core_y1) > 0.001 } {
      fault "macro: [$record getName] is not on the north edge"
    }
  }
  if { [pin_side $record_west] ne "east" || [pin_side $record_east] ne "west" } {
    fault "macro: the record macros do not face each other"
  } else {
    note [format "record macros face each other across %.2f um" \
      [expr { [microns [[$record_east getBBox] xMin]] - [microns [[$record_west getBBox] xMax]] }]]
  }
}

# The position macros in one column in the west half, facing east to the
# setup front
if { [llength $positions] != 2 } {
  fault "macro: [llength $positions] position macros, not 2"
} else {
  set lefts [lsort -unique -real [lmap position $positions { microns [[$position getBBox] xMin] }]]
  if { [llength $lefts] != 1 } {
    fault "macro: the position macros do not stand in one column"
  }
  foreach position $positions {
    if { [microns [[$position getBBox] xMax]] > ($core_x0 + $core_x1) / 2 } {
      fault "macro: [$position getName] is not in the west half"
    }
    if { [pin_side $position] ne "east" } {
      fault "macro: [$position getName] faces [pin_side $position], not the setup front"
    }
  }
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Side, layer and order of every signal pin, from the pin order file
set order [dict create]
set file_edge [dict create]
set stream [open $::env(CHECK_PIN_ORDER)]
foreach line [split [read $stream] "\n"] {
  if { [regexp {^(west|north|east|south)\s+(M\d)\s+(\S+)\s*$} $line -> edge layer name] } {
    dict lappend order $edge [list $name $layer]
    dict set file_edge $name $edge
  } elseif { ![regexp {^\s*(#|$)} $line] } {
    fault "pin: unreadable line in $::env(CHECK_PIN_ORDER): $line"
  }
}
close $stream

set max_layer [[$tech findLayer M7] getRoutingLevel]
set supply_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr { [$bterm getSigType] in {POWER GROUND} }]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if { $supply } {
        if { [[$box getTechLayer] getName] eq "M9" } {
          incr supply_pins
        }
        continue
      }
      if { $level > $max_layer } {
        fault "pin: $name is on [[$box getTechLayer] getName], above M7"
      }
    }
  }
  if { $supply } {
    continue
  }
  set box [$bterm getBBox]
  set x [expr { ([microns [$box xMin]] + [microns [$box xMax]]) / 2 }]
  set y [expr { ([microns [$box yMin]] + [microns [$box yMax]]) / 2 }]
  set sides [dict create west [expr { $x - $die_x0 }] east [expr { $die_x1 - $x }] \
                         south [expr { $y - $die_y0 }] north [expr { $die_y1 - $y }]]
  set side [lindex [lsort -real -stride 2 -index 1 $sides] 0]
  if { [$bterm getFirstPinPlacementStatus] in {NONE UNPLACED} } {
    fault "pin: $name is not placed"
  } elseif { [dict exists $file_edge $name] && $side ne [dict get $file_edge $name] } {
    fault "pin: $name is on the $side edge, not the [dict get $file_edge $name]"
  }
  if { $name eq "clk_core" && ($side ne "south" || $x - $die_x0 > 10) } {
    fault [format "pin: clk_core at %.1f %.1f is not at the southwest corner" $x $y]
  }
}
if { $supply_pins == 0 } {
  fault "pin: the supply nets have no pins on M9"
}

# Pitch and span of each edge (edge:pitch:from:to in um along the edge)
set spans [dict create]
foreach entry [setting PIN_EDGES] {
  if { ![regexp {^(west|north|east|south):([0-9.]+):([0-9.]+):([0-9.]+)$} $entry -> edge pitch from to] } {
    fault "settings: unreadable entry in PIN_EDGES: $entry"
    continue
  }
  dict set spans $edge [list $pitch $from $to]
}

# Each edge keeps the order of the file, on the layer's tracks, at the pitch
# of PIN_EDGES and centred in its span. The first pin snaps to the nearest
# track, so the centre may sit half a track off. Pins of the file that the
# layout lacks are counted, not listed.
set dbu     [$block getDbUnitsPerMicron]
set listed  [dict create]
set missing 0
dict for { edge entries } $order {
  set alongs {}
  set previous ""
  set edge_layer ""
  foreach entry $entries {
    lassign $entry name layer
    dict set listed $name 1
    set edge_layer $layer
    set bterm [$block findBTerm $name]
    if { $bterm eq "NULL" || [$bterm getFirstPinPlacementStatus] in {NONE UNPLACED} } {
      incr missing
      continue
    }
    set box [$bterm getBBox]
    set along [expr { $edge in {west east} ? ([$box yMin] + [$box yMax]) / 2 - [$die yMin]
                                           : ([$box xMin] + [$box xMax]) / 2 - [$die xMin] }]
    set pin_layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    if { $pin_layer ne $layer } {
      fault "pin: $name is on $pin_layer, not $layer"
    }
    if { $previous ne "" && $along <= [lindex $previous 1] } {
      fault "pin: $name stands before [lindex $previous 0] on the $edge edge"
    }
    lappend alongs $along
    set previous [list $name $along]
  }
  if { [llength $alongs] < 2 } {
    continue
  }
  if { ![dict exists $spans $edge] } {
    fault "settings: PIN_EDGES gives no pitch and span for the $edge edge"
    continue
  }
  lassign [dict get $spans $edge] pitch from to
  set steps [lmap low [lrange $alongs 0 end-1] high [lrange $alongs 1 end] { expr { $high - $low } }]
  set low  [tcl::mathfunc::min {*}$steps]
  set high [tcl::mathfunc::max {*}$steps]
  set first [tcl::mathfunc::min {*}$alongs]
  set last  [tcl::mathfunc::max {*}$alongs]
  set centre [expr { ($first + $last) / 2.0 / $dbu }]
  note [format "%s edge: %d pins, pitch %.3f um, %.3f to %.3f um" $edge [llength $alongs] \
    [microns $high] [microns $first] [microns $last]]
  if { abs($low - $pitch * $dbu) > 1 || abs($high - $pitch * $dbu) > 1 } {
    fault [format "pin: the %s edge has pitches from %.3f to %.3f um, not %s um" $edge [microns $low] [microns $high] $pitch]
  }

  set grid [$block findTrackGrid [$tech findLayer $edge_layer]]
  if { $grid eq "NULL" } {
    fault "pin: no $edge_layer tracks for the $edge edge"
    continue
  }
  set tracks [expr { $edge in {west east} ? [$grid getGridY] : [$grid getGridX] }]
  set track_step [expr { [lindex $tracks 1] - [lindex $tracks 0] }]
  if { $pitch * $dbu < 2 * $track_step - 1 } {
    fault [format "pin: the %s edge's pitch of %s um is under two %s tracks (%.3f um)" \
      $edge $pitch $edge_layer [microns [expr { 2 * $track_step }]]]
  }
  set off_track 0
  set track_origin [expr { [lindex $tracks 0] - ($edge in {west east} ? [$die yMin] : [$die xMin]) }]
  foreach along $alongs {
    if { abs(fmod($along - $track_origin, $track_step)) > 0.5 && abs(fmod($along - $track_origin, $track_step)) < $track_step - 0.5 } {
      incr off_track
    }
  }
  if { $off_track > 0 } {
    fault "pin: $off_track pins of the $edge edge are off the $edge_layer tracks"
  }
  if { [microns $first] < $from - 0.001 || [microns $last] > $to + 0.001 } {
    fault [format "pin: the %s edge's pins run from %.3f to %.3f um, outside %s to %s um" \
      $edge [microns $first] [microns $last] $from $to]
  }
  if { abs($centre - ($from + $to) / 2.0) > [microns $track_step] / 2 + 0.001 } {
    fault [format "pin: the %s edge's pins are centred at %.3f um, not in the middle of %s to %s um" \
      $edge $centre $from $to]
  }
}
if { $missing > 0 } {
  fault "pin: $missing pins of $::env(CHECK_PIN_ORDER) are not placed"
}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} && ![dict exists $listed [$bterm getName]] } {
    fault "pin: [$bterm getName] is not in $::env(CHECK_PIN_ORDER)"
  }
}

# Signal wires, where there are any, stay on M1 to M7. The database gives
# the layers of a routed net through its paths and their shapes.
set path_itr [odb::dbWirePathItr]
set path     [odb::dbWirePath]
set shape    [odb::dbWirePathShape]
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" } {
    continue
  }
  set layers {}
  $path_itr begin [$net getWire]
  while { [$path_itr getNextPath $path] } {
    lappend layers [$path cget -layer]
    while { [$path_itr getNextShape $shape] } {
      lappend layers [$shape cget -layer]
    }
  }
  foreach layer [lsort -unique $layers] {
    if { [$layer getRoutingLevel] > $max_layer } {
      fault "routing: [$net getName] has a wire on [$layer getName]"
      break
    }
  }
}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# A chain is followed from scan_in[i] through SI and QN, and through any
# buffer or inverter that repair put on its nets, to scan_out[i].
proc scan_loads { net } {
  set found {}
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if { [string match scan_out* [$bterm getName]] } {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] ne "INPUT" } {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [[$iterm getMTerm] getName] eq "SI" } {
        lappend found [list flop $inst]
      } elseif { [regexp {^(BUF|INV|HB|CKINV)} $master] } {
        foreach out [$inst getITerms] {
          if { [$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL" } {
            lappend pending [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

proc center { object } {
  set box [$object getBBox]
  return [list [microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
               [microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

proc distance { a b } {
  lassign [center $a] ax ay
  lassign [center $b] bx by
  return [expr { abs($ax - $bx) + abs($ay - $by) }]
}

set flops [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match SDFH* $master] } {
    dict set flops [$inst getName] 0
  } elseif { [regexp {^(DFF|DHL|DLL|SDFL)} $master] } {
    fault "scan: [$inst getName] ($master) is no scan flip-flop"
  }
}

# Registers behind the divider gate run on clk_axi
set axi_flops [dict create]
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] && [string match *u_divider_gate* [$inst getName]] } {
    set pending [list [[$inst findITerm GCLK] getNet]]
    while { [llength $pending] > 0 } {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if { [$iterm getIoType] ne "INPUT" } {
          continue
        }
        if { [string match SDFH* $master] } {
          dict set axi_flops [$load getName] 1
        } elseif { [regexp {^(BUF|INV|HB|ICG|CKINV)} $master] } {
          foreach out [$load getITerms] {
            if { [$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL" } {
              lappend pending [$out getNet]
            }
          }
        }
      }
    }
  }
}

# Scan ports have 40% of the period outside, so the chain ends must stand
# within SCAN_END_LIMIT_UM of their pins, a few repeaters.
set core_lengths {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set in_term  [$block findBTerm "scan_in\[$chain\]"]
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  if { $in_term eq "NULL" || $out_term eq "NULL" || [$in_term getNet] eq "NULL" } {
    fault "scan: chain $chain has no scan_in or scan_out port"
    continue
  }
  set net   [$in_term getNet]
  set chain_flops {}
  set closed 0
  while { 1 } {
    set loads [scan_loads $net]
    if { [llength $loads] != 1 } {
      fault "scan: chain $chain forks or stops after [llength $chain_flops] flops"
      break
    }
    lassign [lindex $loads 0] kind object
    if { $kind eq "port" } {
      set closed [expr { $object eq "scan_out\[$chain\]" }]
      if { !$closed } {
        fault "scan: chain $chain ends at $object"
      }
      break
    }
    if { [dict get $flops [$object getName]] } {
      fault "scan: chain $chain meets [$object getName] a second time"
      break
    }
    dict set flops [$object getName] 1
    lappend chain_flops $object
    set net [[$object findITerm QN] getNet]
    if { $net eq "NULL" } {
      fault "scan: chain $chain stops at [$object getName], whose QN drives nothing"
      break
    }
  }
  if { !$closed || [llength $chain_flops] == 0 } {
    continue
  }

  set axi_count 0
  foreach flop $chain_flops {
    if { [dict exists $axi_flops [$flop getName]] } {
      incr axi_count
    }
  }
  if { $axi_count > 0 && $axi_count != [llength $chain_flops] } {
    fault "scan: chain $chain mixes $axi_count clk_axi flops with clk_core flops"
  }
  if { $axi_count == 0 } {
    lappend core_lengths [llength $chain_flops]
  }
  set head [distance $in_term [lindex $chain_flops 0]]
  set tail [distance [lindex $chain_flops end] $out_term]
  note [format "chain %2d  %5d flops%s  first %.1f um from scan_in (%.1f %.1f), last %.1f um from scan_out (%.1f %.1f)" \
    $chain [llength $chain_flops] [expr { $axi_count ? " clk_axi" : "" }] \
    $head {*}[center $in_term] $tail {*}[center $out_term]]

  # The clk_axi registers sit with the AXI pins in the northwest, so their
  # chain must run there and back: only the offset across is held to the
  # reach, the rise from the south edge is not.
  if { $axi_count > 0 } {
    set head [expr { $head - ([lindex [center [lindex $chain_flops 0]] 1] - $die_y0) }]
    set tail [expr { $tail - ([lindex [center [lindex $chain_flops end]] 1] - $die_y0) }]
  }
  if { $head > $end_reach || $tail > $end_reach } {
    fault [format "scan: chain %d ends %.1f and %.1f um from its pins" $chain $head $tail]
  }
}

set unchained 0
dict for {name on} $flops {
  if { !$on } {
    incr unchained
  }
}
if { $unchained > 0 } {
  fault "scan: $unchained scan flip-flops are on no chain"
}
if { [llength $core_lengths] > 0 &&
     [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1 } {
  fault "scan: the clk_core chains are not balanced ([lsort -integer $core_lengths])"
}
if { [dict size $axi_flops] > 0 && [llength $core_lengths] != $chain_count - 1 } {
  fault "scan: the clk_axi flops do not have exactly one chain of their own"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if { [llength $faults] > 0 } {
  error "[llength $faults] floorplan and scan faults in $::env(CHECK_DEF)"
}
puts "floorplan and scan targets met in $::env(CHECK_DEF)"
