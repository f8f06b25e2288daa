// ============================================================================
// rfc_output.sv  Fixed-latency code burst to the merger
// ============================================================================

module rfc_output import rfc_pkg::*; (
  input  logic                 clk,
  input  logic                 rst_n,

  // Merger side
  input  logic                 out_req,
  output logic [WORD_BITS-1:0] out_data,
  output logic                 out_valid,
  output logic                 out_last,
  output logic                 out_avail,

  // Slot list
  input  logic                 block_available,
  input  logic [3:0]           block_slot,
  input  logic                 block_last,
  output logic                 release_slot,

  // Row buffer
  output logic                 read_request,
  output logic [7:0]           read_address,
  input  logic                 read_data_valid,
  input  logic [WORD_BITS-1:0] read_data
);

  // out_req in cycle t, reads in t+1..t+8, macro data in t+2..t+9, read
  // register in t+3..t+10, out_data in t+4..t+11: four register stages.
  localparam int READ_STAGES     = SLICE_OUT_LATENCY - 1;

  // Requests are paced to one every 24 cycles: four bursts back to back
  // would hold the port for 32 cycles, longer than the forward fetch can
  // wait after releasing a word (16 cycles).
  localparam int REQUEST_SPACING = 24;

  // ==========================================================================
  // Burst reads
  // ==========================================================================

  logic [2:0] burst_word;
  logic [7:0] burst_base;
  logic       burst_last;
  logic       final_read;

  assign read_address = burst_base + 8'(burst_word);
  assign final_read   = read_request && burst_word == CODE_WORDS - 1;
  assign release_slot = final_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_request <= 1'b0;
      burst_word   <= '0;
    end else if (out_req) begin
      read_request <= 1'b1;
      burst_word   <= '0;
    end else if (final_read) begin
      read_request <= 1'b0;
    end else if (read_request) begin
      burst_word <= burst_word + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_req) begin
      burst_base <= 8'(block_slot * WORDS_PER_SLOT);
      burst_last <= block_last;
    end
  end

  // ==========================================================================
  // Availability
  // ==========================================================================

  logic [4:0] pace_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pace_count <= '0;
    end else if (out_req) begin
      pace_count <= 5'(REQUEST_SPACING - 1);
    end else if (pace_count != '0) begin
      pace_count <= pace_count - 5'd1;
    end
  end

  assign out_avail = block_available && pace_count == '0;

  // ==========================================================================
  // Output register
  // ==========================================================================

  logic last_q1;
  logic last_q2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_q1 <= 1'b0;
      last_q2 <= 1'b0;
    end else begin
      last_q1 <= final_read && burst_last;
      last_q2 <= last_q1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last  <= 1'b0;
      out_data  <= '0;
    end else begin
      out_valid <= read_data_valid;
      out_last  <= last_q2;
      out_data  <= read_data_valid ? read_data : '0;
    end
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

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) out_req |-> block_available && pace_count == '0);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) out_req |-> !read_request || final_read);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) $past(out_req, READ_STAGES) |-> read_data_valid);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) last_q2 |-> read_data_valid);

endmodule
