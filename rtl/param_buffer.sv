// ============================================================================
// param_buffer.sv
// Eight parameter banks with their registers
// ============================================================================

module param_buffer (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         test_mode,

  input  logic         write_valid,
  input  logic [7:0]   write_addr,
  input  logic [511:0] write_data,

  input  logic [7:0]   grant_valid,
  input  logic [63:0]  grant_addr,
  output logic [511:0] bank_data
);

  localparam int BANKS = 8;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank

    logic        bank_enable;
    logic        bank_write;
    logic [7:0]  bank_address;
    logic [63:0] bank_wdata;
    logic [63:0] bank_rdata;
    logic [63:0] bank_rdata_reg;

    // Bank registers, write first
    always_ff @(posedge clk) begin
      if (core_reset) begin
        bank_enable <= 1'b0;
        bank_write  <= 1'b0;
      end else begin
        bank_enable <= write_valid || grant_valid[b];
        bank_write  <= write_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (write_valid) begin
        bank_address <= write_addr;
        bank_wdata   <= write_data[64*b +: 64];
      end else if (grant_valid[b]) begin
        bank_address <= grant_addr[8*b +: 8];
      end
    end

    // Gate the enable with the reset to keep an access that was issued
    // just before the reset from reaching the macro inside it
    sram_256x64 u_bank (
      .clk       (clk),
      .test_mode (test_mode),
      .ce        (bank_enable && !core_reset),
      .we        (bank_write),
      .addr      (bank_address),
      .wdata     (bank_wdata),
      .rdata     (bank_rdata)
    );

    // Bank data register
    always_ff @(posedge clk) begin
      bank_rdata_reg <= bank_rdata;
    end

    assign bank_data[64*b +: 64] = bank_rdata_reg;

  end

endmodule
