# ==============================================================================
# hold_pairs.tcl
# Data-input hold cells traced by register pair
# ==============================================================================

# CORNERS names the one corner of this session, the fast one. HOLD_PAIRS_BASE
# may name the pin file of another layout's run, against which each pin is
# compared and its cells given a cause.
set stage       $::env(STAGE_DB)
set database    $::env(RESULTS_DIR)/$stage.odb
set report_file $::env(REPORTS_DIR)/${stage}_hold_pairs.rpt
set pin_file    $::env(REPORTS_DIR)/${stage}_hold_pairs_pins.txt
file delete $report_file $pin_file
if { ![file exists $database] } {
  error "hold_pairs: no database at $database"
}

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $database
source $::env(LAYER_PARASITICS_FILE)
source $::env(FLOW_DIR)/timing_modes.tcl
source $::env(FLOW_DIR)/hold_links.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing

set corner $::env(CORNERS)
set scenes [list $corner shift_$corner]
set aim    $::env(ROUTE_ECO_HOLD_MARGIN)
set block  [ord::get_db_block]

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

proc unit_of { name } {
  if { [regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit] } {
    return $unit
  }
  if { [string match spare_* $name] } {
    return spares
  }
  return top
}

proc net_driver { net } {
  foreach term [$net getITerms] {
    if { [$term getIoType] eq "OUTPUT" } {
      return [$term getInst]
    }
  }
  return ""
}

# Lag cells and the clock gate above a register's clock pin
proc clock_marks { inst } {
  set iterm [$inst findITerm CLK]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    return none
  }
  set net [$iterm getNet]
  set marks {}
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver [net_driver $net]
    if { $driver eq "" } {
      break
    }
    set master [[$driver getMaster] getName]
    if { [string match clock_lag_* [$driver getName]] } {
      lappend marks lag
    }
    if { [string match ICG* $master] } {
      lappend marks [expr { [string match *u_divider_gate* [$driver getName]] ? "axi" : "gated" }]
      break
    }
    if { ![regexp {^(BUF|INV|HB)} $master] } {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return [expr { [llength $marks] ? [join $marks +] : "free" }]
}

proc db_inst { pin } {
  if { [get_property $pin is_port] } {
    return ""
  }
  return [sta::sta_to_db_inst [get_cells -of_objects $pin]]
}

proc mean { values } {
  if { [llength $values] == 0 } {
    return 0.0
  }
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

# ------------------------------------------------------------------------------
# Hold cells on the wire into each data input
# ------------------------------------------------------------------------------

# The walk is that of the class report: back from the pin through buffers to
# the first other driver, counting each hold cell once over all pins. A cell
# that also drives a scan input is marked, since it may serve that link.
set seen       [dict create]
set walk_cells [dict create]
set si_shared  [dict create]
set data_pins  {}
set registers  [dict create]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set sta_pin [get_pins -quiet [$inst getName]/D]
  if { $sta_pin eq "" } {
    error "hold_pairs: no timing pin for [$inst getName]/D"
  }
  set name [get_full_name $sta_pin]
  lappend data_pins $sta_pin
  dict set registers $name $inst
  set net [[$inst findITerm D] getNet]
  set hold 0
  set shared 0
  for { set depth 0 } { $depth < 64 && $net ne "NULL" } { incr depth } {
    set driver [net_driver $net]
    if { $driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]] } {
      break
    }
    if { [string match hold* [$driver getName]] && ![dict exists $seen [$driver getName]] } {
      dict set seen [$driver getName] 1
      incr hold
      foreach term [$net getITerms] {
        if { [$term getIoType] eq "INPUT" && [[$term getMTerm] getName] eq "SI" } {
          set shared 1
        }
      }
    }
    set net [[$driver findITerm A] getNet]
  }
  dict set walk_cells $name $hold
  dict set si_shared $name $shared
}
if { [llength $data_pins] == 0 } {
  error "hold_pairs: no scan flip-flop in $database"
}
set held [dict filter $walk_cells value {[1-9]*}]
if { [dict size $held] == 0 } {
  error "hold_pairs: no hold cell found on any data input of $stage"
}

# ------------------------------------------------------------------------------
# Worst hold path of every data input, both modes
# ------------------------------------------------------------------------------

set worst [dict create]
foreach scene $scenes {
  foreach path [find_timing_paths -to $data_pins -path_delay min -scenes $scene \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if { ![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 1] } {
      dict set worst $name [list $path $slack $scene]
    }
  }
}
foreach name [dict keys $held] {
  if { ![dict exists $worst $name] } {
    error "hold_pairs: $name carries hold cells but has no timed hold path"
  }
}

# Slack, clock arrivals and delays of a path end in ps. The launch is the
# early clock arrival at the launching pin (the data arrival at a port), the
# capture the late one at the capturing pin less the reconvergence credit.
# The own delay runs from the launching clock to the pin without the hold
# cells and the wires that they drive.
proc pair_figures { path } {
  set required [expr { [$path data_required_time] * 1e12 }]
  set arrival  [expr { [$path data_arrival_time] * 1e12 }]
  set target   [expr { [$path target_clk_arrival] * 1e12 }]
  set credit   [expr { [$path check_crpr] * 1e12 }]
  set hold     [expr { [$path margin] * 1e12 }]
  set uncertainty [expr { $required - $target - $credit - $hold }]
  set points [get_property $path points]
  set start  [get_property [lindex $points 0] pin]
  if { [get_property $start is_port] } {
    set launch [get_property [lindex $points 0] arrival]
  } else {
    set launch [expr { [$path clk_skew] * 1e12 + $target + $credit + $uncertainty }]
  }
  set padding 0.0
  set on_path 0
  set logic 0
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
      incr on_path
      set after_hold 1
    } elseif { $same } {
      incr logic
      set after_hold 0
    } elseif { $after_hold } {
      set padding [expr { $padding + $delay }]
    }
    set previous $point
  }
  set own   [expr { $arrival - $launch - $padding }]
  set skew  [expr { $target + $credit - $launch }]
  set check [expr { $hold + $uncertainty }]
  return [list $start $launch $own $skew $check [expr { $own - $skew - $check }] $on_path $padding $logic \
    $target $credit]
}

# ------------------------------------------------------------------------------
# Pin table
# ------------------------------------------------------------------------------

set columns  {pin scene kind launch launch_unit capture_unit link launch_clock capture_clock distance
              walk_cells path_cells padding launch_at capture_at credit own skew check slack0 logic
              si_shared}
set pins [dict create]
dict for { name entry } $worst {
  lassign $entry path slack scene
  lassign [pair_figures $path] start launch own skew check slack0 on_path padding logic target credit
  set kind register
  set capture_inst [dict get $registers $name]
  set launch_inst  [db_inst $start]
  if { [get_property $start is_port] } {
    set launch_name port:[get_full_name $start]
    set launch_unit port
    set kind port
    set link other
    set launch_clock port
    set distance -1
  } else {
    set launch_name [get_full_name [get_property $start instance]]
    set launch_unit [unit_of $launch_name]
    set link [string map {" " _} [hold_link_class $launch_inst $capture_inst]]
    if { [[$launch_inst getMaster] getType] eq "BLOCK" } {
      set kind macro
      set launch_clock macro
    } else {
      set launch_clock [clock_marks $launch_inst]
    }
    lassign [$launch_inst getLocation] x0 y0
    lassign [$capture_inst getLocation] x1 y1
    set distance [expr { (abs($x1 - $x0) + abs($y1 - $y0)) / double([$block getDbUnitsPerMicron]) }]
  }
  dict set pins $name [dict create pin $name scene $scene kind $kind launch $launch_name \
    launch_unit $launch_unit launch_at [format %.1f $launch] capture_at [format %.1f $target] \
    credit [format %.1f $credit] \
    capture_unit [unit_of $name] link $link launch_clock $launch_clock \
    capture_clock [clock_marks $capture_inst] distance [format %.1f $distance] \
    walk_cells [dict get $walk_cells $name] path_cells $on_path padding [format %.1f $padding] \
    own [format %.1f $own] skew [format %.1f $skew] check [format %.1f $check] \
    slack0 [format %.1f $slack0] logic $logic si_shared [dict get $si_shared $name]]
}

set stream [open $pin_file w]
puts $stream [join $columns " "]
foreach name [lsort [dict keys $pins]] {
  puts $stream [join [lmap column $columns { dict get $pins $name $column }] " "]
}
close $stream

# ------------------------------------------------------------------------------
# Base layout
# ------------------------------------------------------------------------------

set base [dict create]
set base_file ""
if { [info exists ::env(HOLD_PAIRS_BASE)] && $::env(HOLD_PAIRS_BASE) ne "" } {
  set base_file $::env(HOLD_PAIRS_BASE)
  if { ![file readable $base_file] } {
    error "hold_pairs: no base pin file at $base_file"
  }
  set source [open $base_file]
  set header [gets $source]
  if { $header ne [join $columns " "] } {
    close $source
    error "hold_pairs: $base_file does not start with the pin table's header"
  }
  set number 1
  while { [gets $source line] >= 0 } {
    incr number
    if { [llength $line] != [llength $columns] || ![string is integer -strict [lindex $line 10]]
         || ![string is double -strict [lindex $line 19]] } {
      close $source
      error "hold_pairs: $base_file line $number is not a pin line: $line"
    }
    set row [dict create]
    foreach column $columns value $line {
      dict set row $column $value
    }
    dict set base [dict get $row pin] $row
  }
  close $source
  if { [dict size $base] == 0 } {
    error "hold_pairs: $base_file holds no pin"
  }
}

# ------------------------------------------------------------------------------
# Causes
# ------------------------------------------------------------------------------

# A change of cells on a pin is given one cause, checked in this order: met
# without its cells on extracted wires (a scan link when a cell also drives
# a scan input), absent from the other layout, the repair's own spread when
# the slack without cells moved against the change of cells, else the
# largest of the change of own delay, of skew, and of hold time with
# uncertainty. A port's
# launch is its budget's reference clock pin, so its skew is the capturing
# register's clock against that pin.
proc cause_of { row base aim } {
  if { [dict get $row slack0] >= $aim && [dict get $row walk_cells] > 0 } {
    return [expr { [dict get $row si_shared] ? "scan link" : "met without" }]
  }
  set name [dict get $row pin]
  if { [dict size $base] == 0 } {
    return needed
  }
  if { ![dict exists $base $name] } {
    return "new pin"
  }
  set before [dict get $base $name]
  set sign   [expr { [dict get $row walk_cells] >= [dict get $before walk_cells] ? 1 : -1 }]
  set faster [expr { $sign * ([dict get $before own] - [dict get $row own]) }]
  set later  [expr { $sign * ([dict get $row skew] - [dict get $before skew]) }]
  set check  [expr { $sign * ([dict get $row check] - [dict get $before check]) }]
  if { $faster + $later + $check <= 0 } {
    return "repair spread"
  }
  if { $faster >= $later && $faster >= $check } {
    return [expr { $sign > 0 ? "faster logic" : "slower logic" }]
  }
  if { $later >= $check } {
    return [expr { $sign > 0 ? "later capture" : "earlier capture" }]
  }
  return [expr { $sign > 0 ? "higher hold" : "lower hold" }]
}

set held_rows [lmap name [lsort [dict keys $held]] { dict get $pins $name }]

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set report [open $report_file w]
set total_cells [tcl::mathop::+ {*}[dict values $held]]
puts $report "Data-input hold cells of $stage by register pair at $corner, extracted wires"
puts $report [format "Data inputs %d, timed %d, with hold cells %d, hold cells %d, repair aim %s ps" \
  [llength $data_pins] [dict size $worst] [dict size $held] $total_cells $aim]
puts $report [expr { $base_file eq "" ? "Base: none" : "Base: $base_file ([dict size $base] pins)" }]
puts $report ""
puts $report "Figures in ps: own delay from the launching clock without the hold cells, skew of the"
puts $report "capturing clock after the launching one (after a port's reference pin), hold time with"
puts $report "uncertainty, slack without the cells"

# every timed data input by launch
puts $report ""
puts $report [format "%-10s %6s %6s %6s %8s %8s %8s %8s %8s" launch pins "held" cells own skew \
  "launch at" "capture" credit]
puts $report [string repeat - 76]
foreach kind { register port macro } {
  set rows [lmap row [dict values $pins] { expr { [dict get $row kind] eq $kind ? $row : [continue] } }]
  if { [llength $rows] == 0 } {
    continue
  }
  set with [lmap row $rows { expr { [dict get $row walk_cells] > 0 ? $row : [continue] } }]
  puts $report [format "%-10s %6d %6d %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $kind [llength $rows] [llength $with] \
    [tcl::mathop::+ 0 {*}[lmap row $with { dict get $row walk_cells }]] \
    {*}[lmap column { own skew launch_at capture_at credit } { mean [lmap row $rows { dict get $row $column }] }]]
}

# cells of this layout by launch, capture unit and cause
puts $report ""
puts $report [format "%-10s %-20s %-16s %6s %6s %8s %8s %8s" launch "capture unit" cause pins cells own skew slack0]
puts $report [string repeat - 90]
set groups [dict create]
foreach row $held_rows {
  dict lappend groups [list [dict get $row kind] [dict get $row capture_unit] [cause_of $row $base $aim]] $row
}
foreach key [lsort [dict keys $groups]] {
  set rows [dict get $groups $key]
  puts $report [format "%-10s %-20s %-16s %6d %6d %8.1f %8.1f %8.1f" {*}$key [llength $rows] \
    [tcl::mathop::+ {*}[lmap row $rows { dict get $row walk_cells }]] \
    {*}[lmap column { own skew slack0 } { mean [lmap row $rows { dict get $row $column }] }]]
}

# change against the base, cell by cell
if { [dict size $base] > 0 } {
  set base_cells 0
  set changes [dict create]
  foreach name [lsort -unique [concat [dict keys $base] [dict keys $pins]]] {
    set before [expr { [dict exists $base $name] ? [dict get $base $name walk_cells] : 0 }]
    set now    [expr { [dict exists $pins $name] ? [dict get $pins $name walk_cells] : 0 }]
    incr base_cells $before
    if { $now == $before } {
      continue
    }
    if { ![dict exists $pins $name] } {
      set key [list [dict get $base $name kind] [dict get $base $name capture_unit] "pin gone"]
      set deltas {0 0 0}
    } else {
      set row [dict get $pins $name]
      set key [list [dict get $row kind] [dict get $row capture_unit] [cause_of $row $base $aim]]
      set deltas {0 0 0}
      if { [dict exists $base $name] } {
        set deltas [lmap column { own skew check } { expr { [dict get $row $column] - [dict get $base $name $column] } }]
      }
    }
    dict update changes $key entry {
      lassign [expr { [info exists entry] ? $entry : {0 0 {} {} {}} }] count cells owns skews checks
      lassign $deltas own skew check
      set entry [list [incr count] [incr cells [expr { $now - $before }]] [lappend owns $own] \
                   [lappend skews $skew] [lappend checks $check]]
    }
  }
  puts $report ""
  puts $report "Change of cells against the base, by launch, capture unit and cause, with the mean change"
  puts $report "of own delay, skew and hold time with uncertainty on those pins"
  puts $report ""
  puts $report [format "%-10s %-20s %-16s %6s %6s %8s %8s %8s" launch "capture unit" cause pins cells \
    "own" "skew" "check"]
  puts $report [string repeat - 90]
  set sum 0
  foreach key [lsort [dict keys $changes]] {
    lassign [dict get $changes $key] count cells owns skews checks
    incr sum $cells
    puts $report [format "%-10s %-20s %-16s %6d %+6d %+8.1f %+8.1f %+8.1f" {*}$key $count $cells \
      [mean $owns] [mean $skews] [mean $checks]]
  }
  puts $report ""
  puts $report [format "%-16s %6s %6s" cause pins cells]
  puts $report [string repeat - 30]
  set totals [dict create]
  dict for { key entry } $changes {
    dict update totals [lindex $key 2] total {
      lassign [expr { [info exists total] ? $total : {0 0} }] count cells
      set total [list [incr count [lindex $entry 0]] [incr cells [lindex $entry 1]]]
    }
  }
  foreach cause [lsort [dict keys $totals]] {
    puts $report [format "%-16s %6d %+6d" $cause {*}[dict get $totals $cause]]
  }
  puts $report [format "Base cells %d, change %+d, now %d" $base_cells $sum $total_cells]
  if { $base_cells + $sum != $total_cells } {
    error "hold_pairs: the changes ($sum) do not lead from $base_cells to $total_cells cells"
  }
}

# pins
puts $report ""
puts $report [format "%-60s %-60s %-12s %-12s %-16s %5s %5s %7s %7s %7s %7s %6s %5s  %s" \
  "capturing pin" "launching pin or register" link clocks cause cells path own skew check slack0 um logic \
  "base: cells own skew slack0"]
puts $report [string repeat - 252]
foreach row $held_rows {
  set name [dict get $row pin]
  set before "--"
  if { [dict exists $base $name] } {
    set old [dict get $base $name]
    set before [format "%d %.1f %.1f %.1f" [dict get $old walk_cells] [dict get $old own] \
      [dict get $old skew] [dict get $old slack0]]
  }
  puts $report [format "%-60s %-60s %-12s %-12s %-16s %5d %5d %7.1f %7.1f %7.1f %7.1f %6.1f %5d  %s" \
    $name [dict get $row launch] [dict get $row link] \
    "[dict get $row launch_clock]/[dict get $row capture_clock]" [cause_of $row $base $aim] \
    [dict get $row walk_cells] [dict get $row path_cells] [dict get $row own] [dict get $row skew] \
    [dict get $row check] [dict get $row slack0] [dict get $row distance] [dict get $row logic] $before]
}
close $report

# worst held pin with both clock paths
set lowest [lindex [lsort -real -index 1 [lmap row $held_rows { list [dict get $row pin] [dict get $row slack0] }]] 0 0]
report_checks -to [get_pins $lowest] -path_delay min -scenes [lindex [dict get $worst $lowest] 2] \
  -format full_clock_expanded >> $report_file
