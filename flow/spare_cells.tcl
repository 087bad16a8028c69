# ==============================================================================
# spare_cells.tcl
# Spare cell groups for metal-only changes
# ==============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um { value } {
  return [expr { round($value * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc inst_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# ------------------------------------------------------------------------------
# Group content
# ------------------------------------------------------------------------------

# The kit has no 2:1 mux cell, so the mux is the AO22 with one of the two
# inverters on its select.
set group_cells {
  inv0   INVx2_ASAP7_75t_L
  inv1   INVx2_ASAP7_75t_L
  buf0   BUFx2_ASAP7_75t_L
  buf1   BUFx4f_ASAP7_75t_L
  nand0  NAND2x1_ASAP7_75t_L
  nor0   NOR2x1_ASAP7_75t_L
  aoi0   AOI21x1_ASAP7_75t_L
  oai0   OAI21x1_ASAP7_75t_L
  aoi1   AOI22x1_ASAP7_75t_L
  oai1   OAI22x1_ASAP7_75t_L
  xor0   XOR2x1_ASAP7_75t_L
  mux0   AO22x1_ASAP7_75t_L
  flop0  SDFHx1_ASAP7_75t_L
  flop1  SDFHx1_ASAP7_75t_L
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
dict for { role master_name } $group_cells {
  if { [$db findMaster $master_name] eq "NULL" } {
    utl::error FLW 960 "Spare master $master_name is not in the libraries."
  }
}

# ------------------------------------------------------------------------------
# Standard cell area
# ------------------------------------------------------------------------------

set core   [$block getCoreArea]
set edge   [um 3.0]
set ::block $block
set ::x_low  [expr { [$core xMin] + $edge }]
set ::x_high [expr { [$core xMax] - $edge }]
set ::y_low  [expr { [$core yMin] + $edge }]
set ::y_high [expr { [$core yMax] - $edge }]

# Macro boxes grown by the halo and a little more, so that a group placed on
# their edge still lands in rows
set keep_out [um [expr { $::env(MACRO_HALO_UM) + 1.0 }]]
set ::macro_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend ::macro_boxes [list [expr { [$box xMin] - $keep_out }] [expr { [$box yMin] - $keep_out }] \
                              [expr { [$box xMax] + $keep_out }] [expr { [$box yMax] + $keep_out }]]
  }
}

proc in_macro { x y } {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if { $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 } {
      return 1
    }
  }
  return 0
}

proc in_core { x y } {
  return [expr { $x >= $::x_low && $x <= $::x_high && $y >= $::y_low && $y <= $::y_high }]
}

# A point inside a macro moves to the nearest free point just outside it;
# a point that finds none is dropped.
proc free_point { x y } {
  if { [in_core $x $y] && ![in_macro $x $y] } {
    return [list $x $y]
  }
  set x [expr { min(max($x, $::x_low), $::x_high) }]
  set y [expr { min(max($y, $::y_low), $::y_high) }]
  if { ![in_macro $x $y] } {
    return [list $x $y]
  }
  set best {}
  set best_distance 0
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if { !($x > $x0 && $x < $x1 && $y > $y0 && $y < $y1) } {
      continue
    }
    foreach candidate [list [list [expr { $x0 - 1 }] $y] [list [expr { $x1 + 1 }] $y] \
                            [list $x [expr { $y0 - 1 }]] [list $x [expr { $y1 + 1 }]]] {
      lassign $candidate cx cy
      if { ![in_core $cx $cy] || [in_macro $cx $cy] } {
        continue
      }
      set distance [expr { abs($cx - $x) + abs($cy - $y) }]
      if { $best eq "" || $distance < $best_distance } {
        set best $candidate
        set best_distance $distance
      }
    }
  }
  return $best
}

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------

set clk_core_net [[$block findBTerm clk_core] getNet]
set scan_en_net  [[$block findBTerm scan_en] getNet]
set clk_axi_net  "NULL"
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] && [string match *u_divider_gate* [$inst getName]] } {
    set clk_axi_net [[$inst findITerm GCLK] getNet]
  }
}
if { $clk_core_net eq "NULL" || $scan_en_net eq "NULL" || $clk_axi_net eq "NULL" } {
  utl::error FLW 961 "Spare cells need the clk_core, scan_en and clk_axi nets."
}

# The clk_axi registers are those behind the divider gate's output, through
# buffers, inverters and clock gates. Each register is kept with its clock.
set axi_registers [dict create]
set pending       [list $clk_axi_net]
set seen          [dict create]
while { [llength $pending] > 0 } {
  set net     [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if { $net eq "NULL" || [dict exists $seen [$net getName]] } {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] ne "INPUT" } {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK" } {
      dict set axi_registers [$inst getName] 1
    } elseif { [regexp {^(BUF|INV|HB|ICG)} $master] } {
      foreach out [$inst getITerms] {
        if { [$out getIoType] eq "OUTPUT" } {
          lappend pending [$out getNet]
        }
      }
    }
  }
}

set ::flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    set clock [expr { [dict exists $axi_registers [$inst getName]] ? "clk_axi" : "clk_core" }]
    lappend ::flops [list $inst {*}[inst_center $inst] $clock]
  }
}
if { [dict size $axi_registers] == 0 } {
  utl::error FLW 967 "No register is clocked through the divider gate."
}

# ------------------------------------------------------------------------------
# Dense units
# ------------------------------------------------------------------------------

# Units where late fixes are most likely get groups of their own, at the
# centres of k clusters of their registers.
proc cluster_centres { points count } {
  set sorted [lsort -integer -index 0 $points]
  set centres {}
  for { set index 0 } { $index < $count } { incr index } {
    set pick [lindex $sorted [expr { (2 * $index + 1) * [llength $sorted] / (2 * $count) }]]
    lappend centres [lrange $pick 0 1]
  }
  for { set round 0 } { $round < 12 } { incr round } {
    set sums [lrepeat $count {0 0 0}]
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance -1
      for { set index 0 } { $index < $count } { incr index } {
        lassign [lindex $centres $index] cx cy
        set distance [expr { abs($cx - $x) + abs($cy - $y) }]
        if { $best_distance < 0 || $distance < $best_distance } {
          set best $index
          set best_distance $distance
        }
      }
      lassign [lindex $sums $best] sx sy sn
      lset sums $best [list [expr { $sx + $x }] [expr { $sy + $y }] [expr { $sn + 1 }]]
    }
    for { set index 0 } { $index < $count } { incr index } {
      lassign [lindex $sums $index] sx sy sn
      if { $sn > 0 } {
        lset centres $index [list [expr { $sx / $sn }] [expr { $sy / $sn }]]
      }
    }
  }
  return $centres
}

# The AXI unit's groups are drawn from its clk_axi registers and hold
# clk_axi flops. The unit's counters are clk_core registers and are covered
# like the rest of the core. ECO 1 took nine inverters, four NOR2 and four
# XOR2 beside the clk_axi registers, where three groups held six, three and
# three, so the unit has five.
set dense_units {
  cull_test   clk_core {^u_setup_front\.(cull|det_zero_q|det_sign_q)}                                          2
  setup_front clk_core {^u_setup_front\.}                                                                      3
  axi         clk_axi  {^u_axi_regs\.}                                                                         5
  fetch       clk_core {^u_quad_fetch\.(bank_d|stage_|skid_|tag_d|direct_d|capture_d|granted|fetch_valid|rsp_valid|req_ready|write_)} 4
}
set dense_anchors {}
foreach { unit clock pattern count } $dense_units {
  set points {}
  foreach flop $::flops {
    lassign $flop inst x y flop_clock
    if { $flop_clock eq $clock && [regexp $pattern [$inst getName]] } {
      lappend points [list $x $y]
    }
  }
  if { [llength $points] < $count } {
    utl::error FLW 962 "Spare unit $unit matches [llength $points] registers."
  }
  foreach centre [cluster_centres $points $count] {
    set point [free_point {*}$centre]
    if { $point ne "" } {
      lappend dense_anchors [list $unit {*}$point $clock]
    }
  }
}

# ------------------------------------------------------------------------------
# Anchors
# ------------------------------------------------------------------------------

# A diamond lattice: points on a square grid of the pitch whose indices add
# up to an even number. Every point of the plane then lies within one pitch
# (Manhattan) of a lattice point. Points up to half a pitch outside the
# core are pulled onto its edge.
proc lattice { pitch offset_x offset_y } {
  set points {}
  set row 0
  for { set y [expr { $::y_low + $offset_y - $pitch }] } { $y <= $::y_high + $pitch / 2 } { incr y $pitch } {
    set start [expr { $::x_low + $offset_x - 2 * $pitch + ($row % 2) * $pitch }]
    for { set x $start } { $x <= $::x_high + $pitch / 2 } { incr x [expr { 2 * $pitch }] } {
      if { $x < $::x_low - $pitch / 2 || $y < $::y_low - $pitch / 2 } {
        continue
      }
      set point [free_point $x $y]
      if { $point ne "" } {
        lappend points [list lattice {*}$point clk_core]
      }
    }
    incr row
  }
  return $points
}

# A register counts as covered by a group of its own clock only. Registers
# out of every such group's reach (beside the macros) are taken greedily:
# the next group goes to the register that reaches most of the rest. Lattice
# points that only cover registers which other groups cover too are then
# dropped, those with the fewest registers first.
proc covers { anchor flop cover } {
  return [expr { [lindex $anchor 3] eq [lindex $flop 3]
                 && abs([lindex $anchor 1] - [lindex $flop 1]) + abs([lindex $anchor 2] - [lindex $flop 2]) <= $cover }]
}

proc plan { anchors cover } {
  foreach clock {clk_core clk_axi} {
    set uncovered {}
    foreach flop $::flops {
      if { [lindex $flop 3] ne $clock } {
        continue
      }
      set near 0
      foreach anchor $anchors {
        if { [covers $anchor $flop $cover] } {
          set near 1
          break
        }
      }
      if { !$near } {
        set point [free_point [lindex $flop 1] [lindex $flop 2]]
        if { $point eq "" } {
          utl::error FLW 963 "No free point for a spare group near [[lindex $flop 0] getName]."
        }
        lappend uncovered $point
      }
    }
    while { [llength $uncovered] > 0 } {
      set best       {}
      set best_count 0
      foreach candidate $uncovered {
        lassign $candidate cx cy
        set count 0
        foreach point $uncovered {
          if { abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy) <= $cover } {
            incr count
          }
        }
        if { $count > $best_count } {
          set best       $candidate
          set best_count $count
        }
      }
      lappend anchors [list cover {*}$best $clock]
      lassign $best cx cy
      set uncovered [lmap point $uncovered {
        if { abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy) <= $cover } { continue }
        set point
      }]
    }
  }

  # A lattice point is dropped only if every register that it covers has
  # another group within the cover less SPARE_MOVE_UM, because the setup
  # repair after placement moves a few registers by up to 15 um.
  set firm_cover  [expr { $cover - [um $::env(SPARE_MOVE_UM)] }]
  set firm_counts [lrepeat [llength $::flops] 0]
  set covered_by  [lrepeat [llength $anchors] {}]
  set firm_by     [lrepeat [llength $anchors] {}]
  for { set index 0 } { $index < [llength $::flops] } { incr index } {
    set flop [lindex $::flops $index]
    for { set anchor 0 } { $anchor < [llength $anchors] } { incr anchor } {
      if { [covers [lindex $anchors $anchor] $flop $cover] } {
        lset covered_by $anchor [concat [lindex $covered_by $anchor] $index]
      }
      if { [covers [lindex $anchors $anchor] $flop $firm_cover] } {
        lset firm_counts $index [expr { [lindex $firm_counts $index] + 1 }]
        lset firm_by $anchor [concat [lindex $firm_by $anchor] $index]
      }
    }
  }
  set dropped {}
  foreach anchor [lsort -integer -indices [lmap members $covered_by { llength $members }]] {
    if { [lindex $anchors $anchor 0] ne "lattice" } {
      continue
    }
    set needed 0
    foreach index [lindex $covered_by $anchor] {
      set others [expr { [lindex $firm_counts $index] - ($index in [lindex $firm_by $anchor]) }]
      if { $others < 1 } {
        set needed 1
        break
      }
    }
    if { !$needed } {
      foreach index [lindex $firm_by $anchor] {
        lset firm_counts $index [expr { [lindex $firm_counts $index] - 1 }]
      }
      lappend dropped $anchor
    }
  }
  set kept {}
  for { set anchor 0 } { $anchor < [llength $anchors] } { incr anchor } {
    if { $anchor ni $dropped } {
      lappend kept [lindex $anchors $anchor]
    }
  }
  return $kept
}

# The lattice's origin is chosen, in steps of the search step over one
# period of the lattice, for the fewest groups.
set pitch  [um $::env(SPARE_LATTICE_UM)]
set cover  [um $::env(SPARE_COVER_UM)]
set step   [um $::env(SPARE_SEARCH_UM)]
set anchors {}
for { set offset_y 0 } { $offset_y < $pitch } { incr offset_y $step } {
  for { set offset_x 0 } { $offset_x < 2 * $pitch } { incr offset_x $step } {
    set candidate [plan [concat $dense_anchors [lattice $pitch $offset_x $offset_y]] $cover]
    if { $anchors eq "" || [llength $candidate] < [llength $anchors] } {
      set anchors $candidate
      set origin  [list $offset_x $offset_y]
    }
  }
}
set kinds [dict create lattice 0 dense 0 cover 0]
foreach anchor $anchors {
  set kind [lindex $anchor 0]
  if { $kind ni {lattice cover} } {
    set kind dense
  }
  dict incr kinds $kind
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

# Each group's flops are on the clock of its anchor. Their scan inputs are
# left for the chains, which are stitched next.
# Each group is placed legally at once, in three rows of sites beside its
# anchor, and fixed there, so that legalisation and the repairs move the
# logic around it and the group stays together. Rows are looked up by their
# lower edge; taps and groups already placed are kept clear.
set ::rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend ::rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set ::row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ::site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set ::core_y0    [[$block getCoreArea] yMin]
set ::taken      [dict create]
set halo [um $::env(MACRO_HALO_UM)]
foreach inst [$block getInsts] {
  set grow [expr { [[$inst getMaster] isBlock] ? $halo : 0 }]
  if { [$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER} } {
    set box [$inst getBBox]
    set y0  [expr { [$box yMin] - $grow - ([$box yMin] - $grow - $::core_y0) % $::row_height }]
    for { set y $y0 } { $y < [$box yMax] + $grow } { incr y $::row_height } {
      dict lappend ::taken $y [list [expr { [$box xMin] - $grow }] [expr { [$box xMax] + $grow }]]
    }
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set y0  [expr { [$box yMin] - ([$box yMin] - $::core_y0) % $::row_height }]
  for { set y $y0 } { $y < [$box yMax] } { incr y $::row_height } {
    dict lappend ::taken $y [list [$box xMin] [$box xMax]]
  }
}

proc row_free { y x0 x1 } {
  if { ![dict exists $::rows $y] } {
    return ""
  }
  set orient ""
  foreach row [dict get $::rows $y] {
    lassign $row rx0 rx1 row_orient
    if { $x0 >= $rx0 && $x1 <= $rx1 } {
      set orient $row_orient
    }
  }
  if { $orient eq "" } {
    return ""
  }
  if { [dict exists $::taken $y] } {
    foreach span [dict get $::taken $y] {
      lassign $span tx0 tx1
      if { $x0 < $tx1 && $x1 > $tx0 } {
        return ""
      }
    }
  }
  return $orient
}

# Three rows of cells, widest first into the shortest row
proc pack_rows { members } {
  set packed [list {} {} {}]
  set widths [list 0 0 0]
  foreach inst [lsort -command { apply {{ a b } {
    expr { [[$b getMaster] getWidth] - [[$a getMaster] getWidth] } }} } $members] {
    set row [lindex [lsort -integer -indices $widths] 0]
    lset packed $row [concat [lindex $packed $row] [list $inst]]
    lset widths $row [expr { [lindex $widths $row] + [[$inst getMaster] getWidth] }]
  }
  return [list $packed [tcl::mathfunc::max {*}$widths]]
}

proc place_group { members anchor_x anchor_y } {
  lassign [pack_rows $members] packed width
  set first_row [expr { ($anchor_y - $::core_y0) / $::row_height - 1 }]
  set left      [expr { $anchor_x - $width / 2 }]
  foreach row_step {0 1 -1 2 -2 3 -3} {
    for { set step 0 } { $step <= 400 } { incr step } {
      foreach sign {1 -1} {
        set x0 [expr { $left + $sign * $step * $::site_width }]
        set x0 [expr { $x0 - ($x0 - [[$::block getCoreArea] xMin]) % $::site_width }]
        set orients {}
        for { set row 0 } { $row < 3 } { incr row } {
          set y [expr { $::core_y0 + ($first_row + $row_step + $row) * $::row_height }]
          set orient [row_free $y $x0 [expr { $x0 + $width }]]
          if { $orient eq "" } {
            break
          }
          lappend orients $y $orient
        }
        if { [llength $orients] < 6 } {
          continue
        }
        foreach row_members $packed { y orient } $orients {
          set x $x0
          foreach inst $row_members {
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            incr x [[$inst getMaster] getWidth]
          }
          dict lappend ::taken $y [list $x0 [expr { $x0 + $width }]]
        }
        return [expr { abs($x0 - $left) + abs($row_step) * $::row_height }]
      }
    }
  }
  utl::error FLW 966 "No free rows for a spare group near [ord::dbu_to_microns $anchor_x] [ord::dbu_to_microns $anchor_y]."
}

set group_index   0
set axi_flops     0
set cell_count    0
set largest_shift 0
foreach anchor $anchors {
  lassign $anchor kind anchor_x anchor_y clock
  set prefix    [format "spare_g%03d" $group_index]
  set on_axi    [expr { $clock eq "clk_axi" }]
  set clock_net [expr { $on_axi ? $clk_axi_net : $clk_core_net }]

  set tie     [odb::dbInst_create $block $tie_master "${prefix}_tie"]
  set tie_net [odb::dbNet_create $block "${prefix}_tie_net"]
  [$tie findITerm L] connect $tie_net
  $tie setDoNotTouch 1

  set members [list $tie]
  dict for { role master_name } $group_cells {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] "${prefix}_$role"]
    lappend members $inst
    if { [string match flop* $role] } {
      [$inst findITerm D]   connect $tie_net
      [$inst findITerm SE]  connect $scan_en_net
      [$inst findITerm CLK] connect $clock_net
      if { $on_axi } {
        incr axi_flops
      }
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if { [$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT" } {
        continue
      }
      $iterm connect $tie_net
    }
    $inst setDoNotTouch 1
  }
  $tie_net setDoNotTouch 1

  set shift [place_group $members $anchor_x $anchor_y]
  set largest_shift [expr { max($largest_shift, $shift) }]
  incr cell_count [llength $members]
  incr group_index
}

if { $axi_flops < 4 } {
  utl::error FLW 964 "Only $axi_flops spare flops on clk_axi."
}
utl::info FLW 965 "Spare groups: $group_index ([dict get $kinds lattice] lattice, [dict get $kinds dense] dense, [dict get $kinds cover] cover, lattice origin [lmap value $origin { expr { $value / double($dbu) } }] um), $cell_count cells, $axi_flops clk_axi flops, groups up to [ord::dbu_to_microns $largest_shift] um from their anchors."
