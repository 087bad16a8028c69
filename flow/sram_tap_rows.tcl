# ==============================================================================
# sram_tap_rows.tcl
# Arrivals and tap rows of the SRAM clocks
# ==============================================================================

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

# get_property gives the extremes over every scene of the session, the
# early arrival at FF and the late one at SS, so each corner is read from
# report_arrival of its own scene.
proc scene_arrival { pin scene } {
  sta::with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if { ![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late] } {
    utl::error FLW 953 "No rising clock arrival at [get_full_name $pin] in scene $scene."
  }
  return [list $early $late]
}

# Mean of the early and late arrival, as in the clock reports
proc mean_arrival { pin scene } {
  lassign [scene_arrival $pin $scene] early late
  return [expr { ($early + $late) / 2.0 }]
}

proc mean_of { pins scene } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr { $sum + [mean_arrival $pin $scene] }]
  }
  return [expr { $sum / [llength $pins] }]
}

proc latest_late { pins scene } {
  set latest -1e9
  foreach pin $pins {
    set latest [expr { max($latest, [lindex [scene_arrival $pin $scene] 1]) }]
  }
  return $latest
}

proc latest_mean { pins scene } {
  set latest -1e9
  foreach pin $pins {
    set latest [expr { max($latest, [mean_arrival $pin $scene]) }]
  }
  return $latest
}

proc clock_pin { inst } {
  return [get_pins -of_objects [get_cells [$inst getName]] -filter "is_register_clock"]
}

# ------------------------------------------------------------------------------
# Tap rows
# ------------------------------------------------------------------------------

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" } {
      return [$iterm getInst]
    }
  }
  return ""
}

# Masters of a row, with gate for the macro's gate. The gate must see the
# clock, and the macro too, in its own phase: an odd count of inverters on
# either side would latch the enable on the wrong level or clock the macro
# on the falling edge.
proc tap_row { cells setting } {
  set masters {}
  set gate_stage -1
  foreach cell $cells {
    if { $cell eq "gate" } {
      if { $gate_stage >= 0 } {
        utl::error FLW 976 "$setting names the gate twice."
      }
      set gate_stage [llength $masters]
      lappend masters gate
      continue
    }
    set master [[ord::get_db] findMaster $cell]
    if { $master eq "NULL" } {
      utl::error FLW 975 "No SRAM tap cell $cell."
    }
    lappend masters $master
  }
  if { $gate_stage < 0 } {
    utl::error FLW 977 "$setting has no place for the macro's gate."
  }

  set inverters [lmap master $masters {
    expr { $master ne "gate" && [string match INV* [$master getName]] }
  }]
  set before [tcl::mathop::+ 0 {*}[lrange $inverters 0 $gate_stage]]
  set after  [tcl::mathop::+ 0 {*}[lrange $inverters $gate_stage end]]
  if { $before % 2 || $after % 2 } {
    utl::error FLW 978 "$setting has $before inverters before the gate and $after after it,\
      each of which must be even."
  }
  return $masters
}

# Builds a row for a macro from the net depth buffers below clock_root on
# the way to the macro's leaf (-1 is the trunk net at the root buffer's
# input). The first cell stands beside that net's driver and carries the
# long wire, so that the registers below the same net keep their arrival,
# and the last beside the clock pin. Returns what it made.
proc build_tap { macro depth masters } {
  set block [ord::get_db_block]
  dict with macro {}
  if { [llength $path] <= $depth } {
    utl::error FLW 974 "The leaf of $name is only [expr { [llength $path] - 1 }] levels below clock_root."
  }
  if { $depth < 0 } {
    set root   [net_driver [lindex $path 0]]
    set net    [[$root findITerm A] getNet]
    set source [$root getBBox]
    $net setDoNotTouch 0
  } else {
    set net    [lindex $path $depth]
    set source [[net_driver $net] getBBox]
  }

  set pin    [$iterm getBBox]
  set cells  {}
  set nets   {}
  set stages [llength $masters]
  set input  $net
  $iterm disconnect
  for { set stage 0 } { $stage < $stages } { incr stage } {
    set master [lindex $masters $stage]
    if { $master eq "gate" } {
      set tap     $gate
      set master  [$gate getMaster]
      set tap_net $gated_net
      [$tap findITerm CLK] connect $input
    } else {
      set tap     [odb::dbInst_create $block $master "clock_sram_tap_${index}_$stage"]
      set tap_net [odb::dbNet_create $block "clock_sram_tap_net_${index}_$stage"]
      $tap_net setSigType CLOCK
      [$tap findITerm A] connect $input
      [$tap findITerm Y] connect $tap_net
      lappend cells $tap
      lappend nets $tap_net
    }
    set share [expr { $stages == 1 ? 1.0 : double($stage) / ($stages - 1) }]
    set x [expr { round([$source xMax] + $share * ([$pin xMin] - [$master getWidth] - [$source xMax])) }]
    set y [expr { round([$source yMin] + $share * ([$pin yMin] - [$source yMin])) }]
    $tap setLocation $x $y
    $tap setPlacementStatus PLACED
    set input $tap_net
  }
  $iterm connect $input
  if { $depth < 0 } {
    $net setDoNotTouch 1
  }
  return [list $cells $nets $net]
}

# Takes a row out again and leaves the macro on its gate alone
proc remove_tap { macro built } {
  dict with macro {}
  lassign $built cells nets source
  set kept [$source isDoNotTouch]
  $source setDoNotTouch 0
  [$gate findITerm CLK] disconnect
  foreach cell $cells {
    odb::dbInst_destroy $cell
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
  $iterm disconnect
  $iterm connect $gated_net
  $source setDoNotTouch $kept
}

# Data and control inputs of a macro, without its clock
proc sram_input_pins { inst } {
  set pins {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if { ![get_property $pin is_register_clock] } {
      lappend pins $pin
    }
  }
  return $pins
}
