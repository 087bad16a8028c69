# ==============================================================================
# func.sdc : functional mode constraints
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk_core -period 943 [get_ports clk_core]

# clk_axi is clk_core passed by the divider gate in every other cycle. Synthesis
# flattens the wrapper, so the gate is found by its instance names.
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
set scan_budget [expr {0.4 * 943}]
set_input_delay  {*}$core_clock -max $scan_budget [get_ports scan_in*]
set_input_delay  {*}$core_clock -min 0            [get_ports scan_in*]
set_output_delay {*}$core_clock -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0            [get_ports scan_out*]
