// ============================================================================
// position_tb.sv
// Position writes of back-to-back vertices
// ============================================================================

`timescale 1ns/1ps

module position_tb;

  import attribute_setup_arith::*;

  parameter int LANES = 4;
  parameter int SEED  = 1;

  localparam int  FRAME         = (LANES == 4) ? 7 : 6;
  localparam int  SETUP_LATENCY = (LANES == 4) ? 15 : 17;
  localparam int  RESET_LAST    = 5;
  localparam int  FIRST_FRAME   = RESET_LAST + 3;
  localparam int  BYSTANDERS    = 10;
  localparam real PERIOD        = 1.0;
  localparam int  CYCLE_LIMIT   = 5000;
  localparam int  ERROR_LIMIT   = 30;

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
  // Clocks, cycles and frames
  // ==========================================================================

  // Inputs change and outputs are sampled at the falling edge, as in the
  // reset check. Cycle FIRST_FRAME is the first after the core reset and
  // has frame cycle k = 0.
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

  function automatic int frame_cycle(int at);
    return (at - FIRST_FRAME) % FRAME;
  endfunction

  // ==========================================================================
  // Errors
  // ==========================================================================

  int errors;
  int checks;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $error("cycle %0d: %s", cycle, message);
    end
  endfunction

  // ==========================================================================
  // Stimulus values
  // ==========================================================================

  logic [31:0] random_state = 32'h9E37_79B9 ^ 32'(SEED);

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [127:0] random_beat();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  typedef struct {
    logic [7:0]   slot;
    position_t    position;
    logic [127:0] beat [5];
  } vertex_t;

  // x and y within 2,048 pixels, w from 2^-7 to 2^8, one w in four exact
  function automatic vertex_t new_vertex(logic [7:0] slot);
    vertex_t     vertex;
    logic [31:0] x;
    logic [31:0] y;
    logic [31:0] w;
    x = random_word();
    y = random_word();
    w = random_word();
    vertex.slot        = slot;
    vertex.position.x  = {{4{x[19]}}, x[19:0]};
    vertex.position.y  = {{4{y[19]}}, y[19:0]};
    w[30:23]           = 8'(120 + w[30:23] % 15);
    w[31]              = 1'b0;
    if (w[1:0] == 2'd0) begin
      w[22:0] = '0;
    end
    vertex.position.rw = fp_recip(w);
    for (int b = 0; b < 5; b++) begin
      vertex.beat[b] = random_beat();
    end
    vertex.beat[0][23:0]  = vertex.position.x;
    vertex.beat[0][47:24] = vertex.position.y;
    vertex.beat[0][79:48] = w;
    vertex.beat[0][87:80] = slot;
    return vertex;
  endfunction

  // ==========================================================================
  // Expected position table
  // ==========================================================================

  // The value before each slot's last write lets an error name a write that
  // went missing.
  position_t table_value   [256];
  position_t table_before  [256];
  bit        table_written [256];
  bit        table_older   [256];

  function automatic void table_write(position_t position, logic [7:0] slot);
    table_before[slot]  = table_value[slot];
    table_older[slot]   = table_written[slot];
    table_value[slot]   = position;
    table_written[slot] = 1'b1;
  endfunction

  // ==========================================================================
  // Vertex stream
  // ==========================================================================

  int beat0_cycle [$];

  // With start_k at 0 or above, beat 0 of the first vertex is presented in
  // the first cycle with that frame cycle and vtx_ready high. From then on
  // vtx_valid stays high until the last beat is taken.
  task automatic send_vertices(logic [7:0] slots [$], int start_k);
    vertex_t vertices [$];
    int      beat;
    foreach (slots[n]) begin
      vertices.push_back(new_vertex(slots[n]));
    end
    beat0_cycle.delete();

    while (start_k >= 0 && !(frame_cycle(cycle) == start_k && vtx_ready === 1'b1)) begin
      next_cycle();
    end

    beat = 0;
    while (beat < 5 * vertices.size()) begin
      vtx_valid = 1'b1;
      vtx_data  = vertices[beat / 5].beat[beat % 5];
      if (vtx_ready === 1'b1) begin
        if (beat % 5 == 0) begin
          beat0_cycle.push_back(cycle);
          table_write(vertices[beat / 5].position, vertices[beat / 5].slot);
        end
        beat++;
      end
      next_cycle();
    end
    vtx_valid = 1'b0;
    vtx_data  = random_beat();
  endtask

  // ==========================================================================
  // Triangles and plane reads
  // ==========================================================================

  typedef struct {
    logic [7:0]   index;
    logic [7:0]   slot [3];
    logic [319:0] record;
  } triangle_t;

  triangle_t batch    [$];
  triangle_t expected [$];
  int        next_index;
  int        last_accept;

  // The record is taken from the expected table when the triangle is
  // accepted, which is after beat 4 of every vertex it names.
  task automatic send_triangle(logic [7:0] s0, logic [7:0] s1, logic [7:0] s2);
    triangle_t triangle;
    bit        accepted;
    triangle.index   = 8'(next_index);
    triangle.slot[0] = s0;
    triangle.slot[1] = s1;
    triangle.slot[2] = s2;
    next_index++;
    tri_valid = 1'b1;
    tri_data  = {s2, s1, s0, triangle.index};
    do begin
      accepted = tri_ready === 1'b1;
      if (accepted) begin
        if (frame_cycle(cycle) != 0) begin
          fail($sformatf("triangle %0d accepted in frame cycle %0d", triangle.index, frame_cycle(cycle)));
        end
        triangle.record = setup_record(table_value[s0], table_value[s1], table_value[s2], s0, s1, s2);
        batch.push_back(triangle);
        last_accept = cycle;
      end
      next_cycle();
    end while (!accepted);
    tri_valid = 1'b0;
  endtask

  // Reads every record of the batch once its last one is written
  task automatic read_batch();
    while (cycle < last_accept + SETUP_LATENCY) next_cycle();
    foreach (batch[n]) begin
      pl_req_valid = 1'b1;
      pl_req_data  = batch[n].index;
      while (pl_req_ready !== 1'b1) next_cycle();
      expected.push_back(batch[n]);
      next_cycle();
    end
    pl_req_valid = 1'b0;
    while (expected.size() > 0) next_cycle();
    batch.delete();
  endtask

  // Triangles of three slots each over the list, the last one wrapping
  task automatic sweep(logic [7:0] slots [$]);
    for (int n = 0; n < slots.size(); n += 3) begin
      send_triangle(slots[n], slots[(n + 1) % slots.size()], slots[(n + 2) % slots.size()]);
    end
    read_batch();
  endtask

  // ==========================================================================
  // Record check
  // ==========================================================================

  localparam int FIELDS = 14;

  localparam string FIELD_NAME [FIELDS] = '{"x0", "y0", "rw0", "g1x", "g1y", "g2x", "g2y",
                                             "gwx", "gwy", "s0", "s1", "s2", "cull", "bits 319:297"};
  localparam int    FIELD_LOW  [FIELDS] = '{0, 24, 48, 80, 112, 144, 176, 208, 240, 272, 280, 288, 296, 297};
  localparam int    FIELD_BITS [FIELDS] = '{24, 24, 32, 32, 32, 32, 32, 32, 32, 8, 8, 8, 1, 23};

  function automatic void check_record(triangle_t triangle, logic [319:0] observed);
    logic [319:0] mask;
    logic [319:0] previous;
    string        values;
    string        gradients;
    string        message;

    checks++;
    values    = "";
    gradients = "";
    for (int f = 0; f < FIELDS; f++) begin
      mask = ((320'd1 << FIELD_BITS[f]) - 320'd1) << FIELD_LOW[f];
      if ((observed & mask) === (triangle.record & mask)) begin
        continue;
      end
      if (FIELD_NAME[f][0] == "g") begin
        gradients = {gradients, (gradients == "") ? "" : ", ", FIELD_NAME[f]};
      end else begin
        values = {values, $sformatf("; %s is %0h, expected %0h", FIELD_NAME[f],
                                    (observed & mask) >> FIELD_LOW[f],
                                    (triangle.record & mask) >> FIELD_LOW[f])};
      end
    end
    if (values == "" && gradients == "") begin
      return;
    end

    message = $sformatf("record %0d of slots %0d, %0d, %0d", triangle.index,
                        triangle.slot[0], triangle.slot[1], triangle.slot[2]);

    // A stale s0 entry is the usual sign of a write that went elsewhere
    previous        = '0;
    previous[23:0]  = table_before[triangle.slot[0]].x;
    previous[47:24] = table_before[triangle.slot[0]].y;
    previous[79:48] = table_before[triangle.slot[0]].rw;
    if (table_older[triangle.slot[0]] && observed[79:0] === previous[79:0] &&
        observed[79:0] !== triangle.record[79:0]) begin
      message = {message, $sformatf("; x0, y0 and rw0 are those of slot %0d before its last write",
                                    triangle.slot[0])};
    end
    if (gradients != "") begin
      message = {message, "; wrong ", gradients};
    end
    fail({message, values});
  endfunction

  // One held write is enough, and the macros never see a read and a write
  // in one cycle: a write offered while one is held would be lost.
  always @(negedge clk_core) begin
    if (cycle >= FIRST_FRAME) begin
      if (dut.u_position_table.held_valid === 1'b1 && dut.u_position_table.wr_en === 1'b1) begin
        fail("a position write offered while another is held");
      end
      if (dut.u_position_table.rd_en === 1'b1 && dut.u_position_table.write_now === 1'b1) begin
        fail("a position read and write in one cycle");
      end
    end
  end

  // Outputs after the reset, and every plane response against its request
  always @(negedge clk_core) begin
    if (cycle >= FIRST_FRAME) begin
      if ($isunknown({vtx_ready, tri_ready, pl_req_ready, pl_rsp_valid})) begin
        fail("vtx_ready, tri_ready, pl_req_ready or pl_rsp_valid unknown");
      end
      if (pl_rsp_valid === 1'b1) begin
        if (expected.size() == 0) begin
          fail("plane response without a request");
        end else begin
          check_record(expected.pop_front(), pl_rsp_data);
        end
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [7:0] group_slots [FRAME][3];
  logic [7:0] old_slots   [FRAME];
  logic [7:0] all_slots   [$];
  int         back_to_back;

  // Slots 0 and 255 and eight others are written once and never again.
  // Every group's slots and its old slot are written once before the groups.
  task automatic choose_slots();
    logic [7:0] order [254];
    logic [7:0] swap;
    int         pick;
    foreach (order[n]) begin
      order[n] = 8'(n + 1);
    end
    for (int n = 253; n > 0; n--) begin
      pick        = random_word() % (n + 1);
      swap        = order[n];
      order[n]    = order[pick];
      order[pick] = swap;
    end
    pick = 0;
    for (int g = 0; g < FRAME; g++) begin
      for (int v = 0; v < 3; v++) begin
        group_slots[g][v] = order[pick++];
        all_slots.push_back(group_slots[g][v]);
      end
      old_slots[g] = order[pick++];
      all_slots.push_back(old_slots[g]);
    end
    all_slots.push_back(8'd0);
    all_slots.push_back(8'd255);
    for (int n = 0; n < BYSTANDERS - 2; n++) begin
      all_slots.push_back(order[pick++]);
    end
  endtask

  // Three vertices sent with no gaps from a given frame cycle, then every
  // order of their slots and three triangles with the group's old slot
  task automatic group(int start_k);
    logic [7:0] s [$];
    logic [7:0] old;
    int         first;
    int         errors_before;
    s   = '{group_slots[start_k][0], group_slots[start_k][1], group_slots[start_k][2]};
    old = old_slots[start_k];
    errors_before = errors;
    send_vertices(s, start_k);
    first = beat0_cycle[0];

    // Five cycles apart whenever the frame rule allows it
    if (start_k + 5 >= FRAME) begin
      if (beat0_cycle[1] - first == 5) begin
        back_to_back++;
      end else begin
        fail($sformatf("second beat 0 from k = %0d came %0d cycles after the first, not 5",
                       start_k, beat0_cycle[1] - first));
      end
    end

    send_triangle(s[0], s[1], s[2]);
    send_triangle(s[0], s[2], s[1]);
    send_triangle(s[1], s[0], s[2]);
    send_triangle(s[1], s[2], s[0]);
    send_triangle(s[2], s[0], s[1]);
    send_triangle(s[2], s[1], s[0]);
    send_triangle(old, s[0], s[1]);
    send_triangle(s[1], old, s[2]);
    send_triangle(s[2], s[0], old);
    read_batch();
    $display("cycle %4d: slots %0d, %0d, %0d with beat 0 in k = %0d, %0d, %0d (cycles +0, +%0d, +%0d), %0d errors",
             first, s[0], s[1], s[2], frame_cycle(beat0_cycle[0]), frame_cycle(beat0_cycle[1]),
             frame_cycle(beat0_cycle[2]), beat0_cycle[1] - first, beat0_cycle[2] - first,
             errors - errors_before);
  endtask

  initial begin
    int errors_before;

    choose_slots();

    // Resets
    while (cycle < RESET_LAST + 1) next_cycle();
    rst_core_n  = 1'b1;
    axi_aresetn = 1'b1;
    while (cycle < FIRST_FRAME) next_cycle();

    // Every slot written once, paced by vtx_ready, and read back
    send_vertices(all_slots, -1);
    sweep(all_slots);
    $display("cycle %4d: %0d slots written and read back, %0d errors", cycle, all_slots.size(), errors);

    // One group for each frame cycle of the first beat 0
    for (int k = 0; k < FRAME; k++) begin
      group(k);
    end

    // New values in the group slots, the first ones elsewhere
    errors_before = errors;
    sweep(all_slots);
    $display("cycle %4d: %0d slots read again, %0d errors", cycle, all_slots.size(), errors - errors_before);

    if (errors == 0 && checks > 0) begin
      $display("PASS position-check: %0d cycles, %0d records, %0d groups back to back, 0 errors",
               cycle, checks, back_to_back);
    end else begin
      $display("FAIL position-check: %0d errors in %0d records over %0d cycles", errors, checks, cycle);
    end
    $finish;
  end

  // The sequence must end well before this
  initial begin
    while (cycle < CYCLE_LIMIT) next_cycle();
    $display("FAIL position-check: stuck at cycle %0d with %0d records and %0d errors", cycle, checks, errors);
    $finish;
  end

endmodule
