// ============================================================================
// manacor_rfc.sv  Manacor-RFC top level with eight slices
// ============================================================================

module manacor_rfc
  import rfc_pkg::*;
(
  // Clocks and resets
  input  logic                          clk,
  input  logic                          aclk,
  input  logic                          tck,
  input  logic                          rst_n,
  input  logic                          aresetn,
  input  logic                          trst_n,

  // Pixel stream
  input  logic [BEAT_BITS-1:0]          pix_data,
  input  logic                          pix_valid,
  input  logic                          pix_last,
  output logic                          pix_ready,

  // Compressed stream
  output logic [2*WORD_BITS-1:0]        cmp_data,
  output logic                          cmp_valid,
  output logic                          cmp_last,
  input  logic                          cmp_ready,

  // AXI4-Lite
  input  logic [11:0]                   axi_awaddr,
  input  logic [2:0]                    axi_awprot,
  input  logic                          axi_awvalid,
  output logic                          axi_awready,
  input  logic [31:0]                   axi_wdata,
  input  logic [3:0]                    axi_wstrb,
  input  logic                          axi_wvalid,
  output logic                          axi_wready,
  output logic [1:0]                    axi_bresp,
  output logic                          axi_bvalid,
  input  logic                          axi_bready,
  input  logic [11:0]                   axi_araddr,
  input  logic [2:0]                    axi_arprot,
  input  logic                          axi_arvalid,
  output logic                          axi_arready,
  output logic [31:0]                   axi_rdata,
  output logic [1:0]                    axi_rresp,
  output logic                          axi_rvalid,
  input  logic                          axi_rready,

  // TAP
  input  logic                          tap_tms,
  input  logic                          tap_tdi,
  output logic                          tap_tdo,

  // Test
  input  logic                          test_mode,
  input  logic                          scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0]    scan_in,
  output logic [TOP_SCAN_CHAINS-1:0]    scan_out
);

  // ==========================================================================
  // Signals
  // ==========================================================================

  // Resets
  logic                                 core_rst_n;
  logic                                 axi_rst_n;
  logic                                 distributor_rst_n_q;
  logic                                 merger_rst_n_q;
  logic                                 control_rst_n_q;
  logic                                 channel_rst_n_q;
  logic                                 slice_rst_n;

  // Beat bus
  logic [BEAT_BITS-1:0]                 beat_data;
  logic [NUM_SLICES-1:0]                beat_valid;
  logic                                 beat_last;
  logic [NUM_SLICES-1:0]                credit;
  logic [BEAT_BITS-1:0]                 slice_in_data;
  logic [NUM_SLICES-1:0]                slice_in_valid;
  logic                                 slice_in_last;
  logic [NUM_SLICES-1:0]                slice_in_credit;

  // Output words
  logic [NUM_SLICES-1:0]                request;
  logic [NUM_SLICES-1:0]                avail;
  logic [WORD_BITS-1:0]                 word_data;
  logic                                 word_valid;
  logic                                 word_last;
  logic [NUM_SLICES-1:0]                slice_out_req;
  logic [NUM_SLICES-1:0][WORD_BITS-1:0] slice_out_data;
  logic [NUM_SLICES-1:0]                slice_out_valid;
  logic [NUM_SLICES-1:0]                slice_out_last;
  logic [NUM_SLICES-1:0]                slice_out_avail;

  // Configuration and status
  logic [NUM_CANDIDATES-1:0]            cand_enable;
  logic [NUM_CANDIDATES-1:0]            slice_cand_enable;
  logic [NUM_SLICES-1:0]                slice_stat_idle;
  logic [NUM_SLICES-1:0]                slice_idle;
  logic                                 counters_clear;
  logic                                 block_accepted;
  logic                                 block_sent;
  logic                                 frame_sent;
  logic                                 distributor_empty;
  logic                                 merger_empty;
  logic                                 status_idle;
  logic [31:0]                          blocks_in;
  logic [31:0]                          blocks_out;
  logic [31:0]                          frames_out;

  // BIST
  logic                                 bist_request;
  logic                                 bist_done;
  logic [2*NUM_SLICES-1:0]              bist_result;
  logic                                 input_stop;
  logic                                 bist_busy;
  logic                                 input_closed;
  logic                                 bist_mode;
  logic                                 bist_valid;
  logic                                 bist_write;
  logic [7:0]                           bist_addr;
  logic                                 bist_data;
  logic                                 bist_clear;
  logic [2*NUM_SLICES-1:0]              bist_fail;
  logic                                 slice_bist_mode;
  logic                                 slice_bist_valid;
  logic                                 slice_bist_write;
  logic [7:0]                           slice_bist_addr;
  logic                                 slice_bist_data;
  logic                                 slice_bist_clear;
  logic [NUM_SLICES-1:0][1:0]           slice_bist_fail;

  // ==========================================================================
  // Resets
  // ==========================================================================

  rfc_reset_sync u_core_reset_sync (
    .clk        (clk),
    .test_mode  (test_mode),
    .reset_n_in (rst_n),
    .reset_n_q  (core_rst_n)
  );

  rfc_reset_sync u_axi_reset_sync (
    .clk        (aclk),
    .test_mode  (test_mode),
    .reset_n_in (aresetn),
    .reset_n_q  (axi_rst_n)
  );

  // Each unit has its own reset register to keep the fanout local. The
  // channel adds the last stage towards the slices. The four registers hold
  // the same value, so synthesis would merge them into one and place it far
  // from three of its units (the cmp_valid setup miss of the placed top);
  // the keep attribute holds them apart.
  (* keep *)
  always_ff @(posedge clk) begin
    distributor_rst_n_q <= core_rst_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    merger_rst_n_q <= core_rst_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    control_rst_n_q <= core_rst_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    channel_rst_n_q <= core_rst_n;
  end

  // ==========================================================================
  // Distributor (west)
  // ==========================================================================

  rfc_distributor u_distributor (
    .clk            (clk),
    .rst_n          (distributor_rst_n_q),
    .pix_data       (pix_data),
    .pix_valid      (pix_valid),
    .pix_last       (pix_last),
    .pix_ready      (pix_ready),
    .input_stop     (input_stop),
    .block_accepted (block_accepted),
    .empty          (distributor_empty),
    .credit         (credit),
    .beat_data      (beat_data),
    .beat_valid     (beat_valid),
    .beat_last      (beat_last)
  );

  // ==========================================================================
  // Centre channel
  // ==========================================================================

  rfc_channel u_channel (
    .clk               (clk),
    .rst_n             (channel_rst_n_q),
    .slice_rst_n       (slice_rst_n),
    .beat_data         (beat_data),
    .beat_valid        (beat_valid),
    .beat_last         (beat_last),
    .slice_in_data     (slice_in_data),
    .slice_in_valid    (slice_in_valid),
    .slice_in_last     (slice_in_last),
    .slice_in_credit   (slice_in_credit),
    .credit            (credit),
    .request           (request),
    .slice_out_req     (slice_out_req),
    .slice_out_data    (slice_out_data),
    .slice_out_valid   (slice_out_valid),
    .slice_out_last    (slice_out_last),
    .slice_out_avail   (slice_out_avail),
    .word_data         (word_data),
    .word_valid        (word_valid),
    .word_last         (word_last),
    .avail             (avail),
    .cand_enable       (cand_enable),
    .slice_cand_enable (slice_cand_enable),
    .slice_stat_idle   (slice_stat_idle),
    .slice_idle        (slice_idle),
    .bist_mode         (bist_mode),
    .bist_valid        (bist_valid),
    .bist_write        (bist_write),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .bist_clear        (bist_clear),
    .slice_bist_mode   (slice_bist_mode),
    .slice_bist_valid  (slice_bist_valid),
    .slice_bist_write  (slice_bist_write),
    .slice_bist_addr   (slice_bist_addr),
    .slice_bist_data   (slice_bist_data),
    .slice_bist_clear  (slice_bist_clear),
    .slice_bist_fail   (slice_bist_fail),
    .bist_fail         (bist_fail)
  );

  // ==========================================================================
  // Slices, west to east along the channel
  // ==========================================================================

  rfc_slice u_slice_0 (
    .clk             (clk),
    .rst_n           (slice_rst_n),
    .in_data         (slice_in_data),
    .in_valid        (slice_in_valid[0]),
    .in_last         (slice_in_last),
    .in_credit       (slice_in_credit[0]),
    .out_req         (slice_out_req[0]),
    .out_data        (slice_out_data[0]),
    .out_valid       (slice_out_valid[0]),
    .out_last        (slice_out_last[0]),
    .out_avail       (slice_out_avail[0]),
    .cfg_cand_enable (slice_cand_enable),
    .stat_idle       (slice_stat_idle[0]),
    .bist_mode       (slice_bist_mode),
    .bist_valid      (slice_bist_valid),
    .bist_write      (slice_bist_write),
    .bist_addr       (slice_bist_addr),
    .bist_data       (slice_bist_data),
    .bist_clear      (slice_bist_clear),
    .bist_fail       (slice_bist_fail[0]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         ('0),
    .scan_out        ()
  );

  rfc_slice u_slice_1 (
    .clk             (clk),
    .rst_n           (slice_rst_n),
    .in_data         (slice_in_data),
    .in_valid        (slice_in_valid[1]),
    .in_last         (slice_in_last),
    .in_credit       (slice_in_credit[1]),
    .out_req         (slice_out_req[1]),
    .out_data        (slice_out_data[1]),
    .out_valid       (slice_out_valid[1]),
    .out_last        (slice_out_last[1]),
    .out_avail       (slice_out_avail[1]),
    .cfg_cand_enable (slice_cand_enable),
    .stat_idle       (slice_stat_idle[1]),
    .bist_mode       (slice_bist_mode),
    .bist_valid      (slice_bist_valid),
    .bist_write      (slice_bist_write),
    .bist_addr       (slice_bist_addr),
    .bist_data       (slice_bist_data),
    .bist_clear      (slice_bist_clear),
    .bist_fail       (slice_bist_fail[1]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         ('0),
    .scan_out        ()
  );

  rfc_slice u_slice_2 (
    .clk             (clk),
    .rst_n           (slice_rst_n),
    .in_data         (slice_in_data),
    .in_valid        (slice_in_valid[2]),
    .in_last         (slice_in_last),
    .in_credit       (slice_in_credit[2]),
    .out_req         (slice_out_req[2]),
    .out_data        (slice_out_data[2]),
    .out_valid       (slice_out_valid[2]),
    .out_last        (slice_out_last[2]),
    .out_avail       (slice_out_avail[2]),
    .cfg_cand_enable (slice_cand_enable),
    .stat_idle       (slice_stat_idle[2]),
    .bist_mode       (slice_bist_mode),
    .bist_valid      (slice_bist_valid),
    .bist_write      (slice_bist_write),
    .bist_addr       (slice_bist_addr),
    .bist_data       (slice_bist_data),
    .bist_clear      (slice_bist_clear),
    .bist_fail       (slice_bist_fail[2]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         ('0),
    .scan_out        ()
  );

  rfc_slice u_slice_3 (
    .clk             (clk),
    .rst_n           (slice_rst_n),
    .in_data         (slice_in_data),
    .in_valid        (slice_in_valid[3]),
    .in_last         (slice_in_last),
    .in_credit       (slice_in_credit[3]),
    .out_req         (slice_out_req[3]),
    .out_data        (slice_out_data[3]),
    .out_valid       (slice_out_valid[3]),
    .out_last        (slice_out_last[3]),
    .out_avail       (slice_out_avail[3]),
    .cfg_cand_enable (slice_cand_enable),
    .stat_idle       (slice_stat_idle[3]),
    .bist_mode       (slice_bist_mode),
    .bist_valid      (slice_bist_valid),
    .bist_write      (slice_bist_write),
    .bist_addr       (slice_bist_addr),
    .bist_data       (slice_bist_data),
    .bist_clear      (slice_bist_clear),
    .bist_fail       (slice_bist_fail[3]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         ('0),
    .scan_out        ()
  );

  rfc_slice u_slice_4 (
    .clk             (clk),
    .rst_n           (slice_rst_n),
    .in_data         (slice_in_data),
    .in_valid        (slice_in_valid[4]),
    .in_last         (slice_in_last),
    .in_credit       (slice_in_credit[4]),
    .out_req         (slice_out_req[4]),
    .out_data        (slice_out_data[4]),
    .out_valid       (slice_out_valid[4]),
    .out_last        (slice_out_last[4]),
    .out_avail       (slice_out_avail[4]),
    .cfg_cand_enable (slice_cand_enable),
    .stat_idle       (slice_stat_idle[4]),
    .bist_mode       (slice_bist_mode),
    .bist_valid      (slice_bist_valid),
    .bist_write      (slice_bist_write),
    .bist_addr       (slice_bist_addr),
    .bist_data       (slice_bist_data),
    .bist_clear      (slice_bist_clear),
    .bist_fail       (slice_bist_fail[4]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         ('0),
    .scan_out        ()
  );

  rfc_slice u_slice_5 (
    .clk             (clk),
    .rst_n           (slice_rst_n),
    .in_data         (slice_in_data),
    .in_valid        (slice_in_valid[5]),
    .in_last         (slice_in_last),
    .in_credit       (slice_in_credit[5]),
    .out_req         (slice_out_req[5]),
    .out_data        (slice_out_data[5]),
    .out_valid       (slice_out_valid[5]),
    .out_last        (slice_out_last[5]),
    .out_avail       (slice_out_avail[5]),
    .cfg_cand_enable (slice_cand_enable),
    .stat_idle       (slice_stat_idle[5]),
    .bist_mode       (slice_bist_mode),
    .bist_valid      (slice_bist_valid),
    .bist_write      (slice_bist_write),
    .bist_addr       (slice_bist_addr),
    .bist_data       (slice_bist_data),
    .bist_clear      (slice_bist_clear),
    .bist_fail       (slice_bist_fail[5]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         ('0),
    .scan_out        ()
  );

  rfc_slice u_slice_6 (
    .clk             (clk),
    .rst_n           (slice_rst_n),
    .in_data         (slice_in_data),
    .in_valid        (slice_in_valid[6]),
    .in_last         (slice_in_last),
    .in_credit       (slice_in_credit[6]),
    .out_req         (slice_out_req[6]),
    .out_data        (slice_out_data[6]),
    .out_valid       (slice_out_valid[6]),
    .out_last        (slice_out_last[6]),
    .out_avail       (slice_out_avail[6]),
    .cfg_cand_enable (slice_cand_enable),
    .stat_idle       (slice_stat_idle[6]),
    .bist_mode       (slice_bist_mode),
    .bist_valid      (slice_bist_valid),
    .bist_write      (slice_bist_write),
    .bist_addr       (slice_bist_addr),
    .bist_data       (slice_bist_data),
    .bist_clear      (slice_bist_clear),
    .bist_fail       (slice_bist_fail[6]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         ('0),
    .scan_out        ()
  );

  rfc_slice u_slice_7 (
    .clk             (clk),
    .rst_n           (slice_rst_n),
    .in_data         (slice_in_data),
    .in_valid        (slice_in_valid[7]),
    .in_last         (slice_in_last),
    .in_credit       (slice_in_credit[7]),
    .out_req         (slice_out_req[7]),
    .out_data        (slice_out_data[7]),
    .out_valid       (slice_out_valid[7]),
    .out_last        (slice_out_last[7]),
    .out_avail       (slice_out_avail[7]),
    .cfg_cand_enable (slice_cand_enable),
    .stat_idle       (slice_stat_idle[7]),
    .bist_mode       (slice_bist_mode),
    .bist_valid      (slice_bist_valid),
    .bist_write      (slice_bist_write),
    .bist_addr       (slice_bist_addr),
    .bist_data       (slice_bist_data),
    .bist_clear      (slice_bist_clear),
    .bist_fail       (slice_bist_fail[7]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         ('0),
    .scan_out        ()
  );

  // ==========================================================================
  // Merger (east)
  // ==========================================================================

  rfc_merger u_merger (
    .clk        (clk),
    .rst_n      (merger_rst_n_q),
    .avail      (avail),
    .request    (request),
    .word_data  (word_data),
    .word_valid (word_valid),
    .word_last  (word_last),
    .cmp_data   (cmp_data),
    .cmp_valid  (cmp_valid),
    .cmp_last   (cmp_last),
    .cmp_ready  (cmp_ready),
    .block_sent (block_sent),
    .frame_sent (frame_sent),
    .empty      (merger_empty)
  );

  // ==========================================================================
  // Counters and status
  // ==========================================================================

  rfc_status u_status (
    .clk               (clk),
    .rst_n             (control_rst_n_q),
    .clear_request     (counters_clear),
    .block_accepted    (block_accepted),
    .block_sent        (block_sent),
    .frame_sent        (frame_sent),
    .slice_idle        (slice_idle),
    .distributor_empty (distributor_empty),
    .merger_empty      (merger_empty),
    .blocks_in         (blocks_in),
    .blocks_out        (blocks_out),
    .frames_out        (frames_out),
    .idle              (status_idle)
  );

  // ==========================================================================
  // AXI4-Lite registers (north)
  // ==========================================================================

  rfc_axi_regs u_axi_regs (
    .aclk                (aclk),
    .rst_n               (axi_rst_n),
    .axi_awaddr          (axi_awaddr),
    .axi_awvalid         (axi_awvalid),
    .axi_awready         (axi_awready),
    .axi_wdata           (axi_wdata),
    .axi_wstrb           (axi_wstrb),
    .axi_wvalid          (axi_wvalid),
    .axi_wready          (axi_wready),
    .axi_bresp           (axi_bresp),
    .axi_bvalid          (axi_bvalid),
    .axi_bready          (axi_bready),
    .axi_araddr          (axi_araddr),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (axi_arready),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (axi_rready),
    .cand_enable         (cand_enable),
    .counters_clear      (counters_clear),
    .status_idle         (status_idle),
    .status_bist_busy    (bist_busy),
    .status_input_closed (input_closed),
    .blocks_in           (blocks_in),
    .blocks_out          (blocks_out),
    .frames_out          (frames_out)
  );

  // ==========================================================================
  // TAP and BIST (north)
  // ==========================================================================

  rfc_tap u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tap_tms),
    .tdi          (tap_tdi),
    .tdo          (tap_tdo),
    .bist_request (bist_request),
    .bist_done    (bist_done),
    .bist_fail    (bist_result)
  );

  rfc_bist_sequencer u_bist_sequencer (
    .clk           (clk),
    .rst_n         (control_rst_n_q),
    .request       (bist_request),
    .done          (bist_done),
    .fail          (bist_result),
    .datapath_idle (status_idle),
    .input_stop    (input_stop),
    .busy          (bist_busy),
    .input_closed  (input_closed),
    .bist_mode     (bist_mode),
    .bist_valid    (bist_valid),
    .bist_write    (bist_write),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
