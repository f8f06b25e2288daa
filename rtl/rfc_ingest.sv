// ============================================================================
// rfc_ingest.sv  Block staging, credits and row-buffer writes
// ============================================================================

module rfc_ingest import rfc_pkg::*; (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Beat bus
  input  logic [BEAT_BITS-1:0] in_data,
  input  logic                 in_valid,
  input  logic                 in_last,
  output logic                 credit,

  // Slot list
  input  logic                 slot_available,
  input  logic [3:0]           allocate_slot,
  output logic                 allocate,
  output logic                 block_written,
  output logic                 last_valid,
  output logic [3:0]           last_slot,
  output logic                 last_value,
  output logic                 staging_empty,
  output logic                 credit_outstanding,

  // Row buffer
  output logic                 write_request,
  output logic [7:0]           write_address,
  output logic [WORD_BITS-1:0] write_data,
  input  logic                 write_grant
);

  localparam int BLOCK_BITS = BLOCK_SAMPLES * SAMPLE_BITS;

  // ==========================================================================
  // Credits
  // ==========================================================================

  // A credit stands for the staging buffer and one slot, taken here
  logic [3:0] beat_count;
  logic [3:0] block_slot;
  logic [7:0] block_base;

  assign staging_empty = beat_count == '0;
  assign allocate      = ~credit_outstanding & staging_empty & slot_available;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit             <= 1'b0;
      credit_outstanding <= 1'b0;
    end else begin
      credit <= allocate;
      if (allocate) begin
        credit_outstanding <= 1'b1;
      end else if (in_valid && beat_count == BEATS_PER_BLOCK - 1) begin
        credit_outstanding <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      block_slot <= allocate_slot;
      block_base <= 8'(allocate_slot * WORDS_PER_SLOT);
    end
  end

  // ==========================================================================
  // Staging buffer
  // ==========================================================================

  logic [BLOCK_BITS-1:0] staging;
  logic                  drain_done;

  for (genvar beat = 0; beat < BEATS_PER_BLOCK; beat++) begin : g_beat
    logic beat_clk;

    rfc_clock_gate u_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (in_valid && beat_count == beat),
      .scan_en   (scan_en),
      .gated_clk (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      staging[beat*BEAT_BITS +: BEAT_BITS] <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
    end else if (in_valid) begin
      beat_count <= beat_count + 4'd1;
    end else if (drain_done) begin
      beat_count <= '0;
    end
  end

  // Frame end travels with the block's slot
  assign last_valid = in_valid && beat_count == BEATS_PER_BLOCK - 1;
  assign last_slot  = block_slot;
  assign last_value = in_last;

  // ==========================================================================
  // Row-buffer writes
  // ==========================================================================

  // Word w may leave once the beats holding bits up to 64w+63 are in
  logic [4:0] drain_word;
  logic       word_ready;
  logic       load_word;
  logic       final_word_q;

  assign word_ready = ~staging_empty && ({drain_word, 1'b0} + 6'd2 <= 6'(beat_count * 5));
  assign load_word  = word_ready && (!write_request || write_grant);
  assign drain_done = load_word && drain_word == WORDS_PER_SLOT - 1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_word    <= '0;
      write_request <= 1'b0;
      final_word_q  <= 1'b0;
    end else if (load_word) begin
      drain_word    <= drain_done ? 5'd0 : drain_word + 5'd1;
      write_request <= 1'b1;
      final_word_q  <= drain_done;
    end else if (write_grant) begin
      write_request <= 1'b0;
      final_word_q  <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_word) begin
      write_address <= block_base + 8'(drain_word);
      write_data    <= staging[drain_word*WORD_BITS +: WORD_BITS];
    end
  end

  assign block_written = write_grant && final_word_q;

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

  // Staging never overflows
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) in_valid |-> credit_outstanding);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) beat_count <= BEATS_PER_BLOCK);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) allocate |=> !allocate);

endmodule
