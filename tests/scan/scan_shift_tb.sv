// ============================================================================
// scan_shift_tb.sv
// Shift test of every scan chain of the netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  // Shift runs at 100 MHz
  localparam real PERIOD      = 10.0;
  localparam int  EXTRA_BITS  = 96;
  localparam int  ERROR_LIMIT = 20;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         clk_core      = 1'b0;
  logic         rst_core_n    = 1'b0;
  // The clk_axi chain shifts only through the test-mode opening of the
  // divider gate, as the phase input stays low.
  logic         clk_axi_phase = 1'b0;
  logic         vtx_valid     = 1'b0;
  wire          vtx_ready;
  logic [127:0] vtx_data      = '0;
  logic         tri_valid     = 1'b0;
  wire          tri_ready;
  logic [31:0]  tri_data      = '0;
  logic         q0_req_valid  = 1'b0;
  wire          q0_req_ready;
  logic [31:0]  q0_req_data   = '0;
  wire          q0_rsp_valid;
  wire [4:0]    q0_rsp_tag;
  wire [191:0]  q0_rsp_data;
  logic         q1_req_valid  = 1'b0;
  wire          q1_req_ready;
  logic [31:0]  q1_req_data   = '0;
  wire          q1_rsp_valid;
  wire [4:0]    q1_rsp_tag;
  wire [191:0]  q1_rsp_data;
  logic         pl_req_valid  = 1'b0;
  wire          pl_req_ready;
  logic [7:0]   pl_req_data   = '0;
  wire          pl_rsp_valid;
  wire [319:0]  pl_rsp_data;
  logic         axi_aresetn   = 1'b0;
  logic         axi_awvalid   = 1'b0;
  wire          axi_awready;
  logic [11:0]  axi_awaddr    = '0;
  logic         axi_wvalid    = 1'b0;
  wire          axi_wready;
  logic [31:0]  axi_wdata     = '0;
  logic [3:0]   axi_wstrb     = '0;
  wire          axi_bvalid;
  logic         axi_bready    = 1'b0;
  wire [1:0]    axi_bresp;
  logic         axi_arvalid   = 1'b0;
  wire          axi_arready;
  logic [11:0]  axi_araddr    = '0;
  wire          axi_rvalid;
  logic         axi_rready    = 1'b0;
  wire [31:0]   axi_rdata;
  wire [1:0]    axi_rresp;
  logic         scan_en       = 1'b1;
  logic         test_mode     = 1'b1;
  logic [15:0]  scan_in       = '0;
  wire [15:0]   scan_out;

  attribute_setup dut (.*);

  // ==========================================================================
  // Patterns
  // ==========================================================================

  int longest;
  int cycles;
  bit pattern [SCAN_CHAINS][];

  // Each chain gets its own pseudo-random stream, so that a link between
  // two chains shows up as a mismatch.
  function automatic void make_patterns();
    longint unsigned state;
    longest = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      if (SCAN_LENGTH[chain] > longest) begin
        longest = SCAN_LENGTH[chain];
      end
    end
    cycles = longest + EXTRA_BITS;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      state = 64'h9E37_79B9_7F4A_7C15 * (chain + 1);
      pattern[chain] = new[cycles + 1];
      for (int bit_index = 0; bit_index <= cycles; bit_index++) begin
        state ^= state << 13;
        state ^= state >> 7;
        state ^= state << 17;
        pattern[chain][bit_index] = state[40];
      end
    end
  endfunction

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  int compared [SCAN_CHAINS];
  int early    [SCAN_CHAINS];
  int wrong    [SCAN_CHAINS];
  int errors;

  function automatic void report(int chain, int cycle, string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("ERROR chain %0d, shift %0d: %s", chain, cycle, message);
    end
  endfunction

  always #(PERIOD / 2) clk_core = !clk_core;

  initial begin
    logic expected;
    logic observed;
    int   total_compared;
    int   failing_chains;

    make_patterns();
    $display("Shifting %0d chains, longest %0d flops, for %0d cycles", SCAN_CHAINS, longest, cycles);

    // Bit k of a chain's pattern enters at the edge that closes shift k, and
    // after that edge the chain's last flop holds bit k - length + 1.
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      scan_in[chain] = pattern[chain][0];
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk_core);
      @(negedge clk_core);
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        observed = scan_out[chain];
        if (cycle + 1 < SCAN_LENGTH[chain]) begin
          // The flops start unknown, so nothing known may come out early
          if (!$isunknown(observed)) begin
            early[chain]++;
            report(chain, cycle, $sformatf("known value %b before the pattern can arrive", observed));
          end
        end else begin
          expected = pattern[chain][cycle + 1 - SCAN_LENGTH[chain]] ^ SCAN_INVERT[chain];
          compared[chain]++;
          if (observed !== expected) begin
            wrong[chain]++;
            report(chain, cycle, $sformatf("scan_out %b, expected %b", observed, expected));
          end
        end
        scan_in[chain] = pattern[chain][cycle + 1];
      end
    end

    // ========================================================================
    // Summary
    // ========================================================================

    total_compared = 0;
    failing_chains = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      $display("chain %2d  length %4d  %s  compared %4d  early %4d  wrong %4d", chain,
               SCAN_LENGTH[chain], SCAN_INVERT[chain] ? "inverting" : "in phase ",
               compared[chain], early[chain], wrong[chain]);
      total_compared += compared[chain];
      if (early[chain] != 0 || wrong[chain] != 0 || compared[chain] == 0) begin
        failing_chains++;
      end
    end
    if (failing_chains == 0) begin
      $display("PASS scan-shift: %0d chains, %0d bits compared, 0 errors", SCAN_CHAINS, total_compared);
    end else begin
      $display("FAIL scan-shift: %0d of %0d chains wrong, %0d errors in %0d bits compared",
               failing_chains, SCAN_CHAINS, errors, total_compared);
    end
    $finish;
  end

endmodule
