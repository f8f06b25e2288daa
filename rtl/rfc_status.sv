// ============================================================================
// rfc_status.sv  Block counters and idle flag in the core clock
// ============================================================================

module rfc_status
  import rfc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Events
  input  logic                    clear_request,
  input  logic                    block_accepted,
  input  logic                    block_sent,
  input  logic                    frame_sent,

  // Idle sources
  input  logic [NUM_SLICES-1:0]   slice_idle,
  input  logic                    distributor_empty,
  input  logic                    merger_empty,

  // Results
  output logic [31:0]             blocks_in,
  output logic [31:0]             blocks_out,
  output logic [31:0]             frames_out,
  output logic                    idle
);

  logic         clear_seen_q;
  logic         clear;
  logic [31:0]  blocks_in_q;
  logic [31:0]  blocks_out_q;
  logic [31:0]  frames_out_q;
  logic         idle_q;

  // Clear edge
  // The request is an aclk register and stays high for two clk cycles, so
  // only its first cycle clears.
  assign clear = clear_request & ~clear_seen_q;

  // Counters, clear before count
  // The clear comes from an aclk register with one clk period to arrive, so it
  // selects after the incrementers instead of feeding their carry chains.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_seen_q <= 1'b0;
      blocks_in_q  <= 32'd0;
      blocks_out_q <= 32'd0;
      frames_out_q <= 32'd0;
      idle_q       <= 1'b0;
    end else begin
      clear_seen_q <= clear_request;
      blocks_in_q  <= clear ? {31'd0, block_accepted} : blocks_in_q + {31'd0, block_accepted};
      blocks_out_q <= clear ? {31'd0, block_sent} : blocks_out_q + {31'd0, block_sent};
      frames_out_q <= clear ? {31'd0, frame_sent} : frames_out_q + {31'd0, frame_sent};
      idle_q       <= (&slice_idle) & distributor_empty & merger_empty;
    end
  end

  // Outputs
  assign blocks_in  = blocks_in_q;
  assign blocks_out = blocks_out_q;
  assign frames_out = frames_out_q;
  assign idle       = idle_q;

endmodule
