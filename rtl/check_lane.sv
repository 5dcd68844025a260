// ---------------------------------------------------------------------------
// check_lane.sv : offset min-sum check-node lane
// ---------------------------------------------------------------------------

module check_lane #(
  parameter bit IDLE_IN_LAST_PASS = 1'b0,
  parameter int MAX_DEGREE        = 32,
  localparam int RECORD_BITS      = 14 + MAX_DEGREE
) (
  input  logic                   clk,

  // Edge controls by stage
  input  logic [4:0]             edge_3,
  input  logic [MAX_DEGREE-1:0]  edge_select_3,
  input  logic                   last_pass_3,
  input  logic [4:0]             edge_5,
  input  logic                   last_pass_5,
  input  logic                   sweep_a_6,
  input  logic                   sweep_b_6,
  input  logic                   first_6,
  input  logic [4:0]             edge_6,
  input  logic [MAX_DEGREE-1:0]  edge_select_6,
  input  logic                   last_pass_6,

  // Rotated posterior of the edge, stage 4
  input  logic [6:0]             posterior,

  // Messages of the next row
  input  logic                   advance,
  input  logic                   staged_clear,
  input  logic [RECORD_BITS-1:0] staged_load,
  input  logic [RECORD_BITS-1:0] staged_data,

  // Results
  output logic [6:0]             posterior_new,
  output logic                   changed,
  output logic                   parity,
  output logic [RECORD_BITS-1:0] record
);

  localparam logic [3:0] MAGNITUDE_MAX = 4'd15;

  // ---------------------------------------------------------------------------
  // Message registers
  // ---------------------------------------------------------------------------
  // Record bits: [3:0] R magnitude off the minimum edge, [7:4] on it,
  // [12:8] minimum edge, [13] total sign, [14+e] sign of Q on edge e.
  logic [RECORD_BITS-1:0] staged;
  logic [RECORD_BITS-1:0] old;
  logic [3:0]             minimum1;
  logic [3:0]             minimum2;
  logic [4:0]             minimum_edge;
  logic                   total_sign;
  logic [MAX_DEGREE-1:0]  signs;

  // Staged record of the next row
  always_ff @(posedge clk) begin
    for (int bit_index = 0; bit_index < RECORD_BITS; bit_index++) begin
      if (staged_clear) begin
        staged[bit_index] <= 1'b0;
      end else if (staged_load[bit_index]) begin
        staged[bit_index] <= staged_data[bit_index];
      end
    end
  end

  // The first edge of a row advances the message while in stage 2, so that
  // edges of the previous row still in stage 3 read the old one.
  always_ff @(posedge clk) begin
    if (advance) begin
      old <= staged;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3: R_old of the edge
  // ---------------------------------------------------------------------------
  logic              active_3;
  logic [3:0]        old_magnitude;
  logic              old_sign;
  logic signed [4:0] old_message_4;

  assign active_3      = !(IDLE_IN_LAST_PASS && last_pass_3);
  assign old_magnitude = edge_3 == old[12:8] ? old[7:4] : old[3:0];
  assign old_sign      = old[13] ^ (|(old[14 +: MAX_DEGREE] & edge_select_3));

  // An idle lane subtracts and adds nothing, so its position is written back unchanged.
  always_ff @(posedge clk) begin
    if (!active_3) begin
      old_message_4 <= 5'sd0;
    end else if (old_sign) begin
      old_message_4 <= -$signed({1'b0, old_magnitude});
    end else begin
      old_message_4 <= $signed({1'b0, old_magnitude});
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 4: P - R_old at the rotator output
  // ---------------------------------------------------------------------------
  logic signed [7:0] difference_5;
  logic              hard_5;

  always_ff @(posedge clk) begin
    difference_5 <= $signed({posterior[6], posterior}) - $signed({{3{old_message_4[4]}}, old_message_4});
    hard_5       <= posterior[6];
  end

  // ---------------------------------------------------------------------------
  // Stage 5: Q, its magnitude and sign
  // ---------------------------------------------------------------------------
  logic       active_5;
  logic [7:0] difference_absolute;
  logic [6:0] q_5;
  logic [3:0] magnitude_5;
  logic [3:0] new_magnitude1;
  logic [3:0] new_magnitude2;
  logic [3:0] new_magnitude_5;

  assign active_5 = !(IDLE_IN_LAST_PASS && last_pass_5);

  always_comb begin
    if (difference_5 > 8'sd63) begin
      q_5 = 7'sd63;
    end else if (difference_5 < -8'sd63) begin
      q_5 = -7'sd63;
    end else begin
      q_5 = difference_5[6:0];
    end
  end

  // Saturation keeps the sign and leaves magnitudes of 15 and more at 15
  assign difference_absolute = difference_5[7] ? -difference_5 : difference_5;
  assign magnitude_5         = difference_absolute > 8'd15 ? MAGNITUDE_MAX : difference_absolute[3:0];

  // Sweep-B magnitude, taken once the minima of the row are final
  assign new_magnitude1 = minimum1 == 4'd0 ? 4'd0 : minimum1 - 4'd1;
  assign new_magnitude2 = minimum2 == 4'd0 ? 4'd0 : minimum2 - 4'd1;

  always_comb begin
    if (!active_5) begin
      new_magnitude_5 = 4'd0;
    end else if (edge_5 == minimum_edge) begin
      new_magnitude_5 = new_magnitude2;
    end else begin
      new_magnitude_5 = new_magnitude1;
    end
  end

  logic [6:0] q_6;
  logic [3:0] magnitude_6;
  logic       hard_6;
  logic [3:0] new_magnitude_6;
  logic       sign_6;

  always_ff @(posedge clk) begin
    q_6             <= q_5;
    magnitude_6     <= magnitude_5;
    hard_6          <= hard_5;
    new_magnitude_6 <= new_magnitude_5;
  end

  assign sign_6 = q_6[6];

  // ---------------------------------------------------------------------------
  // Stage 6, sweep A: two minima, minimum edge, signs and parity
  // ---------------------------------------------------------------------------
  logic active_6;
  logic below_minimum1;
  logic below_minimum2;

  assign active_6       = !(IDLE_IN_LAST_PASS && last_pass_6);
  assign below_minimum1 = magnitude_6 < minimum1;
  assign below_minimum2 = magnitude_6 < minimum2;

  // The first edge of a row starts the search, so the registers need no clear between rows.
  always_ff @(posedge clk) begin
    if (sweep_a_6) begin
      if (first_6) begin
        minimum1     <= magnitude_6;
        minimum2     <= MAGNITUDE_MAX;
        minimum_edge <= edge_6;
        total_sign   <= sign_6;
        parity       <= hard_6 & active_6;
      end else begin
        if (below_minimum1) begin
          minimum1     <= magnitude_6;
          minimum2     <= minimum1;
          minimum_edge <= edge_6;
        end else if (below_minimum2) begin
          minimum2     <= magnitude_6;
        end
        total_sign   <= total_sign ^ sign_6;
        parity       <= parity ^ (hard_6 & active_6);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int edge_index = 0; edge_index < MAX_DEGREE; edge_index++) begin
      if (sweep_a_6 && edge_select_6[edge_index]) begin
        signs[edge_index] <= sign_6;
      end
    end
  end

  assign record = {signs, total_sign, minimum_edge, new_magnitude2, new_magnitude1};

  // ---------------------------------------------------------------------------
  // Stage 6, sweep B: P_new = Q + R_new
  // ---------------------------------------------------------------------------
  // Both signs of R_new are added at once and the sign of Q picks one. The
  // total sign stays final until the next row's first edge reaches this stage.
  logic signed [7:0] raised;
  logic signed [7:0] lowered;
  logic [6:0]        raised_saturated;
  logic [6:0]        lowered_saturated;
  logic [6:0]        updated;

  assign raised  = $signed({q_6[6], q_6}) + $signed({4'd0, new_magnitude_6});
  assign lowered = $signed({q_6[6], q_6}) - $signed({4'd0, new_magnitude_6});

  assign raised_saturated  = raised > 8'sd63 ? 7'sd63 : raised[6:0];
  assign lowered_saturated = lowered < -8'sd63 ? -7'sd63 : lowered[6:0];
  assign updated           = total_sign ^ sign_6 ? lowered_saturated : raised_saturated;

  always_ff @(posedge clk) begin
    posterior_new <= updated;
    changed       <= sweep_b_6 && active_6 && (updated[6] != hard_6);
  end

endmodule
