// ============================================================================
// position_table.sv
// Vertex x, y and 1/w in two SRAM macros
// ============================================================================

module position_table (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        test_mode,

  // Reads of the setup front
  input  logic        rd_en,
  input  logic [7:0]  rd_addr0,
  input  logic [7:0]  rd_addr1,
  output logic [63:0] rd_data0,
  output logic [63:0] rd_data1,

  // Write of a vertex, and the frame cycles open to it
  input  logic        write_open,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [79:0] wr_data
);

  // Each macro holds x and y of every slot with one half of its 1/w:
  // bits 63:40 x, 39:16 y, 15:0 the half (macro 0 low, macro 1 high).

  // ==========================================================================
  // Held write
  // ==========================================================================

  // A write that arrives in a read cycle waits here with its slot and
  // position, because the next vertex's beat 0 may reload the registers that
  // feed it before the frame's first write cycle. It is written by the end
  // of that frame, before the next write can arrive.
  logic        held_valid;
  logic [7:0]  held_addr;
  logic [79:0] held_data;
  logic        hold_now;
  logic        write_now;
  logic [7:0]  write_addr;
  logic [79:0] write_data;

  assign hold_now  = wr_en & ~write_open;
  assign write_now = write_open & (held_valid | wr_en) & ~core_reset;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= hold_now | (held_valid & ~write_open);
    end
  end

  always_ff @(posedge clk) begin
    if (hold_now) begin
      held_addr <= wr_addr;
      held_data <= wr_data;
    end
  end

  assign write_addr = held_valid ? held_addr : wr_addr;
  assign write_data = held_valid ? held_data : wr_data;

  // ==========================================================================
  // Macros
  // ==========================================================================

  logic        enable;
  logic [7:0]  addr0;
  logic [7:0]  addr1;

  assign enable = (rd_en | write_now) & ~core_reset;
  assign addr0  = write_now ? write_addr : rd_addr0;
  assign addr1  = write_now ? write_addr : rd_addr1;

  sram_256x64 u_sram0 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (enable),
    .we        (write_now),
    .addr      (addr0),
    .wdata     ({write_data[79:32], write_data[15:0]}),
    .rdata     (rd_data0)
  );

  sram_256x64 u_sram1 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (enable),
    .we        (write_now),
    .addr      (addr1),
    .wdata     ({write_data[79:32], write_data[31:16]}),
    .rdata     (rd_data1)
  );

endmodule
