// ============================================================================
// rfc_slice.sv  Compression slice: row buffer, trellis and back end
// ============================================================================

module rfc_slice import rfc_pkg::*; (
  input  logic                         clk,
  input  logic                         rst_n,

  // Beat bus
  input  logic [BEAT_BITS-1:0]         in_data,
  input  logic                         in_valid,
  input  logic                         in_last,
  output logic                         in_credit,

  // Code words
  input  logic                         out_req,
  output logic [WORD_BITS-1:0]         out_data,
  output logic                         out_valid,
  output logic                         out_last,
  output logic                         out_avail,

  // Configuration and status
  input  logic [NUM_CANDIDATES-1:0]    cfg_cand_enable,
  output logic                         stat_idle,

  // Memory test
  input  logic                         bist_mode,
  input  logic                         bist_valid,
  input  logic                         bist_write,
  input  logic [7:0]                   bist_addr,
  input  logic                         bist_data,
  input  logic                         bist_clear,
  output logic [1:0]                   bist_fail,

  // Scan
  input  logic                         test_mode,
  input  logic                         scan_en,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out
);

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // ==========================================================================
  // Memory test bus register
  // ==========================================================================

  logic       bist_mode_q;
  logic       bist_valid_q;
  logic       bist_write_q;
  logic [7:0] bist_addr_q;
  logic       bist_data_q;
  logic       bist_clear_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_mode_q  <= 1'b0;
      bist_valid_q <= 1'b0;
      bist_clear_q <= 1'b0;
    end else begin
      bist_mode_q  <= bist_mode;
      bist_valid_q <= bist_valid;
      bist_clear_q <= bist_clear;
    end
  end

  always_ff @(posedge clk) begin
    bist_write_q <= bist_write;
    bist_addr_q  <= bist_addr;
    bist_data_q  <= bist_data;
  end

  // ==========================================================================
  // Ingest and slot list
  // ==========================================================================

  logic                 credit;
  logic                 allocate;
  logic [3:0]           allocate_slot;
  logic                 slot_available;
  logic                 block_written;
  logic                 last_valid;
  logic [3:0]           last_slot;
  logic                 last_value;
  logic                 staging_empty;
  logic                 credit_outstanding;
  logic                 ingest_write;
  logic [7:0]           ingest_address;
  logic [WORD_BITS-1:0] ingest_data;
  logic                 ingest_grant;

  rfc_ingest u_ingest (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .in_data            (in_data),
    .in_valid           (in_valid),
    .in_last            (in_last),
    .credit             (credit),
    .slot_available     (slot_available),
    .allocate_slot      (allocate_slot),
    .allocate           (allocate),
    .block_written      (block_written),
    .last_valid         (last_valid),
    .last_slot          (last_slot),
    .last_value         (last_value),
    .staging_empty      (staging_empty),
    .credit_outstanding (credit_outstanding),
    .write_request      (ingest_write),
    .write_address      (ingest_address),
    .write_data         (ingest_data),
    .write_grant        (ingest_grant)
  );

  logic [3:0] ready_count;
  logic [3:0] pass_slot;
  logic       commit;
  logic [2:0] commit_count;
  logic       coded;
  logic [2:0] coded_count;
  logic       block_available;
  logic [3:0] output_slot;
  logic       output_last;
  logic       release_slot;
  logic       idle;

  rfc_slot_list u_slot_list (
    .clk                (clk),
    .rst_n              (rst_n),
    .allocate           (allocate),
    .allocate_slot      (allocate_slot),
    .slot_available     (slot_available),
    .block_written      (block_written),
    .last_valid         (last_valid),
    .last_slot          (last_slot),
    .last_value         (last_value),
    .staging_empty      (staging_empty),
    .credit_outstanding (credit_outstanding),
    .ready_count        (ready_count),
    .pass_slot          (pass_slot),
    .commit             (commit),
    .commit_count       (commit_count),
    .coded              (coded),
    .coded_count        (coded_count),
    .output_available   (block_available),
    .output_slot        (output_slot),
    .output_last        (output_last),
    .output_request     (out_req),
    .release_slot       (release_slot),
    .idle               (idle)
  );

  // ==========================================================================
  // Pass control
  // ==========================================================================

  logic [8:0]                      pass_cycle;
  logic                            pass_start;
  logic                            current_valid;
  logic [NUM_LANES-1:0]            current_mask;
  logic [NUM_LANES-1:0][7:0]       current_base;
  logic                            next_valid;
  logic [NUM_LANES-1:0]            next_mask;
  logic [NUM_LANES-1:0][7:0]       next_base;
  logic [NUM_CANDIDATES-1:0]       cand_enable;
  logic                            dec_valid;
  logic [1:0]                      dec_lane;
  logic [1:0]                      dec_cand;
  logic                            dec_state;
  logic [COST_BITS-1:0]            dec_cost;
  logic                            survivor_pass_written;
  logic                            back_load;
  logic [NUM_LANES-1:0]            back_mask;
  logic [NUM_LANES-1:0][7:0]       back_base;
  logic [NUM_LANES-1:0][1:0]       back_cand;
  logic [NUM_LANES-1:0]            back_state;
  logic                            traceback_start;
  logic                            traceback_half;
  logic                            traceback_done;
  logic                            back_done;

  rfc_pass_control u_pass_control (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .cfg_cand_enable       (cfg_cand_enable),
    .ready_count           (ready_count),
    .pass_slot             (pass_slot),
    .commit                (commit),
    .commit_count          (commit_count),
    .coded                 (coded),
    .coded_count           (coded_count),
    .pass_cycle            (pass_cycle),
    .pass_start            (pass_start),
    .current_valid         (current_valid),
    .current_mask          (current_mask),
    .current_base          (current_base),
    .next_valid            (next_valid),
    .next_mask             (next_mask),
    .next_base             (next_base),
    .cand_enable           (cand_enable),
    .dec_valid             (dec_valid),
    .dec_lane              (dec_lane),
    .dec_cand              (dec_cand),
    .dec_state             (dec_state),
    .survivor_pass_written (survivor_pass_written),
    .back_load             (back_load),
    .back_mask             (back_mask),
    .back_base             (back_base),
    .back_cand             (back_cand),
    .back_state            (back_state),
    .traceback_start       (traceback_start),
    .traceback_half        (traceback_half),
    .traceback_done        (traceback_done),
    .back_done             (back_done)
  );

  // ==========================================================================
  // Forward pass
  // ==========================================================================

  logic                   fetch_read;
  logic [7:0]             fetch_address;
  logic                   fetch_grant;
  logic                   fetch_data_valid;
  logic [WORD_BITS-1:0]   read_data;
  logic                   trellis_valid;
  logic [1:0]             trellis_lane;
  logic [6:0]             trellis_index;
  logic [SAMPLE_BITS-1:0] trellis_sample;

  rfc_fetch u_fetch (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .pass_cycle      (pass_cycle),
    .pass_start      (pass_start),
    .current_valid   (current_valid),
    .current_mask    (current_mask),
    .current_base    (current_base),
    .next_valid      (next_valid),
    .next_mask       (next_mask),
    .next_base       (next_base),
    .read_request    (fetch_read),
    .read_address    (fetch_address),
    .read_grant      (fetch_grant),
    .read_data_valid (fetch_data_valid),
    .read_data       (read_data),
    .trellis_valid   (trellis_valid),
    .trellis_lane    (trellis_lane),
    .trellis_index   (trellis_index),
    .trellis_sample  (trellis_sample)
  );

  logic                        surv_valid;
  logic [1:0]                  surv_lane;
  logic [6:0]                  surv_index;
  logic [2*NUM_CANDIDATES-1:0] surv_bits;

  rfc_trellis u_trellis (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (trellis_valid),
    .in_lane     (trellis_lane),
    .in_index    (trellis_index),
    .in_sample   (trellis_sample),
    .cand_enable (cand_enable),
    .surv_valid  (surv_valid),
    .surv_lane   (surv_lane),
    .surv_index  (surv_index),
    .surv_bits   (surv_bits),
    .dec_valid   (dec_valid),
    .dec_lane    (dec_lane),
    .dec_cand    (dec_cand),
    .dec_state   (dec_state),
    .dec_cost    (dec_cost)
  );

  // ==========================================================================
  // Survivors and traceback
  // ==========================================================================

  logic                 survivor_read;
  logic [7:0]           survivor_address;
  logic                 survivor_grant;
  logic                 survivor_data_valid;
  logic [31:0]          survivor_data;
  logic                 choice_pop;
  logic [NUM_LANES-1:0] choice;

  rfc_survivor u_survivor (
    .clk             (clk),
    .rst_n           (rst_n),
    .surv_valid      (surv_valid),
    .surv_lane       (surv_lane),
    .surv_index      (surv_index),
    .surv_bits       (surv_bits),
    .pass_written    (survivor_pass_written),
    .read_request    (survivor_read),
    .read_address    (survivor_address),
    .read_grant      (survivor_grant),
    .read_data_valid (survivor_data_valid),
    .read_data       (survivor_data),
    .bist_mode       (bist_mode_q),
    .bist_valid      (bist_valid_q),
    .bist_write      (bist_write_q),
    .bist_addr       (bist_addr_q),
    .bist_data       (bist_data_q),
    .bist_clear      (bist_clear_q),
    .bist_fail       (bist_fail[1])
  );

  rfc_traceback u_traceback (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .start           (traceback_start),
    .half            (traceback_half),
    .cand            (back_cand),
    .state           (back_state),
    .done            (traceback_done),
    .read_request    (survivor_read),
    .read_address    (survivor_address),
    .read_grant      (survivor_grant),
    .read_data_valid (survivor_data_valid),
    .read_data       (survivor_data),
    .choice_pop      (choice_pop),
    .choice          (choice)
  );

  // ==========================================================================
  // Re-encode and packing
  // ==========================================================================

  logic                            reencode_read;
  logic [7:0]                      reencode_address;
  logic                            reencode_grant;
  logic                            reencode_data_valid;
  logic [NUM_LANES-1:0]            pack_busy;
  logic                            pack_idle;
  logic                            pack_valid;
  logic                            pack_phase;
  logic [6:0]                      pack_index;
  logic [1:0][3:0]                 pack_level;
  logic [1:0][SAMPLE_BITS-1:0]     pack_rec;
  logic [4:0]                      sample_word;
  logic                            code_write;
  logic [7:0]                      code_address;
  logic [WORD_BITS-1:0]            code_data;
  logic                            code_grant;
  logic [2:0]                      code_word;

  rfc_reencode u_reencode (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .load            (back_load),
    .go              (traceback_done),
    .lane_mask       (back_mask),
    .lane_base       (back_base),
    .lane_cand       (back_cand),
    .done            (back_done),
    .choice_pop      (choice_pop),
    .choice          (choice),
    .read_request    (reencode_read),
    .read_address    (reencode_address),
    .read_grant      (reencode_grant),
    .read_data_valid (reencode_data_valid),
    .read_data       (read_data),
    .pack_busy       (pack_busy),
    .pack_idle       (pack_idle),
    .pack_valid      (pack_valid),
    .pack_phase      (pack_phase),
    .pack_index      (pack_index),
    .pack_level      (pack_level),
    .pack_rec        (pack_rec),
    .sample_word     (sample_word)
  );

  rfc_packer u_packer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .pack_valid    (pack_valid),
    .pack_phase    (pack_phase),
    .pack_index    (pack_index),
    .pack_level    (pack_level),
    .pack_rec      (pack_rec),
    .pack_busy     (pack_busy),
    .pack_idle     (pack_idle),
    .lane_mask     (back_mask),
    .lane_base     (back_base),
    .lane_cand     (back_cand),
    .write_request (code_write),
    .write_address (code_address),
    .write_data    (code_data),
    .write_grant   (code_grant),
    .write_word    (code_word)
  );

  // ==========================================================================
  // Row buffer
  // ==========================================================================

  logic       output_read;
  logic [7:0] output_address;
  logic       output_data_valid;

  rfc_row_buffer u_row_buffer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .output_read         (output_read),
    .output_address      (output_address),
    .fetch_read          (fetch_read),
    .fetch_address       (fetch_address),
    .fetch_grant         (fetch_grant),
    .reencode_read       (reencode_read),
    .reencode_address    (reencode_address),
    .reencode_grant      (reencode_grant),
    .code_write          (code_write),
    .code_address        (code_address),
    .code_data           (code_data),
    .code_grant          (code_grant),
    .ingest_write        (ingest_write),
    .ingest_address      (ingest_address),
    .ingest_data         (ingest_data),
    .ingest_grant        (ingest_grant),
    .read_data           (read_data),
    .output_data_valid   (output_data_valid),
    .fetch_data_valid    (fetch_data_valid),
    .reencode_data_valid (reencode_data_valid),
    .bist_mode           (bist_mode_q),
    .bist_valid          (bist_valid_q),
    .bist_write          (bist_write_q),
    .bist_addr           (bist_addr_q),
    .bist_data           (bist_data_q),
    .bist_clear          (bist_clear_q),
    .bist_fail           (bist_fail[0])
  );

  // ==========================================================================
  // Output
  // ==========================================================================

  logic [WORD_BITS-1:0] out_data_q;
  logic                 out_valid_q;
  logic                 out_last_q;
  logic                 out_avail_q;

  rfc_output u_output (
    .clk             (clk),
    .rst_n           (rst_n),
    .out_req         (out_req),
    .out_data        (out_data_q),
    .out_valid       (out_valid_q),
    .out_last        (out_last_q),
    .out_avail       (out_avail_q),
    .block_available (block_available),
    .block_slot      (output_slot),
    .block_last      (output_last),
    .release_slot    (release_slot),
    .read_request    (output_read),
    .read_address    (output_address),
    .read_data_valid (output_data_valid),
    .read_data       (read_data)
  );

  // The top's units enter reset a cycle ahead of the slices and ignore these
  // ports in reset, so they come straight from reset registers, not through a
  // gate on rst_n that would put the reset net on every output path.
  assign in_credit = credit;
  assign out_valid = out_valid_q;
  assign out_last  = out_last_q;
  assign out_data  = out_data_q;
  assign out_avail = out_avail_q;
  assign stat_idle = idle;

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

  // A code word never lands on a sample word that re-encode has still to read
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) code_grant |-> {2'b00, code_word} < sample_word);

endmodule
