# ==============================================================================
# gate_split.tcl
# Clock gates cloned by placement cluster
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc flop_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Halves a list of {iterm x y} at the median of its longer side until no
# part holds more than the limit.
proc split_cluster { sinks limit } {
  if { [llength $sinks] <= $limit } {
    return [list $sinks]
  }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width  [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set index  [expr { $width >= $height ? 1 : 2 }]
  set sorted [lsort -integer -index $index $sinks]
  set half   [expr { [llength $sorted] / 2 }]
  return [concat [split_cluster [lrange $sorted 0 [expr { $half - 1 }]] $limit] \
                 [split_cluster [lrange $sorted $half end] $limit]]
}

# ------------------------------------------------------------------------------
# Gates to split
# ------------------------------------------------------------------------------

# A gate whose registers are spread wide drives a buffered subtree across
# them, and scan links between neighbouring registers of different gates
# then part right after the gates. Each gate is cloned once for
# every cluster of its registers and placed in it, so that every gate drives
# its registers directly. The divider gate makes clk_axi and is left alone,
# and so is the gate of each SRAM macro, which becomes a stage of the
# macro's clock tap (cts_repair.tcl).
set limit $::env(GATE_SPLIT_FLOPS)
set gates {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] && ![string match *u_divider_gate* [$inst getName]] } {
    lappend gates $inst
  }
}

set clone_count 0
set split_count 0
set macro_count 0
foreach gate $gates {
  if { $limit == 0 } {
    break
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  set macro_gate 0
  foreach iterm [$gated_net getITerms] {
    if { [$iterm getIoType] ne "INPUT" } {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [[$inst getMaster] getType] eq "BLOCK" } {
      set macro_gate 1
      break
    }
    set pin    [[$iterm getMTerm] getName]
    if { ![string match SDFH* $master] || $pin ne "CLK" } {
      utl::error FLW 940 "[$gate getName] drives [$inst getName], which is no scan flip-flop clock pin."
    }
    lappend sinks [list $iterm {*}[flop_center $inst]]
  }

  if { $macro_gate } {
    incr macro_count
    continue
  }
  if { [llength $sinks] <= $limit } {
    continue
  }
  incr split_count

  set clusters [split_cluster $sinks $limit]
  set master   [$gate getMaster]
  set inputs   {}
  foreach pin { CLK ENA SE } {
    lappend inputs $pin [[$gate findITerm $pin] getNet]
  }

  # The first cluster stays with the original gate
  set number 0
  foreach cluster $clusters {
    if { $number == 0 } {
      set clone $gate
      set net   $gated_net
    } else {
      set clone [odb::dbInst_create $block $master "[$gate getName]_split$number"]
      set net   [odb::dbNet_create $block "[$gated_net getName]_split$number"]
      $net setSigType CLOCK
      foreach { pin input } $inputs {
        [$clone findITerm $pin] connect $input
      }
      [$clone findITerm GCLK] connect $net
      foreach sink $cluster {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr clone_count
    }

    set sum_x 0
    set sum_y 0
    foreach sink $cluster {
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    set x [expr { $sum_x / [llength $cluster] - [$master getWidth] / 2 }]
    set y [expr { $sum_y / [llength $cluster] - [$master getHeight] / 2 }]
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr number
  }
}

global_connect

utl::info FLW 941 "Clock gates: $split_count of [llength $gates] split into clusters of\
  at most $limit registers, $clone_count clones added, $macro_count macro gates kept."
