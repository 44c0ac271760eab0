// Clock divider
module drx_clock_div (
  input  logic clk,
  input  logic test_mode,
  output logic aclk,
  output logic aclk_out,
  output logic aclk_phase
);

  // The toggle has no reset, so aclk runs through every reset. The
  // initializer only gives simulation a start value, and either phase is
  // valid.
  /* verilator lint_off PROCASSINIT */
  logic phase = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic gated_clk;

  always_ff @(posedge clk) begin
    phase <= ~phase;
  end

  // pass every other clk pulse
  drx_clock_gate u_gate (
    .clk         (clk),
    .enable      (phase),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  assign aclk = gated_clk;
  assign aclk_out = gated_clk;

  // high in the clk cycle that ends with an aclk edge
  assign aclk_phase = phase;

endmodule
