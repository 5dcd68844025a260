// ---------------------------------------------------------------------------
// dtmb_fec_pkg.sv : block-wide sizes and code constants
// ---------------------------------------------------------------------------

package dtmb_fec_pkg;

  // Decoder array
  localparam int LANES        = 43;
  localparam int PASSES       = (127 + LANES - 1) / LANES;

  // Code geometry
  localparam int CIRCULANT    = 127;
  localparam int COLUMNS      = 59;
  localparam int LLR_BITS     = 5;
  localparam int POST_BITS    = 7;
  localparam int MSG_BITS     = 5;
  localparam int WORD_BITS    = CIRCULANT * POST_BITS;
  localparam int BEAT_BITS    = CIRCULANT * LLR_BITS;
  localparam int MAX_ITER_CAP = 12;

  // Ports
  localparam int PASS_BITS    = 288;
  localparam int STREAM_BITS  = 128;
  localparam int SCAN_CHAINS  = 8;

endpackage
