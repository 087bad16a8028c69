# ==============================================================================
# shift.sdc : scan shift mode constraints
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk_core -period 10000 [get_ports clk_core]

# test_mode holds the divider gate open, so clk_axi follows every clk_core
# edge. Synthesis flattens the wrapper, so the gate is found by its names.
set divider_gate [get_cells -hierarchical *u_divider_gate*u_cell]
create_generated_clock -name clk_axi -source [get_ports clk_core] -master_clock clk_core \
    -edges {1 2 3} [get_pins -of_objects $divider_gate -filter "direction == output"]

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

# test_mode holds every clock gate open for the whole test. scan_en is
# timed as an input, since it falls before and rises after each capture
# while the clock runs.
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk_core]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

set core_inputs  [get_ports {vtx_* tri_* rst_core_n clk_axi_phase q0_* q1_* pl_* scan_in* scan_en} -filter "direction == input"]
set core_outputs [get_ports {vtx_* tri_* q0_* q1_* pl_* scan_out*} -filter "direction == output"]
set axi_inputs   [get_ports axi_* -filter "direction == input"]
set axi_outputs  [get_ports axi_* -filter "direction == output"]

set_load 8 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set axi_clock  [at_mean_arrival clk_axi]

# every port, 40% of the shift period
set port_budget [expr {0.4 * 10000}]

set_input_delay  {*}$core_clock -max $port_budget $core_inputs
set_input_delay  {*}$core_clock -min 0            $core_inputs
set_output_delay {*}$core_clock -max $port_budget $core_outputs
set_output_delay {*}$core_clock -min 0            $core_outputs

set_input_delay  {*}$axi_clock -max $port_budget $axi_inputs
set_input_delay  {*}$axi_clock -min 0            $axi_inputs
set_output_delay {*}$axi_clock -max $port_budget $axi_outputs
set_output_delay {*}$axi_clock -min 0            $axi_outputs
