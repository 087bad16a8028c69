// ============================================================================
// quad_fetch.sv
// Quad ports, bank arbitration and read crossbar
// ============================================================================

module quad_fetch (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         core_reset_early,
  input  logic         test_mode,

  input  logic         q0_req_valid,
  output logic         q0_req_ready,
  input  logic [31:0]  q0_req_data,
  output logic         q0_rsp_valid,
  output logic [4:0]   q0_rsp_tag,
  output logic [191:0] q0_rsp_data,

  input  logic         q1_req_valid,
  output logic         q1_req_ready,
  input  logic [31:0]  q1_req_data,
  output logic         q1_rsp_valid,
  output logic [4:0]   q1_rsp_tag,
  output logic [191:0] q1_rsp_data,

  input  logic         write_soon,
  output logic [7:0]   grant_valid,
  output logic [63:0]  grant_addr,
  input  logic [511:0] bank_data,

  output logic         ev_q0_fetch,
  output logic         ev_q1_fetch,
  output logic         ev_conflict_stall,
  output logic         ev_write_stall,
  output logic         quad_idle
);

  localparam int PORTS = 2;
  localparam int READS = 6;
  localparam int BANKS = 8;

  // ==========================================================================
  // Port arrays
  // ==========================================================================

  logic [PORTS-1:0] req_valid;
  logic [PORTS-1:0] req_ready;
  logic [31:0]      req_data [PORTS];
  logic [PORTS-1:0] rsp_valid;
  logic [4:0]       rsp_tag  [PORTS];
  logic [191:0]     rsp_data [PORTS];
  logic [PORTS-1:0] accept;

  assign req_valid[0] = q0_req_valid;
  assign req_valid[1] = q1_req_valid;
  assign req_data[0]  = q0_req_data;
  assign req_data[1]  = q1_req_data;

  assign q0_req_ready = req_ready[0];
  assign q1_req_ready = req_ready[1];
  assign q0_rsp_valid = rsp_valid[0];
  assign q1_rsp_valid = rsp_valid[1];
  assign q0_rsp_tag   = rsp_tag[0];
  assign q1_rsp_tag   = rsp_tag[1];
  assign q0_rsp_data  = rsp_data[0];
  assign q1_rsp_data  = rsp_data[1];

  assign accept = req_valid & req_ready;

  assign ev_q0_fetch = accept[0];
  assign ev_q1_fetch = accept[1];

  // Read r is vertex r % 3 of port r / 3, which is also the grant order
  logic [7:0] input_slot [READS];
  logic [2:0] input_bank [READS];
  logic [4:0] input_tag  [PORTS];

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      input_tag[p] = req_data[p][31:27];
      for (int v = 0; v < 3; v++) begin
        input_slot[3*p+v] = req_data[p][8*v +: 8];
        input_bank[3*p+v] = req_data[p][8*v +: 3] + req_data[p][26:24];
      end
    end
  end

  // ==========================================================================
  // Skid and request registers
  // ==========================================================================

  logic [PORTS-1:0] skid_valid;
  logic [4:0]       skid_tag   [PORTS];
  logic [7:0]       skid_slot  [READS];
  logic [2:0]       skid_bank  [READS];

  logic [PORTS-1:0] stage_valid;
  logic [4:0]       stage_tag  [PORTS];
  logic [7:0]       stage_slot [READS];
  logic [2:0]       stage_bank [READS];
  logic [READS-1:0] granted;

  logic             advance;
  logic [READS-1:0] grant;
  logic [PORTS-1:0] skid_next;

  // Skid data loads whenever the skid is empty, so only accepts set its valid
  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (!skid_valid[p]) begin
        skid_tag[p] <= input_tag[p];
        for (int v = 0; v < 3; v++) begin
          skid_slot[3*p+v] <= input_slot[3*p+v];
          skid_bank[3*p+v] <= input_bank[3*p+v];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (advance) begin
        if (skid_valid[p]) begin
          stage_tag[p] <= skid_tag[p];
          for (int v = 0; v < 3; v++) begin
            stage_slot[3*p+v] <= skid_slot[3*p+v];
            stage_bank[3*p+v] <= skid_bank[3*p+v];
          end
        end else begin
          stage_tag[p] <= input_tag[p];
          for (int v = 0; v < 3; v++) begin
            stage_slot[3*p+v] <= input_slot[3*p+v];
            stage_bank[3*p+v] <= input_bank[3*p+v];
          end
        end
      end
    end
  end

  assign skid_next = advance ? '0 : (skid_valid | accept);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      skid_valid  <= '0;
      stage_valid <= '0;
      granted     <= '0;
    end else begin
      skid_valid <= skid_next;
      if (advance) begin
        stage_valid <= skid_valid | accept;
        granted     <= '0;
      end else begin
        granted <= granted | grant;
      end
    end
  end

  // ==========================================================================
  // Bank arbitration
  // ==========================================================================

  logic             write_ahead;
  logic             write_cycle;
  logic             arbitrate;
  logic [READS-1:0] pending;
  logic [READS-1:0] bank_taken;
  logic [READS-1:0] first;
  logic [READS-1:0] shared;

  // The parameter write owns the banks in its cycle
  assign arbitrate = !write_cycle && !core_reset;

  always_comb begin
    for (int r = 0; r < READS; r++) begin
      pending[r] = stage_valid[r/3] && !granted[r];
    end
  end

  // First outstanding read of each bank
  always_comb begin
    for (int r = 0; r < READS; r++) begin
      bank_taken[r] = 1'b0;
      for (int j = 0; j < r; j++) begin
        if (pending[j] && stage_bank[j] == stage_bank[r]) begin
          bank_taken[r] = 1'b1;
        end
      end
      first[r] = pending[r] && !bank_taken[r];
    end
  end

  // Later reads of the granted address share the access
  always_comb begin
    for (int r = 0; r < READS; r++) begin
      shared[r] = 1'b0;
      for (int j = 0; j < r; j++) begin
        if (first[j] && stage_bank[j] == stage_bank[r] && stage_slot[j] == stage_slot[r]) begin
          shared[r] = 1'b1;
        end
      end
      grant[r] = arbitrate && pending[r] && (first[r] || shared[r]);
    end
  end

  always_comb begin
    grant_valid = '0;
    grant_addr  = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int r = 0; r < READS; r++) begin
        if (first[r] && stage_bank[r] == 3'(b)) begin
          grant_valid[b]        = arbitrate;
          grant_addr[8*b +: 8] |= stage_slot[r];
        end
      end
    end
  end

  assign advance = &(~pending | grant);

  assign ev_conflict_stall = arbitrate && !advance;

  // ==========================================================================
  // Readies
  // ==========================================================================

  logic write_hold;
  logic write_hold_next;

  // A fetch that waits in W-1 arbitrates in W, so the readies stay low in W
  // to keep a fetch accepted then from queueing behind it
  assign write_hold_next = write_ahead && (|skid_valid || !advance);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_ahead <= 1'b0;
      write_cycle <= 1'b0;
      write_hold  <= 1'b0;
    end else begin
      write_ahead <= write_soon;
      write_cycle <= write_ahead;
      write_hold  <= write_hold_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (core_reset_early) begin
        req_ready[p] <= 1'b0;
      end else if (core_reset) begin
        req_ready[p] <= 1'b1;
      end else begin
        req_ready[p] <= !skid_next[p] && !write_soon && !write_hold_next;
      end
    end
  end

  assign ev_write_stall = write_ahead || write_hold;

  // ==========================================================================
  // Grant pipeline
  // ==========================================================================

  logic [PORTS-1:0] fetch_valid_d1;
  logic [PORTS-1:0] fetch_valid_d2;
  logic [PORTS-1:0] fetch_valid_d3;
  logic [4:0]       tag_d1 [PORTS];
  logic [4:0]       tag_d2 [PORTS];
  logic [4:0]       tag_d3 [PORTS];
  logic [READS-1:0] direct_d1;
  logic [READS-1:0] direct_d2;
  logic [READS-1:0] direct_d3;
  logic [READS-1:0] capture_d1;
  logic [READS-1:0] capture_d2;
  logic [READS-1:0] capture_d3;
  logic [2:0]       bank_d1 [READS];
  logic [2:0]       bank_d2 [READS];
  logic [2:0]       bank_d3 [READS];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      fetch_valid_d1 <= '0;
      fetch_valid_d2 <= '0;
      fetch_valid_d3 <= '0;
      direct_d1      <= '0;
      direct_d2      <= '0;
      direct_d3      <= '0;
      capture_d1     <= '0;
      capture_d2     <= '0;
      capture_d3     <= '0;
    end else begin
      fetch_valid_d1 <= advance ? stage_valid : '0;
      fetch_valid_d2 <= fetch_valid_d1;
      fetch_valid_d3 <= fetch_valid_d2;
      direct_d1      <= advance ? grant : '0;
      direct_d2      <= direct_d1;
      direct_d3      <= direct_d2;
      capture_d1     <= advance ? '0 : grant;
      capture_d2     <= capture_d1;
      capture_d3     <= capture_d2;
    end
  end

  always_ff @(posedge clk) begin
    tag_d1  <= stage_tag;
    tag_d2  <= tag_d1;
    tag_d3  <= tag_d2;
    bank_d1 <= stage_bank;
    bank_d2 <= bank_d1;
    bank_d3 <= bank_d2;
  end

  // ==========================================================================
  // Read crossbar and hold registers
  // ==========================================================================

  logic [63:0]      crossbar_data [READS];
  logic [63:0]      hold_data     [READS];
  logic [READS-1:0] hold_clk;

  always_comb begin
    for (int r = 0; r < READS; r++) begin
      crossbar_data[r] = bank_data[64*bank_d3[r] +: 64];
    end
  end

  for (genvar r = 0; r < READS; r++) begin : g_hold
    logic [63:0] hold_reg;

    clock_gate u_hold_gate (
      .clk       (clk),
      .enable    (capture_d3[r]),
      .test_mode (test_mode),
      .gated_clk (hold_clk[r])
    );

    always_ff @(posedge hold_clk[r]) begin
      hold_reg <= crossbar_data[r];
    end

    assign hold_data[r] = hold_reg;
  end

  // ==========================================================================
  // Response registers
  // ==========================================================================

  logic [PORTS-1:0] response_clk;
  logic [PORTS-1:0] response_load;

  // Responses due inside the reset are dropped, data and tag included
  assign response_load = (core_reset_early || core_reset) ? '0 : fetch_valid_d3;

  for (genvar p = 0; p < PORTS; p++) begin : g_response
    logic [4:0]   tag_reg;
    logic [191:0] data_reg;

    clock_gate u_response_gate (
      .clk       (clk),
      .enable    (response_load[p]),
      .test_mode (test_mode),
      .gated_clk (response_clk[p])
    );

    always_ff @(posedge response_clk[p]) begin
      tag_reg <= tag_d3[p];
      for (int v = 0; v < 3; v++) begin
        if (direct_d3[3*p+v]) begin
          data_reg[64*v +: 64] <= crossbar_data[3*p+v];
        end else begin
          data_reg[64*v +: 64] <= hold_data[3*p+v];
        end
      end
    end

    assign rsp_tag[p]  = tag_reg;
    assign rsp_data[p] = data_reg;
  end

  always_ff @(posedge clk) begin
    rsp_valid <= response_load;
  end

  // ==========================================================================
  // Idle
  // ==========================================================================

  assign quad_idle = !(|skid_valid || |stage_valid || |fetch_valid_d1 || |fetch_valid_d2 || |fetch_valid_d3 || |rsp_valid);

endmodule
