// NCO contexts
module drx_nco (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_en,
  input  logic [3:0][3:0] read_coil,
  input  logic            load,
  input  logic            cfg_valid,
  input  logic [15:0]     cfg_select,
  input  logic [31:0]     cfg_data,
  output logic [31:0]     cfg_word,
  output logic [19:0]     theta
);

  // read_coil copies: 0 switch and write-back, 1 accumulator, 2 frequency,
  // 3 offset
  logic [3:0][31:0] acc;
  logic [3:0][31:0] freq;
  logic [3:0][31:0] offset;
  logic [3:0][31:0] freq_shadow;
  logic [3:0][31:0] offset_shadow;

  logic [31:0] acc_read;
  logic [31:0] freq_read;
  logic [31:0] offset_read;
  logic [31:0] acc_sum;
  logic [31:0] offset_hold;
  logic [19:0] phase;
  logic [3:0]  write_coil;
  logic        pending;
  logic        copy;
  logic        active_clk;

  // read the context of the coming sample
  always_comb begin
    acc_read = '0;
    freq_read = '0;
    offset_read = '0;
    for (int c = 0; c < 4; c++) begin
      acc_read = acc_read | (acc[c] & {32{read_coil[1][c]}});
      freq_read = freq_read | (freq[c] & {32{read_coil[2][c]}});
      offset_read = offset_read | (offset[c] & {32{read_coil[3][c]}});
    end
  end

  // accumulate, one coil a cycle
  always_ff @(posedge clk) begin
    acc_sum <= acc_read + freq_read;
  end

  always_ff @(posedge clk) begin
    offset_hold <= offset_read;
  end

  // add the offset and keep the angle bits
  assign phase = 20'((acc_sum + offset_hold) >> 12);

  always_ff @(posedge clk) begin
    theta <= phase;
  end

  // write the sum back a cycle later
  always_ff @(posedge clk) begin
    if (!rst_n)
      write_coil <= '0;
    else
      write_coil <= read_coil[0];
  end

  // Reset opens every gate. The accumulators then take a zero sum, because
  // the lane holds the read copies empty in reset, and the shadow words take
  // cfg_data, which the tile holds at zero in reset.
  for (genvar c = 0; c < 4; c++) begin : g_coil
    logic        acc_clk;
    logic [1:0]  shadow_clk;
    logic [31:0] acc_value;
    logic [31:0] freq_value;
    logic [31:0] offset_value;
    logic [31:0] freq_shadow_value;
    logic [31:0] offset_shadow_value;

    drx_clock_gate u_acc_gate (
      .clk         (clk),
      .enable      (write_coil[c] | ~rst_n),
      .test_enable (test_en),
      .gated_clk   (acc_clk)
    );

    always_ff @(posedge acc_clk) begin
      acc_value <= acc_sum;
    end

    for (genvar w = 0; w < 2; w++) begin : g_shadow
      drx_clock_gate u_shadow_gate (
        .clk         (clk),
        .enable      ((cfg_valid & cfg_select[4*c+w]) | ~rst_n),
        .test_enable (test_en),
        .gated_clk   (shadow_clk[w])
      );
    end

    always_ff @(posedge shadow_clk[0]) begin
      freq_shadow_value <= cfg_data;
    end

    always_ff @(posedge shadow_clk[1]) begin
      offset_shadow_value <= cfg_data;
    end

    always_ff @(posedge active_clk) begin
      freq_value <= freq_shadow_value;
      offset_value <= offset_shadow_value;
    end

    assign acc[c] = acc_value;
    assign freq[c] = freq_value;
    assign offset[c] = offset_value;
    assign freq_shadow[c] = freq_shadow_value;
    assign offset_shadow[c] = offset_shadow_value;
  end

  // switch all coils after a read of coil 3
  assign copy = (pending | load) & read_coil[0][3];

  always_ff @(posedge clk) begin
    if (!rst_n)
      pending <= 1'b0;
    else
      pending <= (pending | load) & ~read_coil[0][3];
  end

  drx_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (copy | ~rst_n),
    .test_enable (test_en),
    .gated_clk   (active_clk)
  );

  // select the configuration word
  always_comb begin
    cfg_word = '0;
    for (int c = 0; c < 4; c++) begin
      cfg_word = cfg_word | (freq_shadow[c] & {32{cfg_select[4*c]}});
      cfg_word = cfg_word | (offset_shadow[c] & {32{cfg_select[4*c+1]}});
      cfg_word = cfg_word | (freq[c] & {32{cfg_select[4*c+2]}});
      cfg_word = cfg_word | (offset[c] & {32{cfg_select[4*c+3]}});
    end
  end

endmodule
