# ==============================================================================
# func.sdc : functional mode constraints
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# The period of clk_core is set in one place, the first clock of design.json
# (period_ns), which the testbench's clock and the sign-off configuration
# read too. DESIGN_JSON names the file where this SDC is read from a copy.
if { [info exists ::env(DESIGN_JSON)] } {
  set design_json $::env(DESIGN_JSON)
} else {
  set design_json [file join [file dirname [file dirname [file normalize [info script]]]] design.json]
}
if { ![file readable $design_json] } {
  error "func.sdc: no design file at $design_json, so clk_core has no period"
}
set design_stream [open $design_json]
set design_text   [read $design_stream]
close $design_stream
if { ![regexp {"clocks"\s*:\s*\[\s*\{[^\}]*"port"\s*:\s*"clk_core"[^\}]*"period_ns"\s*:\s*([0-9]+\.?[0-9]*)} \
         $design_text -> core_period_ns] } {
  error "func.sdc: $design_json gives clk_core no period_ns as its first clock"
}
set core_period [expr { round($core_period_ns * 1000.0) }]

create_clock -name clk_core -period $core_period [get_ports clk_core]

# clk_axi is clk_core passed by the divider gate in every other cycle, so its
# period is twice clk_core's. Synthesis flattens the wrapper, so the gate is
# found by its instance names.
set divider_gate [get_cells -hierarchical *u_divider_gate*u_cell]
create_generated_clock -name clk_axi -source [get_ports clk_core] -master_clock clk_core \
    -edges {1 2 5} [get_pins -of_objects $divider_gate -filter "direction == output"]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so their delays take 10%.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ------------------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------------------

# Scan shift is off and every clock gate follows its enable in functional use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk_core]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

set west_inputs   [get_ports {vtx_* tri_* rst_core_n clk_axi_phase} -filter "direction == input"]
set west_outputs  [get_ports {vtx_* tri_*} -filter "direction == output"]
set east_inputs   [get_ports {q0_* q1_* pl_*} -filter "direction == input"]
set east_outputs  [get_ports {q0_* q1_* pl_*} -filter "direction == output"]
set north_inputs  [get_ports axi_* -filter "direction == input"]
set north_outputs [get_ports axi_* -filter "direction == output"]

set_load 8 $west_outputs
set_load 4 $east_outputs
set_load 8 $north_outputs
set_load 8 [get_ports scan_out*]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set axi_clock  [at_mean_arrival clk_axi]

# west: vertex and triangle streams, core reset, divider phase
set_input_delay  {*}$core_clock -max 425 $west_inputs
set_input_delay  {*}$core_clock -min 0   $west_inputs
set_output_delay {*}$core_clock -max 425 $west_outputs
set_output_delay {*}$core_clock -min 0   $west_outputs

# east: quad and plane ports
set_input_delay  {*}$core_clock -max 380 $east_inputs
set_input_delay  {*}$core_clock -min 0   $east_inputs
set_output_delay {*}$core_clock -max 380 $east_outputs
set_output_delay {*}$core_clock -min 0   $east_outputs

# north: AXI4-Lite on the divided clock
set_input_delay  {*}$axi_clock -max 945 $north_inputs
set_input_delay  {*}$axi_clock -min 0   $north_inputs
set_output_delay {*}$axi_clock -max 945 $north_outputs
set_output_delay {*}$axi_clock -min 0   $north_outputs

# south: scan data, 40% of the core period
set scan_budget [expr {0.4 * $core_period}]
set_input_delay  {*}$core_clock -max $scan_budget [get_ports scan_in*]
set_input_delay  {*}$core_clock -min 0            [get_ports scan_in*]
set_output_delay {*}$core_clock -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0            [get_ports scan_out*]
