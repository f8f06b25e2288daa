// ============================================================================
// rfc_tap.sv  IEEE 1149.1 TAP with BIST start and status
// ============================================================================

module rfc_tap
  import rfc_pkg::*;
(
  input  logic                      tck,
  input  logic                      trst_n,
  input  logic                      tms,
  input  logic                      tdi,
  output logic                      tdo,

  // BIST handshake
  output logic                      bist_request,
  input  logic                      bist_done,
  input  logic [2*NUM_SLICES-1:0]   bist_fail
);

  // ==========================================================================
  // Controller states and instructions
  // ==========================================================================

  localparam logic [3:0]  EXIT2_DR         = 4'h0;
  localparam logic [3:0]  EXIT1_DR         = 4'h1;
  localparam logic [3:0]  SHIFT_DR         = 4'h2;
  localparam logic [3:0]  PAUSE_DR         = 4'h3;
  localparam logic [3:0]  SELECT_IR_SCAN   = 4'h4;
  localparam logic [3:0]  UPDATE_DR        = 4'h5;
  localparam logic [3:0]  CAPTURE_DR       = 4'h6;
  localparam logic [3:0]  SELECT_DR_SCAN   = 4'h7;
  localparam logic [3:0]  EXIT2_IR         = 4'h8;
  localparam logic [3:0]  EXIT1_IR         = 4'h9;
  localparam logic [3:0]  SHIFT_IR         = 4'hA;
  localparam logic [3:0]  PAUSE_IR         = 4'hB;
  localparam logic [3:0]  RUN_TEST_IDLE    = 4'hC;
  localparam logic [3:0]  UPDATE_IR        = 4'hD;
  localparam logic [3:0]  CAPTURE_IR       = 4'hE;
  localparam logic [3:0]  TEST_LOGIC_RESET = 4'hF;

  localparam logic [3:0]  IR_IDCODE      = 4'b0001;
  localparam logic [3:0]  IR_BIST_START  = 4'b1000;
  localparam logic [3:0]  IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0]  IR_CAPTURE     = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE   = 32'h1524_6001;
  localparam int          STATUS_BITS    = 2 * NUM_SLICES + 2;

  logic [3:0]                 state_q;
  logic [3:0]                 state_next;
  logic [3:0]                 ir_shift_q;
  logic [3:0]                 ir_q;
  logic [31:0]                dr_shift_q;
  logic [31:0]                dr_shifted;
  logic [31:0]                dr_capture;
  logic                       select_idcode;
  logic                       select_status;
  logic                       tdo_q;

  logic                       request_q;
  logic                       done_synced;
  logic                       done_seen_q;
  logic                       status_done_q;
  logic [2*NUM_SLICES-1:0]    status_fail_q;
  logic                       start;
  logic                       load;

  // ==========================================================================
  // Controller
  // ==========================================================================

  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN   : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  // trst_n clears the controller and the instruction without any tck edge,
  // which the tester needs when it holds tck still during the reset.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_next;
    end
  end

  // ==========================================================================
  // Instruction register
  // ==========================================================================

  always_ff @(posedge tck) begin
    if (state_q == CAPTURE_IR) begin
      ir_shift_q <= IR_CAPTURE;
    end else if (state_q == SHIFT_IR) begin
      ir_shift_q <= {tdi, ir_shift_q[3:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_q <= IR_IDCODE;
    end else if (state_q == TEST_LOGIC_RESET) begin
      ir_q <= IR_IDCODE;
    end else if (state_q == UPDATE_IR) begin
      ir_q <= ir_shift_q;
    end
  end

  // ==========================================================================
  // Data registers
  // ==========================================================================

  // IDCODE, BIST_STATUS, and the bypass bit for every other code
  assign select_idcode = ir_q == IR_IDCODE;
  assign select_status = ir_q == IR_BIST_STATUS;

  always_comb begin
    if (select_idcode) begin
      dr_capture = IDCODE_VALUE;
    end else if (select_status) begin
      dr_capture = 32'({request_q, status_done_q, status_fail_q});
    end else begin
      dr_capture = 32'd0;
    end
  end

  always_comb begin
    dr_shifted = {1'b0, dr_shift_q[31:1]};
    if (select_idcode) begin
      dr_shifted[31] = tdi;
    end else if (select_status) begin
      dr_shifted[STATUS_BITS-1] = tdi;
    end else begin
      dr_shifted[0] = tdi;
    end
  end

  always_ff @(posedge tck) begin
    if (state_q == CAPTURE_DR) begin
      dr_shift_q <= dr_capture;
    end else if (state_q == SHIFT_DR) begin
      dr_shift_q <= dr_shifted;
    end
  end

  // Falling-edge output
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo_q <= 1'b0;
    end else if (state_q == SHIFT_IR) begin
      tdo_q <= ir_shift_q[0];
    end else if (state_q == SHIFT_DR) begin
      tdo_q <= dr_shift_q[0];
    end else begin
      tdo_q <= 1'b0;
    end
  end

  assign tdo = tdo_q;

  // ==========================================================================
  // BIST request and status
  // ==========================================================================

  rfc_sync u_done_sync (
    .clk (tck),
    .d   (bist_done),
    .q   (done_synced)
  );

  // The core holds its fail bits stable while done is high, so they are
  // loaded on the synchronized rise of done.
  assign start = (state_q == UPDATE_IR) & (ir_shift_q == IR_BIST_START) & ~request_q;
  assign load  = request_q & done_synced & ~done_seen_q;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      request_q     <= 1'b0;
      done_seen_q   <= 1'b0;
      status_done_q <= 1'b0;
      status_fail_q <= '0;
    end else begin
      done_seen_q <= done_synced;

      if (start) begin
        request_q     <= 1'b1;
        status_done_q <= 1'b0;
        status_fail_q <= '0;
      end else if (load) begin
        request_q     <= 1'b0;
        status_done_q <= 1'b1;
        status_fail_q <= bist_fail;
      end
    end
  end

  assign bist_request = request_q;

endmodule
