// ============================================================================
// rfc_reset_sync.sv  Reset synchronizer and reset register
// ============================================================================

module rfc_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic reset_n_in,
  output logic reset_n_q
);

  logic synced_n;
  logic selected_n;

  // Assertion and release
  rfc_sync u_sync (
    .clk (clk),
    .d   (reset_n_in),
    .q   (synced_n)
  );

  // In test mode the pin bypasses the synchronizer, so the tester sets the
  // reset of the capture cycle instead of the two values shifted into the chain.
  assign selected_n = test_mode ? reset_n_in : synced_n;

  always_ff @(posedge clk) begin
    reset_n_q <= selected_n;
  end

endmodule
