// ============================================================================
// rfc_row_buffer.sv  Row buffer SRAM with its port arbiter
// ============================================================================

module rfc_row_buffer import rfc_pkg::*; (
  input  logic                 clk,
  input  logic                 rst_n,

  // Output burst reads, never refused
  input  logic                 output_read,
  input  logic [7:0]           output_address,

  // Forward-pass sample reads
  input  logic                 fetch_read,
  input  logic [7:0]           fetch_address,
  output logic                 fetch_grant,

  // Re-encode sample reads
  input  logic                 reencode_read,
  input  logic [7:0]           reencode_address,
  output logic                 reencode_grant,

  // Code write-back
  input  logic                 code_write,
  input  logic [7:0]           code_address,
  input  logic [WORD_BITS-1:0] code_data,
  output logic                 code_grant,

  // Ingest writes
  input  logic                 ingest_write,
  input  logic [7:0]           ingest_address,
  input  logic [WORD_BITS-1:0] ingest_data,
  output logic                 ingest_grant,

  // Registered read data, tagged by requester
  output logic [WORD_BITS-1:0] read_data,
  output logic                 output_data_valid,
  output logic                 fetch_data_valid,
  output logic                 reencode_data_valid,

  // Memory test
  input  logic                 bist_mode,
  input  logic                 bist_valid,
  input  logic                 bist_write,
  input  logic [7:0]           bist_addr,
  input  logic                 bist_data,
  input  logic                 bist_clear,
  output logic                 bist_fail
);

  // ==========================================================================
  // Fixed-priority arbiter
  // ==========================================================================

  logic output_grant;

  assign output_grant   = output_read & ~bist_mode;
  assign fetch_grant    = fetch_read & ~output_read & ~bist_mode;
  assign reencode_grant = reencode_read & ~output_read & ~fetch_read & ~bist_mode;
  assign code_grant     = code_write & ~output_read & ~fetch_read & ~reencode_read & ~bist_mode;
  assign ingest_grant   = ingest_write & ~output_read & ~fetch_read & ~reencode_read & ~code_write & ~bist_mode;

  // Port signals
  logic                 func_enable;
  logic                 func_write;
  logic [7:0]           func_address;
  logic [WORD_BITS-1:0] func_write_data;

  assign func_enable = output_grant | fetch_grant | reencode_grant | code_grant | ingest_grant;
  assign func_write  = code_grant | ingest_grant;

  always_comb begin
    if (output_read) begin
      func_address = output_address;
    end else if (fetch_read) begin
      func_address = fetch_address;
    end else if (reencode_read) begin
      func_address = reencode_address;
    end else if (code_write) begin
      func_address = code_address;
    end else begin
      func_address = ingest_address;
    end
  end

  assign func_write_data = code_write ? code_data : ingest_data;

  // ==========================================================================
  // Collar and macro
  // ==========================================================================

  logic                 ram_enable;
  logic                 ram_write;
  logic [7:0]           ram_address;
  logic [WORD_BITS-1:0] ram_write_data;
  logic [WORD_BITS-1:0] ram_read_data;

  rfc_bist_collar #(
    .WIDTH (WORD_BITS)
  ) u_collar (
    .clk             (clk),
    .rst_n           (rst_n),
    .bist_mode       (bist_mode),
    .bist_valid      (bist_valid),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail),
    .func_enable     (func_enable),
    .func_write      (func_write),
    .func_address    (func_address),
    .func_write_data (func_write_data),
    .ram_enable      (ram_enable),
    .ram_write       (ram_write),
    .ram_address     (ram_address),
    .ram_write_data  (ram_write_data),
    .ram_read_data   (ram_read_data)
  );

  rfc_sram_256x64 u_sram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  // ==========================================================================
  // Read data capture
  // ==========================================================================

  // Macro output is defined only in the cycle after a read
  logic [2:0] read_source_q;
  logic [2:0] data_source_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_source_q <= '0;
      data_source_q <= '0;
    end else begin
      read_source_q <= {reencode_grant, fetch_grant, output_grant};
      data_source_q <= read_source_q;
    end
  end

  always_ff @(posedge clk) begin
    if (|read_source_q) begin
      read_data <= ram_read_data;
    end
  end

  assign output_data_valid   = data_source_q[0];
  assign fetch_data_valid    = data_source_q[1];
  assign reencode_data_valid = data_source_q[2];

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

  // A refused request stays up with its address until it is served
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || bist_mode)
    fetch_read && !fetch_grant |=> fetch_read && $stable(fetch_address));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || bist_mode)
    reencode_read && !reencode_grant |=> reencode_read && $stable(reencode_address));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || bist_mode)
    code_write && !code_grant |=> code_write && $stable(code_address) && $stable(code_data));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || bist_mode)
    ingest_write && !ingest_grant |=> ingest_write && $stable(ingest_address) && $stable(ingest_data));

  // One access per cycle, inside the row buffer
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    $onehot0({output_grant, fetch_grant, reencode_grant, code_grant, ingest_grant}));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    func_enable |-> func_address < NUM_SLOTS * WORDS_PER_SLOT);

endmodule
