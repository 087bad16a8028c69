# ==============================================================================
# port_arrivals.tcl
# Clock arrival of the port registers by interface
# ==============================================================================

# Sourced in a timing session with one corner, the design, both modes and
# parasitics loaded. PORT_ARRIVAL_REPORT names the report. The port budgets
# count from the mean clock arrival of each clock's registers (the sign-off
# helper's mean, midway between early and late), and a port register may
# stand within 5% of the period of that mean.

set corner [lindex $::env(CORNERS) 0]
set period [get_property [get_clocks clk_core] period]

set found [::clock_arrival::sinks clk_core]
if { ![dict exists $found $corner] } {
  error "port_arrivals: no clock arrivals in the functional scene $corner, found [dict keys $found]"
}
set sinks [dict get $found $corner]

# The helper gives seconds in one tool and the time unit (ps) in another
set unit [expr { abs([::clock_arrival::mean $sinks]) < 1e-6 ? 1e12 : 1.0 }]
set mean [expr { $unit * [::clock_arrival::mean $sinks] }]

proc register_clock_pin { pin } {
  if { [catch { get_cells -of_objects $pin } cell] || $cell eq "" } {
    return ""
  }
  foreach candidate [get_pins -of_objects $cell] {
    if { [get_property $candidate is_register_clock] } {
      return $candidate
    }
  }
  return ""
}

# Registers that the interface's inputs reach, or that drive its outputs
proc port_registers { ports side } {
  global sinks
  set registers [dict create]
  set option [expr { $side eq "in" ? "-from" : "-to" }]
  foreach path [find_timing_paths $option $ports -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path [expr { $side eq "in" ? "endpoint" : "startpoint" }]]
    set clock_pin [register_clock_pin $pin]
    if { $clock_pin ne "" && [dict exists $sinks $clock_pin] } {
      dict set registers $clock_pin 1
    }
  }
  return [dict keys $registers]
}

set interfaces [list \
  west  in  [get_ports {vtx_* tri_* rst_core_n clk_axi_phase} -filter "direction == input"] \
  west  out [get_ports {vtx_* tri_*} -filter "direction == output"] \
  east  in  [get_ports {q0_* q1_* pl_*} -filter "direction == input"] \
  east  out [get_ports {q0_* q1_* pl_*} -filter "direction == output"] \
  south in  [get_ports scan_in*] \
  south out [get_ports scan_out*]]

set stream [open $::env(PORT_ARRIVAL_REPORT) w]
puts $stream [format "Clock arrival of the clk_core port registers at %s, in ps (midway between early and late)" $corner]
puts $stream ""
puts $stream [format "mean of the %d clk_core registers  %.1f    window of 5%% of the period  %.1f" \
  [dict size $sinks] $mean [expr { 0.05 * $period }]]
puts $stream ""
puts $stream [format "%-6s %-4s %9s %8s %9s %8s %10s" edge side registers mean earliest latest "off mean"]
puts $stream [string repeat - 60]
foreach { edge side ports } $interfaces {
  set pins [port_registers $ports $side]
  if { [llength $pins] == 0 } {
    error "port_arrivals: no register found on the $edge $side ports"
  }
  set values [lmap pin $pins { expr { $unit * [dict get $sinks $pin] } }]
  set own_mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  set earliest [tcl::mathfunc::min {*}$values]
  set latest   [tcl::mathfunc::max {*}$values]
  set off      [expr { max($latest - $mean, $mean - $earliest) }]
  puts $stream [format "%-6s %-4s %9d %8.1f %9.1f %8.1f %10.1f" $edge $side [llength $pins] $own_mean \
    $earliest $latest $off]
}
close $stream
