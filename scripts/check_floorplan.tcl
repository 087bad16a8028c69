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

foreach name {CHECK_DEF CHECK_CONFIG CHECK_PIN_ORDER FLOW_HOME} {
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

set settings [dict create]
foreach config $configs {
  set stream [open $config]
  foreach line [split [read $stream] "\n"] {
    if { [regexp {^\s*(?:override\s+)?export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value] } {
      dict set settings $name $value
    }
  }
  close $stream
}

proc setting { name } {
  if { ![dict exists $::settings $name] } {
    fault "settings: $name is not set"
    return ""
  }
  return [dict get $::settings $name]
}

set target_utilization [setting TARGET_UTILIZATION]
set edge_keep          [setting MACRO_EDGE_UM]
set channel            [setting MACRO_CHANNEL_UM]
set halo               [setting MACRO_HALO_UM]
set chain_count        [setting SCAN_CHAINS]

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

set width  [expr { $die_x1 - $die_x0 }]
set height [expr { $die_y1 - $die_y0 }]
note [format "outline %.2f x %.2f um" $width $height]
if { abs($height - 2 * $width) > 0.005 * $height } {
  fault [format "outline: %.2f x %.2f um is not twice as high as wide" $width $height]
}

# Cells, taps and macros over the core, without fill and decap. The outline
# is sized for the target on the scan netlist; taps, the scan enable tree and
# repair add some points before the clock tree, so up to 7 above is accepted.
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [regexp {^(FILLER|DECAP)} [$master getName]] } {
    continue
  }
  set used [expr { $used + [microns [$master getWidth]] * [microns [$master getHeight]] }]
}
set core_area   [expr { ($core_x1 - $core_x0) * ($core_y1 - $core_y0) }]
set utilization [expr { 100.0 * $used / $core_area }]
note [format "utilization %.1f%% of %.0f um2" $utilization $core_area]
if { $target_utilization ne "" &&
     ($utilization < $target_utilization - 3 || $utilization > $target_utilization + 7) } {
  fault [format "utilization: %.1f%% is not near %s%%" $utilization $target_utilization]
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

# Two columns of four banks on the east side, level with each other and
# facing each other across the channel, with the quad strip east of them
if { [llength $banks] != 8 } {
  fault "macro: [llength $banks] parameter banks, not 8"
} else {
  set columns [dict create]
  foreach bank $banks {
    dict lappend columns [microns [[$bank getBBox] xMin]] $bank
  }
  set lefts [lsort -real [dict keys $columns]]
  if { [llength $lefts] != 2 || [llength [dict get $columns [lindex $lefts 0]]] != 4 } {
    fault "macro: the banks do not stand in two columns of four"
  } else {
    set west_column [dict get $columns [lindex $lefts 0]]
    set east_column [dict get $columns [lindex $lefts 1]]
    foreach bank $west_column {
      if { [pin_side $bank] ne "east" } {
        fault "macro: [$bank getName] in the west column faces [pin_side $bank], not the channel"
      }
    }
    foreach bank $east_column {
      if { [pin_side $bank] ne "west" } {
        fault "macro: [$bank getName] in the east column faces [pin_side $bank], not the channel"
      }
    }
    set gap [expr { [lindex $lefts 1] - [microns [[[lindex $west_column 0] getBBox] xMax]] }]
    note [format "bank channel %.2f um" $gap]
    if { abs($gap - $channel) > 1.0 } {
      fault [format "macro: the bank channel is %.2f um, not %s" $gap $channel]
    }
    set strip [expr { $core_x1 - [microns [[[lindex $east_column 0] getBBox] xMax]] }]
    note [format "east strip %.2f um" $strip]
    if { $strip < $edge_keep - 0.001 } {
      fault [format "macro: the east strip is %.2f um" $strip]
    }
    if { [microns [[[lindex $east_column 0] getBBox] xMax]] - ($core_x0 + $core_x1) / 2 < 0
         || [lindex $lefts 0] < $core_x0 + ($core_x1 - $core_x0) / 3 } {
      fault "macro: the banks are not on the east side"
    }
    set bottoms [lmap column [list $west_column $east_column] {
      tcl::mathfunc::min {*}[lmap bank $column { microns [[$bank getBBox] yMin] }]
    }]
    if { abs([lindex $bottoms 0] - [lindex $bottoms 1]) > 0.001 } {
      fault [format "macro: the bank columns start at %.2f and %.2f um" {*}$bottoms]
    }
  }
}

# The record macros on the north edge, facing each other, the east one in
# the northeast beside the plane pins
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
  if { [microns [[$record_east getBBox] xMin]] < ($core_x0 + $core_x1) / 2 } {
    fault "macro: [$record_east getName] is not in the northeast"
  }
  if { [pin_side $record_west] ne "east" || [pin_side $record_east] ne "west" } {
    fault "macro: the record macros do not face each other"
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

proc expected_side { name } {
  switch -glob -- $name {
    vtx_* - tri_*         { return west }
    q0_* - q1_* - pl_*    { return east }
    axi_*                 { return north }
    default               { return south }
  }
}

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
  } elseif { $side ne [expected_side $name] } {
    fault "pin: $name is on the $side edge, not the [expected_side $name]"
  }
  if { $name eq "clk_core" && ($side ne "south" || $x - $die_x0 > 10) } {
    fault [format "pin: clk_core at %.1f %.1f is not at the southwest corner" $x $y]
  }
}
if { $supply_pins == 0 } {
  fault "pin: the supply nets have no pins on M9"
}

# Each edge keeps the side, layer and order of the pin order file, at one
# pitch. Pins of the file that the layout lacks are counted, not listed.
set order [dict create]
set stream [open $::env(CHECK_PIN_ORDER)]
foreach line [split [read $stream] "\n"] {
  if { [regexp {^(west|north|east|south)\s+(M\d)\s+(\S+)\s*$} $line -> edge layer name] } {
    dict lappend order $edge [list $name $layer]
  } elseif { ![regexp {^\s*(#|$)} $line] } {
    fault "pin: unreadable line in $::env(CHECK_PIN_ORDER): $line"
  }
}
close $stream
set listed  [dict create]
set missing 0
dict for { edge entries } $order {
  set steps {}
  set previous ""
  foreach entry $entries {
    lassign $entry name layer
    dict set listed $name 1
    set bterm [$block findBTerm $name]
    if { $bterm eq "NULL" || [$bterm getFirstPinPlacementStatus] in {NONE UNPLACED} } {
      incr missing
      continue
    }
    set box [$bterm getBBox]
    set along [expr { $edge in {west east} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2 }]
    set pin_layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    if { $pin_layer ne $layer } {
      fault "pin: $name is on $pin_layer, not $layer"
    }
    if { $previous ne "" } {
      if { $along <= [lindex $previous 1] } {
        fault "pin: $name stands before [lindex $previous 0] on the $edge edge"
      }
      lappend steps [expr { $along - [lindex $previous 1] }]
    }
    set previous [list $name $along]
  }
  if { [llength $steps] > 0 } {
    set low  [tcl::mathfunc::min {*}$steps]
    set high [tcl::mathfunc::max {*}$steps]
    note [format "%s edge: %d pins, pitch %.3f um" $edge [expr { [llength $steps] + 1 }] [microns $high]]
    if { $high - $low > 1 } {
      fault [format "pin: the %s edge has pitches from %.3f to %.3f um" $edge [microns $low] [microns $high]]
    }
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
# near their pins: within a fifth of the block's height, a few repeaters.
set end_reach [expr { $height / 5 }]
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
