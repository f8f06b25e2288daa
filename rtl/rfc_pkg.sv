// ============================================================================
// rfc_pkg.sv  Shared parameters of Manacor-RFC
// ============================================================================

package rfc_pkg;

  // Sizing
  localparam int NUM_CANDIDATES     = 2;
  localparam int NUM_SLICES         = 8;
  localparam int NUM_LANES          = 4;
  localparam int NUM_SLOTS          = 12;

  // Block geometry
  localparam int SAMPLE_BITS        = 10;
  localparam int BLOCK_SAMPLES      = 128;
  localparam int BEAT_SAMPLES       = 16;
  localparam int BEAT_BITS          = BEAT_SAMPLES * SAMPLE_BITS;
  localparam int BEATS_PER_BLOCK    = BLOCK_SAMPLES / BEAT_SAMPLES;
  localparam int WORD_BITS          = 64;
  localparam int WORDS_PER_SLOT     = BLOCK_SAMPLES * SAMPLE_BITS / WORD_BITS;
  localparam int CODE_WORDS         = 512 / WORD_BITS;
  localparam int COST_BITS          = 27;

  // Level fields
  localparam int WIDE_LAST_SAMPLE   = 119;
  localparam int WIDE_LEVEL_MIN     = -8;
  localparam int WIDE_LEVEL_MAX     = 7;
  localparam int NARROW_LEVEL_MIN   = -4;
  localparam int NARROW_LEVEL_MAX   = 3;

  // Candidate steps
  localparam int STEP_SHIFT_0       = 0;
  localparam int STEP_SHIFT_1       = 6;

  function automatic int step_shift(input int candidate);
    case (candidate)
      0:       return STEP_SHIFT_0;
      default: return STEP_SHIFT_1;
    endcase
  endfunction

  // Slice output timing
  localparam int SLICE_OUT_LATENCY  = 4;

  // Scan
  localparam int SLICE_SCAN_CHAINS  = 16;
  localparam int TOP_SCAN_CHAINS    = 128;

endpackage
