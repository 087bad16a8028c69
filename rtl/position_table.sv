// ============================================================================
// position_table.sv
// Flip-flop table of vertex x, y and 1/w
// ============================================================================

module position_table (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [79:0] wr_data,
  input  logic [7:0]  rd_addr,
  output logic [79:0] rd_data
);

  localparam int GROUP_ENTRIES = 16;
  localparam int GROUPS        = 256 / GROUP_ENTRIES;
  localparam int GROUP_BITS    = $clog2(GROUPS);

  logic [79:0] entry [256];

  // Group gates
  // The entry gates alone decide which entry is written. A group gate only
  // stops the clock of sixteen idle entry gates, and it opens whenever one
  // of them does.
  logic [GROUPS-1:0] group_clk;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    clock_gate u_gate (
      .clk       (clk),
      .enable    (wr_en && wr_addr[7 -: GROUP_BITS] == GROUP_BITS'(g)),
      .test_mode (test_mode),
      .gated_clk (group_clk[g])
    );
  end

  // One clock gate per entry
  for (genvar i = 0; i < 256; i++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk       (group_clk[i / GROUP_ENTRIES]),
      .enable    (wr_en && wr_addr == 8'(i)),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    logic [79:0] value;

    always_ff @(posedge entry_clk) begin
      value <= wr_data;
    end

    assign entry[i] = value;
  end

  assign rd_data = entry[rd_addr];

endmodule
