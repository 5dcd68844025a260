// ---------------------------------------------------------------------------
// reset_sync.sv : reset synchronizer with synchronous assertion
// ---------------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic scan_mode,
  output logic reset_out
);

  // Asynchronous stages
  logic meta;
  logic settled;

  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      meta    <= 1'b1;
      settled <= 1'b1;
    end else begin
      meta    <= 1'b0;
      settled <= meta;
    end
  end

  // Two plain stages, so that assertion also reaches the logic on a clock edge
  logic hold1;
  logic hold2;

  always_ff @(posedge clk) begin
    hold1 <= settled;
    hold2 <= hold1;
  end

  // Tester controls the reset directly in scan mode
  assign reset_out = scan_mode ? ~reset_n_in : hold2;

endmodule
