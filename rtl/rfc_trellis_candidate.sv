// ============================================================================
// rfc_trellis_candidate.sv  Four-stage two-state trellis ring of one step
// ============================================================================

module rfc_trellis_candidate
  import rfc_pkg::*;
#(
  parameter int SHIFT = 0
) (
  input  logic                      clk,
  input  logic [SAMPLE_BITS-1:0]    in_sample,
  input  logic                      narrow,
  input  logic [SAMPLE_BITS-1:0]    stage1_sample,
  input  logic                      stage1_first,
  output logic [1:0]                survivor,
  output logic [1:0][COST_BITS-1:0] stage1_cost
);

  // ==========================================================================
  // Widths and limits
  // ==========================================================================

  localparam int LEVEL_BITS      = 4;
  localparam int METRIC_BITS     = 2 * SAMPLE_BITS;
  localparam int RESIDUAL_BITS   = SAMPLE_BITS + 1;
  localparam int DIFFERENCE_BITS = COST_BITS + 1;
  localparam int STEP_BITS       = (LEVEL_BITS + SHIFT > RESIDUAL_BITS) ? LEVEL_BITS + SHIFT + 1 : RESIDUAL_BITS + 1;

  localparam logic [SAMPLE_BITS-1:0]          SAMPLE_MAX  = {SAMPLE_BITS{1'b1}};
  localparam logic signed [RESIDUAL_BITS-1:0] WIDE_MIN    = RESIDUAL_BITS'(WIDE_LEVEL_MIN);
  localparam logic signed [RESIDUAL_BITS-1:0] WIDE_MAX    = RESIDUAL_BITS'(WIDE_LEVEL_MAX);
  localparam logic signed [RESIDUAL_BITS-1:0] NARROW_MIN  = RESIDUAL_BITS'(NARROW_LEVEL_MIN);
  localparam logic signed [RESIDUAL_BITS-1:0] NARROW_MAX  = RESIDUAL_BITS'(NARROW_LEVEL_MAX);

  // ==========================================================================
  // Ring state (stage 4 registers, read by stage 1)
  // ==========================================================================

  // Both path costs of each new state are kept with the decision, and the
  // survivor's cost is selected in stage 1, so that the compare in stage 4
  // drives only the reconstruction select.

  logic [SAMPLE_BITS-1:0] ring_rec  [2];
  logic [COST_BITS-1:0]   ring_path [2][2];

  // ==========================================================================
  // Input register
  // ==========================================================================

  // Each candidate registers its own copy of the sample, so that the sample
  // fans out to two residuals only and not to those of every candidate.
  logic [SAMPLE_BITS-1:0] sample;

  always_ff @(posedge clk) begin
    sample <= in_sample;
  end

  // ==========================================================================
  // Stage 1: residual, levels and survivor cost
  // ==========================================================================

  logic signed [RESIDUAL_BITS-1:0] stage1_residual [2];
  logic signed [LEVEL_BITS-1:0]    stage1_level    [2][2];
  logic [SAMPLE_BITS-1:0]          stage1_pred     [2];

  for (genvar s = 0; s < 2; s++) begin : gen_stage1
    logic signed [RESIDUAL_BITS-1:0] residual;
    logic signed [RESIDUAL_BITS-1:0] scaled;
    logic                            floor_low;
    logic                            floor_high;
    logic                            ceiling_low;
    logic                            ceiling_high;
    logic signed [LEVEL_BITS-1:0]    level_min;
    logic signed [LEVEL_BITS-1:0]    level_max;
    logic signed [LEVEL_BITS-1:0]    floor_level;
    logic signed [LEVEL_BITS-1:0]    ceiling_level;

    always_comb begin
      residual = {1'b0, sample} - {1'b0, ring_rec[s]};
      scaled   = residual >>> SHIFT;

      // clamp against the field limits
      if (narrow) begin
        level_min    = NARROW_MIN[LEVEL_BITS-1:0];
        level_max    = NARROW_MAX[LEVEL_BITS-1:0];
        floor_low    = scaled < NARROW_MIN;
        floor_high   = scaled > NARROW_MAX;
        ceiling_low  = scaled < NARROW_MIN - 1;
        ceiling_high = scaled >= NARROW_MAX;
      end else begin
        level_min    = WIDE_MIN[LEVEL_BITS-1:0];
        level_max    = WIDE_MAX[LEVEL_BITS-1:0];
        floor_low    = scaled < WIDE_MIN;
        floor_high   = scaled > WIDE_MAX;
        ceiling_low  = scaled < WIDE_MIN - 1;
        ceiling_high = scaled >= WIDE_MAX;
      end

      // floor level
      if (floor_low) begin
        floor_level = level_min;
      end else if (floor_high) begin
        floor_level = level_max;
      end else begin
        floor_level = scaled[LEVEL_BITS-1:0];
      end

      // ceiling level
      if (ceiling_low) begin
        ceiling_level = level_min;
      end else if (ceiling_high) begin
        ceiling_level = level_max;
      end else begin
        ceiling_level = scaled[LEVEL_BITS-1:0] + 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      stage1_residual[s] <= residual;
      stage1_level[s][0] <= floor_level;
      stage1_level[s][1] <= ceiling_level;
      stage1_pred[s]     <= ring_rec[s];
      stage1_cost[s]     <= survivor[s] ? ring_path[1][s] : ring_path[0][s];
    end
  end

  // ==========================================================================
  // Stage 2: reconstruction, clamp and error magnitude
  // ==========================================================================

  // The error comes from the residual less the step (both signs in parallel),
  // or from the sample alone when the reconstruction clamps, so that no
  // second subtraction of sample and reconstruction follows the clamp.

  logic [SAMPLE_BITS-1:0]            stage2_rec        [2][2];
  logic [SAMPLE_BITS-1:0]            stage2_magnitude  [2][2];
  logic [COST_BITS-1:0]              stage2_cost       [2];
  logic signed [DIFFERENCE_BITS-1:0] stage2_difference;

  for (genvar s = 0; s < 2; s++) begin : gen_stage2_state
    for (genvar ch = 0; ch < 2; ch++) begin : gen_stage2_choice
      logic signed [STEP_BITS-1:0]     step;
      logic signed [STEP_BITS-1:0]     sum;
      logic signed [RESIDUAL_BITS-1:0] difference;
      logic [SAMPLE_BITS-1:0]          negated;
      logic                            below;
      logic                            above;
      logic [SAMPLE_BITS-1:0]          rec;
      logic [SAMPLE_BITS-1:0]          magnitude;

      always_comb begin
        step       = {{(STEP_BITS-LEVEL_BITS){stage1_level[s][ch][LEVEL_BITS-1]}}, stage1_level[s][ch]} <<< SHIFT;
        sum        = {{(STEP_BITS-SAMPLE_BITS){1'b0}}, stage1_pred[s]} + step;
        difference = stage1_residual[s] - step[RESIDUAL_BITS-1:0];
        negated    = step[SAMPLE_BITS-1:0] - stage1_residual[s][SAMPLE_BITS-1:0];
        below      = sum[STEP_BITS-1];
        above      = !below && (|sum[STEP_BITS-2:SAMPLE_BITS]);

        if (stage1_first) begin
          rec       = stage1_sample;
          magnitude = '0;
        end else if (below) begin
          rec       = '0;
          magnitude = stage1_sample;
        end else if (above) begin
          rec       = SAMPLE_MAX;
          magnitude = ~stage1_sample;
        end else if (difference[RESIDUAL_BITS-1]) begin
          rec       = sum[SAMPLE_BITS-1:0];
          magnitude = negated;
        end else begin
          rec       = sum[SAMPLE_BITS-1:0];
          magnitude = difference[SAMPLE_BITS-1:0];
        end
      end

      always_ff @(posedge clk) begin
        stage2_rec[s][ch]       <= rec;
        stage2_magnitude[s][ch] <= magnitude;
      end
    end
  end

  // Sample 0 loads both states with zero cost. The difference is left as it
  // is there, since both paths then carry the sample and a zero cost.
  always_ff @(posedge clk) begin
    stage2_cost[0]    <= stage1_first ? '0 : stage1_cost[0];
    stage2_cost[1]    <= stage1_first ? '0 : stage1_cost[1];
    stage2_difference <= DIFFERENCE_BITS'(stage1_cost[1]) - DIFFERENCE_BITS'(stage1_cost[0]);
  end

  // ==========================================================================
  // Stage 3: square
  // ==========================================================================

  logic [METRIC_BITS-1:0]            stage3_metric     [2][2];
  logic [SAMPLE_BITS-1:0]            stage3_rec        [2][2];
  logic [COST_BITS-1:0]              stage3_cost       [2];
  logic signed [DIFFERENCE_BITS-1:0] stage3_difference;

  for (genvar s = 0; s < 2; s++) begin : gen_stage3_state
    for (genvar ch = 0; ch < 2; ch++) begin : gen_stage3_choice
      logic [METRIC_BITS-1:0] metric;

      rfc_trellis_square #(
        .WIDTH  (SAMPLE_BITS)
      ) u_square (
        .value  (stage2_magnitude[s][ch]),
        .square (metric)
      );

      always_ff @(posedge clk) begin
        stage3_metric[s][ch] <= metric;
        stage3_rec[s][ch]    <= stage2_rec[s][ch];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage3_cost[0]    <= stage2_cost[0];
    stage3_cost[1]    <= stage2_cost[1];
    stage3_difference <= stage2_difference;
  end

  // ==========================================================================
  // Stage 4: add, compare and select
  // ==========================================================================

  // State 1 wins when cost1 + metric1 < cost0 + metric0, that is when
  // (cost1 - cost0) + metric1 - metric0 is negative. The three terms are
  // reduced carry-save, so only one carry chain decides; ties go to state 0.

  for (genvar ch = 0; ch < 2; ch++) begin : gen_stage4
    logic [DIFFERENCE_BITS-1:0] addend;
    logic [DIFFERENCE_BITS-1:0] subtrahend;
    logic [DIFFERENCE_BITS-1:0] partial_sum;
    logic [DIFFERENCE_BITS-1:0] partial_carry;
    logic [DIFFERENCE_BITS-1:0] balance;
    logic                       choose1;

    always_comb begin
      addend        = DIFFERENCE_BITS'(stage3_metric[1][ch]);
      subtrahend    = ~DIFFERENCE_BITS'(stage3_metric[0][ch]);
      partial_sum   = stage3_difference ^ addend ^ subtrahend;
      partial_carry = {(stage3_difference[DIFFERENCE_BITS-2:0] & addend[DIFFERENCE_BITS-2:0]) | (stage3_difference[DIFFERENCE_BITS-2:0] & subtrahend[DIFFERENCE_BITS-2:0]) | (addend[DIFFERENCE_BITS-2:0] & subtrahend[DIFFERENCE_BITS-2:0]), 1'b1};
      balance       = partial_sum + partial_carry;
      choose1       = balance[DIFFERENCE_BITS-1];
    end

    always_ff @(posedge clk) begin
      ring_path[0][ch] <= stage3_cost[0] + COST_BITS'(stage3_metric[0][ch]);
      ring_path[1][ch] <= stage3_cost[1] + COST_BITS'(stage3_metric[1][ch]);
      ring_rec[ch]     <= choose1 ? stage3_rec[1][ch] : stage3_rec[0][ch];
      survivor[ch]     <= choose1;
    end
  end

endmodule
