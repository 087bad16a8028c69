# ==============================================================================
# scan_check.tcl
# Scan chains and scan enable intact after repair
# ==============================================================================

read_db $::env(RESULTS_DIR)/$::env(STAGE_DB).odb
set block [ord::get_db_block]

# Loads reached from a net through buffers and pairs of inverters, as
# {iterm inverted} pairs; a bterm is given as {bterm inverted}.
proc reached { net } {
  set found   {}
  set pending [list [list $net 0]]
  set seen    [dict create]
  while { [llength $pending] > 0 } {
    lassign [lindex $pending 0] net inverted
    set pending [lrange $pending 1 end]
    if { $net eq "NULL" || [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      lappend found [list $bterm $inverted]
    }
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] ne "INPUT" } {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^(BUF|HB)} $master] } {
        lappend pending [list [[$inst findITerm Y] getNet] $inverted]
      } elseif { [regexp {^(INV|CKINV)} $master] } {
        lappend pending [list [[$inst findITerm Y] getNet] [expr { !$inverted }]]
      } else {
        lappend found [list $iterm $inverted]
      }
    }
  }
  return $found
}

proc reaches { net target } {
  foreach entry [reached $net] {
    lassign $entry object inverted
    if { $object eq $target && !$inverted } {
      return 1
    }
  }
  return 0
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

set faults {}
set far_end  0
set on_chain [dict create]
set chains 0
set stream [open $::env(RESULTS_DIR)/scan_chains.txt r]
while { [gets $stream line] >= 0 } {
  # Names keep their escapes, so the line is split on blanks, not read as a list
  set words [regexp -all -inline {\S+} $line]
  if { [llength $words] < 3 || [lindex $words 0] ne "chain" || ![string is integer [lindex $words 1]] } {
    error "scan_check: unreadable line in scan_chains.txt: [string range $line 0 60]"
  }
  set chain   [lindex $words 1]
  set members {}
  foreach name [lrange $words 2 end] {
    set flop [$block findInst $name]
    if { $flop eq "NULL" } {
      lappend faults "chain $chain: $name is gone"
      continue
    }
    if { [dict exists $on_chain $name] } {
      lappend faults "chain $chain: $name is on chain [dict get $on_chain $name] too"
    }
    dict set on_chain $name $chain
    lappend members $flop
  }

  set from [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set link "scan_in\[$chain\]"
  foreach flop $members {
    if { ![reaches $from [$flop findITerm SI]] } {
      lappend faults "chain $chain: $link does not reach [$flop getName]/SI"
    }
    set from [[$flop findITerm QN] getNet]
    set link [$flop getName]/QN
  }
  if { ![reaches $from [$block findBTerm "scan_out\[$chain\]"]] } {
    lappend faults "chain $chain: $link does not reach scan_out\[$chain\]"
  }

  # A chain's first and last flip-flop must lie within the outline's limit
  # of their pins. The clk_axi chain runs to its registers in the north and
  # back, so only its offset along the edge counts.
  if { [llength $members] > 0 } {
    set reach [expr { round($::env(SCAN_END_LIMIT_UM) * [$block getDbUnitsPerMicron]) }]
    foreach flop [list [lindex $members 0] [lindex $members end]] \
            port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
      set pin  [[$block findBTerm $port] getBBox]
      set cell [$flop getBBox]
      set along [expr { abs(([$pin xMin] + [$pin xMax]) / 2 - ([$cell xMin] + [$cell xMax]) / 2) }]
      set across [expr { abs(([$pin yMin] + [$pin yMax]) / 2 - ([$cell yMin] + [$cell yMax]) / 2) }]
      set distance [expr { $chain == $::env(SCAN_CHAINS) - 1 ? $along : $along + $across }]
      set far_end [expr { max($far_end, $chain == $::env(SCAN_CHAINS) - 1 ? 0 : $distance) }]
      if { $distance > $reach } {
        lappend faults [format "chain %d: %s lies %.1f um from %s" $chain [$flop getName] \
          [expr { double($distance) / [$block getDbUnitsPerMicron] }] $port]
      }
    }
  }
  incr chains
}
close $stream

set flops 0
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    incr flops
    if { ![dict exists $on_chain [$inst getName]] } {
      lappend faults "[$inst getName] is on no chain"
    }
  }
}

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------

set enabled [dict create]
foreach entry [reached [[$block findBTerm scan_en] getNet]] {
  lassign $entry iterm inverted
  if { !$inverted && [string match *dbITerm* $iterm] && [[$iterm getMTerm] getName] eq "SE" } {
    dict set enabled [[$iterm getInst] getName] 1
  }
}
dict for {name chain} $on_chain {
  if { ![dict exists $enabled $name] } {
    lappend faults "$name/SE is not driven by scan_en"
  }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/$::env(STAGE_DB)_scan.rpt w]
puts $report "Scan chains of $::env(STAGE_DB): $chains chains, [dict size $on_chain] flip-flops on them,\
  $flops scan flip-flops in the block, [llength $faults] faults"
puts $report [format "  core chain ends at most %.1f um from their pins (reach %.1f um)" \
  [expr { double($far_end) / [$block getDbUnitsPerMicron] }] \
  $::env(SCAN_END_LIMIT_UM)]
foreach fault [lrange $faults 0 99] {
  puts $report "  $fault"
}
close $report
if { $chains == 0 || [llength $faults] > 0 } {
  error "scan_check: $chains chains, [llength $faults] faults, see $::env(STAGE_DB)_scan.rpt"
}
utl::info FLW 990 [format "Scan: %d chains intact, %d flip-flops, scan enable reaches all,\
  core chain ends at most %.1f um from their pins." $chains [dict size $on_chain] \
  [expr { double($far_end) / [$block getDbUnitsPerMicron] }]]
