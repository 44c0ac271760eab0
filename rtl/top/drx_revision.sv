// Metal revision ties
module drx_revision #(
  parameter logic [7:0] VALUE = 8'h01
) (
  output logic [7:0] revision
);

  // Each bit has a tie cell of either value side by side, so that a change
  // of the metal layers alone moves the bit from one cell to the other.
  for (genvar index = 0; index < 8; index++) begin : g_bit
    logic high;
    logic low;

    TIEHIx1_ASAP7_75t_L u_tie_high (
      .H (high)
    );

    TIELOx1_ASAP7_75t_L u_tie_low (
      .L (low)
    );

    assign revision[index] = VALUE[index] ? high : low;
  end

endmodule
