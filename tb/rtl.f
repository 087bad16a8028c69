// ============================================================================
// rtl.f
// Simulation file list of the RTL and kit cell models
// ============================================================================

rtl/attribute_setup.sv
rtl/clock_reset.sv
rtl/divider_gate.sv
rtl/clock_gate.sv
rtl/vertex_input.sv
rtl/position_table.sv
rtl/triangle_input.sv
rtl/setup_front.sv
rtl/reciprocal.sv
rtl/lane_scheduler.sv
rtl/fp_mul_lane.sv
rtl/fp_add.sv
rtl/setup_back.sv
rtl/param_write.sv
rtl/param_buffer.sv
rtl/quad_fetch.sv
rtl/sram_256x64.sv
rtl/sram_256x256.sv
rtl/triangle_buffer.sv
rtl/plane_port.sv
rtl/axi_regs.sv
tb/cells/ICGx1_ASAP7_75t_L.sv
tb/cells/ICGx2_ASAP7_75t_L.sv
tb/cells/fakeram_256x64.sv
tb/cells/fakeram7_256x256.sv
