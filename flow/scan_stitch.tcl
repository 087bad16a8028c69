# ==============================================================================
# scan_stitch.tcl
# Scan chains stitched by location, scan enable tree
# ==============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc is_output { iterm } {
  return [expr { [$iterm getIoType] eq "OUTPUT" }]
}

# A driver left without loads is removed, and so in turn are the cells that
# fed only it, such as the tie cell behind a scan output.
proc remove_if_unloaded { inst } {
  foreach iterm [$inst getITerms] {
    if { [is_output $iterm] && [$iterm getNet] ne "NULL" } {
      set net [$iterm getNet]
      if { [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0 } {
        return
      }
    }
  }
  set inputs  {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    if { [is_output $iterm] } {
      lappend outputs $net
    } else {
      lappend inputs $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $outputs {
    odb::dbNet_destroy $net
  }
  foreach net $inputs {
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] == 0 } {
      odb::dbNet_destroy $net
      continue
    }
    foreach iterm [$net getITerms] {
      if { [is_output $iterm] && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
        remove_if_unloaded [$iterm getInst]
      }
    }
  }
}

# Flops in the loop order of one chain: north along the west half of the
# group and back south along the east half, snaking across each row band.
proc loop_order { flops } {
  set band [expr { int(2.16 * [[ord::get_db_block] getDbUnitsPerMicron]) }]
  set rows [dict create]
  foreach flop $flops {
    set entry [list $flop {*}[center $flop]]
    dict lappend rows [expr { [lindex $entry 2] / $band }] $entry
  }

  # Each band is halved at its own median x, so that both ends of the loop
  # lie in the southmost band even where a macro fills one side of it.
  set north {}
  set south {}
  set flip  0
  foreach row [lsort -integer -increasing [dict keys $rows]] {
    set entries [lsort -integer -index 1 [dict get $rows $row]]
    set half    [expr { ([llength $entries] + 1) / 2 }]
    set west    [lmap entry [lrange $entries 0 [expr { $half - 1 }]] { lindex $entry 0 }]
    set east    [lmap entry [lrange $entries $half end] { lindex $entry 0 }]
    if { $flip } {
      set west [lreverse $west]
    } else {
      set east [lreverse $east]
    }
    lappend north {*}$west
    set south [concat $east $south]
    set flip [expr { !$flip }]
  }
  return [concat $north $south]
}

# Flops of one chain from west to east, snaking up and down across columns
# of 2.16 um, so that its ends lie at its two sides.
proc sweep_order { flops } {
  set band [expr { int(2.16 * [[ord::get_db_block] getDbUnitsPerMicron]) }]
  set columns [dict create]
  foreach flop $flops {
    set entry [list $flop {*}[center $flop]]
    dict lappend columns [expr { [lindex $entry 1] / $band }] $entry
  }
  set order {}
  set flip  0
  foreach column [lsort -integer -increasing [dict keys $columns]] {
    set entries [lmap entry [lsort -integer -index 2 [dict get $columns $column]] { lindex $entry 0 }]
    lappend order {*}[expr { $flip ? [lreverse $entries] : $entries }]
    set flip [expr { !$flip }]
  }
  return $order
}

# ------------------------------------------------------------------------------
# Scan flops by clock
# ------------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lappend flops $inst
  }
}
if { [llength $flops] == 0 } {
  utl::error FLW 930 "No scan flip-flop to stitch."
}

# The clk_axi registers are those behind the divider gate's output, through
# buffers, inverters and clock gates.
set divider {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] && [string match *u_divider_gate* [$inst getName]] } {
    lappend divider $inst
  }
}
if { [llength $divider] != 1 } {
  utl::error FLW 931 "Expected one divider gate, found [llength $divider]."
}
set axi_flops [dict create]
set pending   [list [[[lindex $divider 0] findITerm GCLK] getNet]]
set seen      [dict create]
while { [llength $pending] > 0 } {
  set net     [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if { $net eq "NULL" || [dict exists $seen [$net getName]] } {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if { [is_output $iterm] } {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK" } {
      dict set axi_flops [$inst getName] $inst
    } elseif { [regexp {^(BUF|INV|HB|ICG)} $master] } {
      foreach out [$inst getITerms] {
        if { [is_output $out] } {
          lappend pending [$out getNet]
        }
      }
    }
  }
}
if { [dict size $axi_flops] == 0 } {
  utl::error FLW 932 "No register is clocked through the divider gate."
}
set core_flops {}
foreach flop $flops {
  if { ![dict exists $axi_flops [$flop getName]] } {
    lappend core_flops $flop
  }
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

# Each chain holds a strip of the clk_core registers cut by x, all strips of
# one length, and runs from the south edge and back next to its pins. The
# last chain holds the clk_axi registers alone. The spare flops are dealt to
# the chains once the strips are cut, so that they do not move the cuts and
# with them the chain ends.
set chain_count $::env(SCAN_CHAINS)
set core_chains [expr { $chain_count - 1 }]
set others {}
set spares {}
foreach flop $core_flops {
  if { [string match spare_g* [$flop getName]] } {
    lappend spares $flop
  } else {
    lappend others $flop
  }
}
set total  [llength $others]
set by_x   [lsort -integer -index 1 [lmap flop $others { list $flop {*}[center $flop] }]]
set first  0
set strips {}
for { set chain 0 } { $chain < $core_chains } { incr chain } {
  set count [expr { ($chain + 1) * $total / $core_chains - $chain * $total / $core_chains }]
  lappend strips [lmap entry [lrange $by_x $first [expr { $first + $count - 1 }]] { lindex $entry 0 }]
  incr first $count
}

# The spares are dealt by x, strip after strip, in the shares that keep
# every chain's length within one of the others. Each goes into its chain's
# loop where it adds the least wire, never at an end, so that the chain ends
# stay those of the design's registers.
proc insert_spare { order spare } {
  lassign [center $spare] x y
  set best 1
  set best_cost -1
  for { set index 1 } { $index < [llength $order] } { incr index } {
    lassign [center [lindex $order [expr { $index - 1 }]]] ax ay
    lassign [center [lindex $order $index]] bx by
    set cost [expr { abs($x - $ax) + abs($y - $ay) + abs($x - $bx) + abs($y - $by)
                     - abs($ax - $bx) - abs($ay - $by) }]
    if { $best_cost < 0 || $cost < $best_cost } {
      set best      $index
      set best_cost $cost
    }
  }
  return [linsert $order $best $spare]
}

set all_total   [expr { $total + [llength $spares] }]
set spares_by_x [lsort -integer -index 1 [lmap flop $spares { list $flop {*}[center $flop] }]]
set first  0
set chains {}
for { set chain 0 } { $chain < $core_chains } { incr chain } {
  set length [expr { ($chain + 1) * $total / $core_chains - $chain * $total / $core_chains }]
  set target [expr { ($chain + 1) * $all_total / $core_chains - $chain * $all_total / $core_chains }]
  set order  [loop_order [lindex $strips $chain]]
  foreach entry [lrange $spares_by_x $first [expr { $first + $target - $length - 1 }]] {
    set order [insert_spare $order [lindex $entry 0]]
  }
  lappend chains $order
  incr first [expr { $target - $length }]
}
if { $first != [llength $spares] } {
  utl::error FLW 945 "Dealt $first of [llength $spares] spare flops to the chains."
}

# The scan pins stand where the pin order puts them, so the core chains are
# numbered to suit them: the numbering keeps the farthest chain end from its
# pin as near as it can be (a bottleneck assignment, 15 chains to 15 pairs).
proc port_center { name } {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}
proc manhattan { a b } {
  expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }
}

# A loop may run either way, whichever brings its ends nearer the pair.
proc pair_reach { members pair } {
  set head [center [lindex $members 0]]
  set tail [center [lindex $members end]]
  set in   [port_center "scan_in\[$pair\]"]
  set out  [port_center "scan_out\[$pair\]"]
  set ahead   [expr { max([manhattan $head $in], [manhattan $tail $out]) }]
  set reverse [expr { max([manhattan $tail $in], [manhattan $head $out]) }]
  return [list [expr { min($ahead, $reverse) }] [expr { $reverse < $ahead }]]
}
proc pair_order { members pair } {
  return [expr { [lindex [pair_reach $members $pair] 1] ? [lreverse $members] : $members }]
}
set ::reach {}
for { set chain 0 } { $chain < $core_chains } { incr chain } {
  set row {}
  for { set pair 0 } { $pair < $core_chains } { incr pair } {
    lappend row [lindex [pair_reach [lindex $chains $chain] $pair] 0]
  }
  lappend ::reach $row
}

# Augmenting paths over the pairs within the limit
proc take_pair { chain limit seen_name } {
  upvar 1 $seen_name seen
  for { set pair 0 } { $pair < [llength $::reach] } { incr pair } {
    if { [lindex $::reach $chain $pair] > $limit || [dict exists $seen $pair] } {
      continue
    }
    dict set seen $pair 1
    if { ![dict exists $::holder $pair] || [take_pair [dict get $::holder $pair] $limit seen] } {
      dict set ::holder $pair $chain
      return 1
    }
  }
  return 0
}
proc match_within { limit } {
  set ::holder [dict create]
  for { set chain 0 } { $chain < [llength $::reach] } { incr chain } {
    set seen [dict create]
    if { ![take_pair $chain $limit seen] } {
      return 0
    }
  }
  return 1
}
foreach limit [lsort -integer -unique [concat {*}$::reach]] {
  if { [match_within $limit] } {
    break
  }
}
set numbered [lrepeat $core_chains {}]
dict for { pair chain } $::holder {
  lset numbered $pair [pair_order [lindex $chains $chain] $pair]
}
set chains $numbered
utl::info FLW 938 [format "Scan: chain ends at most %.1f um from their pins." \
  [expr { double($limit) / [$block getDbUnitsPerMicron] }]]

# A strip whose registers all stand far from the south edge leaves its ends
# out of reach of the pins. Such an end trades places with the nearest
# register inside another chain, so that every chain keeps its length and
# the spares stay off the ends.
set end_goal [expr { round($::env(SCAN_END_REACH_UM) * [$block getDbUnitsPerMicron]) }]
set ends [dict create]
foreach members $chains {
  dict set ends [[lindex $members 0] getName] 1
  dict set ends [[lindex $members end] getName] 1
}
set traded 0
for { set chain 0 } { $chain < $core_chains } { incr chain } {
  foreach side {0 end} port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    set members [lindex $chains $chain]
    set pin     [port_center $port]
    set end     [lindex $members $side]
    set far     [manhattan [center $end] $pin]
    if { $far <= $end_goal } {
      continue
    }
    set best {}
    for { set other 0 } { $other < $core_chains } { incr other } {
      set index 0
      foreach flop [lindex $chains $other] {
        set distance [manhattan [center $flop] $pin]
        if { $distance < $far && ![dict exists $ends [$flop getName]]
             && ![string match spare_g* [$flop getName]]
             && ($best eq "" || $distance < [lindex $best 2]) } {
          set best [list $other $index $distance $flop]
        }
        incr index
      }
    }
    if { $best eq "" } {
      continue
    }
    lassign $best other index distance flop
    set members [lreplace $members [expr { $side eq "end" ? [llength $members] - 1 : 0 }] \
                  [expr { $side eq "end" ? [llength $members] - 1 : 0 }] $flop]
    lset chains $chain $members
    lset chains $other [lreplace [lindex $chains $other] $index $index $end]
    dict unset ends [$end getName]
    dict set ends [$flop getName] 1
    incr traded
    utl::info FLW 904 [format "Scan: chain %d takes %s as its end at %s, %.1f um from it, for %.1f um." \
      $chain [$flop getName] $port [expr { double($distance) / [$block getDbUnitsPerMicron] }] \
      [expr { double($far) / [$block getDbUnitsPerMicron] }]]
  }
}
set limit 0
for { set chain 0 } { $chain < $core_chains } { incr chain } {
  set members [lindex $chains $chain]
  set limit [expr { max($limit, [manhattan [center [lindex $members 0]] [port_center "scan_in\[$chain\]"]],
                                [manhattan [center [lindex $members end]] [port_center "scan_out\[$chain\]"]]) }]
}
utl::info FLW 905 [format "Scan: %d chain ends traded, chain ends now at most %.1f um from their pins." \
  $traded [expr { double($limit) / [$block getDbUnitsPerMicron] }]]
# The clk_axi registers sit together by the AXI pins on the north edge,
# while the chain's pins lie far apart on the south edge, so that chain runs
# across its registers from one side to the other.
lappend chains [pair_order [sweep_order [dict values $axi_flops]] $core_chains]

set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set order  [open $::env(RESULTS_DIR)/scan_chains_placed.txt w]
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set members [lindex $chains $chain]

  # Scan input to the first flop
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set in_net  [$in_term getNet]
  if { $in_net eq "NULL" } {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_term connect $in_net
  }
  set previous $in_net
  foreach flop $members {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set qn [$flop findITerm QN]
    if { [$qn getNet] eq "NULL" } {
      $qn connect [odb::dbNet_create $block "[$flop getName]_scan_qn"]
    }
    set previous [$qn getNet]
  }

  # Last flop to the scan output, in place of the constant that the RTL
  # drives there
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  set out_net  [$out_term getNet]
  if { $out_net eq "NULL" } {
    utl::error FLW 933 "scan_out\[$chain\] has no net."
  }
  set drivers {}
  foreach iterm [$out_net getITerms] {
    if { [is_output $iterm] } {
      lappend drivers $iterm
    }
  }
  if { [llength [$out_net getITerms]] != [llength $drivers] || [llength [$out_net getBTerms]] != 1 } {
    utl::error FLW 934 "scan_out\[$chain\] has loads besides its port."
  }
  foreach iterm $drivers {
    set driver [$iterm getInst]
    $iterm disconnect
    remove_if_unloaded $driver
  }
  set last_flop  [lindex $members end]
  set out_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm Y] connect $out_net
  lassign [center $last_flop] x y
  $out_buffer setLocation $x $y
  $out_buffer setPlacementStatus PLACED

  set head [lindex $members 0]
  puts $report [format "chain %2d  %5d flops  first %s at %.1f %.1f  last %s at %.1f %.1f" \
    $chain [llength $members] \
    [$head getName] {*}[lmap v [center $head] { expr { double($v) / $dbu }}] \
    [$last_flop getName] {*}[lmap v [center $last_flop] { expr { double($v) / $dbu }}]]
  puts $order "chain $chain [join [lmap flop $members { $flop getName }] { }]"
}
close $report
close $order

# ------------------------------------------------------------------------------
# Scan enable and test mode trees
# ------------------------------------------------------------------------------

# scan_en and test_mode are held constant by case analysis in the functional
# mode, and test_mode in shift mode too, so the repair steps see no slew on
# their nets. Leaves of 24 loads, then levels of up to 16 buffers, are
# placed at the centre of their loads and kept from the repairs. The loads
# come in the order in which they are to be grouped.
set ::leaf_size   24
set ::branch_size 16
set ::tree_master [$db findMaster BUFx4f_ASAP7_75t_L]

proc build_tree { loads root_net prefix } {
  set block      [ord::get_db_block]
  set group_size $::leaf_size
  set level      0
  set tree       {}
  while { [llength $loads] > $::branch_size } {
    set next {}
    for { set first 0 } { $first < [llength $loads] } { incr first $group_size } {
      set group  [lrange $loads $first [expr { $first + $group_size - 1 }]]
      set index  [llength $next]
      set buffer [odb::dbInst_create $block $::tree_master "${prefix}_buffer_${level}_$index"]
      set net    [odb::dbNet_create $block "${prefix}_tree_${level}_$index"]
      set sum_x 0
      set sum_y 0
      foreach load $group {
        $load disconnect
        $load connect $net
        lassign [center [$load getInst]] x y
        incr sum_x $x
        incr sum_y $y
      }
      [$buffer findITerm Y] connect $net
      $buffer setLocation [expr { $sum_x / [llength $group] }] [expr { $sum_y / [llength $group] }]
      $buffer setPlacementStatus PLACED
      lappend next [$buffer findITerm A]
      lappend tree $buffer
    }
    set loads $next
    set group_size $::branch_size
    incr level
  }
  foreach load $loads {
    $load disconnect
    $load connect $root_net
  }
  foreach buffer $tree {
    $buffer setDoNotTouch 1
  }
  return $level
}

# Scan enable, flops taken in the loop order of strips cut by x as wide as
# a chain's share
set scan_en_net [[$block findBTerm scan_en] getNet]
set all_by_x [lsort -integer -index 1 [lmap flop $flops { list $flop {*}[center $flop] }]]
set total    [llength $all_by_x]
set loads {}
for { set strip 0 } { $strip < $chain_count } { incr strip } {
  set first [expr { $strip * $total / $chain_count }]
  set last  [expr { ($strip + 1) * $total / $chain_count - 1 }]
  foreach flop [loop_order [lmap entry [lrange $all_by_x $first $last] { lindex $entry 0 }]] {
    lappend loads [$flop findITerm SE]
  }
}
set level [build_tree $loads $scan_en_net scan_en]

# Test mode. The placer's buffers and inverters from the port are taken out,
# and every clock gate SE pin behind them must see the port's own polarity.
set test_mode_net [[$block findBTerm test_mode] getNet]
set old_tree {}
set gates    {}
set pending  [list [list $test_mode_net 0]]
while { [llength $pending] > 0 } {
  lassign [lindex $pending 0] net inverted
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if { [is_output $iterm] } {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match BUF* $master] } {
      lappend old_tree $inst
      lappend pending [list [[$inst findITerm Y] getNet] $inverted]
    } elseif { [string match INV* $master] } {
      lappend old_tree $inst
      lappend pending [list [[$inst findITerm Y] getNet] [expr { !$inverted }]]
    } elseif { [string match ICG* $master] && [[$iterm getMTerm] getName] eq "SE" && !$inverted } {
      lappend gates $inst
    } else {
      utl::error FLW 943 "test_mode reaches [$inst getName] ($master), not a clock gate's SE pin in its own polarity."
    }
  }
}
foreach inst $old_tree {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
set gates_by_x [lsort -integer -index 1 [lmap gate $gates { list $gate {*}[center $gate] }]]
set total      [llength $gates_by_x]
set loads {}
for { set strip 0 } { $strip < $chain_count } { incr strip } {
  set first [expr { $strip * $total / $chain_count }]
  set last  [expr { ($strip + 1) * $total / $chain_count - 1 }]
  foreach gate [loop_order [lmap entry [lrange $gates_by_x $first $last] { lindex $entry 0 }]] {
    lappend loads [$gate findITerm SE]
  }
}
set test_level [build_tree $loads $test_mode_net test_mode]
utl::info FLW 939 "test_mode: [llength $old_tree] buffers and inverters replaced by a tree of\
  $test_level levels to [llength $gates] clock gates."

# The new buffers take their supply pins from the grid's connection rules
global_connect

utl::info FLW 935 "Scan: [llength $flops] flops on $chain_count chains\
  ([dict size $axi_flops] on clk_axi), scan_en tree of $level levels."
