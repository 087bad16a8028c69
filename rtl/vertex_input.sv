// ============================================================================
// vertex_input.sv
// Vertex beats, varying buffer and pending slots
// ============================================================================

module vertex_input (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         core_reset_early,

  // Vertex stream
  input  logic         vtx_valid,
  output logic         vtx_ready,
  input  logic [127:0] vtx_data,

  // Frame schedule and reciprocal
  input  logic         frame_next_start,
  input  logic         premult_slot_next,
  input  logic [1:0]   premult_group_next,
  input  logic         recip_free,
  output logic [31:0]  w_operand,
  input  logic [31:0]  recip_result,

  // Position table write
  output logic         pos_wr_en,
  output logic [7:0]   pos_wr_addr,
  output logic [79:0]  pos_wr_data,

  // Premultiply operands of this cycle
  output logic         premult_issue,
  output logic [1:0]   premult_group,
  output logic [7:0]   premult_slot,
  output logic [3:0]   premult_lane_valid,
  output logic [31:0]  premult_rw,
  output logic [127:0] premult_varying,

  // Pending slots of the next cycle, without and with a beat taken now
  output logic [15:0]  pending_slot,
  output logic [1:0]   pending_idle,
  output logic [1:0]   pending_taken,
  output logic [7:0]   new_slot,
  output logic         new_slot_taken,

  output logic         ev_vertex,
  output logic         vertex_idle
);

  // ==========================================================================
  // Beat sequence
  // ==========================================================================

  logic [2:0] beat;
  logic       handshake;
  logic       beat0_accept;
  logic       beat4_accept;

  assign handshake    = vtx_valid & vtx_ready;
  assign beat0_accept = handshake & (beat == 3'd0);
  assign beat4_accept = handshake & (beat == 3'd4);

  always_ff @(posedge clk) begin
    if (core_reset || beat4_accept) begin
      beat <= 3'd0;
    end else if (handshake) begin
      beat <= beat + 3'd1;
    end
  end

  assign ev_vertex = beat4_accept;

  // Header fields
  logic [4:0]  count_field;
  logic [4:0]  header_count;
  logic [7:0]  header_slot;
  logic [23:0] head_x;
  logic [23:0] head_y;
  logic [31:0] head_w;
  logic [7:0]  head_slot;

  assign count_field  = vtx_data[92:88];
  assign header_count = (count_field > 5'd16) ? 5'd16 : count_field;
  assign header_slot  = vtx_data[87:80];

  always_ff @(posedge clk) begin
    if (beat0_accept) begin
      head_x    <= vtx_data[23:0];
      head_y    <= vtx_data[47:24];
      head_w    <= vtx_data[79:48];
      head_slot <= header_slot;
    end
  end

  // ==========================================================================
  // Reciprocal of w and position table write
  // ==========================================================================

  logic w_waiting;
  logic w_issued;
  logic rw_arrives;

  assign w_operand = head_w;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      w_waiting  <= 1'b0;
      w_issued   <= 1'b0;
      rw_arrives <= 1'b0;
    end else begin
      w_waiting  <= beat0_accept | (w_waiting & ~recip_free);
      w_issued   <= w_waiting & recip_free;
      rw_arrives <= w_issued;
    end
  end

  // The table is kept through a core reset, so a write is dropped in reset
  assign pos_wr_en   = rw_arrives & ~core_reset;
  assign pos_wr_addr = head_slot;
  assign pos_wr_data = {head_x, head_y, recip_result};

  // ==========================================================================
  // Varying buffer entries
  // ==========================================================================

  logic         alloc_entry;
  logic         receive_entry;
  logic         oldest_entry;
  logic         premult_entry;
  logic         premult_active;
  logic [1:0]   allocated;
  logic [1:0]   beats_done;
  logic [1:0]   rw_done;
  logic [1:0]   pending;
  logic [1:0]   entry_load;
  logic [1:0]   entry_free;
  logic [1:0]   entry_start;
  logic [1:0]   rw_here;
  logic [1:0]   complete_idle;
  logic [1:0]   complete_taken;
  logic [1:0]   complete_next;
  logic [7:0]   entry_slot     [2];
  logic [4:0]   entry_count    [2];
  logic [31:0]  entry_rw       [2];
  logic [511:0] entry_varyings [2];

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic beat4_next;

    // Complete once beat 4 and rw are both held, with or without beat 4 now
    assign beat4_next        = (beat == 3'd4) & (receive_entry == e);
    assign rw_here[e]        = rw_arrives & (receive_entry == e);
    assign complete_idle[e]  = allocated[e] & beats_done[e] & (rw_done[e] | rw_here[e]);
    assign complete_taken[e] = allocated[e] & (beats_done[e] | beat4_next) & (rw_done[e] | rw_here[e]);
    assign complete_next[e]  = handshake ? complete_taken[e] : complete_idle[e];

    assign entry_load[e]  = beat0_accept & (alloc_entry == e);
    assign entry_free[e]  = frame_next_start & premult_active & (premult_entry == e);
    assign entry_start[e] = frame_next_start & (oldest_entry == e) & complete_next[e];

    always_ff @(posedge clk) begin
      if (core_reset) begin
        allocated[e] <= 1'b0;
      end else if (entry_load[e]) begin
        allocated[e] <= 1'b1;
      end else if (entry_free[e]) begin
        allocated[e] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (core_reset || entry_load[e]) begin
        beats_done[e] <= 1'b0;
        rw_done[e]    <= 1'b0;
      end else begin
        beats_done[e] <= beats_done[e] | (beat4_accept & (receive_entry == e));
        rw_done[e]    <= rw_done[e] | rw_here[e];
      end
    end

    always_ff @(posedge clk) begin
      if (entry_load[e]) begin
        entry_slot[e]  <= header_slot;
        entry_count[e] <= header_count;
      end
      if (rw_here[e]) begin
        entry_rw[e] <= recip_result;
      end
    end
  end

  // Beats 1 to 4 fill the entry of the vertex being received
  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      for (int g = 0; g < 4; g++) begin
        if (handshake && beat == 3'(g + 1) && receive_entry == 1'(e)) begin
          entry_varyings[e][128*g +: 128] <= vtx_data;
        end
      end
    end
  end

  // ==========================================================================
  // Premultiply frame
  // ==========================================================================

  // A vertex complete by the end of a frame is premultiplied in the next one
  logic       premult_start;
  logic       premult_active_next;
  logic       premult_entry_next;
  logic [4:0] premult_count_next;

  assign premult_start       = |entry_start;
  assign premult_active_next = frame_next_start ? complete_next[oldest_entry] : premult_active;
  assign premult_entry_next  = frame_next_start ? oldest_entry : premult_entry;
  assign premult_count_next  = entry_count[premult_entry_next];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      alloc_entry    <= 1'b0;
      receive_entry  <= 1'b0;
      oldest_entry   <= 1'b0;
      premult_entry  <= 1'b0;
      premult_active <= 1'b0;
    end else begin
      alloc_entry    <= alloc_entry ^ beat0_accept;
      oldest_entry   <= oldest_entry ^ premult_start;
      premult_entry  <= premult_entry_next;
      premult_active <= premult_active_next;
      if (beat0_accept) begin
        receive_entry <= alloc_entry;
      end
    end
  end

  // Operands are registered a cycle ahead of their issue, so the lanes only
  // select between registers. rw is in its entry by then, because it never
  // comes later than beat 4.
  logic issue_next;

  assign issue_next = premult_active_next & premult_slot_next & ~core_reset;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      premult_issue      <= 1'b0;
      premult_lane_valid <= '0;
    end else begin
      premult_issue <= issue_next;
      for (int i = 0; i < 4; i++) begin
        premult_lane_valid[i] <= issue_next & (premult_count_next > {1'b0, premult_group_next, 2'(i)});
      end
    end
  end

  // The operand registers load in every premultiply slot of a frame that may
  // hold a vertex, which keeps vtx_valid off their enables.
  always_ff @(posedge clk) begin
    if (premult_slot_next && (frame_next_start || premult_active)) begin
      premult_group   <= premult_group_next;
      premult_varying <= entry_varyings[premult_entry_next][128*premult_group_next +: 128];
      premult_rw      <= entry_rw[premult_entry_next];
    end
  end

  assign premult_slot = entry_slot[premult_entry];

  // ==========================================================================
  // Pending slots
  // ==========================================================================

  // A slot is pending from the cycle after its beat 0 to the last cycle
  // before its premultiply frame.
  for (genvar e = 0; e < 2; e++) begin : g_pending
    logic start_idle;
    logic start_taken;

    assign start_idle  = frame_next_start & (oldest_entry == e) & complete_idle[e];
    assign start_taken = frame_next_start & (oldest_entry == e) & complete_taken[e];

    always_ff @(posedge clk) begin
      if (core_reset) begin
        pending[e] <= 1'b0;
      end else if (entry_load[e]) begin
        pending[e] <= 1'b1;
      end else if (entry_start[e]) begin
        pending[e] <= 1'b0;
      end
    end

    assign pending_slot[8*e +: 8] = entry_slot[e];
    assign pending_idle[e]        = pending[e] & ~start_idle & ~core_reset;
    assign pending_taken[e]       = pending[e] & ~start_taken & ~core_reset;
  end

  assign new_slot       = header_slot;
  assign new_slot_taken = vtx_ready & (beat == 3'd0) & ~core_reset;

  // ==========================================================================
  // Vertex ready
  // ==========================================================================

  // At most one beat 0 is accepted in a frame. vtx_valid arrives late, so it
  // only chooses between the two outcomes in the last gate.
  logic frame_beat0;
  logic entry_free_next;
  logic free_now;

  assign entry_free_next = ~allocated[alloc_entry] | entry_free[alloc_entry];
  assign free_now        = entry_free_next & (frame_next_start | ~frame_beat0);

  always_ff @(posedge clk) begin
    if (core_reset || frame_next_start) begin
      frame_beat0 <= 1'b0;
    end else if (beat0_accept) begin
      frame_beat0 <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset_early) begin
      vtx_ready <= 1'b0;
    end else if (core_reset) begin
      vtx_ready <= 1'b1;
    end else if (vtx_valid && vtx_ready) begin
      vtx_ready <= free_now | (beat != 3'd4);
    end else begin
      vtx_ready <= free_now | (beat != 3'd0);
    end
  end

  assign vertex_idle = ~|allocated;

endmodule
