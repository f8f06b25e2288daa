// ============================================================================
// rfc_fetch.sv  Forward-pass sample fetch and lane rotation
// ============================================================================

module rfc_fetch import rfc_pkg::*; (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // Forward schedule
  input  logic [8:0]                   pass_cycle,
  input  logic                         pass_start,
  input  logic                         current_valid,
  input  logic [NUM_LANES-1:0]         current_mask,
  input  logic [NUM_LANES-1:0][7:0]    current_base,
  input  logic                         next_valid,
  input  logic [NUM_LANES-1:0]         next_mask,
  input  logic [NUM_LANES-1:0][7:0]    next_base,

  // Row buffer
  output logic                         read_request,
  output logic [7:0]                   read_address,
  input  logic                         read_grant,
  input  logic                         read_data_valid,
  input  logic [WORD_BITS-1:0]         read_data,

  // Trellis
  output logic                         trellis_valid,
  output logic [1:0]                   trellis_lane,
  output logic [6:0]                   trellis_index,
  output logic [SAMPLE_BITS-1:0]       trellis_sample
);

  // Each lane holds two words of its slot; word k lives in entry k mod 2.
  // All lanes stand at the same sample, so one word pointer serves them and
  // a word is released for every lane once lane 3 has taken its last sample.

  // ==========================================================================
  // Word requests
  // ==========================================================================

  logic [4:0]                         word_pointer;
  logic                               target_next;
  logic                               target_valid;
  logic [NUM_LANES-1:0]               target_mask;
  logic [NUM_LANES-1:0][7:0]          target_base;
  logic [1:0]                         entry_allocated;
  logic [NUM_LANES-1:0][1:0]          entry_loaded;
  logic [NUM_LANES-1:0]               pending;
  logic                               pending_entry;
  logic [NUM_LANES-1:0][7:0]          lane_address;
  logic                               issue;
  logic [1:0]                         grant_lane;
  logic                               release_word;
  logic                               release_entry;

  assign target_valid = target_next ? next_valid : current_valid;
  assign target_mask  = target_next ? next_mask : current_mask;
  assign target_base  = target_next ? next_base : current_base;
  assign issue        = pending == '0 && target_valid && !entry_allocated[word_pointer[0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_pointer <= '0;
      target_next  <= 1'b1;
    end else begin
      if (issue) begin
        word_pointer <= word_pointer == WORDS_PER_SLOT - 1 ? 5'd0 : word_pointer + 5'd1;
      end
      if (issue && word_pointer == WORDS_PER_SLOT - 1) begin
        target_next <= 1'b1;
      end else if (pass_start) begin
        target_next <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      pending_entry <= word_pointer[0];
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        lane_address[lane] <= target_base[lane] + 8'(word_pointer);
      end
    end
  end

  // Lowest pending lane first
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
      pending <= target_mask;
    end else if (read_grant) begin
      pending[grant_lane] <= 1'b0;
    end
  end

  // Entry bookkeeping
  always_ff @(posedge clk) begin
    if (!rst_n) begin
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

  // ==========================================================================
  // Lane words
  // ==========================================================================

  logic                               tag_valid_q1;
  logic [1:0]                         tag_lane_q1;
  logic                               tag_entry_q1;
  logic                               tag_valid_q2;
  logic [1:0]                         tag_lane_q2;
  logic                               tag_entry_q2;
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

  // Sample i of lane b is taken in pass cycle 4i+b
  logic [10:0]                sample_position;
  logic [10:0]                position_next;
  logic [1:0]                 lane;
  logic [2*WORD_BITS+8:0]     ring;
  logic [23:0]                chunk;
  logic [SAMPLE_BITS-1:0]     sample;

  assign lane          = pass_cycle[1:0];
  assign position_next = sample_position + 11'(SAMPLE_BITS);
  assign release_word  = current_valid && lane == NUM_LANES - 1 && position_next[10:6] != sample_position[10:6];
  assign release_entry = sample_position[6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_position <= '0;
    end else if (pass_start) begin
      sample_position <= '0;
    end else if (current_valid && lane == NUM_LANES - 1) begin
      sample_position <= position_next;
    end
  end

  // The two entries form a ring of 128 bits in which sample j starts at bit
  // 10j mod 128. The coarse shift comes first to keep the select fanout low.
  assign ring   = {entry_word[lane][0][SAMPLE_BITS-2:0], entry_word[lane][1], entry_word[lane][0]};
  assign chunk  = ring[{sample_position[6:4], 4'd0} +: 24];
  assign sample = chunk[{sample_position[3:1], 1'b0} +: SAMPLE_BITS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trellis_valid <= 1'b0;
    end else begin
      trellis_valid <= current_valid && current_mask[lane];
    end
  end

  always_ff @(posedge clk) begin
    trellis_lane   <= lane;
    trellis_index  <= pass_cycle[8:2];
    trellis_sample <= sample;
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

  // No stall inside a pass: the words of every sample are in time
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    current_valid && current_mask[lane] |-> entry_loaded[lane][sample_position[6]]
      && (sample_position[5:0] <= WORD_BITS - SAMPLE_BITS || entry_loaded[lane][!sample_position[6]]));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) issue && word_pointer == WORDS_PER_SLOT - 1 |-> !pass_start);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) read_data_valid == tag_valid_q2);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) current_valid |-> pass_cycle[8:2] == sample_position / SAMPLE_BITS);

endmodule
