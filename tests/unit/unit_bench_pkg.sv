// ---------------------------------------------------------------------------
// unit_bench_pkg.sv : reference functions for the unit benches
// ---------------------------------------------------------------------------

package unit_bench_pkg;

  localparam int COLUMN_BITS = 127;
  localparam int BCH_BITS    = 762;
  localparam int DATA_BITS   = 752;

  // ==========================================================================
  // GF(2^10) with g(x) = x^10 + x^3 + 1
  // ==========================================================================

  function automatic logic [9:0] times_alpha(input logic [9:0] value);
    logic [10:0] wide;
    wide = {value, 1'b0};
    if (wide[10]) begin
      wide = wide ^ 11'h409;
    end
    return wide[9:0];
  endfunction

  function automatic logic [9:0] alpha_power(input int exponent);
    logic [9:0] value;
    value = 10'd1;
    for (int step = 0; step < exponent % 1023; step++) begin
      value = times_alpha(value);
    end
    return value;
  endfunction

  // Horner evaluation of sum c_j alpha^(761-j)
  function automatic logic [9:0] bch_syndrome_of(input bit codeword[BCH_BITS]);
    logic [9:0] value;
    value = '0;
    for (int j = 0; j < BCH_BITS; j++) begin
      value = times_alpha(value) ^ {9'd0, codeword[j]};
    end
    return value;
  endfunction

  // Systematic parity: remainder of d(x) x^10 by g(x)
  function automatic void bch_encode(ref bit codeword[BCH_BITS]);
    logic [9:0] remainder;
    logic       feedback;
    remainder = '0;
    for (int j = 0; j < DATA_BITS; j++) begin
      feedback  = codeword[j] ^ remainder[9];
      remainder = {remainder[8:0], 1'b0};
      if (feedback) begin
        remainder = remainder ^ 10'h009;
      end
    end
    for (int j = 0; j < 10; j++) begin
      codeword[DATA_BITS + j] = remainder[9 - j];
    end
  endfunction

  function automatic int discrete_log(input logic [9:0] value);
    logic [9:0] power;
    power = 10'd1;
    for (int n = 0; n < 1023; n++) begin
      if (power == value) begin
        return n;
      end
      power = times_alpha(power);
    end
    return -1;
  endfunction

  // ==========================================================================
  // Descrambler, state bit 14 is r1
  // ==========================================================================

  localparam logic [14:0] PRBS_INITIAL = 15'b100101010000000;

  function automatic bit prbs_step(ref logic [14:0] state);
    bit output_bit;
    output_bit = state[1] ^ state[0];
    state      = {output_bit, state[14:1]};
    return output_bit;
  endfunction

  function automatic logic [14:0] prbs_state_at(input int index);
    logic [14:0] state;
    bit          unused;
    state = PRBS_INITIAL;
    for (int step = 0; step < DATA_BITS * index; step++) begin
      unused = prbs_step(state);
    end
    return state;
  endfunction

  // ==========================================================================
  // Frame layout of codeword k of a group
  // ==========================================================================

  function automatic void frame_layout(input int qam, input int k, input int nb,
                                       output int start_index, output bit has_reset, output int reset_at);
    start_index = 0;
    has_reset   = 1'b0;
    reset_at    = nb / 2;
    case (qam)
      0: has_reset = 1'b1;
      2, 4: start_index = k * nb;
      3: begin
        case (k)
          1: start_index = nb;
          2: begin
            start_index = 2 * nb;
            has_reset   = 1'b1;
          end
          3: start_index = nb / 2;
          4: start_index = nb / 2 + nb;
          default: start_index = 0;
        endcase
      end
      default: start_index = 0;
    endcase
  endfunction

  function automatic int group_size(input int qam);
    case (qam)
      2: return 2;
      3: return 5;
      4: return 3;
      default: return 1;
    endcase
  endfunction

endpackage
