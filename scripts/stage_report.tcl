# ==============================================================================
# stage_report.tcl
# Worst path of each setup pipeline stage
# ==============================================================================

# Sourced in a timing session that has the design, libraries, constraints
# and parasitics loaded.

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

# Endpoints of each stage, by the register names of the RTL (triangle_input,
# setup_front, reciprocal, fp_mul_lane, setup_back). A pattern with a slash
# names pins, and a pattern led by ? may match nothing (the box test's
# registers, which only the ECO's layout holds). Registers that only copy a
# value to a later cycle are not stages. The lanes' two stages load in three cycles of each triangle, so
# their rows name all three.
set stage_table {
  {A                 "triangle accept"                     {u_triangle_input.setup_start*
                                                            u_triangle_input.tri_index*
                                                            u_triangle_input.tri_s0*
                                                            u_triangle_input.tri_s1*
                                                            u_triangle_input.tri_s2*}}
  {A+1               "s0 and s1 read, differences to FP32" {u_setup_front.diff_x10_q* u_setup_front.diff_y01_q*
                                                            u_setup_front.float_y01_q* u_setup_front.float_x10_q*}}
  {A+2               "s2 read, differences to FP32"        {u_setup_front.diff_y20_q* u_setup_front.diff_x02_q*
                                                            u_setup_front.float_y20_q* u_setup_front.float_x02_q*
                                                            u_setup_front.float_y12_q* u_setup_front.float_x21_q*}}
  {A+3               "determinant partial products"        {u_setup_front.det_high_q* u_setup_front.det_low_q*
                                                            ?u_setup_front.box_x2_q* ?u_setup_front.box_y2_q*}}
  {A+4               "determinant sum, zero test"          {u_setup_front.det_value_q* u_setup_front.det_sign_q*
                                                            u_setup_front.det_zero_q* ?u_setup_front.box_empty_q*}}
  {A+5               "determinant magnitude, leading one"  {u_setup_front.det_sum_q* u_setup_front.det_leading_q*}}
  {A+6               "determinant to FP32, cull test"      {u_setup_front.det_fp32* u_setup_front.cull$*}}
  {A+7               "reciprocal table, first product"     {u_reciprocal.stage1_*}}
  {A+8               "reciprocal second product, rounding" {u_reciprocal.stage2_result*}}
  {"A+9, A+11, A+12" "lane operands, partial products"     {*u_lane.stage1_upper* *u_lane.stage1_lower*
                                                            *u_lane.stage1_exponent* *u_lane.stage1_sign*
                                                            *u_lane.stage1_class*}}
  {"A+10, A+12, A+13" "lane final add, rounding"           {*u_lane.stage2_product*}}
  {A+13              "add g1x + g2x, then g1y + g2y"       {u_setup_back.partial_sum*}}
  {A+14              "add partial sum + h0x"               {u_setup_back.gwx*}}
  {A+15              "add partial sum + h0y, record write" {u_triangle_buffer.*u_macro/wd_in*}}
}

set floor_share 0.6

# The rows above are the cycles of LANES 4, the lane count of both blocks
if { [info exists ::env(LANES)] && $::env(LANES) != 4 } {
  error "the stage table holds the cycles of LANES 4, not of LANES $::env(LANES)"
}

# STAGE_ROW replaces the endpoints of one row ("cycle: patterns"), so that
# the report can be seen to fail on a stage that holds only a short path.
if { [info exists ::env(STAGE_ROW)] && $::env(STAGE_ROW) ne "" } {
  if { ![regexp {^([^:]+):\s*(.+)$} $::env(STAGE_ROW) -> row_cycle row_patterns] } {
    error "STAGE_ROW '$::env(STAGE_ROW)' is not 'cycle: patterns'"
  }
  set row_index [lsearch -index 0 -exact $stage_table $row_cycle]
  if { $row_index < 0 } {
    error "STAGE_ROW names no stage $row_cycle"
  }
  lset stage_table $row_index 2 $row_patterns
}

# ------------------------------------------------------------------------------
# Worst path of each stage
# ------------------------------------------------------------------------------

proc stage_endpoints { patterns } {
  set endpoints {}
  foreach pattern $patterns {
    set optional [string match {[?]*} $pattern]
    if { $optional } {
      set pattern [string range $pattern 1 end]
    }
    if { [string first / $pattern] >= 0 } {
      set found [get_pins -quiet $pattern]
    } else {
      set found {}
      set cells [get_cells -quiet $pattern]
      if { [llength $cells] == 0 && $optional } {
        continue
      }
      if { [llength $cells] == 0 } {
        error "stage pattern '$pattern' matches no register"
      }
      foreach pin [get_pins -of_objects $cells -filter "direction == input"] {
        if { [get_property $pin lib_pin_name] eq "D" } {
          lappend found $pin
        }
      }
    }
    if { [llength $found] == 0 } {
      error "stage pattern '$pattern' matches no endpoint"
    }
    lappend endpoints {*}$found
  }
  return $endpoints
}

set period  [get_property [get_clocks clk_core] period]
set floor   [expr { $floor_share * $period }]
set stream  [expr { [info exists ::env(STAGE_REPORT)] ? [open $::env(STAGE_REPORT) w] : "stdout" }]
set misses  0

puts $stream [format "Setup stages at SS, clk_core %.0f ps, floor %.0f ps (%.0f%% of the period)" \
  $period $floor [expr { 100 * $floor_share }]]
puts $stream ""
puts $stream [format "%-17s %-38s %6s %9s %8s %6s  %-6s %s" \
  cycle step ends slack used share result "worst path"]
puts $stream [string repeat - 143]

foreach entry $stage_table {
  lassign $entry cycle step patterns
  set endpoints [stage_endpoints $patterns]
  set path [lindex [find_timing_paths -to $endpoints -path_delay max -group_path_count 1 \
                      -endpoint_path_count 1] 0]
  if { $path eq "" } {
    error "stage $cycle ($step) has no timed path"
  }

  # Time used is the data arrival less the launching clock edge and the
  # clock's arrival at the launching register, so that it reads the same with
  # ideal and propagated clocks. The path's own source latency leaves out a
  # propagated tree, so the arrival is read at the register's clock pin.
  # A stage that starts at an input port counts the port's input delay as
  # time used. The delay counts from the clock at the port budgets'
  # reference register, whose arrival is left out as a launching register's.
  set start       [get_property $path startpoint]
  set start_name  [string map {[ \\[ ] \\]} [get_full_name $start]]
  if { [llength [get_ports -quiet $start_name]] > 0 } {
    set reference [at_mean_arrival clk_core]
    set latency   0
    if { [dict exists $reference -reference_pin] } {
      set latency [get_property [dict get $reference -reference_pin] arrival_max_rise]
    }
  } else {
    set clock_pin ""
    foreach pin [get_pins -of_objects [get_property $start instance]] {
      if { [get_property $pin is_register_clock] } {
        set clock_pin $pin
        break
      }
    }
    if { $clock_pin eq "" } {
      error "stage $cycle ($step): no clock pin at the startpoint [get_full_name $start]"
    }
    set latency [get_property $clock_pin arrival_max_rise]
  }
  set slack   [get_property $path slack]
  set arrival [expr { [$path data_arrival_time] * 1e12 }]
  set launch  [expr { [$path target_clk_time] * 1e12 - $period }]
  set used    [expr { $arrival - $latency - $launch }]
  set result  ok
  if { $slack <= 0 } {
    set result slack
  } elseif { $used < $floor } {
    set result short
  }
  if { $result ne "ok" } {
    incr misses
  }
  puts $stream [format "%-17s %-38s %6d %9.1f %8.1f %5.1f%%  %-6s %s -> %s" \
    $cycle $step [llength $endpoints] $slack $used [expr { 100.0 * $used / $period }] $result \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

puts $stream ""
puts $stream "[llength $stage_table] stages, $misses missing the slack or the floor"
if { $stream ne "stdout" } {
  close $stream
}
# A miss is reported only, unless STAGE_REPORT_STRICT is set. The layout
# flow does not set it: the project's sign-off target fails instead when the
# routed report's summary line counts a miss.
if { $misses > 0 && [info exists ::env(STAGE_REPORT_STRICT)] && $::env(STAGE_REPORT_STRICT) } {
  error "$misses setup stages miss their slack or the floor"
}
