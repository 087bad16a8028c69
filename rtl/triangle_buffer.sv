// ============================================================================
// triangle_buffer.sv
// Triangle record macros with write priority
// ============================================================================

module triangle_buffer (
  input  logic         clk,
  input  logic         test_mode,

  input  logic         record_write,
  input  logic [7:0]   record_index,
  input  logic [319:0] record_data,

  input  logic         plane_read,
  input  logic [7:0]   plane_index,
  output logic [319:0] record_rdata
);

  logic       enable;
  logic [7:0] address;

  assign enable  = record_write || plane_read;
  assign address = record_write ? record_index : plane_index;

  sram_256x256 u_record_low (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (enable),
    .we        (record_write),
    .addr      (address),
    .wdata     (record_data[255:0]),
    .rdata     (record_rdata[255:0])
  );

  sram_256x64 u_record_high (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (enable),
    .we        (record_write),
    .addr      (address),
    .wdata     (record_data[319:256]),
    .rdata     (record_rdata[319:256])
  );

endmodule
