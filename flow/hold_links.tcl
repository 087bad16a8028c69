# ==============================================================================
# hold_links.tcl
# Hold misses and hold cells by link class
# ==============================================================================

# Link classes of a path between two registers
#   same leaf      both clock pins on one net of the tree
#   same gate      behind one clock gate, on different nets below it
#   one leaf       the clock paths part at one leaf net of the ungated tree,
#                  as for two clock gates that it drives
#   two branches   the clock paths part higher in the tree
#   other          a port, a macro or a register of the clk_axi domain

# Clock net at the register, the gate above it, and the ungated leaf net
# (that at the gate's clock input, or the register's own)
proc hold_clock_key { inst } {
  set iterm [$inst findITerm CLK]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    return [list none none none]
  }
  set leaf [$iterm getNet]
  set net  $leaf
  set gate free
  set ungated [$leaf getName]
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver {}
    foreach pin [$net getITerms] {
      if { [$pin getIoType] eq "OUTPUT" } {
        set driver [$pin getInst]
      }
    }
    if { $driver eq "" } {
      break
    }
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      set gate [$driver getName]
      set ungated [[[$driver findITerm CLK] getNet] getName]
      break
    }
    if { ![regexp {^(BUF|INV|HB)} $master] } {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return [list [$leaf getName] $gate $ungated]
}

proc hold_link_class { from to } {
  if { $from eq "" || $to eq "" } {
    return other
  }
  foreach inst [list $from $to] {
    if { ![string match SDFH* [[$inst getMaster] getName]] } {
      return other
    }
  }
  lassign [hold_clock_key $from] from_leaf from_gate from_ungated
  lassign [hold_clock_key $to] to_leaf to_gate to_ungated
  if { $from_leaf eq $to_leaf } {
    return "same leaf"
  }
  if { $from_gate eq $to_gate && $from_gate ne "free" } {
    return "same gate"
  }
  if { $from_ungated eq $to_ungated } {
    return "one leaf"
  }
  return "two branches"
}

proc hold_pin_inst { pin } {
  set name [get_full_name $pin]
  if { [get_ports -quiet $name] ne "" } {
    return ""
  }
  return [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
}

# Hold misses per scene before repair, by link class and end pin
proc report_hold_links { file scenes } {
  set classes { "same leaf" "same gate" "one leaf" "two branches" "other" }
  set report [open $file w]
  puts $report [format "%-12s  %-6s  %10s  %10s  %10s  %12s  %10s  %10s" \
    scene pin "same leaf" "same gate" "one leaf" "two branches" other total]
  foreach scene $scenes {
    set ends [find_timing_paths -path_delay min -scenes $scene -slack_max 0 \
                -group_path_count 1000000 -endpoint_path_count 1]
    set counts [dict create]
    foreach end $ends {
      set start_pin [get_property $end startpoint]
      set end_pin   [get_property $end endpoint]
      set class [hold_link_class [hold_pin_inst $start_pin] [hold_pin_inst $end_pin]]
      set kind  [expr { [get_property $end_pin lib_pin_name] eq "SI" ? "SI" : "other" }]
      dict incr counts "$kind,$class"
    }
    foreach kind { SI other } {
      set row {}
      set total 0
      foreach class $classes {
        set count [expr { [dict exists $counts "$kind,$class"] ? [dict get $counts "$kind,$class"] : 0 }]
        lappend row $count
        incr total $count
      }
      puts $report [format "%-12s  %-6s  %10d  %10d  %10d  %12d  %10d  %10d" $scene $kind {*}$row $total]
    }
  }
  close $report
}

# Hold cells on the wire into each register input, walked back through the
# buffers from the input to the driver, by link class
proc report_hold_cells { file } {
  set block [ord::get_db_block]
  set counts [dict create "SRAM,banks" 0 "SRAM,positions" 0 "SRAM,records" 0]
  set seen   [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { [string match SDFH* $master] } {
      set pins [list [$inst findITerm SI] [$inst findITerm D]]
    } elseif { [[$inst getMaster] getType] eq "BLOCK" } {
      set pins [lmap pin [$inst getITerms] { expr { [$pin getIoType] eq "INPUT" ? $pin : [continue] } }]
    } else {
      continue
    }
    foreach pin $pins {
      set net [$pin getNet]
      set hold 0
      set driver ""
      for { set depth 0 } { $depth < 64 && $net ne "NULL" } { incr depth } {
        set driver ""
        foreach term [$net getITerms] {
          if { [$term getIoType] eq "OUTPUT" } {
            set driver [$term getInst]
          }
        }
        if { $driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]] } {
          break
        }
        if { [string match hold* [$driver getName]] && ![dict exists $seen [$driver getName]] } {
          dict set seen [$driver getName] 1
          incr hold
        }
        set net [[$driver findITerm A] getNet]
      }
      if { $hold == 0 } {
        continue
      }
      set kind  [expr { [[$pin getMTerm] getName] eq "SI" ? "SI" : ([[$inst getMaster] getType] eq "BLOCK" ? "SRAM" : "D") }]
      if { $kind eq "SI" } {
        set class [hold_link_class $driver $inst]
      } elseif { $kind eq "SRAM" } {
        set class [sram_group [$inst getName]]
      } else {
        set class other
      }
      dict incr counts "$kind,$class" $hold
    }
  }
  set total 0
  set cells 0
  foreach inst [$block getInsts] {
    if { [string match hold* [$inst getName]] } {
      incr total
    }
    if { [[$inst getMaster] getType] ne "BLOCK" && ![regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]] } {
      incr cells
    }
  }
  set report [open $file w]
  puts $report [format "%-6s  %-16s  %10s" pin class cells]
  set found 0
  foreach key [lsort [dict keys $counts]] {
    lassign [split $key ,] kind class
    puts $report [format "%-6s  %-16s  %10d" $kind $class [dict get $counts $key]]
    incr found [dict get $counts $key]
  }
  puts $report [format "%-6s  %-16s  %10d" all "on no walk" [expr { $total - $found }]]
  puts $report [format "%-6s  %-16s  %10d" all total $total]
  puts $report [format "%-6s  %-16s  %10d" all "standard cells" $cells]
  close $report
}
