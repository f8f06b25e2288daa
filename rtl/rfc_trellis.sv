// ============================================================================
// rfc_trellis.sv  Two-state trellis over all candidates
// ============================================================================

module rfc_trellis
  import rfc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          in_valid,
  input  logic [1:0]                    in_lane,
  input  logic [6:0]                    in_index,
  input  logic [SAMPLE_BITS-1:0]        in_sample,
  input  logic [NUM_CANDIDATES-1:0]     cand_enable,
  output logic                          surv_valid,
  output logic [1:0]                    surv_lane,
  output logic [6:0]                    surv_index,
  output logic [2*NUM_CANDIDATES-1:0]   surv_bits,
  output logic                          dec_valid,
  output logic [1:0]                    dec_lane,
  output logic [1:0]                    dec_cand,
  output logic                          dec_state,
  output logic [COST_BITS-1:0]          dec_cost
);

  // Cycles from a sample's input cycle to its survivor word and, for sample
  // 127, to its lane's decision; both are fixed whatever the traffic.
  localparam int TRELLIS_SURV_LATENCY = 5;
  localparam int TRELLIS_DEC_LATENCY  = 8;

  localparam logic [6:0] LAST_INDEX = 7'(BLOCK_SAMPLES - 1);

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic                   input_valid;
  logic [1:0]             input_lane;
  logic [6:0]             input_index;
  logic [SAMPLE_BITS-1:0] input_sample;
  logic                   input_first;
  logic                   input_narrow;
  logic                   input_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_lane   <= in_lane;
    input_index  <= in_index;
    input_sample <= in_sample;
    input_first  <= in_index == '0;
    input_narrow <= in_index > 7'(WIDE_LAST_SAMPLE);
    input_last   <= in_index == LAST_INDEX;
  end

  // Enables are taken with each lane's last sample and read by the decision
  // seven cycles later, long before the next pass's last sample can arrive.
  logic [NUM_CANDIDATES-1:0] decision_enable;

  always_ff @(posedge clk) begin
    if (in_valid && in_index == LAST_INDEX) begin
      decision_enable <= cand_enable | NUM_CANDIDATES'(1);
    end
  end

  // ==========================================================================
  // Control pipeline along the ring
  // ==========================================================================

  logic                   stage1_valid;
  logic [1:0]             stage1_lane;
  logic [6:0]             stage1_index;
  logic [SAMPLE_BITS-1:0] stage1_sample;
  logic                   stage1_first;
  logic                   stage1_last;

  logic                   stage2_valid;
  logic [1:0]             stage2_lane;
  logic [6:0]             stage2_index;
  logic                   stage2_first;
  logic                   stage2_last;

  logic                   stage3_valid;
  logic [1:0]             stage3_lane;
  logic [6:0]             stage3_index;
  logic                   stage3_first;
  logic                   stage3_last;

  logic                   ring_last;
  logic                   final_valid;
  logic [1:0]             final_lane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      surv_valid   <= 1'b0;
      ring_last    <= 1'b0;
      final_valid  <= 1'b0;
    end else begin
      stage1_valid <= input_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      surv_valid   <= stage3_valid && !stage3_first;
      ring_last    <= stage3_valid && stage3_last;
      final_valid  <= ring_last;
    end
  end

  always_ff @(posedge clk) begin
    stage1_lane   <= input_lane;
    stage1_index  <= input_index;
    stage1_sample <= input_sample;
    stage1_first  <= input_first;
    stage1_last   <= input_last;
    stage2_lane   <= stage1_lane;
    stage2_index  <= stage1_index;
    stage2_first  <= stage1_first;
    stage2_last   <= stage1_last;
    stage3_lane   <= stage2_lane;
    stage3_index  <= stage2_index;
    stage3_first  <= stage2_first;
    stage3_last   <= stage2_last;
    surv_lane     <= stage3_lane;
    surv_index    <= stage3_index;
    final_lane    <= surv_lane;
  end

  // ==========================================================================
  // Candidate rings
  // ==========================================================================

  // A lane's final costs are selected in stage 1 when its slot next comes round.
  logic [NUM_CANDIDATES-1:0][1:0][COST_BITS-1:0] final_cost;

  for (genvar c = 0; c < NUM_CANDIDATES; c++) begin : gen_candidate
    rfc_trellis_candidate #(
      .SHIFT         (step_shift(c))
    ) u_candidate (
      .clk           (clk),
      .in_sample     (in_sample),
      .narrow        (input_narrow),
      .stage1_sample (stage1_sample),
      .stage1_first  (stage1_first),
      .survivor      (surv_bits[2*c+1:2*c]),
      .stage1_cost   (final_cost[c])
    );
  end

  // ==========================================================================
  // End-of-block decision
  // ==========================================================================

  rfc_trellis_decision u_decision (
    .clk           (clk),
    .rst_n         (rst_n),
    .final_valid   (final_valid),
    .final_lane    (final_lane),
    .final_cost    (final_cost),
    .enable        (decision_enable),
    .dec_valid     (dec_valid),
    .dec_lane      (dec_lane),
    .dec_cand      (dec_cand),
    .dec_state     (dec_state),
    .dec_cost      (dec_cost)
  );

endmodule
