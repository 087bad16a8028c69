# ==============================================================================
# sram_clock_report.tcl
# Clock arrival and lead of every SRAM macro
# ==============================================================================

# Sourced in a timing session with one corner, the design, the constraints
# and its parasitics loaded, the clocks propagated and clock_nets.tcl read.
# SRAM_CLOCK_REPORT names the report file and SRAM_CLOCK_CORNER the corner.

set block  [ord::get_db_block]
set corner [expr { [info exists ::env(SRAM_CLOCK_CORNER)] ? $::env(SRAM_CLOCK_CORNER) : "the loaded corner" }]
set scene  [expr { [info exists ::env(SRAM_CLOCK_CORNER)] ? $::env(SRAM_CLOCK_CORNER) : "" }]

# Mean of the early and late arrival, which takes out the OCV derates
proc mean_arrival { pin } {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if { ![string is double -strict $early] || ![string is double -strict $late]
       || abs($early) > 1e6 || abs($late) > 1e6 } {
    error "sram_clock_report: [get_full_name $pin] has no clock arrival"
  }
  return [expr { ($early + $late) / 2.0 }]
}

proc worst_slack { pin side scene } {
  set options [list -to $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if { $scene ne "" } {
    lappend options -scenes $scene
  }
  set path [lindex [find_timing_paths {*}$options] 0]
  if { $path eq "" } {
    error "sram_clock_report: no [expr { $side eq "max" ? "setup" : "hold" }] check at [get_full_name $pin]"
  }
  return [get_property $path slack]
}

# Net that a net is buffered from, back through buffers alone
proc net_source { net } {
  while { $net ne "NULL" && [$net getFirstOutput] ne "NULL" } {
    set driver [[$net getFirstOutput] getInst]
    if { ![regexp {^BUF} [[$driver getMaster] getName]] } {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set rows {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  set name  [$inst getName]
  set group [sram_group $name]
  set cell  [get_cells $name]
  set clock_pin [get_pins -of_objects $cell -filter "is_register_clock"]
  if { [llength $clock_pin] != 1 } {
    error "sram_clock_report: $name has [llength $clock_pin] clock pins"
  }
  set macro_arrival [mean_arrival $clock_pin]

  set launch {}
  foreach register [launching_registers $inst] {
    set pins [get_pins -of_objects [get_cells [$register getName]] -filter "is_register_clock"]
    foreach pin $pins {
      lappend launch [mean_arrival $pin]
    }
  }
  if { [llength $launch] == 0 } {
    error "sram_clock_report: no register launches into $name"
  }
  set launch_mean [expr { [tcl::mathop::+ {*}$launch] / [llength $launch] }]

  # The macro's own gate, found back through the tap's buffers and inverters
  set gate_arrival ""
  set setup ""
  set hold ""
  set gate ""
  set net [[$inst findITerm [get_property $clock_pin lib_pin_name]] getNet]
  while { $net ne "NULL" && [$net getFirstOutput] ne "NULL" } {
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      set gate [$driver getName]
      break
    }
    if { ![regexp {^(BUF|INV|CKINV)} $master] } {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  # Every macro is clocked by a gate of its own whose enable is the
  # macro's chip enable and whose SE is test_mode. A macro hung on the tap
  # without its gate would still pass every functional check.
  if { $gate eq "" } {
    error "sram_clock_report: the clock of $name passes no clock gate"
  }
  set gate_inst [$block findInst $gate]
  set ce_net    [[$inst findITerm ce_in] getNet]
  if { [net_source [[$gate_inst findITerm ENA] getNet]] ne [net_source $ce_net] } {
    error "sram_clock_report: the gate $gate of $name is not enabled by its chip enable"
  }
  set se_source [net_source [[$gate_inst findITerm SE] getNet]]
  if { [lsearch -exact [lmap bterm [$se_source getBTerms] { $bterm getName }] test_mode] < 0 } {
    error "sram_clock_report: the gate $gate of $name does not take test_mode at SE"
  }
  set gate_drives 0
  foreach iterm [[[$gate_inst findITerm GCLK] getNet] getITerms] {
    if { [$iterm getIoType] eq "INPUT" } {
      incr gate_drives
    }
  }
  if { $gate_drives != 1 } {
    error "sram_clock_report: the gate $gate of $name drives $gate_drives pins"
  }

  if { $gate ne "" } {
    set gate_arrival [mean_arrival [get_pins $gate/CLK]]
    set setup [worst_slack [get_pins $gate/ENA] max $scene]
    set hold  [worst_slack [get_pins $gate/ENA] min $scene]
  }

  lappend rows [list $name $group $macro_arrival [llength $launch] $launch_mean \
                  [expr { $launch_mean - $macro_arrival }] $gate_arrival $setup $hold]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set stream [expr { [info exists ::env(SRAM_CLOCK_REPORT)] ? [open $::env(SRAM_CLOCK_REPORT) w] : "stdout" }]
puts $stream "SRAM clocks at $corner (ps, mean of early and late arrival)"
puts $stream ""
puts $stream [format "%-42s %-9s %7s %9s %9s %7s %7s %8s %8s" \
  macro group pin launches "at launch" lead gate "ENA set" "ENA hold"]
puts $stream [string repeat - 114]
foreach row [lsort -index 0 $rows] {
  lassign $row name group macro_arrival count launch_mean lead gate_arrival setup hold
  set name [string map {\\ ""} $name]
  set gate_columns [lmap value [list $gate_arrival $setup $hold] {
    expr { $value eq "" ? "n/a" : [format %.1f $value] }
  }]
  puts $stream [format "%-42s %-9s %7.1f %9d %9.1f %7.1f %7s %8s %8s" \
    $name $group $macro_arrival $count $launch_mean $lead {*}$gate_columns]
}
puts $stream ""
puts $stream [format "%-42s %-9s %7s %9s %9s %7s" group "" earliest latest "" "min lead"]
foreach group {banks positions records} {
  set members [lsearch -all -inline -index 1 $rows $group]
  set pins  [lmap row $members { lindex $row 2 }]
  set leads [lmap row $members { lindex $row 5 }]
  puts $stream [format "%-42s %-9s %7.1f %9.1f %9s %7.1f" $group "" \
    [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins] "" [tcl::mathfunc::min {*}$leads]]
}
if { $stream ne "stdout" } {
  close $stream
}
