// ============================================================================
// rfc_bist_collar.sv  March test access and compare for one SRAM
// ============================================================================

module rfc_bist_collar #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,

  // Broadcast test bus, registered by the slice
  input  logic             bist_mode,
  input  logic             bist_valid,
  input  logic             bist_write,
  input  logic [7:0]       bist_addr,
  input  logic             bist_data,
  input  logic             bist_clear,
  output logic             bist_fail,

  // Functional side
  input  logic             func_enable,
  input  logic             func_write,
  input  logic [7:0]       func_address,
  input  logic [WIDTH-1:0] func_write_data,

  // Macro side
  output logic             ram_enable,
  output logic             ram_write,
  output logic [7:0]       ram_address,
  output logic [WIDTH-1:0] ram_write_data,
  input  logic [WIDTH-1:0] ram_read_data
);

  // ==========================================================================
  // Port multiplexer
  // ==========================================================================

  assign ram_enable     = bist_mode ? bist_valid : func_enable;
  assign ram_write      = bist_mode ? bist_write : func_write;
  assign ram_address    = bist_mode ? bist_addr : func_address;
  assign ram_write_data = bist_mode ? {WIDTH{bist_data}} : func_write_data;

  // ==========================================================================
  // Read compare
  // ==========================================================================

  logic check_q;
  logic expected_q;
  logic mismatch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_q <= 1'b0;
    end else begin
      check_q <= bist_mode & bist_valid & ~bist_write;
    end
  end

  always_ff @(posedge clk) begin
    expected_q <= bist_data;
  end

  assign mismatch = |(ram_read_data ^ {WIDTH{expected_q}});

  // Sticky fail
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (check_q & mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
