// SRAM wrapper
module drx_sram_256x64 (
  input  logic        clk,
  input  logic        test_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [63:0] macro_rdata;
  logic [1:0]  read_done;
  logic        macro_clk;

  // Clock the macro only in the cycles of an access, since its view
  // charges the clock pin on every edge. The enable is the registered ce.
  drx_clock_gate u_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (test_en),
    .gated_clk   (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (macro_rdata)
  );

  // Load the read register only in the cycle after a read, because the
  // macro's output is unknown after a cycle without ce. Each copy of the
  // enable loads one half of the word.
  always_ff @(posedge clk) begin
    read_done <= {2{ce & ~we}};
    if (read_done[0])
      rdata[31:0] <= macro_rdata[31:0];
    if (read_done[1])
      rdata[63:32] <= macro_rdata[63:32];
  end

endmodule
