// ============================================================================
// rfc_merger.sv  In-order block pull and compressed output
// ============================================================================

module rfc_merger
  import rfc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // Slice requests and returned words
  input  logic [NUM_SLICES-1:0]      avail,
  output logic [NUM_SLICES-1:0]      request,
  input  logic [WORD_BITS-1:0]       word_data,
  input  logic                       word_valid,
  input  logic                       word_last,

  // Compressed stream
  output logic [2*WORD_BITS-1:0]     cmp_data,
  output logic                       cmp_valid,
  output logic                       cmp_last,
  input  logic                       cmp_ready,

  // Status
  output logic                       block_sent,
  output logic                       frame_sent,
  output logic                       empty
);

  localparam int         FIFO_DEPTH     = 8;
  localparam int         BLOCK_BEATS    = CODE_WORDS / 2;
  localparam logic [4:0] PULL_LIMIT     = 5'(FIFO_DEPTH - BLOCK_BEATS);
  localparam logic [2:0] PULL_SPACING   = 3'(CODE_WORDS - 1);
  localparam int         WORD_LATENCY   = SLICE_OUT_LATENCY + 3;

  // ==========================================================================
  // Pull
  // ==========================================================================

  logic [2:0]              pull_q;
  logic [2:0]              spacing_q;
  logic [3:0]              inflight_q;
  logic [NUM_SLICES-1:0]   request_q;
  logic                    room;
  logic                    pull;

  // ==========================================================================
  // Word pairing and FIFO
  // ==========================================================================

  logic [WORD_BITS-1:0]    word_data_q;
  logic                    word_valid_q;
  logic                    word_last_q;
  logic [2:0]              word_index_q;
  logic [WORD_BITS-1:0]    pair_low_q;
  logic                    fifo_write;

  logic [FIFO_DEPTH-1:0][2*WORD_BITS:0] fifo_q;
  logic [2*WORD_BITS:0]    fifo_head;
  logic [2:0]              write_pointer_q;
  logic [2:0]              read_pointer_q;
  logic [3:0]              fifo_count_q;
  logic                    fifo_nonempty;

  // ==========================================================================
  // Output register
  // ==========================================================================

  logic [2*WORD_BITS-1:0]  cmp_data_q;
  logic                    cmp_last_q;
  logic                    out_full_q;
  logic                    out_load;
  logic                    transfer;
  logic [1:0]              out_beat_q;
  logic                    block_sent_q;
  logic                    frame_sent_q;

  // Pull rule
  // Words still in flight count against the FIFO, so a held cmp_ready stops
  // the pulls before any returning word can find the FIFO full.
  assign room = ({1'b0, fifo_count_q} + {1'b0, inflight_q}) <= PULL_LIMIT;
  assign pull = avail[pull_q] & room & (spacing_q == 3'd0);

  // Pairing
  assign fifo_write    = word_valid_q & word_index_q[0];
  assign fifo_nonempty = fifo_count_q != 4'd0;
  assign fifo_head     = fifo_q[read_pointer_q];

  // Output handshake
  assign cmp_valid = out_full_q & rst_n;
  assign transfer  = cmp_valid & cmp_ready;
  assign out_load  = fifo_nonempty & (~out_full_q | cmp_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pull_q     <= 3'd0;
      spacing_q  <= 3'd0;
      inflight_q <= 4'd0;
      request_q  <= '0;
    end else begin
      request_q  <= pull ? (NUM_SLICES'(1) << pull_q) : '0;
      inflight_q <= inflight_q + (pull ? 4'(BLOCK_BEATS) : 4'd0) - {3'd0, fifo_write};

      if (pull) begin
        pull_q <= pull_q + 3'd1;
      end

      if (pull) begin
        spacing_q <= PULL_SPACING;
      end else if (spacing_q != 3'd0) begin
        spacing_q <= spacing_q - 3'd1;
      end
    end
  end

  // ==========================================================================
  // Receive
  // ==========================================================================

  always_ff @(posedge clk) begin
    word_data_q <= word_data;
  end

  always_ff @(posedge clk) begin
    if (word_valid_q & ~word_index_q[0]) begin
      pair_low_q <= word_data_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < FIFO_DEPTH; entry++) begin
      if (fifo_write && (write_pointer_q == 3'(entry))) begin
        fifo_q[entry] <= {word_last_q, word_data_q, pair_low_q};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid_q    <= 1'b0;
      word_last_q     <= 1'b0;
      word_index_q    <= 3'd0;
      write_pointer_q <= 3'd0;
      read_pointer_q  <= 3'd0;
      fifo_count_q    <= 4'd0;
    end else begin
      word_valid_q <= word_valid;
      word_last_q  <= word_last;
      fifo_count_q <= fifo_count_q + {3'd0, fifo_write} - {3'd0, out_load};

      if (word_valid_q) begin
        word_index_q <= word_index_q + 3'd1;
      end

      if (fifo_write) begin
        write_pointer_q <= write_pointer_q + 3'd1;
      end

      if (out_load) begin
        read_pointer_q <= read_pointer_q + 3'd1;
      end
    end
  end

  // ==========================================================================
  // Send
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (out_load) begin
      cmp_data_q <= fifo_head[2*WORD_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmp_last_q   <= 1'b0;
      out_full_q   <= 1'b0;
      out_beat_q   <= 2'd0;
      block_sent_q <= 1'b0;
      frame_sent_q <= 1'b0;
    end else begin
      out_full_q   <= out_load | (out_full_q & ~cmp_ready);
      block_sent_q <= transfer & (out_beat_q == 2'(BLOCK_BEATS - 1));
      frame_sent_q <= transfer & cmp_last_q;

      if (out_load) begin
        cmp_last_q <= fifo_head[2*WORD_BITS];
      end

      if (transfer) begin
        out_beat_q <= out_beat_q + 2'd1;
      end
    end
  end

  // Outputs
  assign request    = request_q;
  assign cmp_data   = cmp_data_q;
  assign cmp_last   = cmp_last_q;
  assign block_sent = block_sent_q;
  assign frame_sent = frame_sent_q;
  assign empty      = (inflight_q == 4'd0) & ~fifo_nonempty & ~out_full_q;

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

  fifo_no_overflow : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(fifo_write && (fifo_count_q == 4'(FIFO_DEPTH)) && !out_load));
  words_expected   : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(word_valid_q && (inflight_q == 4'd0)));
  words_on_time    : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(word_valid_q && (word_index_q == 3'd0) && ($past(request_q, WORD_LATENCY) == '0)));

endmodule
