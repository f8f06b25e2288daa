// ============================================================================
// rfc_trellis_decision.sv  End-of-block state and candidate choice
// ============================================================================

module rfc_trellis_decision
  import rfc_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        final_valid,
  input  logic [1:0]                                  final_lane,
  input  logic [NUM_CANDIDATES-1:0][1:0][COST_BITS-1:0] final_cost,
  input  logic [NUM_CANDIDATES-1:0]                   enable,
  output logic                                        dec_valid,
  output logic [1:0]                                  dec_lane,
  output logic [1:0]                                  dec_cand,
  output logic                                        dec_state,
  output logic [COST_BITS-1:0]                        dec_cost
);

  // ==========================================================================
  // Stage 1: final state per candidate
  // ==========================================================================

  logic                      state_valid;
  logic [1:0]                state_lane;
  logic [NUM_CANDIDATES-1:0] state_final;
  logic [COST_BITS-1:0]      state_cost [NUM_CANDIDATES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_valid <= 1'b0;
    end else begin
      state_valid <= final_valid;
    end
  end

  always_ff @(posedge clk) begin
    state_lane <= final_lane;
  end

  // ties go to state 0
  for (genvar c = 0; c < NUM_CANDIDATES; c++) begin : gen_state
    logic final1;

    always_comb begin
      final1 = final_cost[c][1] < final_cost[c][0];
    end

    always_ff @(posedge clk) begin
      state_final[c] <= final1;
      state_cost[c]  <= final1 ? final_cost[c][1] : final_cost[c][0];
    end
  end

  // ==========================================================================
  // Stage 2: least cost over enabled candidates
  // ==========================================================================

  // Candidate c wins when it is enabled, beats every enabled lower candidate
  // strictly and every enabled higher one or ties with it.

  logic [NUM_CANDIDATES-1:0] winner;
  logic [1:0]                winner_cand;
  logic                      winner_state;
  logic [COST_BITS-1:0]      winner_cost;

  for (genvar c = 0; c < NUM_CANDIDATES; c++) begin : gen_winner
    logic [NUM_CANDIDATES-1:0] beats;

    for (genvar d = 0; d < NUM_CANDIDATES; d++) begin : gen_beats
      if (d < c) begin : gen_lower
        always_comb begin
          beats[d] = !enable[d] || (state_cost[c] < state_cost[d]);
        end
      end else if (d > c) begin : gen_higher
        always_comb begin
          beats[d] = !enable[d] || (state_cost[c] <= state_cost[d]);
        end
      end else begin : gen_self
        always_comb begin
          beats[d] = enable[c];
        end
      end
    end

    always_comb begin
      winner[c] = &beats;
    end
  end

  always_comb begin
    winner_cand  = '0;
    winner_state = 1'b0;
    winner_cost  = '0;
    for (int c = 0; c < NUM_CANDIDATES; c++) begin
      winner_cand  = winner_cand | ({2{winner[c]}} & 2'(c));
      winner_state = winner_state | (winner[c] & state_final[c]);
      winner_cost  = winner_cost | ({COST_BITS{winner[c]}} & state_cost[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= state_valid;
    end
  end

  always_ff @(posedge clk) begin
    dec_lane  <= state_lane;
    dec_cand  <= winner_cand;
    dec_state <= winner_state;
    dec_cost  <= winner_cost;
  end

endmodule
