# ==============================================================================
# synth.tcl : gatesyn synthesis of attribute_setup
# ==============================================================================

set out_dir $env(SYNTH_OUT)
file mkdir $out_dir
set_thread_count $env(SYNTH_THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# LVT comes first, as the first library sets the units.
read_liberty {*}$env(SYNTH_CELL_LIBS)

# The RVT buffers are read only as the port drivers named by the constraints.
read_liberty {*}$env(SYNTH_DRIVER_LIBS)
read_liberty {*}$env(SYNTH_MACRO_LIBS)
read_lef {*}$env(SYNTH_LEFS)

# Flip-flops are kept to DFFHQN, whose scan twins SDFH are swapped in during
# placement. Scan cells, latches and the platform's narrow cells stay out, and
# clock gates come only from the RTL's wrappers.
set_dont_use [concat {
    *_ASAP7_75t_R
    DFFHQx4_* DFFL* DFFASR* DHL* DLL* SDF*
    *x1p*_ASAP7* *xp*_ASAP7*
} $env(SYNTH_DONT_USE)]

set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H} -per_port
set_port_buffer BUFx2_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# Registers keep their names and polarity so that equivalence and the sign-off
# RTL check can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $env(SYNTH_TOP) -parameter LANES=$env(SYNTH_LANES) -ignore_assertions {*}$env(SYNTH_RTL)
# The constraints take clk_core's period from the design file, so its folder
# may be read too. A constraint that fails is only a warning (SDC-002), so
# the clock and its period are checked against the design file here.
set design_json $env(DESIGN_JSON)
read_sdc -read_dir $env(SIGNOFF_DIR) -read_dir [file dirname $design_json] $env(SYNTH_SDC)
set design_stream [open $design_json]
set design_text   [read $design_stream]
close $design_stream
if { ![regexp {"period_ns"\s*:\s*([0-9.]+)} $design_text -> design_period] } {
  error "synthesis: $design_json gives no period_ns"
}
if { [llength [get_clocks -quiet clk_core]] != 1 ||
     abs([get_property [get_clocks clk_core] period] - 1000.0 * $design_period) > 0.5 } {
  error "synthesis: the constraints did not create clk_core at [expr { 1000.0 * $design_period }] ps"
}

# Clock gates of the RTL stay, also one whose enable is found constant.
set_dont_touch [get_cells -hierarchical *u_cell]

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synthesize -effort $env(SYNTH_EFFORT) -stages $out_dir/stages

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_netlist         $out_dir/$env(SYNTH_TOP).v
write_register_record $out_dir/registers.txt

report_results                          > $out_dir/results.txt
report_estimate -path_count 4           > $out_dir/estimate.txt
report_cell_usage                       > $out_dir/cells.txt
report_design_area                      > $out_dir/area.txt
report_worst_slack -max                 > $out_dir/slack.txt
report_checks -path_count 20 -group_path_count 5 > $out_dir/paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.txt
