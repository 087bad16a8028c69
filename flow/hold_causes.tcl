# ==============================================================================
# hold_causes.tcl
# Hold cells traced to the path each one pads
# ==============================================================================

# CORNERS names the one corner of this session, the fast one. The classes
# are those of the class report, whose figures must come out again here.
set stage        $::env(STAGE_DB)
set database     $::env(RESULTS_DIR)/$stage.odb
set class_file   $::env(REPORTS_DIR)/${stage}_hold_cells.rpt
set chain_file   $::env(RESULTS_DIR)/scan_chains.txt
set report_file  $::env(REPORTS_DIR)/${stage}_hold_causes.rpt
set cell_file    $::env(REPORTS_DIR)/${stage}_hold_causes_cells.txt
set link_file    $::env(REPORTS_DIR)/${stage}_hold_causes_links.txt
file delete $report_file $cell_file $link_file
foreach file [list $database $class_file $chain_file] {
  if { ![file readable $file] } {
    error "hold_causes: cannot read $file"
  }
}

# ------------------------------------------------------------------------------
# Class report
# ------------------------------------------------------------------------------

set reported [dict create]
set stream [open $class_file]
set header [gets $stream]
if { [regexp -all -inline {\S+} $header] ne {pin class cells} } {
  close $stream
  error "hold_causes: $class_file does not start with the class report's header"
}
while { [gets $stream line] >= 0 } {
  if { ![regexp {^(\S+)\s+(.*\S)\s+(\d+)$} $line -> kind class count] } {
    close $stream
    error "hold_causes: unparsed line in $class_file: $line"
  }
  dict set reported "$kind,$class" $count
}
close $stream
foreach key {"all,on no walk" "all,total"} {
  if { ![dict exists $reported $key] } {
    error "hold_causes: $class_file has no line for $key"
  }
}

# ------------------------------------------------------------------------------
# Design and timing
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $database
source $::env(LAYER_PARASITICS_FILE)
source $::env(FLOW_DIR)/timing_modes.tcl
source $::env(FLOW_DIR)/clock_nets.tcl
source $::env(FLOW_DIR)/hold_links.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing

set corner $::env(CORNERS)
set scenes [list $corner shift_$corner]
set aim    $::env(ROUTE_ECO_HOLD_MARGIN)
set block  [ord::get_db_block]

proc net_driver { net } {
  foreach term [$net getITerms] {
    if { [$term getIoType] eq "OUTPUT" } {
      return [$term getInst]
    }
  }
  return ""
}

proc is_buffer { inst } {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# ------------------------------------------------------------------------------
# Classes by the walk of the class report
# ------------------------------------------------------------------------------

# The same walk in the same order, so that a cell met from two pins takes
# the class of the first, as it does there.
set class_of [dict create]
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
    set found {}
    set driver ""
    for { set depth 0 } { $depth < 64 && $net ne "NULL" } { incr depth } {
      set driver [net_driver $net]
      if { $driver eq "" || ![is_buffer $driver] } {
        break
      }
      if { [string match hold* [$driver getName]] && ![dict exists $class_of [$driver getName]] } {
        lappend found [$driver getName]
      }
      set net [[$driver findITerm A] getNet]
    }
    if { [llength $found] == 0 } {
      continue
    }
    set kind [expr { [[$pin getMTerm] getName] eq "SI" ? "SI" : ([[$inst getMaster] getType] eq "BLOCK" ? "SRAM" : "D") }]
    if { $kind eq "SI" } {
      set class [hold_link_class $driver $inst]
    } elseif { $kind eq "SRAM" } {
      set class [sram_group [$inst getName]]
    } else {
      set class other
    }
    foreach name $found {
      dict set class_of $name "$kind,$class"
    }
  }
}

set hold_cells {}
foreach inst [$block getInsts] {
  if { [string match hold* [$inst getName]] } {
    lappend hold_cells $inst
    if { ![dict exists $class_of [$inst getName]] } {
      dict set class_of [$inst getName] "all,on no walk"
    }
  }
}
if { [llength $hold_cells] == 0 } {
  error "hold_causes: no hold cell in $stage"
}

set counted [dict create]
dict for { name class } $class_of {
  dict incr counted $class
}
dict set counted "all,total" [llength $hold_cells]
dict for { key count } $reported {
  if { $key eq "all,standard cells" } {
    continue
  }
  set here [expr { [dict exists $counted $key] ? [dict get $counted $key] : 0 }]
  if { $here != $count } {
    error "hold_causes: $key holds $here cells here and $count in $class_file"
  }
}

# ------------------------------------------------------------------------------
# Neighbours of each cell
# ------------------------------------------------------------------------------

# What stands behind a cell, through buffers and other hold cells, and what
# its buffered wire reaches: a port, a register input, a macro, a clock
# gate or a logic gate. The class report walks back from register and
# macro inputs through buffers only, so a wire that reaches no such input
# that way is on no walk.
proc behind_of { inst } {
  set net [[$inst findITerm A] getNet]
  for { set depth 0 } { $depth < 64 && $net ne "NULL" } { incr depth } {
    set driver [net_driver $net]
    if { $driver eq "" } {
      return [expr { [llength [$net getBTerms]] ? "port" : "none" }]
    }
    if { ![is_buffer $driver] } {
      set master [[$driver getMaster] getName]
      if { [string match SDFH* $master] } {
        return register
      }
      if { [[$driver getMaster] getType] eq "BLOCK" } {
        return macro
      }
      return logic
    }
    set net [[$driver findITerm A] getNet]
  }
  return deep
}

proc ahead_of { inst } {
  set kinds [dict create]
  set pending [list [[$inst findITerm Y] getNet]]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { $net eq "NULL" } {
      continue
    }
    if { [llength [$net getBTerms]] > 0 } {
      dict set kinds port 1
    }
    foreach term [$net getITerms] {
      if { [$term getIoType] ne "INPUT" } {
        continue
      }
      set load   [$term getInst]
      set master [[$load getMaster] getName]
      if { [is_buffer $load] } {
        lappend pending [[$load findITerm Y] getNet]
      } elseif { [string match SDFH* $master] } {
        dict set kinds [expr { [[$term getMTerm] getName] eq "SI" ? "SI" : "D" }] 1
      } elseif { [[$load getMaster] getType] eq "BLOCK" } {
        dict set kinds macro 1
      } elseif { [string match ICG* $master] } {
        dict set kinds gate 1
      } else {
        dict set kinds logic 1
      }
    }
  }
  return [join [lsort [dict keys $kinds]] +]
}

# ------------------------------------------------------------------------------
# Worst hold path through each cell
# ------------------------------------------------------------------------------

# Figures of a path end in ps, as in the pair report: the own delay runs
# from the launching clock (a port's data arrival) to the end without the
# hold cells and the wires that they drive, the skew is the capturing clock
# after the launching one less the reconvergence credit, and the check is
# the hold time or output delay with the uncertainty.
proc path_figures { path } {
  set required [expr { [$path data_required_time] * 1e12 }]
  set arrival  [expr { [$path data_arrival_time] * 1e12 }]
  set target   [expr { [$path target_clk_arrival] * 1e12 }]
  set credit   [expr { [$path check_crpr] * 1e12 }]
  set hold     [expr { [$path margin] * 1e12 }]
  set uncertainty [expr { $required - $target - $credit - $hold }]
  set points [get_property $path points]
  if { [get_property [get_property [lindex $points 0] pin] is_port] } {
    set launch [get_property [lindex $points 0] arrival]
  } else {
    set launch [expr { [$path clk_skew] * 1e12 + $target + $credit + $uncertainty }]
  }
  set padding 0.0
  set cells 0
  set after_hold 0
  set previous [lindex $points 0]
  foreach point [lrange $points 1 end] {
    set delay [expr { [get_property $point arrival] - [get_property $previous arrival] }]
    set from  [get_property $previous pin]
    set to    [get_property $point pin]
    set same  [expr { ![get_property $from is_port] && ![get_property $to is_port] &&
                      [get_property $from instance] eq [get_property $to instance] }]
    if { $same && [string match hold* [get_full_name [get_property $to instance]]] } {
      set padding [expr { $padding + $delay }]
      incr cells
      set after_hold 1
    } elseif { $same } {
      set after_hold 0
    } elseif { $after_hold } {
      set padding [expr { $padding + $delay }]
    }
    set previous $point
  }
  set own  [expr { $arrival - $launch - $padding }]
  set skew [expr { $target + $credit - $launch }]
  set check [expr { $hold + $uncertainty }]
  return [list $own $skew $check [expr { $own - $skew - $check }] $cells $padding]
}

proc end_kind { pin } {
  if { [get_property $pin is_port] } {
    return port
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set master [[$inst getMaster] getName]
  set name [get_property $pin lib_pin_name]
  if { [string match SDFH* $master] } {
    return [expr { $name eq "SI" ? "SI" : ($name eq "D" ? "D" : "reg.$name") }]
  }
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    return macro
  }
  if { [string match ICG* $master] } {
    return gate
  }
  return other.$name
}

proc pin_register { pin } {
  if { [get_property $pin is_port] } {
    return ""
  }
  return [sta::sta_to_db_inst [get_cells -of_objects $pin]]
}

proc leaf_of { inst } {
  if { $inst eq "" } {
    return port
  }
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    return macro
  }
  lassign [hold_clock_key $inst] leaf gate ungated
  return [expr { $gate eq "free" ? $leaf : "$ungated/$leaf" }]
}

set rows {}
foreach inst $hold_cells {
  set name [$inst getName]
  set output [get_pins -quiet $name/Y]
  if { $output eq "" } {
    error "hold_causes: no timing pin $name/Y"
  }
  set best ""
  foreach scene $scenes {
    foreach path [find_timing_paths -through $output -path_delay min -scenes $scene \
                    -group_path_count 1 -endpoint_path_count 1] {
      if { $best eq "" || [get_property $path slack] < [lindex $best 1] } {
        set best [list $path [get_property $path slack] $scene]
      }
    }
  }
  if { $best eq "" } {
    error "hold_causes: $name lies on no timed hold path"
  }
  lassign $best path slack scene
  set start_pin [get_property $path startpoint]
  set end_pin   [get_property $path endpoint]
  if { [get_property $start_pin is_port] } {
    set start port:[get_full_name $start_pin]
  } else {
    set start [get_full_name [get_property $start_pin instance]]
  }
  set end [get_full_name $end_pin]
  if { [get_property $end_pin is_port] } {
    set end port:$end
  }
  set launch_inst  [pin_register $start_pin]
  set capture_inst [pin_register $end_pin]
  set link [expr { $launch_inst ne "" && $capture_inst ne "" ? [hold_link_class $launch_inst $capture_inst] : "other" }]
  lassign [path_figures $path] own skew check slack0 cells padding
  lappend rows [dict create cell $name class [string map {" " _} [dict get $class_of $name]] \
    master [[$inst getMaster] getName] behind [behind_of $inst] ahead [ahead_of $inst] scene $scene \
    slack [format %.1f $slack] start $start end $end end_kind [end_kind $end_pin] \
    launch_leaf [leaf_of $launch_inst] capture_leaf [leaf_of $capture_inst] link [string map {" " _} $link] \
    own [format %.1f $own] skew [format %.1f $skew] check [format %.1f $check] slack0 [format %.1f $slack0] \
    path_cells $cells padding [format %.1f $padding]]
}

set columns {cell class master behind ahead scene slack start end end_kind launch_leaf capture_leaf link
             own skew check slack0 path_cells padding}
set stream [open $cell_file w]
puts $stream [join $columns " "]
foreach row $rows {
  puts $stream [join [lmap column $columns { dict get $row $column }] " "]
}
close $stream

# ------------------------------------------------------------------------------
# Scan links
# ------------------------------------------------------------------------------

# Clock nets from a register's clock pin up to the port, through buffers,
# inverters and clock gates
proc clock_path { inst } {
  set nets {}
  set iterm [$inst findITerm CLK]
  if { $iterm eq "NULL" } {
    return $nets
  }
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 64 && $net ne "NULL" } { incr depth } {
    lappend nets [$net getName]
    set driver [net_driver $net]
    if { $driver eq "" } {
      break
    }
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$driver findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|HB|CKINV)} $master] } {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return $nets
}

# The net where two clock paths part, and its depth below the port
proc parting { from to } {
  set upper [clock_path $to]
  set path  [clock_path $from]
  foreach net $path {
    set index [lsearch -exact $upper $net]
    if { $index >= 0 } {
      return [list $net [expr { [llength $upper] - 1 - $index }]]
    }
  }
  return [list none -1]
}

# Hold cells on each scan input by the class walk, and the link's chain
# neighbours and chain end, from the chain file of the tree step
set si_cells [dict create]
dict for { name class } $class_of {
  if { [string match SI,* $class] } {
    dict set si_cells $name 1
  }
}
set chain_of [dict create]
set stream [open $chain_file]
while { [gets $stream line] >= 0 } {
  set words [regexp -all -inline {\S+} $line]
  if { [lindex $words 0] ne "chain" || ![string is integer -strict [lindex $words 1]] } {
    close $stream
    error "hold_causes: unparsed line in $chain_file: [string range $line 0 60]"
  }
  set members [lrange $words 2 end]
  set last [expr { [llength $members] - 1 }]
  set index 0
  foreach member $members {
    dict set chain_of $member [list [lindex $words 1] $index $last]
    incr index
  }
}
close $stream

set si_pins {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lappend si_pins [get_pins [$inst getName]/SI]
  }
}
set si_worst [dict create]
foreach scene $scenes {
  foreach path [find_timing_paths -to $si_pins -path_delay min -scenes $scene \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if { ![dict exists $si_worst $name] || $slack < [lindex [dict get $si_worst $name] 1] } {
      dict set si_worst $name [list $path $slack]
    }
  }
}
if { [dict size $si_worst] != [llength $si_pins] } {
  error "hold_causes: [dict size $si_worst] of [llength $si_pins] scan inputs have a timed hold path"
}

set links {}
dict for { pin entry } $si_worst {
  lassign $entry path slack
  set start_pin [get_property $path startpoint]
  set capture   [pin_register [get_property $path endpoint]]
  set launch    [pin_register $start_pin]
  set capture_name [$capture getName]
  if { ![dict exists $chain_of $capture_name] } {
    error "hold_causes: $capture_name is on no chain of $chain_file"
  }
  lassign [dict get $chain_of $capture_name] chain index last
  if { $launch eq "" } {
    set link other
    set launch_name port:[get_full_name $start_pin]
    lassign {none -1} part depth
  } else {
    set link [hold_link_class $launch $capture]
    set launch_name [$launch getName]
    lassign [parting $launch $capture] part depth
  }

  # hold cells on the walk back from this scan input
  set cells 0
  set net [[$capture findITerm SI] getNet]
  for { set step 0 } { $step < 64 && $net ne "NULL" } { incr step } {
    set driver [net_driver $net]
    if { $driver eq "" || ![is_buffer $driver] } {
      break
    }
    if { [dict exists $si_cells [$driver getName]] } {
      incr cells
    }
    set net [[$driver findITerm A] getNet]
  }
  lassign [path_figures $path] own skew check slack0
  set place [expr { $index == $last ? "end" : ($index == 1 ? "second" : "inner") }]
  set spare [expr { [string match spare_* $launch_name] || [string match spare_* $capture_name] }]
  lappend links [dict create pin $pin launch $launch_name link [string map {" " _} $link] chain $chain \
    place $place spare $spare part $part depth $depth cells $cells \
    launch_leaf [leaf_of $launch] capture_leaf [leaf_of $capture] \
    own [format %.1f $own] skew [format %.1f $skew] check [format %.1f $check] \
    slack0 [format %.1f $slack0] slack [format %.1f $slack]]
}

set columns {pin launch link chain place spare part depth cells launch_leaf capture_leaf own skew check slack0 slack}
set stream [open $link_file w]
puts $stream [join $columns " "]
foreach row $links {
  puts $stream [join [lmap column $columns { dict get $row $column }] " "]
}
close $stream

# ------------------------------------------------------------------------------
# Causes
# ------------------------------------------------------------------------------

# A scan link's cause is how its clocks relate: a register behind a lag
# buffer of the tree step is clocked later than the leaf it hangs on. Any
# other cell is named by what launches its worst path and what that path
# ends at.
proc lagged { leaf } {
  return [string match *clock_lag* $leaf]
}

proc cell_cause { row } {
  if { [string match SI,* [dict get $row class]] && [dict get $row link] ne "other" } {
    set from [lagged [dict get $row launch_leaf]]
    set to   [lagged [dict get $row capture_leaf]]
    if { $to && !$from } {
      return "into a lag"
    }
    if { $from && !$to } {
      return "out of a lag"
    }
    if { $from && $to } {
      return "lag to lag"
    }
    return "leaf to leaf"
  }
  set start [dict get $row start]
  if { [string match port:* $start] } {
    regsub {\[.*} [string range $start 5 end] {} launch
  } else {
    set launch register
  }
  set end [dict get $row end_kind]
  if { $end eq "macro" } {
    set end [sram_group [lindex [split [dict get $row end] /] 0]]
  }
  return "$launch to $end"
}

set groups [dict create]
foreach row $rows {
  dict lappend groups [list [dict get $row class] [cell_cause $row]] $row
}

proc mean_of { rows column } {
  set values [lmap row $rows { dict get $row $column }]
  return [expr { [llength $values] ? [tcl::mathop::+ {*}$values] / double([llength $values]) : 0.0 }]
}

set report [open $report_file w]
puts $report "Hold cells of $stage by class and cause at $corner, extracted wires, repair aim $aim ps"
puts $report [format "Hold cells %d, classes as in %s" [llength $hold_cells] [file tail $class_file]]
puts $report ""
puts $report "Worst hold path through each cell, both modes. Figures in ps: own delay from the launching"
puts $report "clock without the hold cells, skew of the capturing clock after the launching one, hold"
puts $report "time with uncertainty, slack without the cells. Met: cells whose path meets the aim"
puts $report "without its cells."
puts $report ""
puts $report [format "%-18s %-28s %6s %6s %8s %8s %8s %8s" class cause cells met own skew check slack0]
puts $report [string repeat - 98]
foreach key [lsort [dict keys $groups]] {
  set members [dict get $groups $key]
  set met [llength [lmap row $members { expr { [dict get $row slack0] >= $aim ? 1 : [continue] } }]]
  puts $report [format "%-18s %-28s %6d %6d %8.1f %8.1f %8.1f %8.1f" [string map {_ " "} [lindex $key 0]] \
    [lindex $key 1] [llength $members] $met {*}[lmap column {own skew check slack0} { mean_of $members $column }]]
}

# every scan link between two branches, with or without cells
puts $report ""
puts $report "Scan links of two branches by clock relation, with cells on the class walk"
puts $report ""
puts $report [format "%-18s %6s %6s %6s %8s %8s %8s" relation links held cells own skew slack0]
puts $report [string repeat - 68]
set relations [dict create]
foreach row $links {
  if { [dict get $row link] ne "two_branches" } {
    continue
  }
  set from [lagged [dict get $row launch_leaf]]
  set to   [lagged [dict get $row capture_leaf]]
  set relation [expr { $to && !$from ? "into a lag" : ($from && !$to ? "out of a lag" :
                      ($from && $to ? "lag to lag" : "leaf to leaf")) }]
  dict lappend relations $relation $row
}
foreach relation [lsort [dict keys $relations]] {
  set members [dict get $relations $relation]
  set held [lmap row $members { expr { [dict get $row cells] > 0 ? $row : [continue] } }]
  puts $report [format "%-18s %6d %6d %6d %8.1f %8.1f %8.1f" $relation [llength $members] [llength $held] \
    [tcl::mathop::+ 0 {*}[lmap row $held { dict get $row cells }]] \
    {*}[lmap column {own skew slack0} { mean_of $members $column }]]
}
set lag_nets [lsort -unique [lmap row $links { expr { [lagged [dict get $row capture_leaf]] ? [dict get $row capture_leaf] : [continue] } }]]
set lag_registers [llength [lmap row $links { expr { [lagged [dict get $row capture_leaf]] ? 1 : [continue] } }]]
puts $report [format "Registers behind lag buffers %d on %d lag nets" $lag_registers [llength $lag_nets]]
close $report
