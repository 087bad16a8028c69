// ============================================================================
// gating_tb.sv
// Clock gating test of the position table
// ============================================================================

`timescale 1ns/1ps

module gating_tb;

  localparam int ENTRIES     = 256;
  localparam int CYCLES      = 20000;
  localparam int TEST_CYCLES = 200;
  localparam int ERROR_LIMIT = 30;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        clk       = 1'b0;
  logic        test_mode = 1'b0;
  logic        wr_en     = 1'b0;
  logic [7:0]  wr_addr   = '0;
  logic [79:0] wr_data   = '0;
  logic [7:0]  rd_addr   = '0;
  logic [79:0] rd_data;

  position_table dut (.*);

  // Entries per group gate, as the specification gives them. The table must
  // have as many group clocks.
  localparam int GROUP_ENTRIES = 16;
  localparam int GROUPS        = ENTRIES / GROUP_ENTRIES;

  always #0.5 clk = ~clk;

  // ==========================================================================
  // Group clock edges
  // ==========================================================================

  int group_edges [GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : g_edges
    always @(posedge dut.group_clk[g]) begin
      group_edges[g]++;
    end
  end

  // ==========================================================================
  // Stimulus and checks
  // ==========================================================================

  logic [79:0] expected [ENTRIES];
  logic        written  [ENTRIES];
  int          errors   = 0;
  int          openings = 0;
  int          reads    = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("ERROR at %0t ns: %s", $time, text);
    end
  endtask

  // Drives one cycle's inputs before the falling edge, then checks at the
  // next falling edge that each group clock rose exactly when its group was
  // written, or in every cycle in test mode.
  task automatic run_cycle(input logic write, input logic [7:0] address, input logic [79:0] data,
                           input logic [7:0] read_address);
    int edges_before [GROUPS];

    wr_en   = write;
    wr_addr = address;
    wr_data = data;
    rd_addr = read_address;
    edges_before = group_edges;
    @(posedge clk);
    for (int i = 0; i < ENTRIES; i++) begin
      if (test_mode || (write && address == 8'(i))) begin
        expected[i] = data;
        written[i]  = 1'b1;
      end
    end
    @(negedge clk);
    for (int g = 0; g < GROUPS; g++) begin
      int rises = group_edges[g] - edges_before[g];
      int wanted = (test_mode || (write && address / GROUP_ENTRIES == g)) ? 1 : 0;
      openings += rises;
      if (rises != wanted) begin
        fail($sformatf("group %0d clock rose %0d times, %0d expected (write %b to entry %0d, test_mode %b)",
                       g, rises, wanted, write, address, test_mode));
      end
    end
    if (written[read_address]) begin
      reads++;
      if (rd_data !== expected[read_address]) begin
        fail($sformatf("entry %0d reads %h, %h written", read_address, rd_data, expected[read_address]));
      end
    end
  endtask

  initial begin
    if ($bits(dut.group_clk) != GROUPS) begin
      $display("FAIL gating-check: the table has %0d group clocks, %0d expected", $bits(dut.group_clk), GROUPS);
      $finish;
    end
    for (int i = 0; i < ENTRIES; i++) begin
      written[i] = 1'b0;
    end
    repeat (2) @(negedge clk);

    // Every entry once, then random writes and reads
    for (int i = 0; i < ENTRIES; i++) begin
      run_cycle(1'b1, 8'(i), {$urandom, $urandom, $urandom}, 8'($urandom));
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      run_cycle(($urandom % 3) == 0, 8'($urandom), {$urandom, $urandom, $urandom}, 8'($urandom));
    end

    // Test mode opens every gate in every cycle, so every entry loads
    test_mode = 1'b1;
    for (int cycle = 0; cycle < TEST_CYCLES; cycle++) begin
      run_cycle(1'b0, 8'($urandom), {$urandom, $urandom, $urandom}, 8'($urandom));
    end

    if (errors == 0) begin
      $display("PASS gating-check: %0d cycles, %0d group clock edges, %0d reads, 0 errors",
               ENTRIES + CYCLES + TEST_CYCLES, openings, reads);
    end else begin
      $display("FAIL gating-check: %0d errors", errors);
    end
    $finish;
  end

endmodule
