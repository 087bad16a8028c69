# ==============================================================================
# timing_classes.tcl
# What each setup stage's worst path is made of, and the worst slack, the
# failing endpoints and the total negative slack of each class of paths
# ==============================================================================

# Sourced in a timing session at the slow corner that has the design,
# libraries, both modes and parasitics loaded (the functional mode current).
# CLASS_REPORT names the report. The stage report of scripts/stage_report.tcl
# is written beside it first, from the same session.

set class_report $::env(CLASS_REPORT)
set ::env(STAGE_REPORT) [file rootname $class_report]_stages.rpt
source [file join [file dirname [info script]] stage_report.tcl]

set period [get_property [get_clocks clk_core] period]
set stream [open $class_report a]

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

# Clock pin of an instance, or "" for a port
proc clock_pin_of { pin } {
  if { [get_property $pin is_port] } {
    return ""
  }
  foreach candidate [get_pins -of_objects [get_property $pin instance]] {
    if { [get_property $candidate is_register_clock] } {
      return $candidate
    }
  }
  # Macros: the clock pin of a fakeram is clk
  set macro_clock [get_pins -quiet [get_full_name [get_property $pin instance]]/clk]
  if { $macro_clock ne "" } {
    return $macro_clock
  }
  return ""
}

# {launch_clock capture_clock clock_to_output cells wires setup cells_on_path slvt_on_path}
# of a path end, in ps. The launch clock is the late arrival at the launching
# register's clock pin, the capture clock the early arrival at the capturing
# one, both from the clock's edge.
proc path_parts { path } {
  global period
  set points [get_property $path points]
  set start_pin [get_property [lindex $points 0] pin]
  set end_pin   [get_property [lindex $points end] pin]
  set launch_edge [expr { [$path target_clk_time] * 1e12 - $period }]
  set launch_pin  [clock_pin_of $start_pin]
  set capture_pin [clock_pin_of $end_pin]
  set launch  [expr { $launch_pin  eq "" ? 0.0 : [get_property $launch_pin arrival_max_rise] }]
  set capture [expr { $capture_pin eq "" ? 0.0 : [get_property $capture_pin arrival_min_rise] }]
  set first   [get_property [lindex $points 0] arrival]
  set to_out  [expr { $launch_pin eq "" ? 0.0 : $first - $launch_edge - $launch }]
  set cells 0.0
  set wires 0.0
  set count 0
  set slvt  0
  set previous [lindex $points 0]
  foreach point [lrange $points 1 end] {
    set delay [expr { [get_property $point arrival] - [get_property $previous arrival] }]
    set from [get_property $previous pin]
    set to   [get_property $point pin]
    if { ![get_property $from is_port] && ![get_property $to is_port] &&
         [get_property $from instance] eq [get_property $to instance] } {
      set cells [expr { $cells + $delay }]
      incr count
      if { [string match *_SL [get_property [get_property $to instance] ref_name]] } {
        incr slvt
      }
    } else {
      set wires [expr { $wires + $delay }]
    }
    set previous $point
  }
  set required [expr { [$path data_required_time] * 1e12 }]
  set capture_edge [expr { [$path target_clk_time] * 1e12 }]
  set setup [expr { $capture_edge + $capture - $required }]
  return [list $launch $capture $to_out $cells $wires $setup $count $slvt]
}

# Worst slack, failing endpoints and their total negative slack of the paths
# that find_timing_paths selects with ARGS, at setup
proc class_line { name args } {
  global stream
  set worst [find_timing_paths {*}$args -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if { [llength $worst] == 0 } {
    error "class '$name' has no timed path"
  }
  set slack ""
  set example ""
  foreach path $worst {
    set value [get_property $path slack]
    if { $slack eq "" || $value < $slack } {
      set slack $value
      set example "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
    }
  }
  set failing [find_timing_paths {*}$args -path_delay max -group_path_count 1000000 \
                 -endpoint_path_count 1 -slack_max 0]
  set ends {}
  set tns 0.0
  foreach path $failing {
    set end [get_full_name [get_property $path endpoint]]
    if { [dict exists $ends $end] } {
      continue
    }
    dict set ends $end 1
    set tns [expr { $tns + [get_property $path slack] }]
  }
  puts $stream [format "%-40s %9.1f %8d %10.1f  %s" $name $slack [dict size $ends] $tns $example]
}

proc register_data_pins { patterns } {
  set found {}
  foreach pattern $patterns {
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet $pattern] -filter "direction == input"] {
      if { [get_property $pin lib_pin_name] eq "D" } {
        lappend found $pin
      }
    }
  }
  if { [llength $found] == 0 } {
    error "no register data pin matches $patterns"
  }
  return $found
}

proc register_clock_pins { patterns } {
  set found {}
  foreach pattern $patterns {
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet $pattern]] {
      if { [get_property $pin is_register_clock] } {
        lappend found $pin
      }
    }
  }
  if { [llength $found] == 0 } {
    error "no register clock pin matches $patterns"
  }
  return $found
}

proc macro_input_pins { patterns } {
  set found [get_pins -quiet $patterns]
  if { [llength $found] == 0 } {
    error "no macro pin matches $patterns"
  }
  return $found
}

# ------------------------------------------------------------------------------
# Stages, with what their worst paths are made of
# ------------------------------------------------------------------------------

puts $stream ""
puts $stream [format "Worst path of each setup stage at SS, clk_core %.0f ps, in ps: clock arrival at the launching and capturing pins, clock to output (a macro's read or a register's), cells, wires, setup time with uncertainty" $period]
puts $stream ""
puts $stream [format "%-6s %8s %8s %8s %8s %8s %8s %8s %6s %5s" \
  cycle slack launch capture "to out" cells wires setup cells SLVT]
puts $stream [string repeat - 86]
foreach entry $stage_table {
  lassign $entry cycle step patterns
  set path [lindex [find_timing_paths -to [stage_endpoints $patterns] -path_delay max \
                      -group_path_count 1 -endpoint_path_count 1] 0]
  lassign [path_parts $path] launch capture to_out cells wires setup count slvt
  puts $stream [format "%-6s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %6d %5d" \
    $cycle [get_property $path slack] $launch $capture $to_out $cells $wires $setup $count $slvt]
}

# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------

set west_inputs   [get_ports {vtx_* tri_* rst_core_n clk_axi_phase} -filter "direction == input"]
set west_outputs  [get_ports {vtx_* tri_*} -filter "direction == output"]
set east_inputs   [get_ports {q0_* q1_* pl_*} -filter "direction == input"]
set east_outputs  [get_ports {q0_* q1_* pl_*} -filter "direction == output"]
set north_inputs  [get_ports axi_* -filter "direction == input"]
set north_outputs [get_ports axi_* -filter "direction == output"]

set bank_inputs   [macro_input_pins {u_param_buffer.*u_macro/addr_in* u_param_buffer.*u_macro/ce_in
                                      u_param_buffer.*u_macro/we_in u_param_buffer.*u_macro/wd_in*
                                      u_param_buffer.*u_macro/w_mask_in*}]
set bank_write    [macro_input_pins {u_param_buffer.*u_macro/wd_in* u_param_buffer.*u_macro/w_mask_in*
                                      u_param_buffer.*u_macro/we_in}]
set gate_enables  [get_pins -quiet -of_objects [get_cells -quiet -hierarchical *] -filter "lib_pin_name == ENA"]
if { [llength $gate_enables] == 0 } {
  error "no clock gate enable pin found"
}

puts $stream ""
puts $stream "Classes of paths at SS, functional mode, setup, in ps"
puts $stream ""
puts $stream [format "%-40s %9s %8s %10s  %s" class "worst" failing TNS "worst path"]
puts $stream [string repeat - 132]
class_line "west inputs"                         -from $west_inputs
class_line "west outputs"                        -to $west_outputs
class_line "east inputs (quad, plane)"           -from $east_inputs
class_line "east outputs (quad, plane)"          -to $east_outputs
class_line "north inputs (AXI4-Lite)"            -from $north_inputs
class_line "north outputs (AXI4-Lite)"           -to $north_outputs
class_line "scan data"                           -from [get_ports scan_in*]
class_line "clk_axi to clk_axi"                  -from [get_clocks clk_axi] -to [get_clocks clk_axi]
class_line "clk_core to clk_axi"                 -from [get_clocks clk_core] -to [get_clocks clk_axi]
class_line "clk_axi to clk_core"                 -from [get_clocks clk_axi] -to [get_clocks clk_core]
class_line "quad fetch registers"                -to [register_data_pins {u_quad_fetch.*}]
class_line "parameter bank inputs"               -to $bank_inputs
class_line "parameter write registers"           -to [register_data_pins {u_param_write.*}]
class_line "parameter bank writes"               -to $bank_write
class_line "operand selects (at_cycle, frame_at)" -from [register_clock_pins {u_lane_scheduler.at_cycle* u_lane_scheduler.frame_at* u_setup_back.at_cycle*}]
class_line "1/w and reciprocal results"          -from [register_clock_pins {u_reciprocal.stage2_result* u_vertex_input.premult_rw*}]
class_line "premultiply operands"                -from [register_clock_pins {u_vertex_input.premult_varying*}]
class_line "clock gate enables"                  -to $gate_enables
class_line "all of clk_core"                     -to [get_clocks clk_core]

# ------------------------------------------------------------------------------
# Paths that the outline stretches
# ------------------------------------------------------------------------------

# The quad fetch and the plane port cross the die between the east pins and
# the macros, so the share of wire in their worst paths shows what an
# outline costs them.
proc macro_clock_pins { patterns } {
  set found [get_pins -quiet $patterns]
  if { [llength $found] == 0 } {
    error "no macro clock pin matches $patterns"
  }
  return $found
}

proc wire_line { name args } {
  global stream
  set path [lindex [find_timing_paths {*}$args -path_delay max -group_path_count 1 -endpoint_path_count 1] 0]
  if { $path eq "" } {
    error "path '$name' has no timed path"
  }
  lassign [path_parts $path] launch capture to_out cells wires setup count slvt
  puts $stream [format "%-40s %9.1f %8.1f %8.1f %8.1f %6.1f%%  %s" $name [get_property $path slack] \
    $to_out $cells $wires [expr { 100.0 * $wires / ($cells + $wires) }] \
    "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"]
}

set bank_requests   [macro_input_pins u_param_buffer.*u_macro/addr_in*]
set record_requests [macro_input_pins u_triangle_buffer.*u_macro/addr_in*]

puts $stream ""
puts $stream "Worst path of the quad fetch and the plane port at SS, in ps, with the share of wire in cells and wires"
puts $stream ""
puts $stream [format "%-40s %9s %8s %8s %8s %7s  %s" path slack "to out" cells wires share "worst path"]
puts $stream [string repeat - 132]
wire_line "quad fetch, addresses to the banks"    -to $bank_requests
wire_line "quad fetch, reads to its registers"     -to [register_data_pins {u_quad_fetch.*}]
wire_line "plane port, addresses to the records"  -to $record_requests
wire_line "plane port, record reads"              -from [macro_clock_pins u_triangle_buffer.*u_macro/clk]

close $stream
