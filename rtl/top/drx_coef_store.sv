// Coefficient store
module drx_coef_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // burst reads of the active bank
  input  logic        burst_valid,
  input  logic [7:0]  burst_addr,

  // writes to the standby bank
  input  logic        coef_write,
  input  logic [7:0]  coef_write_addr,
  input  logic [63:0] coef_write_data,

  // swap at a gate apply
  input  logic        bank_swap,
  output logic        active_bank,

  // decode level
  output logic        coef_valid,
  output logic [2:0]  coef_addr,
  output logic [63:0] coef_data
);

  logic              standby_bank;
  logic [1:0]        write_here;
  logic [1:0]        read_here;
  logic [1:0]        sram_ce;
  logic [1:0]        sram_we;
  logic [1:0][7:0]   sram_addr;
  logic [1:0][63:0]  sram_wdata;
  logic [1:0][63:0]  sram_rdata;
  logic [2:0]        read_track;
  logic [2:0][2:0]   read_tap;
  logic [1:0]        read_bank;
  logic [1:0]        read_bank_last;

  // A write in the cycle of a swap goes to the bank that is standby after it.
  assign standby_bank = ~(active_bank ^ bank_swap);

  always_ff @(posedge clk) begin
    if (!rst_n)
      active_bank <= 1'b0;
    else if (bank_swap)
      active_bank <= ~active_bank;
  end

  // Route each request to its bank. Bursts of issued instants never meet a
  // swap, so a write that meets a read on one bank takes the port.
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      write_here[bank] = coef_write && standby_bank == 1'(bank);
      read_here[bank] = burst_valid && active_bank == 1'(bank) && !write_here[bank];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_ce <= 2'b00;
      sram_we <= 2'b00;
    end else begin
      sram_ce <= write_here | read_here;
      sram_we <= write_here;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      sram_addr[bank] <= write_here[bank] ? coef_write_addr : burst_addr;
      sram_wdata[bank] <= coef_write_data;
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    drx_sram_256x64 u_sram (
      .clk     (clk),
      .test_en (test_mode),
      .ce      (sram_ce[bank]),
      .we      (sram_we[bank]),
      .addr    (sram_addr[bank]),
      .wdata   (sram_wdata[bank]),
      .rdata   (sram_rdata[bank])
    );
  end

  // follow each read to its data
  always_ff @(posedge clk) begin
    read_track <= {read_track[1:0], burst_valid & ~write_here[active_bank]};
    read_tap <= {read_tap[1:0], burst_addr[2:0]};
    read_bank <= {read_bank[0], active_bank};
    read_bank_last <= {2{read_bank[1]}};
  end

  // each copy of the bank selects one half of the word
  always_ff @(posedge clk) begin
    coef_valid <= read_track[2];
    coef_addr <= read_tap[2];
    coef_data[31:0] <= sram_rdata[read_bank_last[0]][31:0];
    coef_data[63:32] <= sram_rdata[read_bank_last[1]][63:32];
  end

endmodule
