// ============================================================================
// rfc_trellis_square.sv  Unsigned square by carry-save partial products
// ============================================================================

module rfc_trellis_square #(
  parameter int WIDTH = 10
) (
  input  logic [WIDTH-1:0]   value,
  output logic [2*WIDTH-1:0] square
);

  // Each cross product a[i]*a[j] (i < j) appears twice, so it is taken once
  // at weight i+j+1. Row i spans bits 2i+2 to i+WIDTH, which lets rows i and
  // i+PACK share one vector; the diagonal a[i] at 2i is one more row.

  localparam int BITS = 2 * WIDTH;
  localparam int PACK = (WIDTH - 2) / 2 + 1;
  localparam int ROWS = PACK + 1;

  logic [ROWS-1:0][BITS-1:0] partial;
  logic [BITS-1:0] sum;
  logic [BITS-1:0] carry;

  // Row of the cross product a[i]*a[bit-i-1] held at this place, if any
  function automatic int cross_term(int row, int bit_index);
    int found;
    found = -1;
    for (int i = 0; i < WIDTH; i++) begin
      if (i % PACK == row && bit_index - i - 1 > i && bit_index - i - 1 < WIDTH) begin
        found = i;
      end
    end
    return found;
  endfunction

  // partial products
  for (genvar row = 0; row < ROWS; row++) begin : gen_row
    for (genvar bit_index = 0; bit_index < BITS; bit_index++) begin : gen_bit
      localparam int TERM = cross_term(row, bit_index);

      if (row == PACK && bit_index % 2 == 0) begin : gen_diagonal
        assign partial[row][bit_index] = value[bit_index/2];
      end else if (row < PACK && TERM >= 0) begin : gen_cross
        assign partial[row][bit_index] = value[TERM] & value[bit_index-TERM-1];
      end else begin : gen_zero
        assign partial[row][bit_index] = 1'b0;
      end
    end
  end

  rfc_trellis_compressor #(
    .ROWS  (ROWS),
    .BITS  (BITS)
  ) u_compressor (
    .rows  (partial),
    .sum   (sum),
    .carry (carry)
  );

  // final addition
  always_comb begin
    square = sum + carry;
  end

endmodule
