// ---------------------------------------------------------------------------
// cyclic_rotator.sv : 127-way rotator of 7-bit posteriors
// ---------------------------------------------------------------------------

module cyclic_rotator
  import dtmb_fec_pkg::*;
(
  input  logic                 clk,

  // Word and amount together, rotated word in the next cycle
  input  logic [WORD_BITS-1:0] word_in,
  input  logic [6:0]           amount,
  output logic [WORD_BITS-1:0] word_out
);

  // Element i of the result is element (i + step) mod 127 of the word. One
  // shift of the doubled word simulates far faster than a loop over elements.
  function automatic logic [WORD_BITS-1:0] rotate(input logic [WORD_BITS-1:0] word, input int step);
    logic [2*WORD_BITS-1:0] doubled;
    doubled = {word, word} >> (POST_BITS * step);
    return doubled[WORD_BITS-1:0];
  endfunction

  // ---------------------------------------------------------------------------
  // Long steps 64, 32, 16 and 8
  // ---------------------------------------------------------------------------
  logic [WORD_BITS-1:0] after_64;
  logic [WORD_BITS-1:0] after_32;
  logic [WORD_BITS-1:0] after_16;
  logic [WORD_BITS-1:0] after_8;
  logic [WORD_BITS-1:0] long_stage;
  logic [2:0]           amount_low;

  assign after_64 = amount[6] ? rotate(word_in, 64) : word_in;
  assign after_32 = amount[5] ? rotate(after_64, 32) : after_64;
  assign after_16 = amount[4] ? rotate(after_32, 16) : after_32;
  assign after_8  = amount[3] ? rotate(after_16, 8) : after_16;

  always_ff @(posedge clk) begin
    long_stage <= after_8;
    amount_low <= amount[2:0];
  end

  // ---------------------------------------------------------------------------
  // Short steps 4, 2 and 1
  // ---------------------------------------------------------------------------
  // The lanes register the result after their first subtraction.
  logic [WORD_BITS-1:0] after_4;
  logic [WORD_BITS-1:0] after_2;

  assign after_4  = amount_low[2] ? rotate(long_stage, 4) : long_stage;
  assign after_2  = amount_low[1] ? rotate(after_4, 2) : after_4;
  assign word_out = amount_low[0] ? rotate(after_2, 1) : after_2;

endmodule
