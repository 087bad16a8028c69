# ==============================================================================
# scan_order.tcl
# Scan chains reordered by clock leaf once the tree stands
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc order_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc order_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" } {
      return [$iterm getInst]
    }
  }
  return ""
}

# The ungated net that clocks a register: its own leaf net, or for a
# register behind a clock gate the leaf net at that gate's clock input.
proc order_leaf { flop } {
  set leaf [[$flop findITerm CLK] getNet]
  set net  $leaf
  for { set depth 0 } { $depth < 16 } { incr depth } {
    set driver [order_driver $net]
    if { $driver eq "" } {
      return [$leaf getName]
    }
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      return [[[$driver findITerm CLK] getNet] getName]
    }
    if { ![regexp {^(BUF|INV)} $master] } {
      return [$leaf getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return [$leaf getName]
}

proc order_distance { a b } {
  lassign $a ax ay
  lassign $b bx by
  return [expr { abs($ax - $bx) + abs($ay - $by) }]
}

# Removes a buffer or inverter that drives nothing any more, and in turn
# those that fed only it.
proc order_remove_unloaded { inst } {
  if { ![regexp {^(BUF|INV)} [[$inst getMaster] getName]] } {
    return 0
  }
  set output [[$inst findITerm Y] getNet]
  if { $output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0) } {
    return 0
  }
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  if { $output ne "NULL" } {
    odb::dbNet_destroy $output
  }
  set removed 1
  if { $input ne "NULL" && [llength [$input getBTerms]] == 0 } {
    set loads [lmap iterm [$input getITerms] { expr { [$iterm getIoType] eq "INPUT" ? $iterm : [continue] } }]
    set driver [order_driver $input]
    if { [llength $loads] == 0 && $driver ne "" } {
      incr removed [order_remove_unloaded $driver]
    }
  }
  return $removed
}

# ------------------------------------------------------------------------------
# Chains as stitched by location
# ------------------------------------------------------------------------------

# A link between registers of two leaves carries the skew and the derates
# of the tree below the point where their clock paths part. Within each
# chain, the registers of one leaf now follow each other, the leaves in the
# order in which the chain first met them, so that most links part at a
# leaf driver and few cross between branches.
# The stitched order is read from its own file, which only placement
# writes, so that the step gives the same chains when it runs again.
set chain_file $::env(RESULTS_DIR)/scan_chains_placed.txt
set stream [open $chain_file r]
set chains {}
while { [gets $stream line] >= 0 } {
  if { [lindex $line 0] ne "chain" } {
    utl::error FLW 980 "Unreadable line in $chain_file: $line"
  }
  set members {}
  foreach name [lrange [split $line " "] 2 end] {
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      utl::error FLW 981 "Scan flop $name of chain [lindex $line 1] is not in the design."
    }
    lappend members $inst
  }
  lappend chains $members
}
close $stream

set links_before 0
set links_after  0
set wire_before  0
set wire_after   0
set removed      0
set new_chains   {}
set chain        0
foreach members $chains {
  set keys {}
  set points {}
  foreach flop $members {
    lappend keys [order_leaf $flop]
    lappend points [order_center $flop]
  }

  # Leaves by the mean place of their registers in the old order
  set groups [dict create]
  set index 0
  foreach flop $members key $keys point $points {
    dict lappend groups $key [list $flop $point $index]
    incr index
  }
  set leaf_ranks {}
  dict for { key group } $groups {
    set sum 0
    foreach entry $group {
      incr sum [lindex $entry 2]
    }
    lappend leaf_ranks [list $key [expr { double($sum) / [llength $group] }]]
  }

  # The stitched chain starts and ends next to its scan pins, which the pin
  # order fixes, so its first and last registers keep their places: their
  # leaves go first and last.
  set first_leaf [lindex $keys 0]
  set last_leaf  [lindex $keys end]
  set ranked [lmap item [lsort -real -index 1 $leaf_ranks] { lindex $item 0 }]
  set ranked [concat [list $first_leaf] [lsearch -all -inline -exact -not $ranked $first_leaf]]
  if { $last_leaf ne $first_leaf } {
    set ranked [concat [lsearch -all -inline -exact -not $ranked $last_leaf] [list $last_leaf]]
  }

  # Nearest neighbour within each leaf, from the end of the previous one.
  # The first register starts the first leaf, and the last one is kept back
  # to close the chain.
  set last_flop [lindex $members end]
  set position [order_center [lindex $members 0]]
  set order {}
  foreach item $ranked {
    set pending [lsearch -all -inline -not -index 0 [dict get $groups $item] $last_flop]
    while { [llength $pending] > 0 } {
      set best 0
      set best_distance -1
      set number 0
      foreach entry $pending {
        set distance [order_distance $position [lindex $entry 1]]
        if { $best_distance < 0 || $distance < $best_distance } {
          set best $number
          set best_distance $distance
        }
        incr number
      }
      set entry [lindex $pending $best]
      set pending [lreplace $pending $best $best]
      lappend order [lindex $entry 0]
      set position [lindex $entry 1]
    }
  }
  if { [llength $members] > 1 } {
    lappend order $last_flop
  }
  if { [lindex $order 0] ne [lindex $members 0] || [lindex $order end] ne $last_flop
       || [llength $order] != [llength $members] } {
    utl::error FLW 984 "Chain $chain lost its stitched ends or registers in the reorder."
  }

  # Counts of links between leaves and of chain wire, before and after
  foreach list [list $members $order] counter { links_before links_after } wire { wire_before wire_after } {
    set previous_key ""
    set previous_point ""
    foreach flop $list {
      set key [order_leaf $flop]
      set point [order_center $flop]
      if { $previous_key ne "" && $key ne $previous_key } {
        incr $counter
      }
      if { $previous_point ne "" } {
        incr $wire [order_distance $previous_point $point]
      }
      set previous_key $key
      set previous_point $point
    }
  }

  # Stitch in the new order. The head keeps the net that fed the old first
  # register, with the port's input buffer on it.
  set head [[[lindex $members 0] findITerm SI] getNet]
  set old_drivers {}
  foreach flop [lrange $members 1 end] {
    set net [[$flop findITerm SI] getNet]
    set driver [order_driver $net]
    if { $driver ne "" && ![string match SDFH* [[$driver getMaster] getName]] } {
      lappend old_drivers [$driver getName]
    }
  }
  foreach flop $members {
    [$flop findITerm SI] disconnect
  }
  set previous $head
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  set out_buffer [$block findInst "scan_out_buffer_$chain"]
  if { $out_buffer eq "NULL" } {
    utl::error FLW 982 "No scan_out_buffer_$chain at the end of chain $chain."
  }
  set old_end [[$out_buffer findITerm A] getNet]

  # The port buffer is kept from the repairs, and is released only to move
  # its input to the new last register
  set kept [$out_buffer isDoNotTouch]
  $out_buffer setDoNotTouch 0
  [$out_buffer findITerm A] disconnect
  [$out_buffer findITerm A] connect $previous
  $out_buffer setDoNotTouch $kept
  set old_end_driver [order_driver $old_end]
  if { $old_end_driver ne "" && ![string match SDFH* [[$old_end_driver getMaster] getName]] } {
    lappend old_drivers [$old_end_driver getName]
  }
  foreach name $old_drivers {
    set driver [$block findInst $name]
    if { $driver ne "NULL" } {
      incr removed [order_remove_unloaded $driver]
    }
  }

  lappend new_chains "chain $chain [join [lmap flop $order { $flop getName }] { }]"
  incr chain
}

set stream [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $stream [join $new_chains "\n"]
close $stream

utl::info FLW 983 [format "Scan order: links between leaves %d before, %d after; chain wire %.0f um\
  before, %.0f um after; %d buffers of old links removed." $links_before $links_after \
  [expr { double($wire_before) / $dbu }] [expr { double($wire_after) / $dbu }] $removed]
