# ==============================================================================
# view_timing.tcl
# Port timing of the flat block or its model
# ==============================================================================

# VIEW_TIMING_OF is "block" (the hand-off netlist with its SPEF, flat) or
# "model" (one instance of the hand-off Liberty and LEF in a wrapper). Both
# take clocks, uncertainty, case analysis and loads from the functional SDC
# of the views, and time every port against clk_core with a budget of 0, so
# that the slacks give the figures that the model's arcs stand for.
foreach name {VIEW_TIMING_OF VIEW_TIMING_TABLE VIEW_FOLDER VIEW_CORNER DESIGN_NAME} {
  if { ![info exists ::env($name)] } {
    error "view_timing: $name is not set"
  }
}
set of     $::env(VIEW_TIMING_OF)
if { $of eq "block" && ![info exists ::env(VIEW_LOAD_TABLE)] } {
  error "view_timing: VIEW_LOAD_TABLE is not set"
}
set design $::env(DESIGN_NAME)
set views  $::env(VIEW_FOLDER)/$design
set lib    [expr { [info exists ::env(VIEW_TIMING_LIB)] ? $::env(VIEW_TIMING_LIB) : "${views}_$::env(VIEW_CORNER).lib" }]
set lef    [expr { [info exists ::env(VIEW_TIMING_LEF)] ? $::env(VIEW_TIMING_LEF) : "$views.lef" }]
foreach file [list $views.v ${views}_func.sdc ${views}_$::env(VIEW_CORNER).spef $lib $lef] {
  if { ![file readable $file] } {
    error "view_timing: cannot read $file"
  }
}
source $::env(SCRIPTS_DIR)/load.tcl

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
if { $of eq "block" } {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_lef $::env(SC_LEF)
  foreach file $::env(ADDITIONAL_LEFS) {
    read_lef $file
  }
  read_verilog $views.v
  link_design $design
  read_spef ${views}_$::env(VIEW_CORNER).spef

  # Only drivers of unloaded nets (spare adder outputs) may lack wires. More
  # would mean that the SPEF and the netlist name nets differently.
  with_output_to_variable report { report_parasitic_annotation -report_unannotated }
  if { ![regexp {Found 0 partially unannotated drivers} $report] } {
    error "view_timing: partly annotated drivers in ${views}_$::env(VIEW_CORNER).spef"
  }
  set bare 0
  foreach line [split $report "\n"] {
    if { [regexp {^\s*(\S+/\S+)\s*$} $line -> name] } {
      set pin [get_pins -quiet $name]
      if { $pin eq "" } {
        error "view_timing: unreadable line of the annotation report: $line"
      }
      set net [$pin net]
      if { $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0 } {
        error "view_timing: $name drives loads but has no wires in the SPEF"
      }
      incr bare
    }
  }
  if { ![regexp "Found $bare unannotated drivers" $report] } {
    error "view_timing: the annotation report lists other than $bare unloaded drivers"
  }
} elseif { $of eq "model" } {
  read_lef $lef
  read_liberty $lib

  # Wrapper with the block's own port declarations, each port wired to the
  # port of the same name
  set stream [open $views.v r]
  set declarations {}
  set ports {}
  while { [gets $stream line] >= 0 } {
    if { [regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;} $line -> direction range name] } {
      lappend declarations [string trim $line]
      lappend ports $name
    } elseif { [llength $ports] > 0 && [string trim $line] ne "" } {
      break
    }
  }
  close $stream
  if { [llength $ports] == 0 } {
    error "view_timing: no port declarations in $views.v"
  }
  set wrapper $::env(VIEW_TIMING_TABLE).top.v
  set stream [open $wrapper w]
  puts $stream "module ${design}_top ([join $ports {, }]);"
  foreach line $declarations {
    puts $stream "  $line"
  }
  puts $stream "  $design u_block ([join [lmap port $ports { string cat .$port ( $port ) }] {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $wrapper
  link_design ${design}_top
} else {
  error "view_timing: VIEW_TIMING_OF is '$of', not block or model"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The block keeps all but the port drivers and budgets. The model keeps
# the clock, the port settings and the derates of all cells. Its setup and
# hold arcs already hold the derated inner paths, while its clock-to-output
# arcs are written underated and take the derate at the top like any cell.
if { $of eq "block" } {
  set pattern {^(?!set_driving_cell|set_input_delay|set_output_delay)\w}
} else {
  set pattern {^(create_clock|set_clock_uncertainty .* clk_core$|set_propagated_clock \[get_clocks \{clk_core\}\]|set_load|set_case_analysis|set_timing_derate -(early|late) \S+$)}
}
set stream [open ${views}_func.sdc r]
set kept {}
while { [gets $stream line] >= 0 } {
  if { [regexp $pattern $line] } {
    lappend kept $line
  }
}
close $stream
set constraints $::env(VIEW_TIMING_TABLE).sdc
set stream [open $constraints w]
puts $stream [join $kept "\n"]
close $stream
read_sdc $constraints

set clock [get_clocks clk_core]
set period [get_property $clock period]
set setup_margin ""
set hold_margin  ""
foreach line $kept {
  regexp {^set_clock_uncertainty -setup (\S+) clk_core$} $line -> setup_margin
  regexp {^set_clock_uncertainty -hold (\S+) clk_core$}  $line -> hold_margin
}
if { $setup_margin eq "" || $hold_margin eq "" } {
  error "view_timing: no setup and hold uncertainty of clk_core in ${views}_func.sdc"
}

set_input_delay  0 -clock clk_core [all_inputs -no_clocks]
set_output_delay 0 -clock clk_core [all_outputs]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# Setup and hold of an input, and the latest and earliest clock-to-output
# time of an output, in ps from the clk_core edge at the port; "none" where
# no path is timed.
proc worst_slack { side args } {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if { [llength $paths] == 0 } {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

proc figure { value } {
  return [expr { $value eq "" ? "none" : [format %.2f $value] }]
}

set stream [open $::env(VIEW_TIMING_TABLE) w]
puts $stream "# $of at $::env(VIEW_CORNER): period $period, uncertainty $setup_margin setup, $hold_margin hold"
set count 0
foreach port [lsort [lmap pin [all_inputs -no_clocks] { get_full_name $pin }]] {
  set late  [worst_slack max -from [get_ports $port]]
  set early [worst_slack min -from [get_ports $port]]
  set setup [expr { $late  eq "" ? "" : $period - $setup_margin - $late }]
  set hold  [expr { $early eq "" ? "" : -$early - $hold_margin }]
  puts $stream "$port setup [figure $setup]"
  puts $stream "$port hold [figure $hold]"
  incr count
}
foreach port [lsort [lmap pin [all_outputs] { get_full_name $pin }]] {
  set late  [worst_slack max -to [get_ports $port]]
  set early [worst_slack min -to [get_ports $port]]
  set latest   [expr { $late  eq "" ? "" : $period - $setup_margin - $late }]
  set earliest [expr { $early eq "" ? "" : $early + $hold_margin }]
  puts $stream "$port clock_to_output_max [figure $latest]"
  puts $stream "$port clock_to_output_min [figure $earliest]"
  incr count
}
puts $stream "# end, $count ports"
close $stream

# ------------------------------------------------------------------------------
# Port loads
# ------------------------------------------------------------------------------

# The cell pins on each input's net and the libraries of the session, from
# which the views check sums the capacitance that the model's pin must give.
if { $of eq "block" } {
  set stream [open $::env(VIEW_LOAD_TABLE) w]
  puts $stream "# block at $::env(VIEW_CORNER): libraries, and the cell pins on each input's net"
  foreach corner $::env(CORNERS) {
    foreach file $::env([string toupper $corner]_LIB_FILES) {
      puts $stream "library $file"
    }
  }
  set count 0
  foreach port [all_inputs] {
    set name [get_full_name $port]
    set net [get_nets -quiet -of_objects $port]
    if { [llength $net] != 1 } {
      error "view_timing: input $name is on [llength $net] nets"
    }
    puts $stream "port $name net [get_full_name $net]"
    foreach pin [get_pins -quiet -of_objects $net] {
      if { [get_property $pin direction] ne "input" } {
        error "view_timing: [get_full_name $pin] drives input $name"
      }
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      puts $stream "load $name [get_full_name $pin] $cell [get_property $pin lib_pin_name]"
    }
    foreach other [get_ports -quiet -of_objects $net] {
      if { [get_full_name $other] ne $name } {
        puts $stream "load $name [get_full_name $other] port [get_full_name $other]"
      }
    }
    incr count
  }
  puts $stream "# end, $count ports"
  close $stream
}
