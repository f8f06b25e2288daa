// ============================================================================
// rfc_survivor.sv  Survivor word assembly and survivor memory port
// ============================================================================

module rfc_survivor import rfc_pkg::*; (
  input  logic                        clk,
  input  logic                        rst_n,

  // Trellis survivors
  input  logic                        surv_valid,
  input  logic [1:0]                  surv_lane,
  input  logic [6:0]                  surv_index,
  input  logic [2*NUM_CANDIDATES-1:0] surv_bits,
  output logic                        pass_written,

  // Traceback reads
  input  logic                        read_request,
  input  logic [7:0]                  read_address,
  output logic                        read_grant,
  output logic                        read_data_valid,
  output logic [31:0]                 read_data,

  // Memory test
  input  logic                        bist_mode,
  input  logic                        bist_valid,
  input  logic                        bist_write,
  input  logic [7:0]                  bist_addr,
  input  logic                        bist_data,
  input  logic                        bist_clear,
  output logic                        bist_fail
);

  localparam int LANE_BITS = 8;

  // ==========================================================================
  // Word assembly
  // ==========================================================================

  // Sample 0 carries no survivors. A word is written once the next survivor
  // is not the following lane of the same sample, so idle lanes need no
  // knowledge of the pass.
  logic                        first_valid;
  logic [1:0]                  first_lane;
  logic [6:0]                  first_index;
  logic [2*NUM_CANDIDATES-1:0] first_bits;
  logic                        second_valid;
  logic [1:0]                  second_lane;
  logic [6:0]                  second_index;
  logic [2*NUM_CANDIDATES-1:0] second_bits;
  logic [31:0]                 collected;
  logic [31:0]                 merged;
  logic                        word_done;
  logic                        write_half;
  logic                        write_request;
  logic [7:0]                  write_address;
  logic [31:0]                 write_data;
  logic                        write_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid  <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid  <= surv_valid && surv_index != '0;
      second_valid <= first_valid;
    end
  end

  always_ff @(posedge clk) begin
    first_lane   <= surv_lane;
    first_index  <= surv_index;
    first_bits   <= surv_bits;
    second_lane  <= first_lane;
    second_index <= first_index;
    second_bits  <= first_bits;
  end

  // Masked insert: Yosys's slang front end mis-reads a variable part-select
  // write that follows a whole-word assignment in one always_comb
  logic [31:0] lane_mask;
  logic [31:0] lane_value;

  assign lane_mask  = 32'({LANE_BITS{1'b1}}) << {second_lane, 3'b000};
  assign lane_value = 32'(second_bits) << {second_lane, 3'b000};
  assign merged     = ((second_lane == '0 ? '0 : collected) & ~lane_mask) | lane_value;

  assign word_done = second_valid && !(first_valid && first_index == second_index && first_lane == second_lane + 2'd1);

  always_ff @(posedge clk) begin
    if (second_valid) begin
      collected <= merged;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_request <= 1'b0;
      write_last    <= 1'b0;
      write_half    <= 1'b0;
    end else begin
      write_request <= word_done;
      write_last    <= word_done && second_index == BLOCK_SAMPLES - 1;
      if (word_done && second_index == BLOCK_SAMPLES - 1) begin
        write_half <= ~write_half;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_done) begin
      write_address <= {write_half, second_index};
      write_data    <= merged;
    end
  end

  assign pass_written = write_request && write_last && !bist_mode;

  // ==========================================================================
  // Port
  // ==========================================================================

  // Survivor writes come first, traceback reads take the rest
  logic       func_enable;
  logic [7:0] func_address;
  logic       ram_enable;
  logic       ram_write;
  logic [7:0] ram_address;
  logic [31:0] ram_write_data;
  logic [31:0] ram_read_data;
  logic       read_q1;
  logic       read_q2;

  assign read_grant   = read_request && !write_request && !bist_mode;
  assign func_enable  = (write_request && !bist_mode) || read_grant;
  assign func_address = write_request ? write_address : read_address;

  rfc_bist_collar #(
    .WIDTH (32)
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
    .func_write      (write_request),
    .func_address    (func_address),
    .func_write_data (write_data),
    .ram_enable      (ram_enable),
    .ram_write       (ram_write),
    .ram_address     (ram_address),
    .ram_write_data  (ram_write_data),
    .ram_read_data   (ram_read_data)
  );

  rfc_sram_256x32 u_sram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  // Macro output is defined only in the cycle after a read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q1 <= 1'b0;
      read_q2 <= 1'b0;
    end else begin
      read_q1 <= read_grant;
      read_q2 <= read_q1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_q1) begin
      read_data <= ram_read_data;
    end
  end

  assign read_data_valid = read_q2;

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

  // Survivor words leave at most once every four cycles, so a refused read
  // always gets the port in the next cycle
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) write_request |=> !write_request);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) read_request && !read_grant && !bist_mode |=> read_request && $stable(read_address));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) second_valid && second_lane != '0 |-> $past(second_valid) && $past(second_lane) == second_lane - 2'd1);

endmodule
