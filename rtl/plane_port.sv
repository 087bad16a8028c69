// ============================================================================
// plane_port.sv
// Plane request and response registers
// ============================================================================

module plane_port (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         core_reset_early,

  input  logic         pl_req_valid,
  output logic         pl_req_ready,
  input  logic [7:0]   pl_req_data,
  output logic         pl_rsp_valid,
  output logic [319:0] pl_rsp_data,

  input  logic         record_write_soon,
  output logic         plane_read,
  output logic [7:0]   plane_index,
  input  logic [319:0] record_rdata,

  output logic         ev_plane_read,
  output logic         plane_idle
);

  logic accept;
  logic request_valid;
  logic read_done;

  assign accept        = pl_req_valid && pl_req_ready;
  assign ev_plane_read = accept;

  // ==========================================================================
  // Request register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (core_reset) begin
      request_valid <= 1'b0;
      read_done     <= 1'b0;
    end else begin
      request_valid <= accept;
      read_done     <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      plane_index <= pl_req_data;
    end
  end

  // A request taken in the cycle before the reset would read inside it
  assign plane_read = request_valid && !core_reset;

  // ==========================================================================
  // Ready
  // ==========================================================================

  // Low in the one cycle whose request would meet the record write
  always_ff @(posedge clk) begin
    if (core_reset_early) begin
      pl_req_ready <= 1'b0;
    end else if (core_reset) begin
      pl_req_ready <= 1'b1;
    end else begin
      pl_req_ready <= !record_write_soon;
    end
  end

  // ==========================================================================
  // Response register
  // ==========================================================================

  logic response_load;

  // Responses due inside the reset are dropped, data included
  assign response_load = read_done && !core_reset_early && !core_reset;

  always_ff @(posedge clk) begin
    pl_rsp_valid <= response_load;
  end

  always_ff @(posedge clk) begin
    if (response_load) begin
      pl_rsp_data <= record_rdata;
    end
  end

  assign plane_idle = !(request_valid || read_done || pl_rsp_valid);

endmodule
