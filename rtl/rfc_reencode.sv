// ============================================================================
// rfc_reencode.sv  Level recomputation along the chosen paths
// ============================================================================

module rfc_reencode import rfc_pkg::*; (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // Back-end pass
  input  logic                              load,
  input  logic                              go,
  input  logic [NUM_LANES-1:0]              lane_mask,
  input  logic [NUM_LANES-1:0][7:0]         lane_base,
  input  logic [NUM_LANES-1:0][1:0]         lane_cand,
  output logic                              done,

  // Choice array, s_1 first
  output logic                              choice_pop,
  input  logic [NUM_LANES-1:0]              choice,

  // Row buffer
  output logic                              read_request,
  output logic [7:0]                        read_address,
  input  logic                              read_grant,
  input  logic                              read_data_valid,
  input  logic [WORD_BITS-1:0]              read_data,

  // Packer
  input  logic [NUM_LANES-1:0]              pack_busy,
  input  logic                              pack_idle,
  output logic                              pack_valid,
  output logic                              pack_phase,
  output logic [6:0]                        pack_index,
  output logic [1:0][3:0]                   pack_level,
  output logic [1:0][SAMPLE_BITS-1:0]       pack_rec,
  output logic [4:0]                        sample_word
);

  localparam int LAST_INDEX = BLOCK_SAMPLES - 1;

  function automatic int largest_shift();
    int largest;
    largest = 0;
    for (int cand = 0; cand < NUM_CANDIDATES; cand++) begin
      if (step_shift(cand) > largest) begin
        largest = step_shift(cand);
      end
    end
    return largest;
  endfunction

  localparam int MAX_SHIFT  = largest_shift();
  localparam int STEP_WIDTH = 4 + MAX_SHIFT;
  localparam int SUM_WIDTH  = (STEP_WIDTH > SAMPLE_BITS + 1 ? STEP_WIDTH : SAMPLE_BITS + 1) + 1;
  localparam int SAMPLE_MAX = (1 << SAMPLE_BITS) - 1;

  // ==========================================================================
  // Sample words
  // ==========================================================================

  // Same scheme as the forward fetch, but reads may be late: the lanes then
  // stall together
  logic [4:0]                               word_pointer;
  logic [1:0]                               entry_allocated;
  logic [NUM_LANES-1:0][1:0]                entry_loaded;
  logic [NUM_LANES-1:0]                     pending;
  logic                                     pending_entry;
  logic [NUM_LANES-1:0][7:0]                lane_address;
  logic [1:0]                               grant_lane;
  logic                                     issue;
  logic                                     release_word;
  logic                                     release_entry;
  logic                                     fill_active;

  assign issue = fill_active && pending == '0 && word_pointer < WORDS_PER_SLOT && !entry_allocated[word_pointer[0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_active  <= 1'b0;
      word_pointer <= '0;
    end else if (load) begin
      fill_active  <= 1'b1;
      word_pointer <= '0;
    end else if (issue) begin
      word_pointer <= word_pointer + 5'd1;
    end else if (done) begin
      fill_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      pending_entry <= word_pointer[0];
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        lane_address[lane] <= lane_base[lane] + 8'(word_pointer);
      end
    end
  end

  always_comb begin
    grant_lane = '0;
    for (int lane = NUM_LANES - 1; lane >= 0; lane--) begin
      if (pending[lane]) begin
        grant_lane = 2'(lane);
      end
    end
  end

  assign read_request = pending != '0;
  assign read_address = lane_address[grant_lane];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else if (issue) begin
      pending <= lane_mask;
    end else if (read_grant) begin
      pending[grant_lane] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_allocated <= '0;
    end else if (load) begin
      entry_allocated <= '0;
    end else begin
      if (issue) begin
        entry_allocated[word_pointer[0]] <= 1'b1;
      end
      if (release_word) begin
        entry_allocated[release_entry] <= 1'b0;
      end
    end
  end

  logic                                     tag_valid_q1;
  logic [1:0]                               tag_lane_q1;
  logic                                     tag_entry_q1;
  logic                                     tag_valid_q2;
  logic [1:0]                               tag_lane_q2;
  logic                                     tag_entry_q2;
  logic [NUM_LANES-1:0][1:0][WORD_BITS-1:0] entry_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid_q1 <= 1'b0;
      tag_valid_q2 <= 1'b0;
    end else begin
      tag_valid_q1 <= read_grant;
      tag_valid_q2 <= tag_valid_q1;
    end
  end

  always_ff @(posedge clk) begin
    tag_lane_q1  <= grant_lane;
    tag_entry_q1 <= pending_entry;
    tag_lane_q2  <= tag_lane_q1;
    tag_entry_q2 <= tag_entry_q1;
  end

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    for (genvar entry = 0; entry < 2; entry++) begin : g_entry
      logic entry_clk;

      rfc_clock_gate u_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (tag_valid_q2 && tag_lane_q2 == lane && tag_entry_q2 == entry),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_word[lane][entry] <= read_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_loaded <= '0;
    end else if (load) begin
      entry_loaded <= '0;
    end else begin
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        for (int entry = 0; entry < 2; entry++) begin
          if (tag_valid_q2 && tag_lane_q2 == lane && tag_entry_q2 == entry) begin
            entry_loaded[lane][entry] <= 1'b1;
          end else if (release_word && release_entry == entry) begin
            entry_loaded[lane][entry] <= 1'b0;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Sample extraction
  // ==========================================================================

  // Samples of the next step are taken for all lanes at once
  logic [6:0]                               extract_index;
  logic [10:0]                              extract_position;
  logic [10:0]                              position_next;
  logic                                     extract_ready;
  logic                                     extract;
  logic [NUM_LANES-1:0][SAMPLE_BITS-1:0]    extracted;

  assign position_next = extract_position + 11'(SAMPLE_BITS);
  assign release_word  = extract && position_next[10:6] != extract_position[10:6];
  assign release_entry = extract_position[6];
  assign sample_word   = extract_position[10:6];

  always_comb begin
    extract_ready = 1'b1;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (lane_mask[lane] && !entry_loaded[lane][extract_position[6]]) begin
        extract_ready = 1'b0;
      end
      if (lane_mask[lane] && extract_position[5:0] > WORD_BITS - SAMPLE_BITS && !entry_loaded[lane][!extract_position[6]]) begin
        extract_ready = 1'b0;
      end
    end
  end

  // Ring of the two entries, as in the forward fetch
  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      logic [2*WORD_BITS+8:0] ring;
      logic [23:0]            chunk;
      ring            = {entry_word[lane][0][SAMPLE_BITS-2:0], entry_word[lane][1], entry_word[lane][0]};
      chunk           = ring[{extract_position[6:4], 4'd0} +: 24];
      extracted[lane] = chunk[{extract_position[3:1], 1'b0} +: SAMPLE_BITS];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      extract_index    <= '0;
      extract_position <= '0;
    end else if (load) begin
      extract_index    <= '0;
      extract_position <= '0;
    end else if (extract) begin
      extract_index    <= extract_index + 7'd1;
      extract_position <= position_next;
    end
  end


  // ==========================================================================
  // Step control
  // ==========================================================================

  // Lanes 0 and 1 take stage 1 in phase 0, lanes 2 and 3 in phase 1; each
  // datapath's two pipeline registers carry its two lanes round the loop.
  // Stage 2 of a lane needs that lane's next sample, so samples are taken
  // at the phase 0 advance and choices at the phase 1 advance.
  typedef enum logic [1:0] {
    STEP_IDLE,
    STEP_WAIT,
    STEP_RUN,
    STEP_DRAIN
  } step_state_t;

  step_state_t          step_state;
  logic                 go_seen;
  logic [6:0]           step_index;
  logic                 first_step;
  logic                 narrow_step;
  logic                 phase;
  logic                 completes_word;
  logic                 pack_ok;
  logic                 extract_ok;
  logic                 advance;
  logic                 start_run;
  logic [NUM_LANES-1:0] pair_mask;

  assign completes_word = (step_index[3:0] == 4'd13 && step_index <= 7'd109) || step_index == LAST_INDEX;
  assign pair_mask      = phase ? 4'b1100 : 4'b0011;
  assign pack_ok        = !completes_word || (pack_busy & pair_mask & lane_mask) == '0;
  assign extract_ok     = phase || step_index == LAST_INDEX || extract_ready;
  assign advance        = step_state == STEP_RUN && pack_ok && extract_ok;
  assign start_run      = step_state == STEP_WAIT && go_seen && extract_ready;
  assign extract        = start_run || (advance && !phase && step_index != LAST_INDEX);
  assign choice_pop     = advance && phase && step_index != LAST_INDEX;
  assign done           = step_state == STEP_DRAIN && !pack_valid && pack_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_state  <= STEP_IDLE;
      go_seen     <= 1'b0;
      step_index  <= '0;
      first_step  <= 1'b1;
      narrow_step <= 1'b0;
      phase       <= 1'b0;
    end else begin
      if (load) begin
        go_seen <= 1'b0;
      end else if (go) begin
        go_seen <= 1'b1;
      end
      case (step_state)
        STEP_IDLE: begin
          if (load) begin
            step_state <= STEP_WAIT;
          end
        end
        STEP_WAIT: begin
          if (start_run) begin
            step_state  <= STEP_RUN;
            step_index  <= '0;
            first_step  <= 1'b1;
            narrow_step <= 1'b0;
            phase       <= 1'b0;
          end
        end
        STEP_RUN: begin
          if (advance) begin
            phase <= ~phase;
            if (phase) begin
              step_index  <= step_index + 7'd1;
              first_step  <= 1'b0;
              narrow_step <= step_index >= WIDE_LAST_SAMPLE;
            end
            if (phase && step_index == LAST_INDEX) begin
              step_state <= STEP_DRAIN;
            end
          end
        end
        default: begin
          if (done) begin
            step_state <= STEP_IDLE;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Level and reconstruction loop
  // ==========================================================================

  // Stage 2 forms the next residual from the reconstruction terms, so that
  // stage 1 holds no carry chain. The loop starts with sample 0 of the
  // datapath's two lanes in its two pipeline registers.
  logic [1:0][SAMPLE_BITS-1:0] stage1_rec;
  logic [1:0][3:0]             stage1_level;
  logic [1:0][SUM_WIDTH-1:0]   stage1_step;
  logic [1:0][SAMPLE_BITS-1:0] stage2_rec;
  logic [1:0][SAMPLE_BITS:0]   stage2_residual;

  // Each datapath's operands arrive in head registers, turned over at every
  // advance, so that the phase steers only register inputs
  logic [1:0][SAMPLE_BITS-1:0] sample_head;
  logic [1:0][SAMPLE_BITS-1:0] sample_held;
  logic [1:0]                  choice_head;
  logic [1:0]                  choice_held;
  logic [1:0][1:0]             cand_head;

  for (genvar path = 0; path < 2; path++) begin : g_path
    logic signed [3:0]           level;
    logic signed [SUM_WIDTH-1:0] level_step;
    logic signed [SUM_WIDTH-1:0] sum;
    logic signed [SUM_WIDTH-1:0] difference;
    logic [SAMPLE_BITS-1:0]      rec;
    logic [SAMPLE_BITS:0]        residual;

    // Stage 2 of lane path takes its next sample in phase 1, of lane
    // path+2 in phase 0; stage 1 takes lane path in phase 0.
    always_ff @(posedge clk) begin
      if (start_run) begin
        sample_head[path] <= extracted[path+2];
      end else if (extract) begin
        sample_head[path] <= extracted[path];
        sample_held[path] <= extracted[path+2];
      end else if (advance && phase) begin
        sample_head[path] <= sample_held[path];
      end
    end

    always_ff @(posedge clk) begin
      if (choice_pop) begin
        choice_head[path] <= choice[path];
        choice_held[path] <= choice[path+2];
      end else if (advance && !phase) begin
        choice_head[path] <= choice_held[path];
      end
    end

    always_ff @(posedge clk) begin
      if (start_run || (advance && phase)) begin
        cand_head[path] <= lane_cand[path];
      end else if (advance) begin
        cand_head[path] <= lane_cand[path+2];
      end
    end

    // Stage 1: both clamped levels of every candidate, then the choice
    always_comb begin
      level      = '0;
      level_step = '0;
      for (int cand = 0; cand < NUM_CANDIDATES; cand++) begin
        logic signed [10:0] floor_level;
        logic signed [3:0]  level_floor;
        logic signed [3:0]  level_ceiling;
        logic signed [3:0]  low;
        logic signed [3:0]  high;
        logic signed [10:0] ceiling_low;
        floor_level   = $signed(stage2_residual[path]) >>> step_shift(cand);
        low           = narrow_step ? 4'(NARROW_LEVEL_MIN) : 4'(WIDE_LEVEL_MIN);
        high          = narrow_step ? 4'(NARROW_LEVEL_MAX) : 4'(WIDE_LEVEL_MAX);
        ceiling_low   = narrow_step ? 11'(NARROW_LEVEL_MIN - 1) : 11'(WIDE_LEVEL_MIN - 1);
        level_floor   = floor_level < low ? low : floor_level > high ? high : floor_level[3:0];
        level_ceiling = floor_level < ceiling_low ? low : floor_level >= high ? high : floor_level[3:0] + 4'd1;
        if (cand_head[path] == cand) begin
          level      = choice_head[path] ? level_ceiling : level_floor;
          level_step = SUM_WIDTH'(level) <<< step_shift(cand);
        end
      end
      if (first_step) begin
        level      = '0;
        level_step = '0;
      end
    end

    // Stage 2: reconstruction, clamp and the next residual
    always_comb begin
      sum        = $signed(SUM_WIDTH'(stage1_rec[path])) + $signed(stage1_step[path]);
      difference = $signed(SUM_WIDTH'(sample_head[path])) - $signed(SUM_WIDTH'(stage1_rec[path])) - $signed(stage1_step[path]);
      if (sum < 0) begin
        rec      = '0;
        residual = {1'b0, sample_head[path]};
      end else if (sum > SAMPLE_MAX) begin
        rec      = SAMPLE_BITS'(SAMPLE_MAX);
        residual = {1'b0, sample_head[path]} - (SAMPLE_BITS + 1)'(SAMPLE_MAX);
      end else begin
        rec      = sum[SAMPLE_BITS-1:0];
        residual = difference[SAMPLE_BITS:0];
      end
    end

    always_ff @(posedge clk) begin
      if (start_run) begin
        stage1_rec[path]   <= extracted[path+2];
        stage1_level[path] <= '0;
        stage1_step[path]  <= '0;
        stage2_rec[path]   <= extracted[path];
      end else if (advance) begin
        stage1_rec[path]      <= stage2_rec[path];
        stage1_level[path]    <= level;
        stage1_step[path]     <= level_step;
        stage2_rec[path]      <= rec;
        stage2_residual[path] <= residual;
      end
    end
  end

  // ==========================================================================
  // Packer interface
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pack_valid <= 1'b0;
    end else begin
      pack_valid <= advance;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      pack_phase <= phase;
      pack_index <= step_index;
    end
  end

  assign pack_level = stage1_level;
  assign pack_rec   = stage1_rec;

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

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) extract |-> extract_ready);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) read_data_valid == tag_valid_q2);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) load |-> step_state == STEP_IDLE);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) extract && step_state == STEP_RUN |-> extract_index == step_index + 7'd1);

endmodule
