// Coefficient hold
module drx_coef_hold (
  input  logic         clk,
  input  logic         test_en,
  input  logic         coef_valid,
  input  logic [2:0]   coef_addr,
  input  logic [63:0]  coef_data,
  output logic [511:0] coef_set
);

  for (genvar k = 0; k < 8; k++) begin : g_tap
    logic        enable;
    logic        tap_clk;
    logic [63:0] word;

    assign enable = coef_valid & (coef_addr == 3'(k));

    drx_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (test_en),
      .gated_clk   (tap_clk)
    );

    always_ff @(posedge tap_clk)
      word <= coef_data;

    assign coef_set[64*k +: 64] = word;
  end

endmodule
