// ---------------------------------------------------------------------------
// clock_gate.sv : integrated clock gate, open during reset
// ---------------------------------------------------------------------------

module clock_gate (
  input  logic clk_in,
  input  logic enable,
  input  logic reset,
  input  logic test_enable,
  output logic clk_out
);

  // Held open in reset so that synchronously reset flops behind the gate see edges
  logic enable_or_reset;

  assign enable_or_reset = enable | reset;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk_in),
    .ENA  (enable_or_reset),
    .SE   (test_enable),
    .GCLK (clk_out)
  );

endmodule
