# ==============================================================================
# sram_leads.tcl
# Routed SRAM leads held to their needs at FF
# ==============================================================================

# The tree step chooses each macro's tap on the placement estimate, and the
# routed lead can come out a few ps under it. A macro whose routed lead at
# FF is under its need takes a row that leads further, from the rows that
# the tree step timed, and its clock nets are routed again. The database is
# written only when a tap moved.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_2_route.odb
source $::env(LAYER_PARASITICS_FILE)
source $::env(FLOW_DIR)/timing_modes.tcl
source $::env(FLOW_DIR)/clock_nets.tcl
source $::env(FLOW_DIR)/sram_tap_rows.tcl

set block       [ord::get_db_block]
set report      $::env(REPORTS_DIR)/5_route_sram_leads.rpt
set lead_margin $::env(SRAM_LEAD_MARGIN_PS)

proc worst_hold { } {
  return [tcl::mathfunc::min {*}[lmap scene [get_scenes] { sta::worst_slack -min -scene [get_name $scene] }]]
}

# ------------------------------------------------------------------------------
# Tap rows
# ------------------------------------------------------------------------------

set candidates {}
foreach entry $::env(SRAM_TAP_CANDIDATES) {
  lassign [split $entry :] depth cells
  lappend candidates [list $entry $depth [tap_row [split $cells +] "SRAM_TAP_CANDIDATES ($entry)"]]
}

# ------------------------------------------------------------------------------
# Needs of the tree step
# ------------------------------------------------------------------------------

set taps_file $::env(RESULTS_DIR)/sram_taps.txt
if { ![file exists $taps_file] } {
  utl::error FLW 909 "No $taps_file from the tree step."
}
set macros {}
set timed [dict create]
set stream [open $taps_file]
while { [gets $stream line] >= 0 } {
  switch -- [lindex $line 0] {
    macro {
      lassign $line - index name path floor derived need row lead arrival earliest
      lappend macros [dict create index $index name $name path $path floor $floor derived $derived \
        need $need row $row estimate $lead first $lead]
    }
    row {
      dict lappend timed [lindex $line 1] [lrange $line 2 end]
    }
    default {
      utl::error FLW 920 "Unreadable line in $taps_file: $line"
    }
  }
}
close $stream
if { [llength $macros] != $::env(SRAM_COUNT) } {
  utl::error FLW 936 "$taps_file lists [llength $macros] macros, not $::env(SRAM_COUNT)."
}

# Raised needs for a test of the correction and of the stop (pattern:ps),
# never set by the flow
set raises {}
if { [info exists ::env(SRAM_LEAD_TEST_RAISE)] } {
  set raises $::env(SRAM_LEAD_TEST_RAISE)
}

# Macro, gate, clock pin, path and launching registers of every entry
set updated {}
foreach macro $macros {
  set name [dict get $macro name]
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 937 "No macro $name in the routed block."
  }
  set pin   [clock_pin $inst]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  set net   [$iterm getNet]
  set gate  ""
  while { $net ne "NULL" && [net_driver $net] ne "" } {
    set driver [net_driver $net]
    if { [string match ICG* [[$driver getMaster] getName]] } {
      set gate $driver
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if { $gate eq "" } {
    utl::error FLW 918 "The clock of $name passes no clock gate."
  }
  set nets {}
  foreach net_name [dict get $macro path] {
    lappend nets [$block findNet $net_name]
  }
  foreach entry $raises {
    lassign [split $entry :] pattern value
    if { [string match $pattern $name] } {
      dict set macro need [expr { [dict get $macro need] + $value }]
      dict set macro raised $value
    }
  }
  set launch {}
  foreach register [launching_registers $inst] {
    lappend launch {*}[clock_pin $register]
  }
  lappend updated [dict merge $macro [dict create inst $inst iterm $iterm gate $gate \
    gated_net [[$gate findITerm GCLK] getNet] path $nets pin $pin launch $launch tried [list [dict get $macro row]]]]
}
set macros $updated

# The tap as it stands: its cells and nets back from the macro pin to the
# net it leaves, stepping over the gate
proc tap_in_place { macro } {
  set cells {}
  set nets {}
  set net [[dict get $macro iterm] getNet]
  while { 1 } {
    set driver [net_driver $net]
    if { $driver eq [dict get $macro gate] } {
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    if { $driver eq "" || ![string match clock_sram_tap_* [$driver getName]] } {
      break
    }
    lappend cells $driver
    lappend nets [[$driver findITerm Y] getNet]
    set net [[$driver findITerm A] getNet]
  }
  return [list $cells $nets $net]
}

# ------------------------------------------------------------------------------
# Leads
# ------------------------------------------------------------------------------

proc routed_leads { macros } {
  set leads [dict create]
  foreach macro $macros {
    dict set leads [dict get $macro index] \
      [expr { [mean_of [dict get $macro launch] fast] - [mean_arrival [dict get $macro pin] fast] }]
  }
  return $leads
}

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
set first_leads [routed_leads $macros]
set leads       $first_leads
set hold_before [worst_hold]

# ------------------------------------------------------------------------------
# Correction
# ------------------------------------------------------------------------------

# A short macro's loss is its tree step's estimate less its routed lead on
# the present row. The next row is the one of least estimated lead that
# still meets the need plus the tree step's margin after that loss, within
# the skew window at SS by the tree step's figures. Failing that, the row
# that leads furthest within the window, as long as it leads further than
# the present one.
proc next_row { macro routed timed lead_margin } {
  set present [dict get $macro row]
  set loss [expr { [dict get $macro estimate] - $routed }]
  set goal [expr { [dict get $macro need] + $lead_margin }]
  set best {}
  set furthest {}
  foreach entry $timed {
    lassign $entry row lead arrival earliest
    if { $row in [dict get $macro tried] || $arrival < $earliest || $lead <= [dict get $macro estimate] } {
      continue
    }
    if { $lead - $loss >= $goal && ($best eq "" || $lead < [lindex $best 1]) } {
      set best $entry
    }
    if { $furthest eq "" || $lead > [lindex $furthest 1] } {
      set furthest $entry
    }
  }
  return [expr { $best ne "" ? $best : $furthest }]
}

set corrections [dict create]
set faults {}
for { set pass 1 } { 1 } { incr pass } {
  set short {}
  foreach macro $macros {
    if { [dict get $leads [dict get $macro index]] < [dict get $macro need] } {
      lappend short $macro
    }
  }
  if { [llength $short] == 0 } {
    break
  }
  if { $pass > $::env(SRAM_LEAD_ROUNDS) } {
    foreach macro $short {
      lappend faults [format "%s leads %.1f ps against its need of %.1f ps after %d rounds" \
        [string map {\\ ""} [dict get $macro name]] [dict get $leads [dict get $macro index]] \
        [dict get $macro need] $::env(SRAM_LEAD_ROUNDS)]
    }
    break
  }

  set moves {}
  foreach macro $short {
    set index [dict get $macro index]
    set pick [next_row $macro [dict get $leads $index] [dict get $timed $index] $lead_margin]
    if { $pick eq "" } {
      lappend faults [format "%s leads %.1f ps against its need of %.1f ps, and no row within the skew\
        window leads further than [lindex $candidates [dict get $macro row] 0]" \
        [string map {\\ ""} [dict get $macro name]] [dict get $leads $index] [dict get $macro need]]
      continue
    }
    lappend moves [list $macro $pick]
  }
  if { [llength $faults] > 0 } {
    break
  }

  global_route -start_incremental
  foreach move $moves {
    lassign $move macro pick
    set index  [dict get $macro index]
    set built  [tap_in_place $macro]
    set source [lindex $built 2]
    set root   [net_driver [lindex [dict get $macro path] 0]]
    if { $source ni [dict get $macro path] && $source ne [[$root findITerm A] getNet] } {
      utl::error FLW 942 "The tap of [dict get $macro name] leaves [$source getName], which is not on its path."
    }
    remove_tap $macro $built
    lassign [lindex $candidates [lindex $pick 0]] entry depth masters
    build_tap $macro $depth $masters
    set from [lindex $candidates [dict get $macro row] 0]
    dict lappend corrections $index [format "%s to %s (%.1f)" [string map {_ASAP7_75t_SL ""} $from] \
      [string map {_ASAP7_75t_SL ""} $entry] [dict get $leads $index]]
    utl::info FLW 919 [format "%s leads %.1f ps at FF against its need of %.1f ps: tap %s moved to %s" \
      [dict get $macro name] [dict get $leads $index] [dict get $macro need] $from $entry]
  }
  set updated {}
  foreach macro $macros {
    foreach move $moves {
      lassign $move moved pick
      if { [dict get $moved index] == [dict get $macro index] } {
        dict set macro row [lindex $pick 0]
        dict set macro estimate [lindex $pick 1]
        dict lappend macro tried [lindex $pick 0]
      }
    }
    lappend updated $macro
  }
  set macros $updated
  detailed_placement
  global_route -end_incremental

  set route_args {}
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_leads_drc.rpt -verbose 1 {*}$route_args
  if { ![design_is_routed] } {
    utl::error FLW 928 "The moved SRAM taps left unrouted nets."
  }
  if { [file size $::env(REPORTS_DIR)/5_route_leads_drc.rpt] > 0 } {
    utl::error FLW 949 "The moved SRAM taps left routing faults, listed in 5_route_leads_drc.rpt."
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
  set leads [routed_leads $macros]
}

# ------------------------------------------------------------------------------
# Skew and hold after a correction
# ------------------------------------------------------------------------------

# The skew window is read at FF here, since the session holds FF alone: a
# moved macro may come no earlier than the latest clk_core sink less
# SRAM_SKEW_LIMIT_PS. Hold at FF may not fall under zero where it was not.
set hold_after $hold_before
set latest ""
if { [dict size $corrections] > 0 } {
  set sinks {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if { [lsort -unique [lmap clock [get_property $pin clocks] { get_name $clock }]] eq $::env(CLOCK_PORT) } {
      lappend sinks $pin
    }
  }
  set latest [latest_mean $sinks fast]
  foreach macro $macros {
    if { ![dict exists $corrections [dict get $macro index]] } {
      continue
    }
    set arrival [mean_arrival [dict get $macro pin] fast]
    if { $arrival < $latest - $::env(SRAM_SKEW_LIMIT_PS) } {
      lappend faults [format "%s comes %.1f ps at FF, earlier than the latest sink (%.1f ps) less %.1f ps" \
        [string map {\\ ""} [dict get $macro name]] $arrival $latest $::env(SRAM_SKEW_LIMIT_PS)]
    }
  }
  set hold_after [worst_hold]
  if { $hold_after < min($hold_before, 0.0) } {
    lappend faults [format "the worst hold slack at FF fell from %.1f to %.1f ps" $hold_before $hold_after]
  }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set stream [open $report w]
puts $stream "SRAM leads at FF after routing (ps, mean of early and late arrival, extracted)"
puts $stream ""
puts $stream "Loss is the tree step's estimate on its chosen row less the routed lead on that row."
if { [llength $raises] > 0 } {
  puts $stream "Needs raised for a test: $raises"
}
puts $stream ""
puts $stream [format "%-42s %6s %7s %6s %8s %7s %6s %6s  %s" \
  macro need derived floor estimate routed loss spare correction]
puts $stream [string repeat - 124]
foreach order [lsort -index 0 [lmap macro $macros { list [dict get $macro name] $macro }]] {
  set macro [lindex $order 1]
  set index [dict get $macro index]
  set floor [dict get $macro floor]
  set correction [expr { [dict exists $corrections $index] ? [join [dict get $corrections $index] ", "] : "none" }]
  if { [dict exists $macro raised] } {
    append correction [format " (need raised %.1f)" [dict get $macro raised]]
  }
  puts $stream [format "%-42s %6.1f %7.1f %6s %8.1f %7.1f %6.1f %6.1f  %s" \
    [string map {\\ ""} [dict get $macro name]] [dict get $macro need] [dict get $macro derived] \
    [expr { $floor eq "" ? "none" : [format %.1f $floor] }] [dict get $macro first] \
    [dict get $leads $index] [expr { [dict get $macro first] - [dict get $first_leads $index] }] \
    [expr { [dict get $leads $index] - [dict get $macro need] }] $correction]
}
puts $stream ""
puts $stream [format "Worst hold at FF: %.1f ps before, %.1f ps after." $hold_before $hold_after]
if { $latest ne "" } {
  puts $stream [format "Latest clk_core sink at FF after the correction: %.1f ps." $latest]
}
puts $stream [format "Database %s." [expr { [dict size $corrections] > 0 && [llength $faults] == 0 ?
  "written again" : "left as routed" }]]
close $stream

if { [llength $faults] > 0 } {
  utl::error FLW 929 "SRAM leads at FF after routing: [join $faults {; }]."
}
if { [dict size $corrections] > 0 } {
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
}
