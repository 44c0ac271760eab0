// CIC decimator
module drx_cic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_en,
  input  logic signed [17:0] mixer_i,
  input  logic signed [17:0] mixer_q,
  input  logic               tick,
  input  logic [7:0][3:0]    round_shift,
  output logic               cic_valid,
  output logic [1:0]         cic_coil,
  output logic signed [19:0] cic_i,
  output logic signed [19:0] cic_q
);

  // round_shift copies of s(R) - 10: 0 to 3 for I, 4 to 7 for Q
  logic [6:1]  tick_delay;
  logic [11:4] window;
  logic [10:4] window_clk;
  logic [2:0]  ring_slot;
  logic [2:0]  ring_clk;

  logic signed [17:0] mixer [2];
  logic signed [19:0] rail_out [2];

  assign mixer[0] = mixer_i;
  assign mixer[1] = mixer_q;

  // Coil 0 of the period's last frame is in the input register with the
  // tick. Its I4 halves leave the integrators 4 and 5 cycles later, and
  // window[k] covers the four coils at cycle k of that dump.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_delay <= '0;
      window <= '0;
      cic_coil <= '0;
    end else begin
      tick_delay <= {tick_delay[5:1], tick};
      window[4] <= |tick_delay[6:3];
      window[11:5] <= window[10:4];
      cic_coil <= window[11] ? cic_coil + 2'd1 : 2'd0;
    end
  end

  assign cic_valid = window[11];

  for (genvar k = 4; k <= 10; k++) begin : g_window
    drx_clock_gate u_gate (
      .clk         (clk),
      .enable      (window[k]),
      .test_enable (test_en),
      .gated_clk   (window_clk[k])
    );
  end

  // one ring entry of three in each cycle
  always_ff @(posedge clk) begin
    if (!rst_n)
      ring_slot <= 3'b001;
    else
      ring_slot <= {ring_slot[1:0], ring_slot[2]};
  end

  for (genvar q = 0; q < 3; q++) begin : g_ring
    drx_clock_gate u_gate (
      .clk         (clk),
      .enable      (ring_slot[q]),
      .test_enable (test_en),
      .gated_clk   (ring_clk[q])
    );
  end

  for (genvar r = 0; r < 2; r++) begin : g_rail
    logic signed [17:0] cic_in;
    logic               sign_delay;
    logic [20:0]        int_low [4];
    logic [20:0]        int_high [4];
    logic [3:0]         int_carry;
    logic [2:0]         low_slot [4];
    logic [2:0]         high_slot [4];
    logic [3:0][2:0][20:0] low_ring_n;
    logic [3:0][2:0][20:0] high_ring_n;
    logic [20:0]        low_last [4];
    logic [20:0]        high_last [4];
    logic [20:0]        low_in [4];
    logic [20:0]        high_in [4];
    logic [20:0]        comb_low [4];
    logic [20:0]        comb_high [4];
    logic [20:0]        c4_low;
    logic signed [41:0] c4;
    logic signed [32:0] upper;
    logic [7:0]         shifted_part [3];
    logic [8:0]         shifted_top;
    logic [32:0]        shifted;
    logic [11:0]        lost_mask;
    logic               sticky;
    logic [19:0]        round_value;
    logic               round_up;
    logic               over_high;
    logic               over_low;
    logic [20:0]        rounded;
    logic signed [19:0] result;

    // register the mixer output
    always_ff @(posedge clk) begin
      cic_in <= mixer[r];
      sign_delay <= cic_in[17];
    end

    // Each integrator adds its low half in one cycle and its high half in
    // the next, so the high half of every stage runs a cycle behind.
    assign low_in[0] = 21'(cic_in);
    assign high_in[0] = {21{sign_delay}};

    for (genvar k = 1; k < 4; k++) begin : g_chain
      assign low_in[k] = int_low[k-1];
      assign high_in[k] = int_high[k-1];
    end

    // Each stage keeps its last sum in a register and the three before it
    // in a ring of three entries, one written each cycle behind its own
    // clock gate, so that three of the four coils' sums stay still. The
    // ring stores the complement, which the flops' inverted outputs give
    // without an inverter. Each stage and half has its own copy of the
    // slot that selects the entry.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        for (int k = 0; k < 4; k++) begin
          low_slot[k] <= 3'b001;
          high_slot[k] <= 3'b001;
        end
      end else begin
        for (int k = 0; k < 4; k++) begin
          low_slot[k] <= {low_slot[k][1:0], low_slot[k][2]};
          high_slot[k] <= {high_slot[k][1:0], high_slot[k][2]};
        end
      end
    end

    // read the sum of three cycles before
    always_comb begin
      for (int k = 0; k < 4; k++) begin
        low_last[k] = '0;
        high_last[k] = '0;
        for (int q = 0; q < 3; q++) begin
          low_last[k] = low_last[k] | (~low_ring_n[k][q] & {21{low_slot[k][q]}});
          high_last[k] = high_last[k] | (~high_ring_n[k][q] & {21{high_slot[k][q]}});
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int k = 0; k < 4; k++) begin
        {int_carry[k], int_low[k]} <= {1'b0, low_last[k]} + {1'b0, low_in[k]};
        int_high[k] <= high_last[k] + high_in[k] + 21'(int_carry[k]);
      end
    end

    for (genvar q = 0; q < 3; q++) begin : g_ring
      always_ff @(posedge ring_clk[q]) begin
        for (int k = 0; k < 4; k++) begin
          low_ring_n[k][q] <= ~int_low[k];
          high_ring_n[k][q] <= ~int_high[k];
        end
      end
    end

    // difference each coil against its previous dump
    for (genvar k = 0; k < 4; k++) begin : g_comb
      logic [20:0] low_src;
      logic [20:0] high_src;
      logic [20:0] low_state [4];
      logic [20:0] high_state [4];
      logic [20:0] low_diff;
      logic [20:0] high_diff;
      logic        borrow;

      if (k == 0) begin : g_first
        assign low_src = int_low[3];
        assign high_src = int_high[3];
      end else begin : g_next
        assign low_src = comb_low[k-1];
        assign high_src = comb_high[k-1];
      end

      // Each state entry holds the complement of the one before it, which
      // the flops' inverted outputs give without an inverter, so the last
      // one holds the complement of the coil's previous value.
      always_ff @(posedge window_clk[4+k]) begin
        {borrow, low_diff} <= {1'b0, low_src} - {1'b0, ~low_state[3]};
        low_state[0] <= low_src;
        for (int j = 1; j < 4; j++) begin
          low_state[j] <= ~low_state[j-1];
        end
      end

      always_ff @(posedge window_clk[5+k]) begin
        high_diff <= high_src - ~high_state[3] - 21'(borrow);
        high_state[0] <= high_src;
        for (int j = 1; j < 4; j++) begin
          high_state[j] <= ~high_state[j-1];
        end
      end

      assign comb_low[k] = low_diff;
      assign comb_high[k] = high_diff;
    end

    // align the low half of C4 with its high half
    always_ff @(posedge window_clk[8]) begin
      c4_low <= comb_low[3];
    end

    // Shift right by s with four copies of s, each serving a quarter of
    // the bits, so that no copy drives more than 32 loads.
    assign c4 = {comb_high[3], c4_low};
    assign upper = c4[41:9];

    for (genvar j = 0; j < 3; j++) begin : g_part
      assign shifted_part[j] = 8'((upper >>> round_shift[4*r+j]) >>> (8 * j));
    end

    assign shifted_top = 9'((upper >>> round_shift[4*r+3]) >>> 24);
    assign shifted = {shifted_top, shifted_part[2], shifted_part[1], shifted_part[0]};

    for (genvar j = 0; j < 12; j++) begin : g_mask
      assign lost_mask[j] = upper[j] & (4'(j) < round_shift[4*r+3]);
    end

    assign sticky = (|c4[8:0]) | (|lost_mask);

    always_ff @(posedge window_clk[9]) begin
      round_value <= shifted[20:1];
      round_up <= shifted[0] & (sticky | shifted[1]);
      over_high <= ~shifted[32] & (|shifted[31:20]);
      over_low <= shifted[32] & ~(&shifted[31:20]);
    end

    // round half to even and saturate to 20 bits
    assign rounded = {round_value[19], round_value} + 21'(round_up);

    always_ff @(posedge window_clk[10]) begin
      if (over_high | (rounded[20:19] == 2'b01))
        result <= 20'sh7FFFF;
      else if (over_low)
        result <= 20'sh80000;
      else
        result <= rounded[19:0];
    end

    assign rail_out[r] = result;
  end

  assign cic_i = rail_out[0];
  assign cic_q = rail_out[1];

endmodule
