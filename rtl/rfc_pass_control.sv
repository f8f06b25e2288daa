// ============================================================================
// rfc_pass_control.sv  Forward pass start rule and pass records
// ============================================================================

module rfc_pass_control import rfc_pkg::*; (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic [NUM_CANDIDATES-1:0]        cfg_cand_enable,

  // Slot list
  input  logic [3:0]                       ready_count,
  input  logic [3:0]                       pass_slot,
  output logic                             commit,
  output logic [2:0]                       commit_count,
  output logic                             coded,
  output logic [2:0]                       coded_count,

  // Forward schedule
  output logic [8:0]                       pass_cycle,
  output logic                             pass_start,
  output logic                             current_valid,
  output logic [NUM_LANES-1:0]             current_mask,
  output logic [NUM_LANES-1:0][7:0]        current_base,
  output logic                             next_valid,
  output logic [NUM_LANES-1:0]             next_mask,
  output logic [NUM_LANES-1:0][7:0]        next_base,
  output logic [NUM_CANDIDATES-1:0]        cand_enable,

  // Trellis decisions
  input  logic                             dec_valid,
  input  logic [1:0]                       dec_lane,
  input  logic [1:0]                       dec_cand,
  input  logic                             dec_state,

  // Survivor memory
  input  logic                             survivor_pass_written,

  // Back end
  output logic                             back_load,
  output logic [NUM_LANES-1:0]             back_mask,
  output logic [NUM_LANES-1:0][7:0]        back_base,
  output logic [NUM_LANES-1:0][1:0]        back_cand,
  output logic [NUM_LANES-1:0]             back_state,
  output logic                             traceback_start,
  output logic                             traceback_half,
  input  logic                             traceback_done,
  input  logic                             back_done
);

  // Passes run in a 512-cycle frame. The next pass is committed 20 cycles
  // before the frame ends so that word 0 of each lane can be read ahead of
  // sample 0; from idle, the counter is started at that point.
  localparam int PASS_CYCLES  = BLOCK_SAMPLES * NUM_LANES;
  localparam int COMMIT_CYCLE = PASS_CYCLES - 21;

  function automatic logic [7:0] lane_base(input logic [3:0] first, input int lane);
    logic [4:0] slot;
    slot = 5'(first) + 5'(lane);
    if (slot >= 5'(NUM_SLOTS)) begin
      slot = slot - 5'(NUM_SLOTS);
    end
    return 8'(slot * WORDS_PER_SLOT);
  endfunction

  function automatic logic [NUM_LANES-1:0] lane_mask(input logic [2:0] count);
    logic [NUM_LANES-1:0] mask;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      mask[lane] = lane < count;
    end
    return mask;
  endfunction

  // ==========================================================================
  // Pass records
  // ==========================================================================

  // Next (committed), current (in the trellis), tail (awaiting decisions),
  // back (traceback, re-encode, packing)
  logic                             active;
  logic [2:0]                       next_count;
  logic [2:0]                       current_count;
  logic                             tail_valid;
  logic [2:0]                       tail_count;
  logic [NUM_LANES-1:0]             tail_mask;
  logic [NUM_LANES-1:0][7:0]        tail_base;
  logic [2:0]                       tail_decisions;
  logic [NUM_LANES-1:0][1:0]        tail_cand;
  logic [NUM_LANES-1:0]             tail_state;
  logic                             back_valid;
  logic [2:0]                       back_count;
  logic                             back_traced;
  logic                             back_started;
  logic [1:0]                       passes_written;
  logic [1:0]                       passes_traced;
  logic                             commit_point;
  logic                             pass_end;
  logic                             tail_to_back;

  // ==========================================================================
  // Start rule
  // ==========================================================================

  // The tail must be empty and the back pass traced, so that the new pass
  // can neither overrun a pass record nor overwrite survivors still needed.
  assign commit_point = !active || pass_cycle == COMMIT_CYCLE;
  assign commit       = commit_point && !next_valid && ready_count != '0 && !tail_valid && (!back_valid || back_traced);
  assign commit_count = ready_count >= NUM_LANES ? 3'(NUM_LANES) : ready_count[2:0];
  assign pass_end     = active && pass_cycle == PASS_CYCLES - 1;
  assign pass_start   = pass_end && next_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active        <= 1'b0;
      pass_cycle    <= '0;
      next_valid    <= 1'b0;
      current_valid <= 1'b0;
    end else begin
      if (commit) begin
        next_valid <= 1'b1;
      end else if (pass_start) begin
        next_valid <= 1'b0;
      end

      if (commit && !active) begin
        active     <= 1'b1;
        pass_cycle <= 9'(COMMIT_CYCLE + 1);
      end else if (pass_end) begin
        active     <= next_valid;
        pass_cycle <= '0;
      end else if (active) begin
        pass_cycle <= pass_cycle + 9'd1;
      end

      if (pass_end) begin
        current_valid <= next_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      next_count <= commit_count;
      next_mask  <= lane_mask(commit_count);
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        next_base[lane] <= lane_base(pass_slot, lane);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      current_count <= next_count;
      current_mask  <= next_mask;
      current_base  <= next_base;
    end
  end

  // Candidates change with the pass's first sample into the trellis
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_enable <= '1;
    end else if (current_valid && pass_cycle == '0) begin
      cand_enable <= cfg_cand_enable | NUM_CANDIDATES'(1);
    end
  end

  // ==========================================================================
  // Decisions
  // ==========================================================================

  assign tail_to_back = tail_valid && tail_decisions == tail_count && !back_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_valid     <= 1'b0;
      tail_decisions <= '0;
    end else begin
      if (pass_end && current_valid) begin
        tail_valid     <= 1'b1;
        tail_decisions <= '0;
      end else if (tail_to_back) begin
        tail_valid <= 1'b0;
      end else if (dec_valid) begin
        tail_decisions <= tail_decisions + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass_end && current_valid) begin
      tail_count <= current_count;
      tail_mask  <= current_mask;
      tail_base  <= current_base;
    end
    if (dec_valid) begin
      tail_cand[dec_lane]  <= dec_cand;
      tail_state[dec_lane] <= dec_state;
    end
  end

  // ==========================================================================
  // Back end
  // ==========================================================================

  // Survivor halves alternate per pass in both the writer and the traceback
  assign traceback_start = back_valid && !back_started && passes_written != passes_traced;
  assign traceback_half  = passes_traced[0];
  assign coded           = back_done;
  assign coded_count     = back_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      back_valid     <= 1'b0;
      back_load      <= 1'b0;
      back_started   <= 1'b0;
      back_traced    <= 1'b0;
      passes_written <= '0;
      passes_traced  <= '0;
    end else begin
      back_load <= tail_to_back;
      if (tail_to_back) begin
        back_valid   <= 1'b1;
        back_started <= 1'b0;
        back_traced  <= 1'b0;
      end else if (back_done) begin
        back_valid <= 1'b0;
      end
      if (traceback_start) begin
        back_started  <= 1'b1;
        passes_traced <= passes_traced + 2'd1;
      end
      if (traceback_done) begin
        back_traced <= 1'b1;
      end
      if (survivor_pass_written) begin
        passes_written <= passes_written + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tail_to_back) begin
      back_count <= tail_count;
      back_mask  <= tail_mask;
      back_base  <= tail_base;
      back_cand  <= tail_cand;
      back_state <= tail_state;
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

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) pass_end && current_valid |-> !tail_valid);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) dec_valid |-> tail_valid && !tail_to_back);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) dec_valid |-> tail_mask[dec_lane]);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) back_done |-> back_valid && back_traced);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) traceback_done |-> back_valid && back_started);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) passes_written - passes_traced <= 2'd2);

endmodule
