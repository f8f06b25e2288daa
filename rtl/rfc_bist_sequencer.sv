// ============================================================================
// rfc_bist_sequencer.sv  March C- sequencer for all slice SRAMs
// ============================================================================

module rfc_bist_sequencer
  import rfc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // Handshake with the TAP
  input  logic                      request,
  output logic                      done,
  output logic [2*NUM_SLICES-1:0]   fail,

  // Datapath
  input  logic                      datapath_idle,
  output logic                      input_stop,
  output logic                      busy,
  output logic                      input_closed,

  // Broadcast to the collars
  output logic                      bist_mode,
  output logic                      bist_valid,
  output logic                      bist_write,
  output logic [7:0]                bist_addr,
  output logic                      bist_data,
  output logic                      bist_clear,
  input  logic [2*NUM_SLICES-1:0]   bist_fail
);

  typedef enum logic [1:0] {
    IDLE,
    SETUP,
    MARCH,
    DRAIN
  } bist_state_t;

  // Setup holds the clear for eight cycles, because the slices leave reset one
  // cycle after the sequencer. Drain waits sixteen cycles for the last compare
  // to reach the returned fail bits.
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [3:0] SETUP_TIME   = 4'd7;
  localparam logic [3:0] DRAIN_TIME   = 4'd15;

  bist_state_t                state_q;
  logic [3:0]                 wait_q;
  logic [2:0]                 element_q;
  logic                       op_q;
  logic [7:0]                 addr_q;
  logic                       input_closed_q;
  logic                       busy_q;
  logic                       done_q;
  logic [2*NUM_SLICES-1:0]    fail_q;

  logic                       request_seen;
  logic                       start;
  logic                       finish;
  logic                       two_ops;
  logic                       descending;
  logic                       next_descending;
  logic                       background;
  logic                       address_done;
  logic                       last_address;

  rfc_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  // ==========================================================================
  // March C- elements
  // ==========================================================================

  // 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  assign two_ops         = (element_q != 3'd0) & (element_q != LAST_ELEMENT);
  assign descending      = (element_q == 3'd3) | (element_q == 3'd4);
  assign next_descending = (element_q == 3'd2) | (element_q == 3'd3);
  assign background      = (element_q == 3'd2) | (element_q == 3'd4);
  assign address_done    = ~two_ops | op_q;
  assign last_address    = descending ? (addr_q == 8'd0) : (addr_q == 8'd255);

  // ==========================================================================
  // Control
  // ==========================================================================

  assign start  = rst_n & (state_q == IDLE) & request_seen & ~done_q & datapath_idle;
  assign finish = rst_n & (state_q == DRAIN) & (wait_q == 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q        <= IDLE;
      wait_q         <= 4'd0;
      element_q      <= 3'd0;
      op_q           <= 1'b0;
      addr_q         <= 8'd0;
      input_closed_q <= 1'b0;
      busy_q         <= 1'b0;
    end else begin
      busy_q <= request_seen & ~done_q;

      case (state_q)
        IDLE: begin
          if (start) begin
            state_q        <= SETUP;
            wait_q         <= SETUP_TIME;
            element_q      <= 3'd0;
            op_q           <= 1'b0;
            addr_q         <= 8'd0;
            input_closed_q <= 1'b1;
          end
        end

        SETUP: begin
          wait_q <= wait_q - 4'd1;
          if (wait_q == 4'd0) begin
            state_q <= MARCH;
          end
        end

        MARCH: begin
          if (!address_done) begin
            op_q <= 1'b1;
          end else begin
            op_q <= 1'b0;
            if (!last_address) begin
              addr_q <= descending ? addr_q - 8'd1 : addr_q + 8'd1;
            end else if (element_q != LAST_ELEMENT) begin
              element_q <= element_q + 3'd1;
              addr_q    <= next_descending ? 8'd255 : 8'd0;
            end else begin
              state_q <= DRAIN;
              wait_q  <= DRAIN_TIME;
            end
          end
        end

        default: begin
          wait_q <= wait_q - 4'd1;
          if (wait_q == 4'd0) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Result
  // ==========================================================================

  // done and fail stay out of rst_n, so a core reset between the end of a run
  // and the TAP's load cannot change the reported result.
  always_ff @(posedge clk) begin
    if (!request_seen) begin
      done_q <= 1'b0;
    end else if (finish) begin
      done_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      fail_q <= '0;
    end else if (finish) begin
      fail_q <= bist_fail;
    end
  end

  // Outputs
  assign done         = done_q;
  assign fail         = fail_q;
  assign input_stop   = request_seen | input_closed_q;
  assign busy         = busy_q;
  assign input_closed = input_closed_q;
  assign bist_mode    = state_q != IDLE;
  assign bist_valid   = state_q == MARCH;
  assign bist_write   = (state_q == MARCH) & ((element_q == 3'd0) | op_q);
  assign bist_addr    = addr_q;
  assign bist_data    = background ^ op_q;
  assign bist_clear   = state_q == SETUP;

endmodule
