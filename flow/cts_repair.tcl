# ==============================================================================
# cts_repair.tcl
# SRAM clocks on the register tree, timing repair
# ==============================================================================

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# Each macro gate's clock joins the leaf net of the nearest ungated
# register cluster, so that the macros are clocked with the registers
# around them.
set leaves {}
set pending [list [$block findNet clock_root]]
while { [llength $pending] > 0 } {
  set net     [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set drives_registers 0
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] ne "INPUT" } {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match SDFH* $master] } {
      set drives_registers 1
    } elseif { [regexp {^(BUF|INV|CKINV)} $master] } {
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
  if { $drives_registers } {
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] eq "OUTPUT" } {
        lappend leaves [list $net [$iterm getBBox]]
      }
    }
  }
}
if { [llength $leaves] == 0 } {
  utl::error FLW 970 "The clock tree has no ungated leaf net."
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" } {
      return [$iterm getInst]
    }
  }
  return ""
}

# Each macro gets a tap of its own, a row of SRAM_TAP_CELLS fed from the net
# SRAM_TAP_DEPTH buffers below clock_root on the way to its nearest leaf
# (depth 0 is clock_root itself), the first cell beside that net's driver
# and the last beside the clock pin. A leaf is chosen by distance alone, so
# its arrival, and with it the hold work on the 50 ps inputs, changed from
# one layout to the next. The tap clocks each macro at one depth of the tree,
# ahead of the registers that launch into it, and a position macro's read
# then starts early for the setup front. The long wire to the macro hangs on
# the tap's first cell, so that the registers below the same net keep their
# arrival. The token gate in the row stands for the macro's own clock gate,
# which is resized to SRAM_GATE_CELL.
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

  # The gate must see the clock, and the macro too, in its own phase. An
  # odd count of inverters on either side would latch the enable on the
  # wrong level or clock the macro on the falling edge.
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

# A macro that matches the pattern of an SRAM_TAP_ROWS entry
# (pattern:depth:cell+cell) takes that depth and row instead. Depth -1 is
# the trunk net at the root buffer's input, with the first cell beside the
# root buffer.
set taps [list * $::env(SRAM_TAP_DEPTH) [tap_row $::env(SRAM_TAP_CELLS) SRAM_TAP_CELLS]]
if { [info exists ::env(SRAM_TAP_ROWS)] } {
  foreach entry [lreverse $::env(SRAM_TAP_ROWS)] {
    lassign [split $entry :] pattern depth cells
    if { ![string is integer -strict $depth] || $depth < -1 } {
      utl::error FLW 969 "SRAM_TAP_ROWS entry $entry has no depth of -1 or more."
    }
    set taps [linsert $taps 0 $pattern $depth [tap_row [split $cells +] "SRAM_TAP_ROWS ($pattern)"]]
  }
}

set gate_master ""
if { [info exists ::env(SRAM_GATE_CELL)] && $::env(SRAM_GATE_CELL) ne "" } {
  set gate_master [[ord::get_db] findMaster $::env(SRAM_GATE_CELL)]
  if { $gate_master eq "NULL" } {
    utl::error FLW 979 "No SRAM gate cell $::env(SRAM_GATE_CELL)."
  }
}

set tap_count 0
set matched [dict create]
foreach iterm $::sram_clock_pins gate $::sram_gates {
  set pin  [$iterm getBBox]
  set best {}
  foreach leaf $leaves {
    lassign $leaf net driver
    set distance [expr { abs([$driver xMin] - [$pin xMin]) + abs([$driver yMin] - [$pin yMin]) }]
    if { $best eq "" || $distance < [lindex $best 1] } {
      set best [list $net $distance]
    }
  }
  lassign $best net distance
  set macro [[$iterm getInst] getName]
  if { $gate_master ne "" } {
    $gate swapMaster $gate_master
  }

  set tapped 0
  foreach pattern $::env(SRAM_TAP_MACROS) {
    if { [string match $pattern $macro] } {
      set tapped 1
    }
  }
  if { $tapped } {
    set path [list $net]
    while { [$net getName] ne "clock_root" } {
      set driver [net_driver $net]
      if { $driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]] } {
        utl::error FLW 972 "The leaf of $macro does not lead to clock_root through buffers."
      }
      set net [[$driver findITerm A] getNet]
      set path [linsert $path 0 $net]
    }
    foreach { pattern depth tap_masters } $taps {
      if { [string match $pattern $macro] } {
        dict set matched $pattern 1
        break
      }
    }
    if { [llength $path] <= $depth } {
      utl::error FLW 974 "The leaf of $macro is only [expr { [llength $path] - 1 }] levels below clock_root."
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
    set gated_net [$iterm getNet]
    $iterm disconnect
    set stages    [llength $tap_masters]
    set input     $net
    for { set stage 0 } { $stage < $stages } { incr stage } {
      set master [lindex $tap_masters $stage]
      if { $master eq "gate" } {
        set tap     $gate
        set master  [$gate getMaster]
        set tap_net $gated_net
        [$tap findITerm CLK] connect $input
      } else {
        set tap     [odb::dbInst_create $block $master "clock_sram_tap_${tap_count}_$stage"]
        set tap_net [odb::dbNet_create $block "clock_sram_tap_net_${tap_count}_$stage"]
        $tap_net setSigType CLOCK
        [$tap findITerm A] connect $input
        [$tap findITerm Y] connect $tap_net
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
    incr tap_count
    utl::info FLW 973 [format "%s clock by a tap of %d cells from %s (depth %d)" \
      $macro $stages [$net getName] $depth]
    continue
  }
  [$gate findITerm CLK] connect $net

  # The gate adds its wire and load to a leaf sized without them, so the
  # leaf driver is raised to the SRAM leaf cell as it was for the macro pin.
  set stronger [[ord::get_db] findMaster $::env(SRAM_LEAF_CELL)]
  foreach pin [$net getITerms] {
    set driver [$pin getInst]
    if { [$pin getIoType] eq "OUTPUT" && [[$driver getMaster] getWidth] < [$stronger getWidth] } {
      $driver swapMaster $stronger
    }
  }
  utl::info FLW 971 [format "%s gate clock on %s, %.1f um from its driver" \
    $macro [$net getName] [ord::dbu_to_microns $distance]]
}

# A row whose pattern matches no macro would be dropped unseen
foreach { pattern depth row } [lrange $taps 0 end-3] {
  if { ![dict exists $matched $pattern] } {
    utl::error FLW 968 "SRAM_TAP_ROWS pattern $pattern matches no tapped macro."
  }
}

# ------------------------------------------------------------------------------
# Scan order
# ------------------------------------------------------------------------------

if { $::env(SCAN_ORDER_BY_LEAF) } {
  source $::env(FLOW_DIR)/scan_order.tcl
}

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/timing_modes.tcl
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Launching registers of the banks
# ------------------------------------------------------------------------------

# The registers that launch into a bank's address, data, ce and we inputs,
# and nowhere else, take their clock through one buffer on each leaf net,
# so that the bank leads them at FF by its lead of release 2.0 without a
# clock so early that the skew over all sinks grows. A lag that lifts any
# register of its leaf net past the latest of the other flip-flops, less
# SRAM_LAUNCH_MARGIN_PS, would make it the latest sink of the block, and is
# taken out again. Arrivals are late ones in the slowest scene. Each entry
# of SRAM_LAUNCH_LAG is pattern:cell.
proc latest_arrival { registers } {
  set latest 0.0
  foreach inst $registers {
    set latest [expr { max($latest, [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]) }]
  }
  return $latest
}

set lagged  [dict create]
set others  {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set matched 0
  foreach entry $::env(SRAM_LAUNCH_LAG) {
    lassign [split $entry :] pattern cell
    if { [string match $pattern [$inst getName]] } {
      dict lappend lagged $entry $inst
      set matched 1
      break
    }
  }
  if { !$matched } {
    lappend others $inst
  }
}
set lag_limit [expr { [latest_arrival $others] - $::env(SRAM_LAUNCH_MARGIN_PS) }]

set lags {}
foreach entry $::env(SRAM_LAUNCH_LAG) {
  lassign [split $entry :] pattern cell
  set by_net [dict create]
  if { [dict exists $lagged $entry] } {
    foreach inst [dict get $lagged $entry] {
      dict lappend by_net [[[$inst findITerm CLK] getNet] getName] $inst
    }
  }
  if { [dict size $by_net] == 0 } {
    utl::error FLW 979 "SRAM_LAUNCH_LAG pattern $pattern matches no scan flip-flop."
  }
  dict for { net registers } $by_net {
    set number [llength $lags]
    set sum_x 0
    set sum_y 0
    foreach inst $registers {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set location [list [ord::dbu_to_microns [expr { $sum_x / [llength $registers] }]] \
                       [ord::dbu_to_microns [expr { $sum_y / [llength $registers] }]]]
    insert_buffer -buffer_cell $cell -load_pins [lmap inst $registers { get_pins [$inst getName]/CLK }] \
      -location $location -buffer_name clock_lag_$number -net_name clock_lag_net_$number
    set lag_net [[[lindex $registers 0] findITerm CLK] getNet]
    $lag_net setSigType CLOCK
    lappend lags [list [[$lag_net getFirstOutput] getInst] [$block findNet $net] $lag_net $registers]
  }
}

estimate_parasitics -placement
set lag_kept 0
foreach lag $lags {
  lassign $lag buffer net lag_net registers
  set latest [latest_arrival $registers]
  utl::info FLW 976 [format "%s: %d registers, latest %.1f ps" [$net getName] [llength $registers] $latest]
  if { $latest > $lag_limit } {
    foreach inst $registers {
      set iterm [$inst findITerm CLK]
      $iterm disconnect
      $iterm connect $net
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $lag_net
  } else {
    incr lag_kept
  }
}
if { [llength $lags] > 0 } {
  estimate_parasitics -placement
}
utl::info FLW 977 [format "Launching registers of the banks lagged on %d of %d leaf nets, below %.1f ps" \
  $lag_kept [llength $lags] $lag_limit]

repair_timing_helper -setup

# Most hold misses are on scan shift paths between leaves of the tree and on
# the SRAM inputs, which want about 50 ps at every corner. The delay cells
# (HB*xp67), which the platform bars, take up to three buffers' delay in one
# cell, so they are freed for hold repair alone.
source $::env(FLOW_DIR)/hold_links.tcl
report_hold_links $::env(REPORTS_DIR)/4_cts_hold_links.rpt \
  [concat $::env(CORNERS) [lmap corner $::env(CORNERS) { string cat shift_ $corner }]]

set delay_cells [get_lib_cells $::env(HOLD_DELAY_CELLS)]
unset_dont_use $delay_cells
repair_timing_helper -hold -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
set_dont_use $delay_cells

detailed_placement
check_placement -verbose
