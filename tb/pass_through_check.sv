// ---------------------------------------------------------------------------
// pass_through_check.sv : random pass-through traffic and delay check
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module pass_through_check (
  input  logic         clk_fab,
  output logic [287:0] pass_in,
  input  logic [287:0] pass_out,
  output int           errors
);

  localparam int WIDTH   = 288;
  localparam int REPORTS = 5;

  logic [63:0]      random_state;
  logic [WIDTH-1:0] sampled_once;
  logic [WIDTH-1:0] sampled_twice;
  int               edges;

  function automatic logic [63:0] next_state(input logic [63:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state;
  endfunction

  // Bus value
  task automatic draw_word(output logic [WIDTH-1:0] word);
    for (int chunk = 0; chunk < WIDTH / 32; chunk++) begin
      random_state = next_state(random_state);
      word[32*chunk +: 32] = random_state[31:0];
    end
  endtask

  initial begin
    longint unsigned seed;
    logic [WIDTH-1:0] word;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h2545_F491_4F6C_DD1D ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    errors        = 0;
    edges         = 0;
    sampled_once  = '0;
    sampled_twice = '0;

    // Driven from time 0, since the pass-through has no reset
    draw_word(word);
    pass_in = word;
  end

  // pass_out seen at edge n holds pass_in sampled at edge n-2
  always @(posedge clk_fab) begin
    logic [WIDTH-1:0] word;

    if (edges >= 2 && pass_out !== sampled_twice) begin
      if (errors < REPORTS) begin
        $display("ERROR %t pass-through: clk_fab edge %0d pass_out %h, expected %h",
                 $realtime, edges + 1, pass_out, sampled_twice);
      end
      errors <= errors + 1;
    end

    sampled_twice <= sampled_once;
    sampled_once  <= pass_in;
    draw_word(word);
    pass_in <= word;
    edges   <= edges + 1;
  end

endmodule
