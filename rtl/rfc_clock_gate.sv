// ============================================================================
// rfc_clock_gate.sv  Integrated clock gate wrapper
// ============================================================================

module rfc_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // Held open in reset so that gated registers see it
  logic cell_enable;

  assign cell_enable = enable | ~rst_n;

  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (cell_enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
