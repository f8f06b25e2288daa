// ============================================================================
// rfc_packer.sv  Code word packing and write-back
// ============================================================================

module rfc_packer import rfc_pkg::*; (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // Re-encode
  input  logic                          pack_valid,
  input  logic                          pack_phase,
  input  logic [6:0]                    pack_index,
  input  logic [1:0][3:0]               pack_level,
  input  logic [1:0][SAMPLE_BITS-1:0]   pack_rec,
  output logic [NUM_LANES-1:0]          pack_busy,
  output logic                          pack_idle,

  // Back-end pass
  input  logic [NUM_LANES-1:0]          lane_mask,
  input  logic [NUM_LANES-1:0][7:0]     lane_base,
  input  logic [NUM_LANES-1:0][1:0]     lane_cand,

  // Row buffer
  output logic                          write_request,
  output logic [7:0]                    write_address,
  output logic [WORD_BITS-1:0]          write_data,
  input  logic                          write_grant,
  output logic [2:0]                    write_word
);

  localparam int LAST_INDEX       = BLOCK_SAMPLES - 1;
  localparam int NARROW_BASE      = 488 - 7 * WORD_BITS;
  localparam int NARROW_BITS      = 3;

  // ==========================================================================
  // Field placement
  // ==========================================================================

  // Code words end on field boundaries: word w (w < 7) closes with level
  // 16w+13, word 7 with level 127.
  logic       completes_word;
  logic [2:0] word;

  assign completes_word = (pack_index[3:0] == 4'd13 && pack_index <= 7'd109) || pack_index == LAST_INDEX;
  assign word           = pack_index == LAST_INDEX ? 3'd7 : 3'((pack_index + 7'd2) >> 4);

  logic [NUM_LANES-1:0][WORD_BITS-1:0] collect;
  logic [NUM_LANES-1:0][WORD_BITS-1:0] collect_next;
  logic [NUM_LANES-1:0]                lane_field;
  logic [NUM_LANES-1:0]                lane_complete;

  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      logic [3:0]             level;
      logic [SAMPLE_BITS-1:0] rec;
      logic [3:0]             nibble;
      logic [6:0]             narrow;
      logic [WORD_BITS-1:0]   field_mask;
      logic [WORD_BITS-1:0]   field_value;
      level              = pack_level[lane % 2];
      rec                = pack_rec[lane % 2];
      nibble             = 4'(pack_index + 7'd2);
      narrow             = 7'(NARROW_BASE) + 7'(NARROW_BITS * (pack_index - 7'(WIDE_LAST_SAMPLE + 1)));
      lane_field[lane]   = pack_valid && pack_phase == lane / 2 && lane_mask[lane];
      lane_complete[lane] = lane_field[lane] && completes_word;
      // Masked insert: Yosys's slang front end mis-reads a variable part-select
      // write that follows a whole-word assignment in one always_comb
      if (pack_index == '0) begin
        field_mask  = 64'hFFF;
        field_value = 64'({rec, lane_cand[lane]});
      end else if (pack_index <= WIDE_LAST_SAMPLE) begin
        field_mask  = 64'hF << {nibble, 2'b00};
        field_value = 64'(level) << {nibble, 2'b00};
      end else begin
        field_mask  = 64'h7 << narrow[5:0];
        field_value = 64'(level[NARROW_BITS-1:0]) << narrow[5:0];
      end
      collect_next[lane] = (collect[lane] & ~field_mask) | field_value;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (lane_field[lane]) begin
        collect[lane] <= collect_next[lane];
      end
    end
  end

  // ==========================================================================
  // Completed words
  // ==========================================================================

  logic [NUM_LANES-1:0][WORD_BITS-1:0] complete_word;
  logic [NUM_LANES-1:0][7:0]           complete_address;
  logic [NUM_LANES-1:0][2:0]           complete_index;
  logic [1:0]                          write_lane;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    logic word_clk;

    rfc_clock_gate u_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (lane_complete[lane]),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      complete_word[lane] <= collect_next[lane];
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (lane_complete[lane]) begin
        complete_address[lane] <= lane_base[lane] + 8'(word);
        complete_index[lane]   <= word;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pack_busy <= '0;
    end else begin
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (lane_complete[lane]) begin
          pack_busy[lane] <= 1'b1;
        end else if (write_grant && write_lane == lane) begin
          pack_busy[lane] <= 1'b0;
        end
      end
    end
  end

  // Lowest lane first; a refused request keeps its lane
  logic [1:0] lowest_lane;
  logic [1:0] held_lane;
  logic       holding;

  always_comb begin
    lowest_lane = '0;
    for (int lane = NUM_LANES - 1; lane >= 0; lane--) begin
      if (pack_busy[lane]) begin
        lowest_lane = 2'(lane);
      end
    end
  end

  assign write_lane = holding ? held_lane : lowest_lane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holding <= 1'b0;
    end else begin
      holding <= write_request && !write_grant;
    end
  end

  always_ff @(posedge clk) begin
    held_lane <= write_lane;
  end

  assign write_request = pack_busy != '0;
  assign write_address = complete_address[write_lane];
  assign write_data    = complete_word[write_lane];
  assign write_word    = complete_index[write_lane];
  assign pack_idle     = pack_busy == '0;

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

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    lane_complete != '0 |-> (lane_complete & pack_busy) == '0);

endmodule
