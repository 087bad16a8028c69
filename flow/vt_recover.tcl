# ==============================================================================
# vt_recover.tcl
# SLVT cells of ample setup slack swapped to their LVT twins, at SS alone
# ==============================================================================

# The repairs after the tree size cells up in SLVT where a path is short of
# time, and leave SLVT cells behind on paths that no longer need them. This
# step swaps such cells to the LVT cell of the same footprint until the
# SLVT share of the logic cells is VT_RECOVER_SHARE percent. The two
# flavours of a cell have the same outline and pins, so the routes stand.
#
# A cell is a candidate when it is an SLVT logic cell outside the clock
# network (no pin on a clock net, no clock gate, no register), not
# dont_touch, and every path through it has a setup slack at SS in both
# modes of at least VT_RECOVER_SLACK_PERCENT of the period. Candidates go
# in order of falling slack. After each batch the block is timed again, and
# a swapped cell on any path that fell under VT_RECOVER_FLOOR_PERCENT of
# the period goes back to SLVT. A swap only slows the data paths, so hold
# slack does not fall, but for the small change in the input capacitance
# that the upstream cells see.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_2_route.odb
source $::env(LAYER_PARASITICS_FILE)
source $::env(FLOW_DIR)/timing_modes.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing

# The slack bounds are shares of the clk_core period
set period     [get_property [get_clocks clk_core] period]
set share_goal $::env(VT_RECOVER_SHARE)
set min_slack  [expr { $::env(VT_RECOVER_SLACK_PERCENT) * $period / 100.0 }]
set floor      [expr { $::env(VT_RECOVER_FLOOR_PERCENT) * $period / 100.0 }]
set rounds     10
set report     $::env(REPORTS_DIR)/5_route_vt.rpt

# ------------------------------------------------------------------------------
# Counts
# ------------------------------------------------------------------------------

# Logic cells as the SLVT share counts them: every standard cell but the
# taps, fillers and decaps, and no macro.
proc logic_cells { } {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
      continue
    }
    lappend cells $inst
  }
  return $cells
}

proc slvt_count { cells } {
  set count 0
  foreach inst $cells {
    if { [string match *_ASAP7_75t_SL [[$inst getMaster] getName]] } {
      incr count
    }
  }
  return $count
}

proc worst_slacks { } {
  set slacks {}
  foreach scene [get_scenes] {
    lappend slacks [get_name $scene] [sta::worst_slack -max -scene [get_name $scene]] \
      [sta::worst_slack -min -scene [get_name $scene]]
  }
  return $slacks
}

# Worst setup slack of the paths through a cell: that of its worst output
proc cell_slack { inst } {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if { $pin eq "" } {
      utl::error FLW 990 "vt_recover: no timing pin for [$inst getName]/[[$iterm getMTerm] getName]."
    }
    set slack [get_property $pin slack_max]
    if { $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

proc in_clock_network { inst } {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "CLOCK" } {
      return 1
    }
  }
  return 0
}

proc swap_to { inst flavour } {
  set name [[$inst getMaster] getName]
  regsub {_ASAP7_75t_(L|SL)$} $name "_ASAP7_75t_$flavour" twin
  set master [[ord::get_db] findMaster $twin]
  if { $master eq "NULL" } {
    utl::error FLW 991 "vt_recover: no cell $twin for [$inst getName]."
  }
  if { ![$inst swapMaster $master] } {
    utl::error FLW 992 "vt_recover: [$inst getName] could not take $twin."
  }
}

# ------------------------------------------------------------------------------
# Candidates
# ------------------------------------------------------------------------------

set cells  [logic_cells]
set total  [llength $cells]
set before [slvt_count $cells]
set limit  [expr { int(floor($share_goal * $total / 100.0)) }]
set need   [expr { $before - $limit }]
set slacks_before [worst_slacks]
utl::info FLW 993 [format "vt_recover: %d logic cells, %d SLVT (%.2f %%), goal %.1f %% needs %d swaps" \
  $total $before [expr { 100.0 * $before / $total }] $share_goal $need]

set candidates {}
foreach inst $cells {
  set master [$inst getMaster]
  if { ![string match *_ASAP7_75t_SL [$master getName]] || [$master isSequential] \
         || [string match ICG* [$master getName]] || [$inst isDoNotTouch] || [in_clock_network $inst] } {
    continue
  }
  set slack [cell_slack $inst]
  if { $slack >= $min_slack && $slack < 1e29 } {
    lappend candidates [list $slack [$inst getName] $inst]
  }
}
# Falling slack; equal slacks in name order, so that runs repeat
set candidates [lsort -real -decreasing -index 0 [lsort -index 1 $candidates]]
utl::info FLW 994 "vt_recover: [llength $candidates] candidates of $min_slack ps or more"

# ------------------------------------------------------------------------------
# Swaps in batches, with the cells of any path under the floor put back
# ------------------------------------------------------------------------------

set swapped [dict create]
set kept    [dict create]
set next    0
set round   0
while { $need > 0 && $next < [llength $candidates] && $round < $rounds } {
  incr round
  set batch [lrange $candidates $next [expr { $next + $need - 1 }]]
  incr next [llength $batch]
  foreach entry $batch {
    set inst [lindex $entry 2]
    swap_to $inst L
    dict set swapped [$inst getName] $inst
  }

  # Paths under the floor: their swapped cells return to SLVT, and are not
  # tried again
  set back 0
  foreach scene [get_scenes] {
    foreach path [find_timing_paths -path_delay max -scenes [get_name $scene] -slack_max $floor \
                    -group_path_count 100000 -endpoint_path_count 20] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set name [get_full_name [$pin instance]]
        if { [dict exists $swapped $name] } {
          swap_to [dict get $swapped $name] SL
          dict unset swapped $name
          dict set kept $name 1
          incr back
        }
      }
    }
  }
  set need [expr { [slvt_count $cells] - $limit }]
  utl::info FLW 995 [format "vt_recover: round %d swapped %d, %d back to SLVT, %d still to swap" \
    $round [llength $batch] $back [expr { max($need, 0) }]]
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

set after [slvt_count $cells]
set slacks_after [worst_slacks]
set stream [open $report w]
puts $stream "SLVT cells swapped to LVT at SS, 5_2_route"
puts $stream ""
puts $stream [format "%-32s %10d" "logic cells" $total]
puts $stream [format "%-32s %10d (%.2f %%)" "SLVT before" $before [expr { 100.0 * $before / $total }]]
puts $stream [format "%-32s %10d (%.2f %%)" "SLVT after" $after [expr { 100.0 * $after / $total }]]
puts $stream [format "%-32s %10.1f %%" "goal" $share_goal]
puts $stream [format "%-32s %10d" "candidates" [llength $candidates]]
puts $stream [format "%-32s %10d" "swapped to LVT" [dict size $swapped]]
puts $stream [format "%-32s %10d" "put back under the floor" [dict size $kept]]
puts $stream [format "%-32s %10.1f ps (%.1f %% of %.0f ps)" "least slack of a candidate" $min_slack \
  $::env(VT_RECOVER_SLACK_PERCENT) $period]
puts $stream [format "%-32s %10.1f ps (%.1f %% of %.0f ps)" "floor" $floor $::env(VT_RECOVER_FLOOR_PERCENT) $period]
puts $stream ""
puts $stream [format "%-14s %12s %12s %12s %12s" scene "setup before" "setup after" "hold before" "hold after"]
foreach { scene setup hold } $slacks_before { - setup_after hold_after } $slacks_after {
  puts $stream [format "%-14s %12.1f %12.1f %12.1f %12.1f" $scene $setup $setup_after $hold $hold_after]
}
close $stream
utl::info FLW 996 [format "vt_recover: SLVT share %.2f %% after %d swaps" [expr { 100.0 * $after / $total }] \
  [dict size $swapped]]

if { 100.0 * $after / $total > $share_goal } {
  utl::error FLW 997 [format "vt_recover: the SLVT share stays at %.2f %%, over the goal of %.1f %%." \
    [expr { 100.0 * $after / $total }] $share_goal]
}
foreach { scene setup hold } $slacks_before { - setup_after hold_after } $slacks_after {
  if { $setup_after < min($setup, $floor) - 0.5 } {
    utl::error FLW 998 [format "vt_recover: setup of %s fell from %.1f to %.1f ps." $scene $setup $setup_after]
  }
}

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
