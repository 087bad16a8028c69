// ============================================================================
// reset_tb.sv
// Four-state power-up and reset test of the RTL
// ============================================================================

`timescale 1ns/1ps

module reset_tb;

  parameter int LANES = 4;

  localparam int  SETUP_LATENCY = (LANES == 4) ? 15 : 17;
  localparam real PERIOD        = 1.0;
  localparam int  CYCLE_LIMIT   = 3000;
  localparam int  ERROR_LIMIT   = 30;

  localparam logic [11:0] IDENT     = 12'h000;
  localparam logic [11:0] CONTROL   = 12'h004;
  localparam logic [11:0] TRIANGLES = 12'h010;
  localparam logic [11:0] VERTICES  = 12'h018;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         clk_core      = 1'b0;
  logic         rst_core_n    = 1'b0;
  logic         clk_axi_phase = 1'b1;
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
  logic         axi_bready    = 1'b1;
  wire [1:0]    axi_bresp;
  logic         axi_arvalid   = 1'b0;
  wire          axi_arready;
  logic [11:0]  axi_araddr    = '0;
  wire          axi_rvalid;
  logic         axi_rready    = 1'b1;
  wire [31:0]   axi_rdata;
  wire [1:0]    axi_rresp;
  logic         scan_en       = 1'b0;
  logic         test_mode     = 1'b0;
  logic [15:0]  scan_in       = '0;
  wire [15:0]   scan_out;

  attribute_setup #(.LANES(LANES)) dut (.*);

  // ==========================================================================
  // Clocks and cycle numbers
  // ==========================================================================

  // Cycle c starts with the c-th rising edge of clk_core. clk_axi_phase is
  // high in the even cycles, so clk_axi rises at the start of every even
  // cycle and AXI cycle a covers core cycles 2a and 2a + 1. Inputs change
  // and outputs are sampled at the falling edge.
  int cycle = 0;

  always #(PERIOD / 2) clk_core = !clk_core;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk_core) begin
    clk_axi_phase = (cycle % 2 == 0);
  end

  task automatic next_cycle();
    @(negedge clk_core);
  endtask

  task automatic next_axi_cycle();
    do begin
      @(negedge clk_core);
    end while (cycle % 2 != 0);
  endtask

  // ==========================================================================
  // Errors
  // ==========================================================================

  int errors;
  int checks;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic void expect_value(string name, logic [319:0] observed, logic [319:0] expected);
    checks++;
    if (observed !== expected) begin
      fail($sformatf("%s is %0h, expected %0h", name, observed, expected));
    end
  endfunction

  // ==========================================================================
  // Reset windows
  // ==========================================================================

  // First and last cycle of each reset: core cycles for rst_core_n, AXI
  // cycles for axi_aresetn
  int core_first [$];
  int core_last  [$];
  int axi_first  [$];
  int axi_last   [$];

  function automatic bit in_core_reset(int at);
    foreach (core_first[index]) begin
      if (at >= core_first[index] + 2 && at <= core_last[index] + 2) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit core_reset_ended(int at);
    foreach (core_last[index]) begin
      if (at == core_last[index] + 3) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit in_axi_reset(int at);
    foreach (axi_first[index]) begin
      if (at >= axi_first[index] + 1 && at <= axi_last[index] + 1) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit axi_reset_ended(int at);
    foreach (axi_last[index]) begin
      if (at == axi_last[index] + 2) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Held low from cycle first through cycle last
  task automatic core_reset_pulse(int first, int last);
    core_first.push_back(first);
    core_last.push_back(last);
    $display("cycle %4d: rst_core_n low in cycles %0d to %0d", cycle, first, last);
    while (cycle < first) next_cycle();
    rst_core_n = 1'b0;
    while (cycle < last + 1) next_cycle();
    rst_core_n = 1'b1;
  endtask

  task automatic axi_reset_pulse(int first, int last);
    axi_first.push_back(first);
    axi_last.push_back(last);
    $display("cycle %4d: axi_aresetn low in AXI cycles %0d to %0d", cycle, first, last);
    while (cycle < 2 * first) next_cycle();
    axi_aresetn = 1'b0;
    while (cycle < 2 * (last + 1)) next_cycle();
    axi_aresetn = 1'b1;
  endtask

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  // Checked in every cycle from N + 2 of the power-up reset on: no control
  // output unknown, every ready and response valid low inside a reset, the
  // readies high in the first cycle after it. A response code or data word
  // is defined only while its valid is high, as in AXI, and is checked then.
  logic tri_valid_before;
  int   axi_cycle;
  bit   core_busy;
  int   codes_unknown;

  function automatic void expect_known(string name, logic [319:0] value);
    checks++;
    if ($isunknown(value)) begin
      fail($sformatf("%s unknown", name));
    end
  endfunction

  always @(posedge clk_core) begin
    tri_valid_before <= tri_valid;
  end

  always @(negedge clk_core) begin
    axi_cycle = cycle / 2;
    if (cycle >= 2) begin
      expect_known("vtx_ready", vtx_ready);
      expect_known("tri_ready", tri_ready);
      expect_known("q0_req_ready", q0_req_ready);
      expect_known("q1_req_ready", q1_req_ready);
      expect_known("q0_rsp_valid", q0_rsp_valid);
      expect_known("q1_rsp_valid", q1_rsp_valid);
      expect_known("pl_req_ready", pl_req_ready);
      expect_known("pl_rsp_valid", pl_rsp_valid);
      expect_known("axi_awready", axi_awready);
      expect_known("axi_wready", axi_wready);
      expect_known("axi_bvalid", axi_bvalid);
      expect_known("axi_arready", axi_arready);
      expect_known("axi_rvalid", axi_rvalid);
      expect_known("scan_out", scan_out);
      if (axi_bvalid === 1'b1) expect_known("axi_bresp with axi_bvalid", axi_bresp);
      if (axi_rvalid === 1'b1) expect_known("axi_rresp and axi_rdata with axi_rvalid", {axi_rresp, axi_rdata});
      if (q0_rsp_valid === 1'b1) expect_known("q0 response with its valid", {q0_rsp_tag, q0_rsp_data});
      if (q1_rsp_valid === 1'b1) expect_known("q1 response with its valid", {q1_rsp_tag, q1_rsp_data});
      if (pl_rsp_valid === 1'b1) expect_known("pl_rsp_data with its valid", pl_rsp_data);
      if ($isunknown({axi_bresp, axi_rresp})) codes_unknown++;
    end

    // Core reset, interface section 7.1
    if (in_core_reset(cycle)) begin
      expect_value("readies and response valids in the core reset",
                   {vtx_ready, tri_ready, q0_req_ready, q1_req_ready, pl_req_ready,
                    q0_rsp_valid, q1_rsp_valid, pl_rsp_valid}, '0);
    end
    if (core_reset_ended(cycle)) begin
      expect_value("readies after the core reset",
                   {vtx_ready, tri_ready, q0_req_ready, q1_req_ready, pl_req_ready},
                   {1'b1, tri_valid_before, 1'b1, 1'b1, 1'b1});
    end

    // AXI reset, interface section 7.2
    if (in_axi_reset(axi_cycle)) begin
      expect_value("AXI readies and valids in the AXI reset",
                   {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid}, '0);
    end
    if (axi_reset_ended(axi_cycle)) begin
      expect_value("AXI readies after the AXI reset", {axi_awready, axi_wready, axi_arready}, 3'b111);
    end

    // Each reset leaves the other side running
    if (cycle >= 2 && !in_axi_reset(axi_cycle) && !axi_reset_ended(axi_cycle) && in_core_reset(cycle)
        && axi_cycle > axi_last[0] + 2) begin
      expect_value("AXI readies in a core reset", {axi_awready, axi_wready, axi_arready}, 3'b111);
    end
    if (in_axi_reset(axi_cycle) && !in_core_reset(cycle) && !core_busy && cycle > core_last[0] + 3) begin
      expect_value("core readies in an AXI reset", {vtx_ready, q0_req_ready, q1_req_ready, pl_req_ready},
                   4'b1111);
    end
  end

  // ==========================================================================
  // Macro clock gates
  // ==========================================================================

  // The enable of each macro clock gate is sampled at the rising edge, where
  // its latch closes, from the first cycle after the power-up core reset to
  // the end, later resets of either kind included. An unknown enable gives
  // the macro an unknown clock.
  localparam int GATES = 12;

  localparam string GATE_NAMES [GATES] = '{
    "bank0", "bank1", "bank2", "bank3", "bank4", "bank5", "bank6", "bank7",
    "position0", "position1", "record_low", "record_high"};

  wire [GATES-1:0] gate_enables = {
    dut.u_triangle_buffer.u_record_high.u_clock_gate.u_cell.ENA,
    dut.u_triangle_buffer.u_record_low.u_clock_gate.u_cell.ENA,
    dut.u_position_table.u_sram1.u_clock_gate.u_cell.ENA,
    dut.u_position_table.u_sram0.u_clock_gate.u_cell.ENA,
    dut.u_param_buffer.g_bank[7].u_bank.u_clock_gate.u_cell.ENA,
    dut.u_param_buffer.g_bank[6].u_bank.u_clock_gate.u_cell.ENA,
    dut.u_param_buffer.g_bank[5].u_bank.u_clock_gate.u_cell.ENA,
    dut.u_param_buffer.g_bank[4].u_bank.u_clock_gate.u_cell.ENA,
    dut.u_param_buffer.g_bank[3].u_bank.u_clock_gate.u_cell.ENA,
    dut.u_param_buffer.g_bank[2].u_bank.u_clock_gate.u_cell.ENA,
    dut.u_param_buffer.g_bank[1].u_bank.u_clock_gate.u_cell.ENA,
    dut.u_param_buffer.g_bank[0].u_bank.u_clock_gate.u_cell.ENA};

  int gate_cycles;

  always @(posedge clk_core) begin
    if (core_last.size() > 0 && cycle >= core_last[0] + 3) begin
      gate_cycles++;
      for (int gate = 0; gate < GATES; gate++) begin
        checks++;
        if ($isunknown(gate_enables[gate])) begin
          fail($sformatf("clock gate enable of macro %s unknown", GATE_NAMES[gate]));
        end
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Vertex v sits at slot 10 + v with w = 2^v, so 1/w is exact and each
  // premultiplied varying is the varying with its exponent lowered by v.
  function automatic logic [31:0] varying(int vertex, int index);
    return 32'h3F80_0000 + (32'(index) << 23 >> 4) + (32'(vertex) << 8) + 32'(index);
  endfunction

  function automatic logic [23:0] position(int pixels);
    return 24'(pixels * 256);
  endfunction

  int vertex_x [3] = '{100, 900, 300};
  int vertex_y [3] = '{120, 200, 700};

  task automatic vertex_beat(logic [127:0] data);
    vtx_valid = 1'b1;
    vtx_data  = data;
    while (vtx_ready !== 1'b1) next_cycle();
    next_cycle();
    vtx_valid = 1'b0;
  endtask

  task automatic send_vertex(int vertex);
    logic [127:0] data;
    data         = '0;
    data[23:0]   = position(vertex_x[vertex]);
    data[47:24]  = position(vertex_y[vertex]);
    data[79:48]  = 32'h3F80_0000 + (32'(vertex) << 23);
    data[87:80]  = 8'(10 + vertex);
    data[92:88]  = 5'd16;
    vertex_beat(data);
    for (int beat = 1; beat <= 4; beat++) begin
      for (int lane = 0; lane < 4; lane++) begin
        data[32*lane +: 32] = varying(vertex, 4 * (beat - 1) + lane);
      end
      vertex_beat(data);
    end
  endtask

  task automatic send_triangle(logic [7:0] index);
    tri_valid = 1'b1;
    tri_data  = {8'd12, 8'd11, 8'd10, index};
    while (tri_ready !== 1'b1) next_cycle();
    next_cycle();
    tri_valid = 1'b0;
  endtask

  task automatic plane_read(logic [7:0] index);
    logic [319:0] record;
    pl_req_valid = 1'b1;
    pl_req_data  = index;
    while (pl_req_ready !== 1'b1) next_cycle();
    next_cycle();
    pl_req_valid = 1'b0;
    while (pl_rsp_valid !== 1'b1) next_cycle();
    record = pl_rsp_data;
    $display("cycle %4d: record %0d returned", cycle, index);
    expect_value("record x0, y0", record[47:0], {position(vertex_y[0]), position(vertex_x[0])});
    expect_value("record rw0", record[79:48], 32'h3F80_0000);
    expect_value("record slots and cull", record[296:272], {1'b0, 8'd12, 8'd11, 8'd10});
  endtask

  // Port 0 fetches pair 2, port 1 pair 5, in the same cycle
  task automatic quad_fetch();
    logic [31:0] request [2];
    logic [191:0] expected [2];
    bit done [2];
    bit taken [2];
    int pair;
    for (int port = 0; port < 2; port++) begin
      pair = (port == 0) ? 2 : 5;
      request[port] = {5'(20 + port), 3'(pair), 8'd12, 8'd11, 8'd10};
      for (int vertex = 0; vertex < 3; vertex++) begin
        expected[port][64*vertex +: 64] = {varying(vertex, 2 * pair + 1) - (32'(vertex) << 23),
                                           varying(vertex, 2 * pair) - (32'(vertex) << 23)};
      end
    end
    q0_req_valid = 1'b1;
    q0_req_data  = request[0];
    q1_req_valid = 1'b1;
    q1_req_data  = request[1];
    while (q0_req_valid || q1_req_valid) begin
      taken[0] = q0_req_valid && q0_req_ready === 1'b1;
      taken[1] = q1_req_valid && q1_req_ready === 1'b1;
      next_cycle();
      if (taken[0]) begin
        q0_req_valid = 1'b0;
      end
      if (taken[1]) begin
        q1_req_valid = 1'b0;
      end
    end
    done = '{1'b0, 1'b0};
    while (!(done[0] && done[1])) begin
      if (q0_rsp_valid === 1'b1) begin
        expect_value("q0 response", {q0_rsp_tag, q0_rsp_data}, {request[0][31:27], expected[0]});
        $display("cycle %4d: quad response on port 0", cycle);
        done[0] = 1'b1;
      end
      if (q1_rsp_valid === 1'b1) begin
        expect_value("q1 response", {q1_rsp_tag, q1_rsp_data}, {request[1][31:27], expected[1]});
        $display("cycle %4d: quad response on port 1", cycle);
        done[1] = 1'b1;
      end
      next_cycle();
    end
  endtask

  task automatic core_traffic(logic [7:0] index);
    int accepted;
    core_busy = 1'b1;
    for (int vertex = 0; vertex < 3; vertex++) begin
      send_vertex(vertex);
    end
    send_triangle(index);
    accepted = cycle - 1;
    $display("cycle %4d: triangle %0d accepted", accepted, index);
    while (cycle < accepted + SETUP_LATENCY + 2) next_cycle();
    plane_read(index);
    quad_fetch();
    repeat (10) next_cycle();
    core_busy = 1'b0;
  endtask

  // ==========================================================================
  // AXI transfers
  // ==========================================================================

  task automatic axi_read(logic [11:0] address, logic [31:0] expected);
    next_axi_cycle();
    axi_arvalid = 1'b1;
    axi_araddr  = address;
    while (axi_arready !== 1'b1) next_axi_cycle();
    next_axi_cycle();
    axi_arvalid = 1'b0;
    while (axi_rvalid !== 1'b1) next_axi_cycle();
    expect_value($sformatf("read of 0x%03h", address), {axi_rresp, axi_rdata}, {2'b00, expected});
    $display("cycle %4d: AXI read of 0x%03h returned %h", cycle, address, axi_rdata);
    next_axi_cycle();
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    bit address_taken;
    bit data_taken;
    next_axi_cycle();
    axi_awvalid = 1'b1;
    axi_awaddr  = address;
    axi_wvalid  = 1'b1;
    axi_wdata   = data;
    axi_wstrb   = 4'b0001;
    while (axi_awvalid || axi_wvalid) begin
      address_taken = axi_awvalid && axi_awready === 1'b1;
      data_taken    = axi_wvalid && axi_wready === 1'b1;
      next_axi_cycle();
      if (address_taken) begin
        axi_awvalid = 1'b0;
      end
      if (data_taken) begin
        axi_wvalid = 1'b0;
      end
    end
    while (axi_bvalid !== 1'b1) next_axi_cycle();
    expect_value($sformatf("write response of 0x%03h", address), axi_bresp, 2'b00);
    $display("cycle %4d: AXI write of 0x%03h answered %b", cycle, address, axi_bresp);
    next_axi_cycle();
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  localparam logic [31:0] IDENT_VALUE = {16'h4153, 8'h02, 8'(LANES)};

  initial begin
    fork
      core_reset_pulse(0, 5);
      axi_reset_pulse(0, 2);
    join

    // Power-up reset, then traffic
    fork
      core_traffic(8'd7);
      begin
        axi_read(IDENT, IDENT_VALUE);
        axi_read(CONTROL, 32'd1);
        axi_write(CONTROL, 32'd1);
      end
    join
    axi_read(TRIANGLES, 32'd1);
    axi_read(VERTICES, 32'd3);

    // Core reset alone, then traffic presented from the first cycle after
    // rst_core_n rises
    core_reset_pulse(cycle + 4, cycle + 7);
    core_traffic(8'd9);
    axi_read(CONTROL, 32'd1);

    // AXI reset alone with both facing fields set, then registers again
    axi_write(CONTROL, 32'hD);
    axi_read(CONTROL, 32'hD);
    axi_reset_pulse(cycle / 2 + 3, cycle / 2 + 5);
    axi_read(IDENT, IDENT_VALUE);
    axi_read(CONTROL, 32'd1);
    axi_read(TRIANGLES, 32'd1);

    // Core reset alone with both facing fields set, which it keeps
    axi_write(CONTROL, 32'hD);
    core_reset_pulse(cycle + 4, cycle + 7);
    axi_read(CONTROL, 32'hD);
    repeat (100) next_cycle();

    $display("note: axi_bresp or axi_rresp unknown with its valid low in %0d cycles", codes_unknown);
    $display("note: %0d macro clock gate enables checked in each of %0d cycles", GATES, gate_cycles);
    if (errors == 0 && checks > 0) begin
      $display("PASS reset-check: %0d cycles, %0d checks, 0 errors", cycle, checks);
    end else begin
      $display("FAIL reset-check: %0d errors in %0d checks over %0d cycles", errors, checks, cycle);
    end
    $finish;
  end

  // The sequence must end well before this
  initial begin
    while (cycle < CYCLE_LIMIT) next_cycle();
    $display("FAIL reset-check: stuck at cycle %0d, %0d errors in %0d checks", cycle, errors, checks);
    $finish;
  end

endmodule
