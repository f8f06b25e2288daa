// ============================================================================
// rfc_distributor.sv  Pixel input and round-robin block distribution
// ============================================================================

module rfc_distributor
  import rfc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // Pixel stream
  input  logic [BEAT_BITS-1:0]      pix_data,
  input  logic                      pix_valid,
  input  logic                      pix_last,
  output logic                      pix_ready,

  // Control and status
  input  logic                      input_stop,
  output logic                      block_accepted,
  output logic                      empty,

  // Beat bus
  input  logic [NUM_SLICES-1:0]     credit,
  output logic [BEAT_BITS-1:0]      beat_data,
  output logic [NUM_SLICES-1:0]     beat_valid,
  output logic                      beat_last
);

  localparam logic [2:0] LAST_BEAT  = 3'(BEATS_PER_BLOCK - 1);
  localparam logic [3:0] QUIET_TIME = 4'd15;

  // ==========================================================================
  // Port registers
  // ==========================================================================

  logic                   ready_q;
  logic                   accept;
  logic [2:0]             port_beat_q;
  logic                   boundary_next;
  logic                   block_accepted_q;

  logic [BEAT_BITS-1:0]   capture_data_q;
  logic                   capture_last_q;
  logic                   capture_valid_q;
  logic [BEAT_BITS-1:0]   skid_data_q;
  logic                   skid_last_q;
  logic                   skid_valid_q;
  logic                   skid_load;

  logic [1:0]             occupancy;
  logic [1:0]             occupancy_next;
  logic                   ready_next;

  // ==========================================================================
  // Sender
  // ==========================================================================

  logic                   head_valid;
  logic [BEAT_BITS-1:0]   head_data;
  logic                   head_last;

  logic [2:0]             send_beat_q;
  logic [2:0]             target_q;
  logic [NUM_SLICES-1:0]  target_select;
  logic [NUM_SLICES-1:0]  credit_q;
  logic                   block_start;
  logic                   block_end;
  logic                   send;
  logic                   pop_skid;
  logic                   pop_capture;
  logic [3:0]             quiet_q;

  logic [BEAT_BITS-1:0]   beat_data_q;
  logic [NUM_SLICES-1:0]  beat_valid_q;
  logic                   beat_last_q;

  // Handshake
  assign pix_ready = ready_q & rst_n;
  assign accept    = pix_valid & pix_ready;

  // Two-entry buffer, skid entry older
  assign head_valid = skid_valid_q | capture_valid_q;
  assign head_data  = skid_valid_q ? skid_data_q : capture_data_q;
  assign head_last  = skid_valid_q ? skid_last_q : capture_last_q;

  // Send rule
  assign block_start   = send_beat_q == 3'd0;
  assign block_end     = send_beat_q == LAST_BEAT;
  assign target_select = NUM_SLICES'(1) << target_q;
  assign send          = head_valid & (~block_start | credit_q[target_q]);
  assign pop_skid      = send & skid_valid_q;
  assign pop_capture   = send & ~skid_valid_q;
  assign skid_load     = ready_q & capture_valid_q & ~pop_capture;

  // Registered ready
  // Ready is raised only while an entry stays free for a beat taken in the
  // next cycle, since the sender may not pop before it arrives.
  assign occupancy      = {1'b0, capture_valid_q} + {1'b0, skid_valid_q};
  assign occupancy_next = occupancy + {1'b0, accept} - {1'b0, send};
  assign boundary_next  = accept ? (port_beat_q == LAST_BEAT) : (port_beat_q == 3'd0);
  assign ready_next     = (occupancy_next < 2'd2) & ~(input_stop & boundary_next);

  // ==========================================================================
  // Port side
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (ready_q) begin
      capture_data_q <= pix_data;
      capture_last_q <= pix_last;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_data_q <= capture_data_q;
      skid_last_q <= capture_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q          <= 1'b0;
      capture_valid_q  <= 1'b0;
      skid_valid_q     <= 1'b0;
      port_beat_q      <= 3'd0;
      block_accepted_q <= 1'b0;
    end else begin
      ready_q          <= ready_next;
      block_accepted_q <= accept & (port_beat_q == LAST_BEAT);

      if (accept) begin
        port_beat_q <= port_beat_q + 3'd1;
      end

      if (ready_q) begin
        capture_valid_q <= accept;
      end else if (pop_capture) begin
        capture_valid_q <= 1'b0;
      end

      if (skid_load) begin
        skid_valid_q <= 1'b1;
      end else if (pop_skid) begin
        skid_valid_q <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Slice side
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (send) begin
      beat_data_q <= head_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_beat_q  <= 3'd0;
      target_q     <= 3'd0;
      credit_q     <= '0;
      beat_valid_q <= '0;
      beat_last_q  <= 1'b0;
      quiet_q      <= 4'd0;
    end else begin
      beat_valid_q <= send ? target_select : '0;
      beat_last_q  <= send & block_end & head_last;
      credit_q     <= (credit_q & ~((send & block_start) ? target_select : '0)) | credit;

      if (send) begin
        send_beat_q <= send_beat_q + 3'd1;
      end

      if (send & block_end) begin
        target_q <= target_q + 3'd1;
      end

      // Slices report busy a few cycles after their last beat, so empty waits
      // out that latency before the idle check may trust them.
      if (send) begin
        quiet_q <= QUIET_TIME;
      end else if (quiet_q != 4'd0) begin
        quiet_q <= quiet_q - 4'd1;
      end
    end
  end

  // Outputs
  assign beat_data      = beat_data_q;
  assign beat_valid     = beat_valid_q;
  assign beat_last      = beat_last_q;
  assign block_accepted = block_accepted_q;
  assign empty          = ~head_valid & block_start & (quiet_q == 4'd0);

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Registers start unknown at power-up, and the reset is synchronized,
  // so a random start can pull rst_n low for a cycle or two. The checks
  // hold once rst_n has been low for four cycles in a row.
  logic [2:0] reset_cycles = '0;
  logic       reset_seen   = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 3'd4) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_cycles == 3'd4) begin
      reset_seen <= 1'b1;
    end
  end

  credit_single : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (credit & credit_q) == '0);
  skid_free     : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(skid_load && skid_valid_q));
  beats_aligned : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) head_valid || (port_beat_q == send_beat_q));

endmodule
