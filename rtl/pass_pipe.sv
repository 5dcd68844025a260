// ---------------------------------------------------------------------------
// pass_pipe.sv : two-stage fabric write pass-through
// ---------------------------------------------------------------------------

module pass_pipe (
  input  logic         clk,
  input  logic [287:0] pass_in,
  output logic [287:0] pass_out
);

  // No reset, so the demapper's first writes after a reset are not dropped
  logic [287:0] stage1;
  logic [287:0] stage2;

  always_ff @(posedge clk) begin
    stage1 <= pass_in;
    stage2 <= stage1;
  end

  assign pass_out = stage2;

endmodule
