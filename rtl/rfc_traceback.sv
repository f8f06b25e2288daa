// ============================================================================
// rfc_traceback.sv  Survivor traceback into the choice register array
// ============================================================================

module rfc_traceback import rfc_pkg::*; (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // Start with the pass's decisions
  input  logic                      start,
  input  logic                      half,
  input  logic [NUM_LANES-1:0][1:0] cand,
  input  logic [NUM_LANES-1:0]      state,
  output logic                      done,

  // Survivor memory
  output logic                      read_request,
  output logic [7:0]                read_address,
  input  logic                      read_grant,
  input  logic                      read_data_valid,
  input  logic [31:0]               read_data,

  // Choices in sample order, s_1 first
  input  logic                      choice_pop,
  output logic [NUM_LANES-1:0]      choice
);

  localparam int LANE_BITS    = 8;
  localparam int CHOICE_BITS  = BLOCK_SAMPLES - 1;
  localparam int LAST_INDEX   = BLOCK_SAMPLES - 1;

  // ==========================================================================
  // Survivor reads
  // ==========================================================================

  // Read addresses do not depend on the data, so sample 127 down to 2 is
  // read one word a cycle and the state chain follows the returning words.
  logic [6:0]                read_index;
  logic                      read_half;
  logic [6:0]                words_left;
  logic [NUM_LANES-1:0][1:0] lane_cand;
  logic [NUM_LANES-1:0]      lane_state;
  logic [NUM_LANES-1:0]      state_next;

  assign read_address = {read_half, read_index};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_request <= 1'b0;
      read_index   <= '0;
      words_left   <= '0;
    end else begin
      if (start) begin
        read_request <= 1'b1;
        read_index   <= 7'(LAST_INDEX);
      end else if (read_grant) begin
        read_request <= read_index != 7'd2;
        read_index   <= read_index - 7'd1;
      end
      if (start) begin
        words_left <= 7'(LAST_INDEX - 1);
      end else if (read_data_valid) begin
        words_left <= words_left - 7'd1;
      end
    end
  end

  assign done = read_data_valid && words_left == 7'd1;

  always_ff @(posedge clk) begin
    if (start) begin
      read_half <= half;
    end
  end

  // ==========================================================================
  // State chain
  // ==========================================================================

  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      state_next[lane] = read_data[lane*LANE_BITS + 2*lane_cand[lane] + lane_state[lane]];
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      lane_cand  <= cand;
      lane_state <= state;
    end else if (read_data_valid) begin
      lane_state <= state_next;
    end
  end

  // ==========================================================================
  // Choice register array
  // ==========================================================================

  // A stack per lane: traceback pushes s_127 down to s_1, so re-encode pops
  // them from bit 0 in sample order
  logic                                      push;
  logic                                      array_clk;
  logic [NUM_LANES-1:0]                      push_bit;
  logic [NUM_LANES-1:0][CHOICE_BITS-1:0]     choices;

  assign push     = start || read_data_valid;
  assign push_bit = start ? state : state_next;

  rfc_clock_gate u_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (push || choice_pop),
    .scan_en   (scan_en),
    .gated_clk (array_clk)
  );

  always_ff @(posedge array_clk) begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (push) begin
        choices[lane] <= {choices[lane][CHOICE_BITS-2:0], push_bit[lane]};
      end else begin
        choices[lane] <= {1'b0, choices[lane][CHOICE_BITS-1:1]};
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      choice[lane] = choices[lane][0];
    end
  end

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

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) start |-> !read_request && words_left == '0);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) read_data_valid |-> words_left != '0);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) choice_pop |-> !push && words_left == '0);

endmodule
