// ============================================================================
// rfc_slot_list.sv  Row-buffer slot ring and in-order block queue
// ============================================================================

module rfc_slot_list import rfc_pkg::*; (
  input  logic       clk,
  input  logic       rst_n,

  // Ingest
  input  logic       allocate,
  output logic [3:0] allocate_slot,
  output logic       slot_available,
  input  logic       block_written,
  input  logic       last_valid,
  input  logic [3:0] last_slot,
  input  logic       last_value,
  input  logic       staging_empty,
  input  logic       credit_outstanding,

  // Pass control
  output logic [3:0] ready_count,
  output logic [3:0] pass_slot,
  input  logic       commit,
  input  logic [2:0] commit_count,
  input  logic       coded,
  input  logic [2:0] coded_count,

  // Output
  output logic       output_available,
  output logic [3:0] output_slot,
  output logic       output_last,
  input  logic       output_request,
  input  logic       release_slot,

  output logic       idle
);

  // Blocks are taken and returned in arrival order, so the free list is the
  // part of the ring between the release and allocate pointers.

  // ==========================================================================
  // Ring pointers and counts
  // ==========================================================================

  logic [3:0] in_use_count;
  logic [3:0] available_count;

  function automatic logic [3:0] next_slot(input logic [3:0] slot, input logic [2:0] step);
    logic [4:0] sum;
    sum = 5'(slot) + 5'(step);
    if (sum >= 5'(NUM_SLOTS)) begin
      sum = sum - 5'(NUM_SLOTS);
    end
    return sum[3:0];
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocate_slot <= '0;
      pass_slot     <= '0;
      output_slot   <= '0;
    end else begin
      if (allocate) begin
        allocate_slot <= next_slot(allocate_slot, 3'd1);
      end
      if (commit) begin
        pass_slot <= next_slot(pass_slot, commit_count);
      end
      if (output_request) begin
        output_slot <= next_slot(output_slot, 3'd1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_use_count <= '0;
    end else if (allocate && !release_slot) begin
      in_use_count <= in_use_count + 4'd1;
    end else if (release_slot && !allocate) begin
      in_use_count <= in_use_count - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_count <= '0;
    end else begin
      ready_count <= ready_count + {3'd0, block_written} - (commit ? {1'b0, commit_count} : 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      available_count <= '0;
    end else begin
      available_count <= available_count + (coded ? {1'b0, coded_count} : 4'd0) - {3'd0, output_request};
    end
  end

  assign slot_available   = in_use_count < NUM_SLOTS;
  assign output_available = available_count != '0;

  // ==========================================================================
  // Frame-end flags
  // ==========================================================================

  logic [NUM_SLOTS-1:0] last_flags;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_flags <= '0;
    end else if (last_valid) begin
      last_flags[last_slot] <= last_value;
    end
  end

  assign output_last = last_flags[output_slot];

  // ==========================================================================
  // Idle status
  // ==========================================================================

  // A slot reserved by an unused credit holds no block
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else begin
      idle <= staging_empty && (in_use_count == {3'd0, credit_outstanding});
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

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) allocate |-> slot_available);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) release_slot |-> in_use_count != '0);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) commit |-> commit_count != '0 && {1'b0, commit_count} <= ready_count);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) output_request |-> output_available);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) {1'b0, ready_count} + {1'b0, available_count} <= {1'b0, in_use_count});
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) last_valid |-> in_use_count != '0);

endmodule
