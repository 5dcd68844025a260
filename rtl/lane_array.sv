// ---------------------------------------------------------------------------
// lane_array.sv : check-node lanes with their controls and reductions
// ---------------------------------------------------------------------------

module lane_array
  import dtmb_fec_pkg::*;
#(
  parameter int  MAX_DEGREE   = 32,
  localparam int RECORD_BITS  = 14 + MAX_DEGREE,
  localparam int MEMORY_BITS  = 4 * 128,
  localparam int RECORD_WORDS = (LANES * RECORD_BITS + MEMORY_BITS - 1) / MEMORY_BITS
) (
  input  logic                           clk,
  input  logic                           rst,

  // Rotated block column, stage 4
  input  logic [WORD_BITS-1:0]           word_in,

  // Edge controls, stage 2
  input  logic                           sweep_a_2,
  input  logic                           sweep_b_2,
  input  logic                           first_2,
  input  logic [4:0]                     edge_2,
  input  logic                           last_pass_2,
  input  logic                           advance,

  // Staging from the check memory
  input  logic                           staged_clear,
  input  logic                           staged_valid,
  input  logic [3:0]                     staged_index,
  input  logic [MEMORY_BITS-1:0]         staged_word,

  // Row parity count, requested once the minima of a pass are final
  input  logic                           count_parity,

  // Results, stage 7
  output logic [WORD_BITS-1:0]           word_out,
  output logic                           changed_any,
  output logic                           parity_count_valid,
  output logic [6:0]                     parity_count,
  output logic [LANES*RECORD_BITS-1:0]   records
);

  localparam int LAST_PASS_LANES = CIRCULANT - LANES * (PASSES - 1);
  localparam int GROUPS          = (LANES + 7) / 8;

  // ---------------------------------------------------------------------------
  // Broadcast controls, stages 3 to 6
  // ---------------------------------------------------------------------------
  logic                  sweep_a     [3:6];
  logic                  sweep_b     [3:6];
  logic                  first       [3:6];
  logic [4:0]            edge_step   [3:6];
  logic [MAX_DEGREE-1:0] edge_select [3:6];
  logic                  last_pass   [3:6];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 3; stage <= 6; stage++) begin
        sweep_a[stage] <= 1'b0;
        sweep_b[stage] <= 1'b0;
      end
    end else begin
      sweep_a[3] <= sweep_a_2;
      sweep_b[3] <= sweep_b_2;
      for (int stage = 4; stage <= 6; stage++) begin
        sweep_a[stage] <= sweep_a[stage-1];
        sweep_b[stage] <= sweep_b[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    first[3]       <= first_2;
    edge_step[3]   <= edge_2;
    edge_select[3] <= MAX_DEGREE'(1) << edge_2;
    last_pass[3]   <= last_pass_2;
    for (int stage = 4; stage <= 6; stage++) begin
      first[stage]       <= first[stage-1];
      edge_step[stage]   <= edge_step[stage-1];
      edge_select[stage] <= edge_select[stage-1];
      last_pass[stage]   <= last_pass[stage-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Staging strobes per record word
  // ---------------------------------------------------------------------------
  logic [RECORD_WORDS-1:0] word_strobe;

  always_comb begin
    for (int word = 0; word < RECORD_WORDS; word++) begin
      word_strobe[word] = staged_valid && staged_index == 4'(word);
    end
  end

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------
  // Records are plane-major: bit j of lane i sits at j * LANES + i of the record.
  logic [LANES-1:0] lane_changed;
  logic [LANES-1:0] lane_parity;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [RECORD_BITS-1:0] staged_load;
    logic [RECORD_BITS-1:0] staged_data;
    logic [RECORD_BITS-1:0] record;

    for (genvar plane = 0; plane < RECORD_BITS; plane++) begin : g_plane
      localparam int POSITION = plane * LANES + lane;

      assign staged_load[plane] = word_strobe[POSITION / MEMORY_BITS];
      assign staged_data[plane] = staged_word[POSITION % MEMORY_BITS];
      assign records[POSITION]  = record[plane];
    end

    check_lane #(
      .IDLE_IN_LAST_PASS (lane >= LAST_PASS_LANES),
      .MAX_DEGREE        (MAX_DEGREE)
    ) u_lane (
      .clk           (clk),
      .edge_3        (edge_step[3]),
      .edge_select_3 (edge_select[3]),
      .last_pass_3   (last_pass[3]),
      .edge_5        (edge_step[5]),
      .last_pass_5   (last_pass[5]),
      .sweep_a_6     (sweep_a[6]),
      .sweep_b_6     (sweep_b[6]),
      .first_6       (first[6]),
      .edge_6        (edge_step[6]),
      .edge_select_6 (edge_select[6]),
      .last_pass_6   (last_pass[6]),
      .posterior     (word_in[POST_BITS*lane +: POST_BITS]),
      .advance       (advance),
      .staged_clear  (staged_clear),
      .staged_load   (staged_load),
      .staged_data   (staged_data),
      .posterior_new (word_out[POST_BITS*lane +: POST_BITS]),
      .changed       (lane_changed[lane]),
      .parity        (lane_parity[lane]),
      .record        (record)
    );
  end

  // Positions beyond the lanes go back unchanged, delayed as the lanes delay theirs
  if (LANES < CIRCULANT) begin : g_bypass
    localparam int BYPASS_BITS = (CIRCULANT - LANES) * POST_BITS;

    logic [BYPASS_BITS-1:0] bypass_5;
    logic [BYPASS_BITS-1:0] bypass_6;
    logic [BYPASS_BITS-1:0] bypass_7;

    always_ff @(posedge clk) begin
      bypass_5 <= word_in[WORD_BITS-1 -: BYPASS_BITS];
      bypass_6 <= bypass_5;
      bypass_7 <= bypass_6;
    end

    assign word_out[WORD_BITS-1 -: BYPASS_BITS] = bypass_7;
  end

  // ---------------------------------------------------------------------------
  // Reductions
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      changed_any <= 1'b0;
    end else begin
      changed_any <= |lane_changed;
    end
  end

  // Parity count in two stages of eight-lane groups
  logic [GROUPS*8-1:0] parity_padded;
  logic [3:0]          group_count [GROUPS];
  logic                group_valid;
  logic [6:0]          total;

  assign parity_padded = (GROUPS*8)'(lane_parity);

  function automatic logic [3:0] ones(input logic [7:0] bits);
    ones = 4'd0;
    for (int member = 0; member < 8; member++) begin
      ones = ones + 4'(bits[member]);
    end
  endfunction

  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      group_count[group] <= ones(parity_padded[8*group +: 8]);
    end
  end

  always_comb begin
    total = 7'd0;
    for (int group = 0; group < GROUPS; group++) begin
      total = total + 7'(group_count[group]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      group_valid        <= 1'b0;
      parity_count_valid <= 1'b0;
    end else begin
      group_valid        <= count_parity;
      parity_count_valid <= group_valid;
    end
  end

  always_ff @(posedge clk) begin
    parity_count <= total;
  end

endmodule
