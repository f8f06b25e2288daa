// ============================================================================
// rfc_channel.sv  Centre channel pipeline registers between slices
// ============================================================================

module rfc_channel
  import rfc_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  output logic                                  slice_rst_n,

  // Beat bus
  input  logic [BEAT_BITS-1:0]                  beat_data,
  input  logic [NUM_SLICES-1:0]                 beat_valid,
  input  logic                                  beat_last,
  output logic [BEAT_BITS-1:0]                  slice_in_data,
  output logic [NUM_SLICES-1:0]                 slice_in_valid,
  output logic                                  slice_in_last,
  input  logic [NUM_SLICES-1:0]                 slice_in_credit,
  output logic [NUM_SLICES-1:0]                 credit,

  // Output words
  input  logic [NUM_SLICES-1:0]                 request,
  output logic [NUM_SLICES-1:0]                 slice_out_req,
  input  logic [NUM_SLICES-1:0][WORD_BITS-1:0]  slice_out_data,
  input  logic [NUM_SLICES-1:0]                 slice_out_valid,
  input  logic [NUM_SLICES-1:0]                 slice_out_last,
  input  logic [NUM_SLICES-1:0]                 slice_out_avail,
  output logic [WORD_BITS-1:0]                  word_data,
  output logic                                  word_valid,
  output logic                                  word_last,
  output logic [NUM_SLICES-1:0]                 avail,

  // Configuration and status
  input  logic [NUM_CANDIDATES-1:0]             cand_enable,
  output logic [NUM_CANDIDATES-1:0]             slice_cand_enable,
  input  logic [NUM_SLICES-1:0]                 slice_stat_idle,
  output logic [NUM_SLICES-1:0]                 slice_idle,

  // BIST broadcast
  input  logic                                  bist_mode,
  input  logic                                  bist_valid,
  input  logic                                  bist_write,
  input  logic [7:0]                            bist_addr,
  input  logic                                  bist_data,
  input  logic                                  bist_clear,
  output logic                                  slice_bist_mode,
  output logic                                  slice_bist_valid,
  output logic                                  slice_bist_write,
  output logic [7:0]                            slice_bist_addr,
  output logic                                  slice_bist_data,
  output logic                                  slice_bist_clear,
  input  logic [NUM_SLICES-1:0][1:0]            slice_bist_fail,
  output logic [2*NUM_SLICES-1:0]               bist_fail
);

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic                             slice_rst_n_q;

  logic [BEAT_BITS-1:0]             in_data_q;
  logic [NUM_SLICES-1:0]            in_valid_q;
  logic                             in_last_q;
  logic [NUM_SLICES-1:0]            credit_q;

  logic [NUM_SLICES-1:0]            out_req_q;
  logic [WORD_BITS-1:0]             merged_data;
  logic [WORD_BITS-1:0]             word_data_q;
  logic                             word_valid_q;
  logic                             word_last_q;
  logic [NUM_SLICES-1:0]            avail_q;

  logic [NUM_CANDIDATES-1:0]        cand_enable_q;
  logic [NUM_SLICES-1:0]            idle_q;

  logic                             bist_mode_q;
  logic                             bist_valid_q;
  logic                             bist_write_q;
  logic [7:0]                       bist_addr_q;
  logic                             bist_data_q;
  logic                             bist_clear_q;
  logic [2*NUM_SLICES-1:0]          bist_fail_q;

  // Word return
  // Only one slice drives its words at a time and idle slices drive zeros,
  // so the returned words are merged by OR. The merge runs along the channel
  // one column of slices (2c and 2c + 1) at a time, so that 64 bits pass any
  // point of it. Synthesis folded a single OR into wide gates that drew the
  // words of four slices side by side (r09); keep holds each column's result.
  (* keep *) logic [NUM_SLICES/2-1:0][WORD_BITS-1:0] column_data;

  always_comb begin
    column_data[0] = slice_out_data[0] | slice_out_data[1];
    for (int c = 1; c < NUM_SLICES / 2; c++) begin
      column_data[c] = column_data[c - 1] | slice_out_data[2 * c] | slice_out_data[2 * c + 1];
    end
  end

  assign merged_data = column_data[NUM_SLICES/2-1];

  // Slice reset stage
  always_ff @(posedge clk) begin
    slice_rst_n_q <= rst_n;
  end

  // Data and configuration stages
  always_ff @(posedge clk) begin
    in_data_q     <= beat_data;
    word_data_q   <= merged_data;
    cand_enable_q <= cand_enable;
    bist_addr_q   <= bist_addr;
    bist_data_q   <= bist_data;
  end

  // Control stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q   <= '0;
      in_last_q    <= 1'b0;
      credit_q     <= '0;
      out_req_q    <= '0;
      word_valid_q <= 1'b0;
      word_last_q  <= 1'b0;
      avail_q      <= '0;
      idle_q       <= '0;
      bist_mode_q  <= 1'b0;
      bist_valid_q <= 1'b0;
      bist_write_q <= 1'b0;
      bist_clear_q <= 1'b0;
      bist_fail_q  <= '0;
    end else begin
      in_valid_q   <= beat_valid;
      in_last_q    <= beat_last;
      credit_q     <= slice_in_credit;
      out_req_q    <= request;
      word_valid_q <= |slice_out_valid;
      word_last_q  <= |slice_out_last;
      avail_q      <= slice_out_avail;
      idle_q       <= slice_stat_idle;
      bist_mode_q  <= bist_mode;
      bist_valid_q <= bist_valid;
      bist_write_q <= bist_write;
      bist_clear_q <= bist_clear;
      bist_fail_q  <= slice_bist_fail;
    end
  end

  // Outputs
  assign slice_rst_n       = slice_rst_n_q;
  assign slice_in_data     = in_data_q;
  assign slice_in_valid    = in_valid_q;
  assign slice_in_last     = in_last_q;
  assign credit            = credit_q;
  assign slice_out_req     = out_req_q;
  assign word_data         = word_data_q;
  assign word_valid        = word_valid_q;
  assign word_last         = word_last_q;
  assign avail             = avail_q;
  assign slice_cand_enable = cand_enable_q;
  assign slice_idle        = idle_q;
  assign slice_bist_mode   = bist_mode_q;
  assign slice_bist_valid  = bist_valid_q;
  assign slice_bist_write  = bist_write_q;
  assign slice_bist_addr   = bist_addr_q;
  assign slice_bist_data   = bist_data_q;
  assign slice_bist_clear  = bist_clear_q;
  assign bist_fail         = bist_fail_q;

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

  one_word_source : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (slice_out_valid & (slice_out_valid - 1'b1)) == '0);

endmodule
