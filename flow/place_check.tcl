# ==============================================================================
# place_check.tcl
# Constraint, macro and supply checks of a placed step
# ==============================================================================

source $::env(FLOW_DIR)/load_stage.tcl

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set stage    $::env(STAGE_DB)
set failures {}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Every warning of the SDC read is a fault: most are objects that match
# nothing, which would leave a constraint without effect.
foreach line [split $::sdc_messages "\n"] {
  if { [regexp {WARNING|ERROR} $line] } {
    lappend failures "sdc: [string trim $line]"
  }
}

# check_setup writes nothing for clean constraints; each heading line of
# its report is one kind of gap, with the pins or ports listed below it.
set setup_report $::env(REPORTS_DIR)/${stage}_check_setup.rpt
check_setup -verbose > $setup_report
set stream [open $setup_report]
foreach line [split [read $stream] "\n"] {
  if { [regexp {^\S} $line] } {
    lappend failures "check_setup: $line"
  }
}
close $stream

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set core  [$block getCoreArea]
set grid  [[[ord::get_db] getTech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ne "BLOCK" } {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  if { ![$inst isFixed] } {
    lappend failures "macro: $name is not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend failures "macro: $name is not inside the core"
  }
  if { [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 } {
    lappend failures "macro: $name is off the manufacturing grid"
  }
  set orient [$inst getOrient]
  set turned [expr { $orient in {R90 R270 MXR90 MYR90} }]
  if { ($turned && ![$master getSymmetryR90]) ||
       ($orient in {MY R180} && ![$master getSymmetryY]) ||
       ($orient in {MX R180} && ![$master getSymmetryX]) } {
    lappend failures "macro: $name has orientation $orient, which its LEF does not allow"
  }
  foreach {other other_box} $boxes {
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
         [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend failures "macro: $name overlaps $other"
    }
  }
  lappend boxes $name $box
}

# ------------------------------------------------------------------------------
# Supplies and legality
# ------------------------------------------------------------------------------

# Before detailed placement the cells are off their rows, so the grid alone
# is checked, as at the floorplan; after it every cell must reach the grid.
set legal [expr { [info exists ::env(CHECK_LEGAL)] && $::env(CHECK_LEGAL) }]
set grid_mode [expr { $legal ? {} : {-floorplanning} }]
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  if { [catch { check_power_grid -net [$net getName] {*}$grid_mode } message] } {
    lappend failures "supply: [$net getName]: $message"
  }
}

# Every supply pin of every cell and macro is on a net of its own kind
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if { $kind ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne $kind } {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
    }
  }
}
if { $legal } {
  set faults [check_placement -verbose -report_file_name $::env(REPORTS_DIR)/${stage}_placement.rpt]
  if { $faults > 0 } {
    lappend failures "placement: $faults cells off legal sites"
  }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/${stage}_check.rpt w]
foreach failure $failures {
  puts $report $failure
}
puts $report "[llength $failures] faults"
close $report
if { [llength $failures] > 0 } {
  foreach failure [lrange $failures 0 19] {
    puts $failure
  }
  utl::error FLW 940 "$stage: [llength $failures] faults, listed in ${stage}_check.rpt"
}
utl::info FLW 941 "$stage: constraints, macros and supplies pass."
