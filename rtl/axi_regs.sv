// ============================================================================
// axi_regs.sv
// AXI4-Lite registers and event counters
// ============================================================================

module axi_regs #(
  parameter int LANES = 4
) (
  input  logic        clk_core,
  input  logic        clk_axi,
  input  logic        axi_aresetn,
  input  logic        core_reset,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  input  logic        ev_triangle,
  input  logic        ev_culled,
  input  logic        ev_vertex,
  input  logic        ev_q0_fetch,
  input  logic        ev_q1_fetch,
  input  logic        ev_conflict_stall,
  input  logic        ev_write_stall,
  input  logic        ev_plane_read,
  input  logic        idle,

  output logic        cull_cw,
  output logic        cull_ccw
);

  localparam int COUNTERS = 8;

  localparam logic [9:0] WORD_IDENT   = 10'h000;
  localparam logic [9:0] WORD_CONTROL = 10'h001;
  localparam logic [9:0] WORD_STATUS  = 10'h002;
  localparam logic [9:0] WORD_COUNTER = 10'h004;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [31:0] IDENT_VALUE = {16'h4153, 8'h02, 8'(LANES)};

  logic count_enable;
  logic clear;

  // ==========================================================================
  // Event counters (clk_core)
  // ==========================================================================

  logic [COUNTERS-1:0] event_pulse;
  logic [31:0]         counter [COUNTERS];

  assign event_pulse = {ev_plane_read, ev_write_stall, ev_conflict_stall, ev_q1_fetch, ev_q0_fetch, ev_vertex, ev_culled, ev_triangle};

  always_ff @(posedge clk_core) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (core_reset || clear) begin
        counter[i] <= '0;
      end else if (count_enable && event_pulse[i]) begin
        counter[i] <= counter[i] + 32'd1;
      end
    end
  end

  // ==========================================================================
  // Write channel (clk_axi)
  // ==========================================================================

  logic        aw_fire;
  logic        w_fire;
  logic        aw_held;
  logic        w_held;
  logic [9:0]  aw_word_reg;
  logic [3:0]  w_data_reg;
  logic        w_strb_reg;
  logic [9:0]  write_word;
  logic [3:0]  write_data;
  logic        write_strb;
  logic        write_now;
  logic        write_control;
  logic        aw_held_next;
  logic        w_held_next;
  logic        bvalid_next;

  assign aw_fire = axi_awvalid && axi_awready;
  assign w_fire  = axi_wvalid && axi_wready;

  assign write_word = aw_held ? aw_word_reg : axi_awaddr[11:2];
  // Only CONTROL is writable, so only its four bits and byte strobe are kept
  assign write_data = w_held ? w_data_reg : axi_wdata[3:0];
  assign write_strb = w_held ? w_strb_reg : axi_wstrb[0];

  // The write takes effect when the later of address and data arrives
  assign write_now     = (aw_held || aw_fire) && (w_held || w_fire);
  assign write_control = write_now && write_word == WORD_CONTROL;

  assign aw_held_next = (aw_held || aw_fire) && !write_now;
  assign w_held_next  = (w_held || w_fire) && !write_now;
  assign bvalid_next  = write_now || (axi_bvalid && !axi_bready);

  always_ff @(posedge clk_axi) begin
    if (aw_fire) begin
      aw_word_reg <= axi_awaddr[11:2];
    end
    if (w_fire) begin
      w_data_reg <= axi_wdata[3:0];
      w_strb_reg <= axi_wstrb[0];
    end
    if (write_now) begin
      axi_bresp <= write_control ? RESP_OKAY : RESP_SLVERR;
    end
  end

  always_ff @(posedge clk_axi) begin
    if (!axi_aresetn) begin
      aw_held     <= 1'b0;
      w_held      <= 1'b0;
      axi_bvalid  <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready  <= 1'b0;
    end else begin
      aw_held     <= aw_held_next;
      w_held      <= w_held_next;
      axi_bvalid  <= bvalid_next;
      axi_awready <= !aw_held_next && !bvalid_next;
      axi_wready  <= !w_held_next && !bvalid_next;
    end
  end

  // ==========================================================================
  // Control register (clk_axi)
  // ==========================================================================

  // CLEAR is a pulse of one clk_axi cycle and reads as 0
  always_ff @(posedge clk_axi) begin
    if (!axi_aresetn) begin
      count_enable <= 1'b1;
      clear        <= 1'b0;
      cull_cw      <= 1'b0;
      cull_ccw     <= 1'b0;
    end else begin
      clear <= write_control && write_strb && write_data[1];
      if (write_control && write_strb) begin
        count_enable <= write_data[0];
        cull_cw      <= write_data[2];
        cull_ccw     <= write_data[3];
      end
    end
  end

  // ==========================================================================
  // Read channel (clk_axi)
  // ==========================================================================

  logic        ar_fire;
  logic [9:0]  read_word;
  logic [31:0] read_value;
  logic        read_error;
  logic        rvalid_next;

  assign ar_fire   = axi_arvalid && axi_arready;
  assign read_word = axi_araddr[11:2];

  // Counters read as zero while the core is in reset
  always_comb begin
    read_value = '0;
    read_error = 1'b0;
    if (read_word == WORD_IDENT) begin
      read_value = IDENT_VALUE;
    end else if (read_word == WORD_CONTROL) begin
      read_value = {28'd0, cull_ccw, cull_cw, 1'b0, count_enable};
    end else if (read_word == WORD_STATUS) begin
      read_value = {30'd0, idle, core_reset};
    end else if (read_word >= WORD_COUNTER && read_word < WORD_COUNTER + 10'(COUNTERS)) begin
      read_value = core_reset ? '0 : counter[3'(read_word - WORD_COUNTER)];
    end else begin
      read_error = 1'b1;
    end
  end

  assign rvalid_next = ar_fire || (axi_rvalid && !axi_rready);

  always_ff @(posedge clk_axi) begin
    if (ar_fire) begin
      axi_rdata <= read_value;
      axi_rresp <= read_error ? RESP_SLVERR : RESP_OKAY;
    end
  end

  always_ff @(posedge clk_axi) begin
    if (!axi_aresetn) begin
      axi_rvalid  <= 1'b0;
      axi_arready <= 1'b0;
    end else begin
      axi_rvalid  <= rvalid_next;
      axi_arready <= !rvalid_next;
    end
  end

endmodule
