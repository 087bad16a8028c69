# ==============================================================================
# clock_report.tcl
# Insertion delay and skew of every sink group
# ==============================================================================

# Sourced in a timing session with one corner, the design, the constraints
# and its parasitics loaded, and the clocks propagated. CLOCK_REPORT names
# the report file and CLOCK_CORNER the corner for its title.

# ------------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------------

set insertion_limit [dict create clk_core 350.0 clk_axi 420.0]
set skew_limit      80.0

# The GPU's spine is balanced to the block's figure at SS, and sign-off's
# extraction can read a few picoseconds more than the flow's own.
set core_margin     20.0

# Groups that every clock must have
set expected_groups [dict create \
  clk_core {registers "gated registers" "SRAM clock pins"} \
  clk_axi  {registers}]

# ------------------------------------------------------------------------------
# Sink groups
# ------------------------------------------------------------------------------

# A sink is gated when a clock gate other than the divider gate lies between
# it and the clock port. Each clock net is traced once, back through buffers
# and inverters.
set gating [dict create]

proc net_is_gated { net } {
  upvar #0 gating gating
  if { $net eq "NULL" } {
    error "clock_report: a clock sink has no net"
  }
  set name [$net getName]
  if { [dict exists $gating $name] } {
    return [dict get $gating $name]
  }
  set gated 0
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] ne "OUTPUT" } {
      continue
    }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      set upstream [net_is_gated [[$driver findITerm CLK] getNet]]
      set gated [expr { $upstream || ![string match *u_divider_gate* [$driver getName]] }]
    } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
      set gated [net_is_gated [[$driver findITerm A] getNet]]
    } else {
      error "clock_report: clock net $name is driven by [$driver getName] ($master)"
    }
  }
  dict set gating $name $gated
  return $gated
}

set block [ord::get_db_block]
set sinks [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name   [get_full_name $pin]
  set cell   [get_cells -of_objects $pin]
  set inst   [$block findInst [get_full_name $cell]]
  set clocks [get_property $pin clocks]
  if { [llength $clocks] != 1 } {
    error "clock_report: $name has [llength $clocks] clocks"
  }
  set clock [get_name [lindex $clocks 0]]
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    set group "SRAM clock pins"
  } elseif { [net_is_gated [[$inst findITerm [get_property $pin lib_pin_name]] getNet]] } {
    set group "gated registers"
  } else {
    set group registers
  }
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if { ![string is double -strict $early] || ![string is double -strict $late]
       || abs($early) > 1e6 || abs($late) > 1e6 } {
    error "clock_report: $name has no clock arrival"
  }

  # The latency is the mean of the early and late arrival, which takes out
  # the OCV derates of the constraints.
  set members [expr { [dict exists $sinks $clock $group] ? [dict get $sinks $clock $group] : {} }]
  lappend members [list [expr { ($early + $late) / 2.0 }] $name]
  dict set sinks $clock $group $members
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set corner [expr { [info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "the loaded corner" }]
set stream [expr { [info exists ::env(CLOCK_REPORT)] ? [open $::env(CLOCK_REPORT) w] : "stdout" }]
set faults {}

puts $stream "Clock insertion delay and skew at $corner (mean of early and late arrival)"
puts $stream ""
puts $stream [format "%-9s %-16s %6s %9s %9s %9s  %s" clock group sinks "min (ps)" "max (ps)" "skew" "latest sink"]
puts $stream [string repeat - 110]

dict for {clock limit} $insertion_limit {
  if { ![dict exists $sinks $clock] } {
    lappend faults "$clock reaches no sink"
    continue
  }
  set groups [dict get $sinks $clock]
  foreach group [dict get $expected_groups $clock] {
    if { ![dict exists $groups $group] } {
      lappend faults "$clock has no $group"
    }
  }

  set all {}
  dict for {group members} [dict get $sinks $clock] {
    set sorted [lsort -real -index 0 $members]
    set first  [lindex $sorted 0 0]
    set last   [lindex $sorted end 0]
    puts $stream [format "%-9s %-16s %6d %9.1f %9.1f %9.1f  %s" $clock $group [llength $members] \
      $first $last [expr { $last - $first }] [lindex $sorted end 1]]
    lappend all {*}$members
  }
  set sorted [lsort -real -index 0 $all]
  set first  [lindex $sorted 0 0]
  set last   [lindex $sorted end 0]
  set skew   [expr { $last - $first }]
  puts $stream [format "%-9s %-16s %6d %9.1f %9.1f %9.1f  %s" $clock "all sinks" [llength $all] \
    $first $last $skew [lindex $sorted end 1]]
  puts $stream ""

  if { $last > $limit } {
    lappend faults [format "%s insertion delay %.1f ps is over its limit of %.0f ps by %.1f ps" \
      $clock $last $limit [expr { $last - $limit }]]
  } elseif { $clock eq "clk_core" && $corner eq "slow" && $last > $limit - $core_margin } {
    lappend faults [format "%s insertion delay %.1f ps at slow leaves less than %.0f ps to its limit" \
      $clock $last $core_margin]
  }
  if { $skew > $skew_limit } {
    lappend faults [format "%s skew %.1f ps is over its limit of %.0f ps by %.1f ps" \
      $clock $skew $skew_limit [expr { $skew - $skew_limit }]]
  }
}

puts $stream [format "Limits: insertion %s, skew %.0f ps; clk_core %.0f ps inside its limit at slow" \
  [join [lmap {clock limit} $insertion_limit { format "%.0f ps on %s" $limit $clock }] ", "] $skew_limit $core_margin]
if { [llength $faults] == 0 } {
  puts $stream "All limits met."
} else {
  puts $stream "[llength $faults] limit(s) missed:"
  foreach fault $faults {
    puts $stream "  $fault"
  }
}
if { $stream ne "stdout" } {
  close $stream
}
if { [llength $faults] > 0 } {
  error "clock_report: [join $faults {; }]"
}
