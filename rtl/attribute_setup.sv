// ============================================================================
// attribute_setup.sv
// Perspective attribute setup block, top level
// ============================================================================

module attribute_setup #(
  parameter int LANES = 4
) (
  // Clock, reset and divider phase
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_axi_phase,

  // Vertex stream
  input  logic         vtx_valid,
  output logic         vtx_ready,
  input  logic [127:0] vtx_data,

  // Triangle stream
  input  logic         tri_valid,
  output logic         tri_ready,
  input  logic [31:0]  tri_data,

  // Quad port 0
  input  logic         q0_req_valid,
  output logic         q0_req_ready,
  input  logic [31:0]  q0_req_data,
  output logic         q0_rsp_valid,
  output logic [4:0]   q0_rsp_tag,
  output logic [191:0] q0_rsp_data,

  // Quad port 1
  input  logic         q1_req_valid,
  output logic         q1_req_ready,
  input  logic [31:0]  q1_req_data,
  output logic         q1_rsp_valid,
  output logic [4:0]   q1_rsp_tag,
  output logic [191:0] q1_rsp_data,

  // Plane port
  input  logic         pl_req_valid,
  output logic         pl_req_ready,
  input  logic [7:0]   pl_req_data,
  output logic         pl_rsp_valid,
  output logic [319:0] pl_rsp_data,

  // AXI4-Lite register port
  input  logic         axi_aresetn,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  // Scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int FRAME         = (9 + LANES - 1) / LANES + (16 + LANES - 1) / LANES;
  localparam int SETUP_LATENCY = (LANES == 4) ? 15 : 17;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk_axi;
  logic core_reset;
  logic core_reset_early;

  clock_reset u_clock_reset (
    .clk_core         (clk_core),
    .clk_axi_phase    (clk_axi_phase),
    .rst_core_n       (rst_core_n),
    .test_mode        (test_mode),
    .clk_axi          (clk_axi),
    .core_reset       (core_reset),
    .core_reset_early (core_reset_early)
  );

  // ==========================================================================
  // Frame schedule and lanes
  // ==========================================================================

  logic                 frame_next_start;
  logic                 recip_free;
  logic [31:0]          recip_operand;
  logic [31:0]          recip_result;
  logic [LANES-1:0]     lane_valid;
  logic [LANES*32-1:0]  lane_a;
  logic [LANES*32-1:0]  lane_b;
  logic [LANES-1:0]     lane_out_valid;
  logic [LANES*32-1:0]  lane_product;
  logic                 premult_slot_next;
  logic [1:0]           premult_group_next;
  logic                 premult_issue;
  logic [1:0]           premult_group;

  // Vertex side
  logic [31:0]          w_operand;
  logic                 pos_wr_en;
  logic [7:0]           pos_wr_addr;
  logic [79:0]          pos_wr_data;
  logic [7:0]           premult_slot;
  logic [3:0]           premult_lane_valid;
  logic [31:0]          premult_rw;
  logic [127:0]         premult_varying;
  logic [15:0]          pending_slot;
  logic [1:0]           pending_idle;
  logic [1:0]           pending_taken;
  logic [7:0]           new_slot;
  logic                 new_slot_taken;
  logic                 ev_vertex;
  logic                 vertex_idle;

  // Triangle side
  logic                 tri_accept;
  logic                 setup_start;
  logic [7:0]           tri_index;
  logic [7:0]           tri_s0;
  logic [7:0]           tri_s1;
  logic [7:0]           tri_s2;
  logic                 pos_rd_en;
  logic [7:0]           pos_rd_addr0;
  logic [7:0]           pos_rd_addr1;
  logic [63:0]          pos_rd_data0;
  logic [63:0]          pos_rd_data1;
  logic                 position_write_open;
  logic [7:0]           next_s0;
  logic [7:0]           next_s1;

  // Facing fields of CONTROL, on clk_axi
  logic                 cull_cw;
  logic                 cull_ccw;

  // Setup front results
  logic                 setup_valid;
  logic [31:0]          det_fp32;
  logic                 cull;
  logic [31:0]          d_y2_y0;
  logic [31:0]          d_x0_x2;
  logic [31:0]          d_y0_y1;
  logic [31:0]          d_x1_x0;
  logic [31:0]          d_y1_y2;
  logic [31:0]          d_x2_x1;
  logic [31:0]          rw0;
  logic [31:0]          rw1;
  logic [31:0]          rw2;
  logic [23:0]          x0;
  logic [23:0]          y0;

  // Record and parameter writes
  logic                 record_write;
  logic [7:0]           record_index;
  logic [319:0]         record_data;
  logic                 record_write_soon;
  logic                 ev_culled;
  logic                 setup_idle;
  logic                 write_valid;
  logic [7:0]           write_addr;
  logic [511:0]         write_data;
  logic                 write_soon;
  logic                 param_write_idle;

  // Fetch side
  logic [7:0]           grant_valid;
  logic [63:0]          grant_addr;
  logic [511:0]         bank_data;
  logic                 plane_read;
  logic [7:0]           plane_index;
  logic [319:0]         record_rdata;
  logic                 ev_q0_fetch;
  logic                 ev_q1_fetch;
  logic                 ev_conflict_stall;
  logic                 ev_write_stall;
  logic                 ev_plane_read;
  logic                 quad_idle;
  logic                 plane_idle;
  logic                 idle;

  // ==========================================================================
  // Vertex input and position table
  // ==========================================================================

  vertex_input u_vertex_input (
    .clk                (clk_core),
    .core_reset         (core_reset),
    .core_reset_early   (core_reset_early),
    .vtx_valid          (vtx_valid),
    .vtx_ready          (vtx_ready),
    .vtx_data           (vtx_data),
    .frame_next_start   (frame_next_start),
    .premult_slot_next  (premult_slot_next),
    .premult_group_next (premult_group_next),
    .recip_free         (recip_free),
    .w_operand          (w_operand),
    .recip_result       (recip_result),
    .pos_wr_en          (pos_wr_en),
    .pos_wr_addr        (pos_wr_addr),
    .pos_wr_data        (pos_wr_data),
    .premult_issue      (premult_issue),
    .premult_group      (premult_group),
    .premult_slot       (premult_slot),
    .premult_lane_valid (premult_lane_valid),
    .premult_rw         (premult_rw),
    .premult_varying    (premult_varying),
    .pending_slot       (pending_slot),
    .pending_idle       (pending_idle),
    .pending_taken      (pending_taken),
    .new_slot           (new_slot),
    .new_slot_taken     (new_slot_taken),
    .ev_vertex          (ev_vertex),
    .vertex_idle        (vertex_idle)
  );

  position_table u_position_table (
    .clk        (clk_core),
    .core_reset (core_reset),
    .test_mode  (test_mode),
    .rd_en      (pos_rd_en),
    .rd_addr0   (pos_rd_addr0),
    .rd_addr1   (pos_rd_addr1),
    .rd_data0   (pos_rd_data0),
    .rd_data1   (pos_rd_data1),
    .write_open (position_write_open),
    .wr_en      (pos_wr_en),
    .wr_addr    (pos_wr_addr),
    .wr_data    (pos_wr_data)
  );

  // ==========================================================================
  // Triangle input and setup front
  // ==========================================================================

  triangle_input u_triangle_input (
    .clk                (clk_core),
    .core_reset         (core_reset),
    .core_reset_early   (core_reset_early),
    .tri_valid          (tri_valid),
    .tri_ready          (tri_ready),
    .tri_data           (tri_data),
    .frame_next_start   (frame_next_start),
    .vtx_valid          (vtx_valid),
    .pending_slot       (pending_slot),
    .pending_idle       (pending_idle),
    .pending_taken      (pending_taken),
    .new_slot           (new_slot),
    .new_slot_taken     (new_slot_taken),
    .tri_accept         (tri_accept),
    .setup_start        (setup_start),
    .next_s0            (next_s0),
    .next_s1            (next_s1),
    .tri_index          (tri_index),
    .tri_s0             (tri_s0),
    .tri_s1             (tri_s1),
    .tri_s2             (tri_s2)
  );

  setup_front u_setup_front (
    .clk         (clk_core),
    .core_reset  (core_reset),
    .start       (setup_start),
    .s0          (tri_s0),
    .s1          (tri_s1),
    .s2           (tri_s2),
    .first_read   (tri_ready),
    .first_s0     (next_s0),
    .first_s1     (next_s1),
    .pos_rd_en    (pos_rd_en),
    .pos_rd_addr0 (pos_rd_addr0),
    .pos_rd_addr1 (pos_rd_addr1),
    .pos_rd_data0 (pos_rd_data0),
    .pos_rd_data1 (pos_rd_data1),
    .cull_cw     (cull_cw),
    .cull_ccw    (cull_ccw),
    .out_valid   (setup_valid),
    .det_fp32    (det_fp32),
    .cull        (cull),
    .d_y2_y0     (d_y2_y0),
    .d_x0_x2     (d_x0_x2),
    .d_y0_y1     (d_y0_y1),
    .d_x1_x0     (d_x1_x0),
    .d_y1_y2     (d_y1_y2),
    .d_x2_x1     (d_x2_x1),
    .rw0         (rw0),
    .rw1         (rw1),
    .rw2         (rw2),
    .x0          (x0),
    .y0          (y0)
  );

  // ==========================================================================
  // Reciprocal, schedule and multiply lanes
  // ==========================================================================

  reciprocal u_reciprocal (
    .clk     (clk_core),
    .operand (recip_operand),
    .result  (recip_result)
  );

  lane_scheduler #(
    .LANES (LANES),
    .FRAME (FRAME)
  ) u_lane_scheduler (
    .clk                (clk_core),
    .core_reset         (core_reset),
    .frame_next_start   (frame_next_start),
    .premult_slot_next  (premult_slot_next),
    .premult_group_next (premult_group_next),
    .recip_free         (recip_free),
    .position_write_open (position_write_open),
    .recip_operand      (recip_operand),
    .recip_result       (recip_result),
    .w_operand          (w_operand),
    .det_fp32           (det_fp32),
    .setup_valid        (setup_valid),
    .rw0                (rw0),
    .rw1                (rw1),
    .rw2                (rw2),
    .d_y2_y0            (d_y2_y0),
    .d_x0_x2            (d_x0_x2),
    .d_y0_y1            (d_y0_y1),
    .d_x1_x0            (d_x1_x0),
    .d_y1_y2            (d_y1_y2),
    .d_x2_x1            (d_x2_x1),
    .premult_lane_valid (premult_lane_valid),
    .premult_rw         (premult_rw),
    .premult_varying    (premult_varying),
    .lane_valid         (lane_valid),
    .lane_a             (lane_a),
    .lane_b             (lane_b),
    .lane_product       (lane_product)
  );

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    fp_mul_lane u_lane (
      .clk        (clk_core),
      .test_mode  (test_mode),
      .core_reset (core_reset),
      .in_valid   (lane_valid[i]),
      .a          (lane_a[32*i +: 32]),
      .b          (lane_b[32*i +: 32]),
      .out_valid  (lane_out_valid[i]),
      .product    (lane_product[32*i +: 32])
    );
  end

  // ==========================================================================
  // Setup back end and parameter write
  // ==========================================================================

  setup_back #(
    .LANES         (LANES),
    .SETUP_LATENCY (SETUP_LATENCY)
  ) u_setup_back (
    .clk               (clk_core),
    .core_reset        (core_reset),
    .tri_accept        (tri_accept),
    .tri_index         (tri_index),
    .tri_s0            (tri_s0),
    .tri_s1            (tri_s1),
    .tri_s2            (tri_s2),
    .cull              (cull),
    .x0                (x0),
    .y0                (y0),
    .rw0               (rw0),
    .lane_product      (lane_product),
    .record_write      (record_write),
    .record_index      (record_index),
    .record_data       (record_data),
    .record_write_soon (record_write_soon),
    .ev_culled         (ev_culled),
    .setup_idle        (setup_idle)
  );

  // Premultiply uses lanes 0 to 3 only
  param_write u_param_write (
    .clk              (clk_core),
    .test_mode        (test_mode),
    .core_reset       (core_reset),
    .premult_issue    (premult_issue),
    .premult_group    (premult_group),
    .premult_slot     (premult_slot),
    .lane_out_valid   (lane_out_valid[3:0]),
    .lane_product     (lane_product[127:0]),
    .write_valid      (write_valid),
    .write_addr       (write_addr),
    .write_data       (write_data),
    .write_soon       (write_soon),
    .param_write_idle (param_write_idle)
  );

  // ==========================================================================
  // Parameter buffer and quad fetch
  // ==========================================================================

  param_buffer u_param_buffer (
    .clk         (clk_core),
    .core_reset  (core_reset),
    .test_mode   (test_mode),
    .write_valid (write_valid),
    .write_addr  (write_addr),
    .write_data  (write_data),
    .grant_valid (grant_valid),
    .grant_addr  (grant_addr),
    .bank_data   (bank_data)
  );

  quad_fetch u_quad_fetch (
    .clk               (clk_core),
    .test_mode         (test_mode),
    .core_reset        (core_reset),
    .core_reset_early  (core_reset_early),
    .q0_req_valid      (q0_req_valid),
    .q0_req_ready      (q0_req_ready),
    .q0_req_data       (q0_req_data),
    .q0_rsp_valid      (q0_rsp_valid),
    .q0_rsp_tag        (q0_rsp_tag),
    .q0_rsp_data       (q0_rsp_data),
    .q1_req_valid      (q1_req_valid),
    .q1_req_ready      (q1_req_ready),
    .q1_req_data       (q1_req_data),
    .q1_rsp_valid      (q1_rsp_valid),
    .q1_rsp_tag        (q1_rsp_tag),
    .q1_rsp_data       (q1_rsp_data),
    .write_soon        (write_soon),
    .grant_valid       (grant_valid),
    .grant_addr        (grant_addr),
    .bank_data         (bank_data),
    .ev_q0_fetch       (ev_q0_fetch),
    .ev_q1_fetch       (ev_q1_fetch),
    .ev_conflict_stall (ev_conflict_stall),
    .ev_write_stall    (ev_write_stall),
    .quad_idle         (quad_idle)
  );

  // ==========================================================================
  // Triangle buffer and plane port
  // ==========================================================================

  triangle_buffer u_triangle_buffer (
    .clk          (clk_core),
    .test_mode    (test_mode),
    .record_write (record_write),
    .record_index (record_index),
    .record_data  (record_data),
    .plane_read   (plane_read),
    .plane_index  (plane_index),
    .record_rdata (record_rdata)
  );

  plane_port u_plane_port (
    .clk               (clk_core),
    .core_reset        (core_reset),
    .core_reset_early  (core_reset_early),
    .pl_req_valid      (pl_req_valid),
    .pl_req_ready      (pl_req_ready),
    .pl_req_data       (pl_req_data),
    .pl_rsp_valid      (pl_rsp_valid),
    .pl_rsp_data       (pl_rsp_data),
    .record_write_soon (record_write_soon),
    .plane_read        (plane_read),
    .plane_index       (plane_index),
    .record_rdata      (record_rdata),
    .ev_plane_read     (ev_plane_read),
    .plane_idle        (plane_idle)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  assign idle = vertex_idle & setup_idle & param_write_idle & quad_idle & plane_idle;

  axi_regs #(
    .LANES (LANES)
  ) u_axi_regs (
    .clk_core          (clk_core),
    .clk_axi           (clk_axi),
    .axi_aresetn       (axi_aresetn),
    .core_reset        (core_reset),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .ev_triangle       (tri_accept),
    .ev_culled         (ev_culled),
    .ev_vertex         (ev_vertex),
    .ev_q0_fetch       (ev_q0_fetch),
    .ev_q1_fetch       (ev_q1_fetch),
    .ev_conflict_stall (ev_conflict_stall),
    .ev_write_stall    (ev_write_stall),
    .ev_plane_read     (ev_plane_read),
    .idle              (idle),
    .cull_cw           (cull_cw),
    .cull_ccw          (cull_ccw)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are stitched after placement, which then drives scan_out
  assign scan_out = '0;

endmodule
