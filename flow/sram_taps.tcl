# ==============================================================================
# sram_taps.tcl
# SRAM clock taps and launch lags chosen by timing
# ==============================================================================

# Sourced by cts_repair.tcl once the register tree stands, with both
# corners and both modes loaded. Every macro gets a tap of its own, a row of
# cells in which the token gate stands for the macro's own clock gate. The
# row is taken from SRAM_TAP_CANDIDATES by the lead at FF and the arrival at
# SS that the placed and clocked block gives, so no row names a macro.

source $::env(FLOW_DIR)/clock_nets.tcl
source $::env(FLOW_DIR)/sram_tap_rows.tcl

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

set candidates {}
foreach entry $::env(SRAM_TAP_CANDIDATES) {
  lassign [split $entry :] depth cells
  if { ![string is integer -strict $depth] || $depth < -1 } {
    utl::error FLW 969 "SRAM_TAP_CANDIDATES entry $entry has no depth of -1 or more."
  }
  lappend candidates [list $entry $depth [tap_row [split $cells +] "SRAM_TAP_CANDIDATES ($entry)"]]
}
if { [llength $candidates] == 0 } {
  utl::error FLW 954 "SRAM_TAP_CANDIDATES is empty."
}

set gate_master [[ord::get_db] findMaster $::env(SRAM_GATE_CELL)]
if { $gate_master eq "NULL" } {
  utl::error FLW 979 "No SRAM gate cell $::env(SRAM_GATE_CELL)."
}

set lead_margin $::env(SRAM_LEAD_MARGIN_PS)
set skew_window [expr { $::env(SRAM_SKEW_LIMIT_PS) - $::env(SRAM_SKEW_MARGIN_PS) }]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Ungated leaf nets of the register tree, found down from clock_root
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
    lappend leaves [list $net [[net_driver $net] getBBox]]
  }
}
if { [llength $leaves] == 0 } {
  utl::error FLW 970 "The clock tree has no ungated leaf net."
}

# Each macro's path runs from clock_root to the leaf nearest its clock pin,
# and its floor is the first SRAM_LEAD_NEEDS entry (pattern:ps) that matches
# its name. The database escapes the brackets of g_bank, which ?? matches.
# An outline without floors leaves SRAM_LEAD_NEEDS empty.
set macros {}
set need_used [dict create]
foreach iterm $::sram_clock_pins gate $::sram_gates {
  set inst [$iterm getInst]
  set name [$inst getName]
  set pin  [$iterm getBBox]
  set best {}
  foreach leaf $leaves {
    lassign $leaf net driver
    set distance [expr { abs([$driver xMin] - [$pin xMin]) + abs([$driver yMin] - [$pin yMin]) }]
    if { $best eq "" || $distance < [lindex $best 1] } {
      set best [list $net $distance]
    }
  }
  set net  [lindex $best 0]
  set path [list $net]
  while { [$net getName] ne "clock_root" } {
    set driver [net_driver $net]
    if { $driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]] } {
      utl::error FLW 972 "The leaf of $name does not lead to clock_root through buffers."
    }
    set net  [[$driver findITerm A] getNet]
    set path [linsert $path 0 $net]
  }

  set floor ""
  foreach entry $::env(SRAM_LEAD_NEEDS) {
    lassign [split $entry :] pattern value
    if { [string match $pattern $name] } {
      set floor $value
      dict set need_used $entry 1
      break
    }
  }
  if { $floor eq "" && [llength $::env(SRAM_LEAD_NEEDS)] > 0 } {
    utl::error FLW 955 "No SRAM_LEAD_NEEDS entry matches $name."
  }

  set launch {}
  foreach register [launching_registers $inst] {
    lappend launch {*}[clock_pin $register]
  }
  if { [llength $launch] == 0 } {
    utl::error FLW 956 "No register launches into $name."
  }

  set root [[net_driver [lindex $path 0]] getBBox]
  set distance [ord::dbu_to_microns [expr { abs([$pin xMin] - [$root xMax]) + abs([$pin yMin] - [$root yMin]) }]]

  $gate swapMaster $gate_master
  lappend macros [dict create index [llength $macros] name $name inst $inst iterm $iterm \
    gate $gate gated_net [$iterm getNet] path $path floor $floor need $floor launch $launch \
    pin [clock_pin $inst] distance $distance]
}
foreach entry $::env(SRAM_LEAD_NEEDS) {
  if { ![dict exists $need_used $entry] } {
    utl::error FLW 968 "SRAM_LEAD_NEEDS entry $entry matches no macro."
  }
}

# Every clk_core sink, for the latest arrival at SS. The clk_axi registers
# are left out by their clock, since all_registers -clock takes in the
# clocks generated from the one named.
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if { [lsort -unique [lmap clock [get_property $pin clocks] { get_name $clock }]] eq $::env(CLOCK_PORT) } {
    lappend sinks $pin
  }
}

# ------------------------------------------------------------------------------
# Launch lags
# ------------------------------------------------------------------------------

# Every macro starts on the first row, so that the root and trunk nets
# carry their load while the lags are judged.
set built [dict create]
set chosen [dict create]
set round [dict create]
foreach macro $macros {
  set index [dict get $macro index]
  lassign [lindex $candidates 0] entry depth masters
  dict set built $index [build_tap $macro $depth $masters]
  dict set chosen $index 0
  dict set round $index 1
}
estimate_parasitics -placement

# A register that launches into macros of SRAM_LAG_MACROS alone takes its
# clock through a lag cell on its leaf net, so that the macro leads it at
# FF without a clock so early at SS that the skew over all sinks grows.
# The cells of SRAM_LAG_CELLS are tried in turn on each leaf net, and one
# is kept where it raises the registers' mean arrival at FF and leaves the
# leaf's latest late arrival at SS at least SRAM_LAUNCH_MARGIN_PS under the
# latest of every other register, so that a lagged leaf never becomes the
# latest sink. Leaves that keep none go without a lag.
set lag_pins [dict create]
foreach macro $macros {
  set lagged 0
  foreach pattern $::env(SRAM_LAG_MACROS) {
    if { [string match $pattern [dict get $macro name]] } {
      set lagged 1
    }
  }
  foreach pin [dict get $macro launch] {
    set name [get_full_name $pin]
    if { !$lagged } {
      dict set lag_pins $name 0
    } elseif { ![dict exists $lag_pins $name] } {
      dict set lag_pins $name 1
    }
  }
}

set by_net [dict create]
set others {}
foreach pin $sinks {
  set name [get_full_name $pin]
  if { [dict exists $lag_pins $name] && [dict get $lag_pins $name] } {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    dict lappend by_net [[[$inst findITerm CLK] getNet] getName] $inst
  } else {
    lappend others $pin
  }
}
if { [llength $::env(SRAM_LAG_CELLS)] > 0 && [dict size $by_net] == 0 } {
  utl::error FLW 957 "SRAM_LAG_MACROS ($::env(SRAM_LAG_MACROS)) leaves no register to lag."
}
set lag_limit [expr { [latest_late $others slow] - $::env(SRAM_LAUNCH_MARGIN_PS) }]

set lag_rows [dict create]
dict for { net registers } $by_net {
  set pins [lmap inst $registers { clock_pin $inst }]
  dict set lag_rows $net [dict create registers $registers pins $pins \
    before [mean_of $pins fast] cell none rise 0.0 latest [latest_late $pins slow]]
}

set lag_count 0
foreach cell $::env(SRAM_LAG_CELLS) {
  set trials {}
  dict for { net row } $lag_rows {
    if { [dict get $row cell] ne "none" } {
      continue
    }
    set registers [dict get $row registers]
    set sum_x 0
    set sum_y 0
    foreach inst $registers {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set location [list [ord::dbu_to_microns [expr { $sum_x / [llength $registers] }]] \
                       [ord::dbu_to_microns [expr { $sum_y / [llength $registers] }]]]
    insert_buffer -buffer_cell $cell -load_pins [dict get $row pins] -location $location \
      -buffer_name clock_lag_$lag_count -net_name clock_lag_net_$lag_count
    incr lag_count
    set lag_net [[[lindex $registers 0] findITerm CLK] getNet]
    $lag_net setSigType CLOCK
    lappend trials [list $net [[$lag_net getFirstOutput] getInst] $lag_net]
  }
  if { [llength $trials] == 0 } {
    break
  }

  estimate_parasitics -placement
  foreach trial $trials {
    lassign $trial net buffer lag_net
    set row    [dict get $lag_rows $net]
    set rise   [expr { [mean_of [dict get $row pins] fast] - [dict get $row before] }]
    set latest [latest_late [dict get $row pins] slow]
    if { $rise > 0 && $latest <= $lag_limit } {
      dict set lag_rows $net cell $cell
      dict set lag_rows $net rise $rise
      dict set lag_rows $net latest $latest
      continue
    }
    foreach inst [dict get $row registers] {
      set iterm [$inst findITerm CLK]
      $iterm disconnect
      $iterm connect [$block findNet $net]
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $lag_net
  }
}
estimate_parasitics -placement

set lag_kept 0
dict for { net row } $lag_rows {
  if { [dict get $row cell] ne "none" } {
    incr lag_kept
  }
}
utl::info FLW 958 [format "Launching registers of the lagged macros lagged on %d of %d leaf nets,\
  below %.1f ps at SS" $lag_kept [dict size $lag_rows] $lag_limit]

# ------------------------------------------------------------------------------
# Lead needs
# ------------------------------------------------------------------------------

# The hold slack at a macro input less the macro's lead does not depend on
# the macro's own clock, so one timing with every macro on the first row
# gives each input's t = lead - slack at FF. A macro's share of its group's
# budget of hold cells is k, and its derived need is the (k+1)-th largest t
# plus the hold margin of the last repair at FF, so that at that lead at
# most k of its inputs start that repair under the margin. The need is the
# larger of the derived need and the floor.
set budgets [dict create]
foreach entry $::env(SRAM_HOLD_BUDGETS) {
  lassign [split $entry :] group cells
  if { ![string is integer -strict $cells] || $cells < 0 } {
    utl::error FLW 906 "SRAM_HOLD_BUDGETS entry $entry is not group:cells."
  }
  dict set budgets $group $cells
}
set group_size [dict create]
foreach macro $macros {
  dict incr group_size [sram_group [dict get $macro name]]
}
dict for { group size } $group_size {
  if { ![dict exists $budgets $group] } {
    utl::error FLW 907 "SRAM_HOLD_BUDGETS has no budget for the macro group $group."
  }
}

set hold_margin $::env(SRAM_HOLD_MARGIN_PS)
set derived_rows [dict create]
set updated {}
foreach macro $macros {
  set name  [dict get $macro name]
  set group [sram_group $name]
  set lead  [expr { [mean_of [dict get $macro launch] fast] - [mean_arrival [dict get $macro pin] fast] }]
  set slacks [dict create]
  foreach path [find_timing_paths -path_delay min -to [sram_input_pins [dict get $macro inst]] \
                  -scenes {fast shift_fast} -group_path_count 100000 -endpoint_path_count 1 \
                  -unique_paths_to_endpoint] {
    set end   [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if { ![dict exists $slacks $end] || $slack < [dict get $slacks $end] } {
      dict set slacks $end $slack
    }
  }
  if { [dict size $slacks] == 0 } {
    utl::error FLW 908 "No input of $name has a hold check at FF."
  }
  set offsets [lsort -real -decreasing [lmap slack [dict values $slacks] { expr { $lead - $slack } }]]
  set share [expr { [dict get $budgets $group] / [dict get $group_size $group] }]
  set derived [expr { [llength $offsets] > $share ? [lindex $offsets $share] + $hold_margin : 0.0 }]
  set need [expr { [dict get $macro floor] eq "" ? $derived : max($derived, [dict get $macro floor]) }]
  dict set macro derived $derived
  dict set macro need $need
  lappend updated $macro
  dict set derived_rows [dict get $macro index] [list $group $share [dict size $slacks] $lead \
    [lindex $offsets 0] [lindex $offsets [expr { min($share, [llength $offsets] - 1) }]]]
}
set macros $updated

# ------------------------------------------------------------------------------
# Tap choice
# ------------------------------------------------------------------------------

# Lead at FF, mean arrival at SS and the earliest arrival that the skew
# window allows, for every macro on its present row
proc tap_windows { macros sinks skew_window } {
  set latest [latest_mean $sinks slow]
  set figures [dict create]
  foreach macro $macros {
    set pin  [dict get $macro pin]
    set lead [expr { [mean_of [dict get $macro launch] fast] - [mean_arrival $pin fast] }]
    dict set figures [dict get $macro index] [list $lead [mean_arrival $pin slow] [expr { $latest - $skew_window }]]
  }
  return [list $latest $figures]
}

proc swap_tap { macro built candidate } {
  remove_tap $macro $built
  lassign $candidate entry depth masters
  return [build_tap $macro $depth $masters]
}

# Whether every cell of a row that drives a stretch of the wire to the pin
# stays within its reach, SRAM_TAP_REACH_UM for each unit of its drive
# strength (the x figure of its name). The rows are spaced evenly from the
# root buffer to the pin.
proc row_within_reach { macro masters } {
  set stretch [expr { [dict get $macro distance] / max(1, [llength $masters] - 1) }]
  foreach master [lrange $masters 0 end-1] {
    set cell [expr { $master eq "gate" ? [[dict get $macro gate] getMaster] : $master }]
    if { ![regexp {x([0-9]+)} [$cell getName] -> drive] } {
      utl::error FLW 948 "No drive strength in the name of [$cell getName]."
    }
    if { $stretch > $drive * $::env(SRAM_TAP_REACH_UM) } {
      return 0
    }
  }
  return 1
}

# Of the rows timed for a macro ({row lead arrival earliest}), the one of
# least lead that meets both windows, since an early macro clock costs the
# setup of the stages that write the macro. Empty if none does.
proc pick_row { macro timed lead_margin } {
  set best {}
  foreach entry $timed {
    lassign $entry row lead arrival earliest
    if { $lead >= [dict get $macro need] + $lead_margin && $arrival >= $earliest
         && ($best eq "" || $lead < [lindex $best 1]) } {
      set best $entry
    }
  }
  return $best
}

# Of the rows not yet timed with the chosen rows in place, the one that
# misses both windows by the least in total. Empty if none is left.
proc next_trial { macro timed fresh lead_margin } {
  set best {}
  set best_miss 0
  foreach entry $timed {
    lassign $entry row lead arrival earliest
    if { [lsearch -exact $fresh $row] >= 0 } {
      continue
    }
    set miss [expr { max(0.0, [dict get $macro need] + $lead_margin - $lead) + max(0.0, $earliest - $arrival) }]
    if { $best eq "" || $miss < $best_miss } {
      set best $entry
      set best_miss $miss
    }
  }
  return $best
}

# How far a macro misses: the least lead shortfall among the rows within
# the skew window, and the least skew shortfall among the rows that meet
# the lead
proc window_miss { macro timed lead_margin } {
  set need  [expr { [dict get $macro need] + $lead_margin }]
  set short {}
  set early {}
  foreach entry $timed {
    lassign $entry row lead arrival earliest
    if { $arrival >= $earliest } {
      lappend short [expr { $need - $lead }]
    }
    if { $lead >= $need } {
      lappend early [expr { $earliest - $arrival }]
    }
  }
  set text {}
  if { [llength $short] > 0 } {
    lappend text [format "leads %.1f ps short of %.1f ps on its best row within the skew window" \
      [tcl::mathfunc::min {*}$short] $need]
  } else {
    lappend text "has no row within the skew window"
  }
  if { [llength $early] > 0 } {
    lappend text [format "comes %.1f ps early at SS on its latest row that meets the lead" \
      [tcl::mathfunc::min {*}$early]]
  } else {
    lappend text "has no row that meets the lead"
  }
  return [join $text " and "]
}

# Round 1 times every row of the list on all macros at once. Each macro
# then takes the row of least lead that meets both windows. The rows share
# the root and trunk nets, and with every macro on one row the latest sink
# moves by several picoseconds, so the block is timed again with the chosen
# rows in place. A macro that now misses a window takes its next row from
# its figures, each row updated once it has been timed in place, and a macro
# that no row meets by its figures tries the row that misses by the least
# of those not yet timed in place, for at most SRAM_TAP_ROUNDS rounds.
set timed [dict create]
set last [expr { [llength $candidates] - 1 }]
for { set row 0 } { $row <= $last } { incr row } {
  foreach macro $macros {
    set index [dict get $macro index]
    if { $row > 0 } {
      dict set built $index [swap_tap $macro [dict get $built $index] [lindex $candidates $row]]
    }
    dict set chosen $index $row
  }
  estimate_parasitics -placement
  lassign [tap_windows $macros $sinks $skew_window] latest figures
  foreach macro $macros {
    set index [dict get $macro index]
    if { [row_within_reach $macro [lindex $candidates $row 2]] } {
      dict lappend timed $index [list $row {*}[dict get $figures $index]]
    }
  }
}

set fresh [dict create]
for { set pass 1 } { $pass <= $::env(SRAM_TAP_ROUNDS) } { incr pass } {
  set moved 0
  foreach macro $macros {
    set index [dict get $macro index]
    set pick  [pick_row $macro [dict get $timed $index] $lead_margin]
    if { $pick eq "" && $pass > 1 } {
      set tried [expr { [dict exists $fresh $index] ? [dict get $fresh $index] : {} }]
      set pick  [next_trial $macro [dict get $timed $index] $tried $lead_margin]
    }
    if { $pick eq "" || [lindex $pick 0] == [dict get $chosen $index] } {
      continue
    }
    set row [lindex $pick 0]
    dict set built $index [swap_tap $macro [dict get $built $index] [lindex $candidates $row]]
    dict set chosen $index $row
    dict set round $index $pass
    set moved 1
  }
  if { !$moved } {
    break
  }
  estimate_parasitics -placement
  lassign [tap_windows $macros $sinks $skew_window] latest figures
  foreach macro $macros {
    set index [dict get $macro index]
    set row   [dict get $chosen $index]
    set place [lsearch -exact -index 0 [dict get $timed $index] $row]
    dict set timed $index [lreplace [dict get $timed $index] $place $place [list $row {*}[dict get $figures $index]]]
    if { ![dict exists $fresh $index] || [lsearch -exact [dict get $fresh $index] $row] < 0 } {
      dict lappend fresh $index $row
    }
  }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set stream [open $::env(REPORTS_DIR)/4_cts_sram_taps.rpt w]
puts $stream "SRAM clock taps at the tree step (ps, mean of early and late arrival, placement estimate)"
puts $stream ""
puts $stream [format "Lead window at FF: need + %.1f ps. Skew window at SS: latest sink less %.1f ps\
  (%.1f ps less %.1f ps)." $lead_margin $skew_window $::env(SRAM_SKEW_LIMIT_PS) $::env(SRAM_SKEW_MARGIN_PS)]
puts $stream [format "Latest of %d clk_core sinks at SS: %.1f ps, so no macro earlier than %.1f ps." \
  [llength $sinks] $latest [expr { $latest - $skew_window }]]
puts $stream ""
puts $stream [format "%-42s %-36s %5s %7s %6s %7s %6s %7s %7s %7s %7s" \
  macro row round "FF lead" floor derived need margin "SS pin" window margin]
puts $stream [string repeat - 146]
set faults {}
set missed {}
set earliest_pin 1e9
foreach order [lsort -index 0 [lmap macro $macros { list [dict get $macro name] $macro }]] {
  set macro [lindex $order 1]
  set index [dict get $macro index]
  set name  [string map {\\ ""} [dict get $macro name]]
  set entry [lindex $candidates [dict get $chosen $index] 0]
  lassign [dict get $figures $index] lead arrival earliest
  set need [dict get $macro need]
  set lead_spare [expr { $lead - $need - $lead_margin }]
  set skew_spare [expr { $arrival - $earliest }]
  set earliest_pin [expr { min($earliest_pin, $arrival) }]
  set floor [dict get $macro floor]
  puts $stream [format "%-42s %-36s %5d %7.1f %6s %7.1f %6.1f %7.1f %7.1f %7.1f %7.1f" $name \
    [string map {_ASAP7_75t_SL ""} $entry] [dict get $round $index] $lead \
    [expr { $floor eq "" ? "none" : [format %.1f $floor] }] [dict get $macro derived] $need $lead_spare \
    $arrival $earliest $skew_spare]
  utl::info FLW 973 [format "%s tap %s (round %d): lead %.1f ps at FF (need %.1f), %.1f ps at SS\
    (window %.1f)" $name $entry [dict get $round $index] $lead $need $arrival $earliest]
  if { $lead_spare < 0 || $skew_spare < 0 } {
    lappend faults "$name [window_miss $macro [dict get $timed $index] $lead_margin]"
    lappend missed $macro
  }
}
puts $stream ""
puts $stream [format "Earliest macro at SS %.1f ps, skew over all sinks %.1f ps." \
  $earliest_pin [expr { $latest - $earliest_pin }]]
puts $stream ""

puts $stream [format "Derived needs at FF: t = lead - hold slack of each input, k = group budget / macros,\
  need = (k+1)-th largest t + %.1f ps" $hold_margin]
puts $stream ""
puts $stream [format "%-42s %-9s %6s %4s %6s %7s %7s %7s %7s" \
  macro group budget k inputs lead "max t" "t k+1" derived]
puts $stream [string repeat - 102]
foreach order [lsort -index 0 [lmap macro $macros { list [dict get $macro name] $macro }]] {
  set macro [lindex $order 1]
  lassign [dict get $derived_rows [dict get $macro index]] group share inputs lead largest offset
  puts $stream [format "%-42s %-9s %6d %4d %6d %7.1f %7.1f %7.1f %7.1f" \
    [string map {\\ ""} [dict get $macro name]] $group [dict get $budgets $group] $share $inputs $lead \
    $largest $offset [dict get $macro derived]]
}
puts $stream ""

puts $stream [format "Lags of the launching registers of %s, limit %.1f ps (late arrival at SS)" \
  $::env(SRAM_LAG_MACROS) $lag_limit]
puts $stream ""
puts $stream [format "%-36s %9s %-12s %8s %9s" "leaf net" registers lag "FF rise" "SS latest"]
puts $stream [string repeat - 78]
dict for { net row } $lag_rows {
  puts $stream [format "%-36s %9d %-12s %8.1f %9.1f" $net [llength [dict get $row registers]] \
    [string map {_ASAP7_75t_SL ""} [dict get $row cell]] [dict get $row rise] [dict get $row latest]]
}

# Every row timed for a macro that misses, with the latest figures of each
foreach macro $missed {
  puts $stream ""
  puts $stream "Rows timed for [string map {\\ ""} [dict get $macro name]]"
  puts $stream ""
  puts $stream [format "%-36s %7s %7s %7s %7s" row "FF lead" margin "SS pin" margin]
  puts $stream [string repeat - 68]
  foreach entry [dict get $timed [dict get $macro index]] {
    lassign $entry row lead arrival earliest
    puts $stream [format "%-36s %7.1f %7.1f %7.1f %7.1f" \
      [string map {_ASAP7_75t_SL ""} [lindex $candidates $row 0]] $lead \
      [expr { $lead - [dict get $macro need] - $lead_margin }] $arrival [expr { $arrival - $earliest }]]
  }
}
close $stream

# Needs, chosen rows and every timed row, for the lead check after routing
set stream [open $::env(RESULTS_DIR)/sram_taps.txt w]
foreach macro $macros {
  set index [dict get $macro index]
  puts $stream [list macro $index [dict get $macro name] [lmap net [dict get $macro path] { $net getName }] \
    [dict get $macro floor] [dict get $macro derived] \
    [dict get $macro need] [dict get $chosen $index] {*}[dict get $figures $index]]
  foreach entry [dict get $timed $index] {
    puts $stream [list row $index {*}$entry]
  }
}
close $stream

if { [llength $faults] > 0 } {
  utl::error FLW 959 "No tap row meets both SRAM clock windows: [join $faults {; }]."
}
