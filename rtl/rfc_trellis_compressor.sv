// ============================================================================
// rfc_trellis_compressor.sv  Carry-save reduction of rows to two
// ============================================================================

module rfc_trellis_compressor #(
  parameter int ROWS = 3,
  parameter int BITS = 20
) (
  input  logic [ROWS-1:0][BITS-1:0] rows,
  output logic [BITS-1:0] sum,
  output logic [BITS-1:0] carry
);

  // Rows are taken three at a time into a sum and a carry row, and the
  // module repeats on the result until two rows remain. Carries out of the
  // top bit are dropped, since the total fits in BITS.

  localparam int GROUPS = ROWS / 3;
  localparam int NEXT   = 2 * GROUPS + ROWS % 3;

  if (ROWS <= 2) begin : gen_last
    always_comb begin
      sum   = rows[0];
      carry = (ROWS == 2) ? rows[ROWS-1] : '0;
    end
  end else begin : gen_level
    logic [NEXT-1:0][BITS-1:0] next_rows;

    for (genvar group = 0; group < GROUPS; group++) begin : gen_group
      logic [BITS-1:0] first;
      logic [BITS-1:0] second;
      logic [BITS-1:0] third;

      always_comb begin
        first                   = rows[3*group];
        second                  = rows[3*group+1];
        third                   = rows[3*group+2];
        next_rows[2*group]      = first ^ second ^ third;
        next_rows[2*group+1]    = {(first[BITS-2:0] & second[BITS-2:0]) | (first[BITS-2:0] & third[BITS-2:0]) | (second[BITS-2:0] & third[BITS-2:0]), 1'b0};
      end
    end

    for (genvar row = 2 * GROUPS; row < NEXT; row++) begin : gen_pass
      always_comb begin
        next_rows[row] = rows[row+GROUPS];
      end
    end

    rfc_trellis_compressor #(
      .ROWS  (NEXT),
      .BITS  (BITS)
    ) u_next (
      .rows  (next_rows),
      .sum   (sum),
      .carry (carry)
    );
  end

endmodule
