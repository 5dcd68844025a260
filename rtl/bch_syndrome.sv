// ---------------------------------------------------------------------------
// bch_syndrome.sv : natural-order rotator and BCH syndrome accumulators
// ---------------------------------------------------------------------------

module bch_syndrome (
  input  logic         clk,
  input  logic         rst,

  // Decoder side
  input  logic         start,
  input  logic         hd_valid,
  input  logic [5:0]   hd_column,
  input  logic [126:0] hd_bits,
  input  logic [6:0]   hd_rotation,
  input  logic         iter_end,
  output logic         bch_valid,
  output logic         bch_zero,

  // Natural-order column to the hard-decision buffer, index one cycle ahead
  output logic         next_column_valid,
  output logic [5:0]   next_column_index,
  output logic [126:0] column_bits,

  // Syndromes of the last iteration, BCH codeword b in [10*b +: 10]
  output logic [79:0]  syndromes,
  output logic         active
);

  // ==========================================================================
  // GF(2^10) constants, g(x) = x^10 + x^3 + 1
  // ==========================================================================

  function automatic logic [9:0] alpha_power(input int exponent);
    logic [10:0] value;
    value = 11'd1;
    for (int step = 0; step < exponent; step++) begin
      value = value << 1;
      if (value[10]) begin
        value = value ^ 11'h409;
      end
    end
    return value[9:0];
  endfunction

  // Row t holds bit t of alpha^(126-i) at position i, and 0 at position 127
  function automatic logic [9:0][127:0] position_masks();
    logic [9:0][127:0] masks;
    logic [9:0]        power;
    masks = '0;
    for (int i = 0; i < 127; i++) begin
      power = alpha_power(126 - i);
      for (int t = 0; t < 10; t++) begin
        masks[t][i] = power[t];
      end
    end
    return masks;
  endfunction

  // Entry [k][u] is alpha^(u + 635 - 127k), the weight of column k of a BCH
  // codeword. Entries 6 and 7 are never selected and hold 0.
  function automatic logic [7:0][9:0][9:0] place_weights();
    logic [7:0][9:0][9:0] weights;
    weights = '0;
    for (int k = 0; k < 6; k++) begin
      for (int u = 0; u < 10; u++) begin
        weights[k][u] = alpha_power(u + 635 - 127 * k);
      end
    end
    return weights;
  endfunction

  localparam logic [9:0][127:0]    POSITION_MASKS = position_masks();
  localparam logic [7:0][9:0][9:0] PLACE_WEIGHTS  = place_weights();

  // Bit q of the result is bit (q - amount) mod 127 of the word. One shift of
  // the doubled word simulates far faster than a loop over the bits.
  function automatic logic [126:0] rotate_up(input logic [126:0] word, input int amount);
    logic [253:0] doubled;
    doubled = {word, word} << amount;
    return doubled[253:127];
  endfunction

  // ==========================================================================
  // Stage 0: decoder outputs registered
  // ==========================================================================

  logic         valid0;
  logic         end0;
  logic [5:0]   column0;
  logic [126:0] bits0;
  logic [6:0]   rotation0;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid0 <= 1'b0;
      end0   <= 1'b0;
    end else begin
      valid0 <= hd_valid;
      end0   <= iter_end;
    end
  end

  always_ff @(posedge clk) begin
    if (hd_valid) begin
      column0   <= hd_column;
      bits0     <= hd_bits;
      rotation0 <= hd_rotation;
    end
  end

  // ==========================================================================
  // Stages 1 and 2: rotate back to natural order
  // ==========================================================================

  // Stored bit s is natural position (s + rotation) mod 127, so the word is
  // rotated up by the rotation, coarse steps first.
  logic [126:0] coarse;
  logic [126:0] fine;

  always_comb begin
    coarse = bits0;
    if (rotation0[6]) begin
      coarse = rotate_up(coarse, 64);
    end
    if (rotation0[5]) begin
      coarse = rotate_up(coarse, 32);
    end
    if (rotation0[4]) begin
      coarse = rotate_up(coarse, 16);
    end
    if (rotation0[3]) begin
      coarse = rotate_up(coarse, 8);
    end
  end

  logic         valid1;
  logic         end1;
  logic [5:0]   column1;
  logic [126:0] bits1;
  logic [2:0]   rotation1;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid1 <= 1'b0;
      end1   <= 1'b0;
    end else begin
      valid1 <= valid0;
      end1   <= end0;
    end
  end

  // Later stages need no enable, because they hold still whenever stage 0 does
  always_ff @(posedge clk) begin
    column1   <= column0;
    bits1     <= coarse;
    rotation1 <= rotation0[2:0];
  end

  always_comb begin
    fine = bits1;
    if (rotation1[2]) begin
      fine = rotate_up(fine, 4);
    end
    if (rotation1[1]) begin
      fine = rotate_up(fine, 2);
    end
    if (rotation1[0]) begin
      fine = rotate_up(fine, 1);
    end
  end

  logic         valid2;
  logic         end2;
  logic [5:0]   column2;
  logic [126:0] natural2;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid2 <= 1'b0;
      end2   <= 1'b0;
    end else begin
      valid2 <= valid1;
      end2   <= end1;
    end
  end

  always_ff @(posedge clk) begin
    column2  <= column1;
    natural2 <= fine;
  end

  assign next_column_valid = valid1;
  assign next_column_index = column1;
  assign column_bits       = natural2;

  // ==========================================================================
  // Stages 3 and 4: partial syndrome of the column
  // ==========================================================================

  // Each syndrome bit is summed over eight groups of 16 positions first
  logic [127:0]    padded;
  logic [9:0][7:0] group_sum;

  assign padded = {1'b0, natural2};

  always_comb begin
    for (int t = 0; t < 10; t++) begin
      for (int g = 0; g < 8; g++) begin
        group_sum[t][g] = ^(padded[16*g +: 16] & POSITION_MASKS[t][16*g +: 16]);
      end
    end
  end

  logic            valid3;
  logic            end3;
  logic [9:0][7:0] group_sum3;
  logic [2:0]      codeword3;
  logic [2:0]      place3;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid3 <= 1'b0;
      end3   <= 1'b0;
    end else begin
      valid3 <= valid2;
      end3   <= end2;
    end
  end

  always_ff @(posedge clk) begin
    group_sum3 <= group_sum;
  end

  // The codeword and place indices select accumulators, so they start known
  always_ff @(posedge clk) begin
    if (rst) begin
      codeword3 <= '0;
      place3    <= '0;
    end else begin
      codeword3 <= 3'(column2 / 6);
      place3    <= 3'(column2 % 6);
    end
  end

  logic [9:0] partial;

  always_comb begin
    for (int t = 0; t < 10; t++) begin
      partial[t] = ^group_sum3[t];
    end
  end

  logic       valid4;
  logic       end4;
  logic [9:0] partial4;
  logic [2:0] codeword4;
  logic [2:0] place4;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid4 <= 1'b0;
      end4   <= 1'b0;
    end else begin
      valid4 <= valid3;
      end4   <= end3;
    end
  end

  always_ff @(posedge clk) begin
    partial4 <= partial;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      codeword4 <= '0;
      place4    <= '0;
    end else begin
      codeword4 <= codeword3;
      place4    <= place3;
    end
  end

  // ==========================================================================
  // Stage 5: weight by the column's place, alpha^(635 - 127k)
  // ==========================================================================

  logic [9:0] weighted;

  always_comb begin
    weighted = '0;
    for (int u = 0; u < 10; u++) begin
      if (partial4[u]) begin
        weighted = weighted ^ PLACE_WEIGHTS[place4][u];
      end
    end
  end

  logic       valid5;
  logic       end5;
  logic [9:0] weighted5;
  logic [2:0] codeword5;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid5 <= 1'b0;
      end5   <= 1'b0;
    end else begin
      valid5 <= valid4;
      end5   <= end4;
    end
  end

  always_ff @(posedge clk) begin
    weighted5 <= weighted;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      codeword5 <= '0;
    end else begin
      codeword5 <= codeword4;
    end
  end

  // ==========================================================================
  // Stage 6: accumulate per BCH codeword
  // ==========================================================================

  // An accumulator restarts with its first column of each iteration, so the
  // last iteration's syndromes stay readable after the decoder is done.
  logic [9:0] accumulator [8];
  logic [7:0] fresh;
  logic       end6;

  always_ff @(posedge clk) begin
    if (rst | start) begin
      for (int b = 0; b < 8; b++) begin
        accumulator[b] <= '0;
      end
      fresh <= '0;
    end else begin
      if (valid5) begin
        accumulator[codeword5] <= fresh[codeword5] ? weighted5 : (accumulator[codeword5] ^ weighted5);
        fresh[codeword5]       <= 1'b0;
      end
      if (end6) begin
        fresh <= '1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      end6 <= 1'b0;
    end else begin
      end6 <= end5;
    end
  end

  // ==========================================================================
  // Stage 7: verdict of the iteration
  // ==========================================================================

  logic all_zero;

  always_comb begin
    all_zero = 1'b1;
    for (int b = 0; b < 8; b++) begin
      if (accumulator[b] != 10'd0) begin
        all_zero = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bch_valid <= 1'b0;
      bch_zero  <= 1'b0;
    end else begin
      bch_valid <= end6;
      bch_zero  <= all_zero;
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      syndromes[10*b +: 10] = accumulator[b];
    end
  end

  assign active = valid0 | valid1 | valid2 | valid3 | valid4 | valid5 | end0 | end1 | end2 | end3 | end4 | end5 | end6;

endmodule
