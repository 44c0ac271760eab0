// Receive lane
module drx_lane
  import drx_tile_pkg::*;
(
  input  logic                              clk,
  input  logic [LANE_RESETS-1:0]            rst_n,
  input  logic                              test_en,
  input  logic [SAMPLE_WIDTH-1:0]           adc_data,
  input  logic                              adc_frame,
  input  logic                              strobe,
  input  logic                              gate_apply,
  input  logic [SHIFT_WIDTH-1:0]            cic_rate_shift,
  input  logic                              cic_rate_tick,
  input  logic                              cfg_valid,
  input  logic [CFG_WORDS-1:0]              cfg_select,
  input  logic [CFG_DATA_WIDTH-1:0]         cfg_data,
  output logic [CFG_DATA_WIDTH-1:0]         cfg_word,
  input  logic                              rsm_valid,
  input  logic [FRAC_WIDTH-1:0]             rsm_frac,
  input  logic [COEF_TAPS*WORD_WIDTH-1:0]   coef_set,
  output logic                              word_valid,
  output logic [WORD_WIDTH-1:0]             word_data,
  input  logic                              word_ready
);

  // reset leaves: 0 NCO, 1 slot counter and lane registers, 2 CIC control,
  // 3 resampler
  logic signed [15:0] sample;
  logic [3:0][3:0]    read_coil;
  logic               load;
  logic               tick;
  logic               rsm_valid_lane;
  logic [FRAC_WIDTH-1:0] rsm_frac_lane;
  logic [7:0][3:0]    round_shift;
  logic [3:0]         next_coil;
  logic [3:0]         shift_offset;
  logic [3:0]         shift_taken;
  logic               take_clk;
  logic               shift_clk;
  logic [19:0]        theta;
  logic signed [17:0] mixer_i;
  logic signed [17:0] mixer_q;
  logic               cic_valid;
  logic [1:0]         cic_coil;
  logic signed [19:0] cic_i;
  logic signed [19:0] cic_q;

  // register the sample
  always_ff @(posedge clk) begin
    sample <= adc_data;
  end

  // Count coil slots from the frame marker. The NCO reads two samples
  // ahead of the input register, so a marker sets the read to coil 2.
  // Copy 0 alone feeds the next state, so each other copy drives only its
  // 32 read gates. Reset leaves the read copies empty, which makes the NCO
  // sum zero while it clears the accumulators.
  assign next_coil = adc_frame ? 4'b0100 : {read_coil[0][2:0], read_coil[0][3]};

  always_ff @(posedge clk) begin
    if (!rst_n[1])
      read_coil <= {12'h000, 4'b0001};
    else
      read_coil <= {4{next_coil}};
  end

  // lane registers
  always_ff @(posedge clk) begin
    if (!rst_n[1]) begin
      load <= 1'b0;
      tick <= 1'b0;
      rsm_valid_lane <= 1'b0;
    end else begin
      load <= strobe;
      tick <= cic_rate_tick;
      rsm_valid_lane <= rsm_valid;
    end
  end

  always_ff @(posedge clk) begin
    rsm_frac_lane <= rsm_frac;
  end

  // Take s(R) - 10 with the gate and pass it to the eight shifter copies at
  // the next tick, so that a dump still in the CIC at the gate keeps the
  // shift of its own readout. The tile holds cic_rate_shift at 10 in reset,
  // so reset clears both registers.
  assign shift_offset = 4'(cic_rate_shift - 5'd10);

  drx_clock_gate u_take_gate (
    .clk         (clk),
    .enable      (gate_apply | ~rst_n[1]),
    .test_enable (test_en),
    .gated_clk   (take_clk)
  );

  always_ff @(posedge take_clk) begin
    shift_taken <= shift_offset;
  end

  drx_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (tick | ~rst_n[1]),
    .test_enable (test_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    round_shift <= {8{shift_taken}};
  end

  // datapath
  drx_nco u_nco (
    .clk        (clk),
    .rst_n      (rst_n[0]),
    .test_en    (test_en),
    .read_coil  (read_coil),
    .load       (load),
    .cfg_valid  (cfg_valid),
    .cfg_select (cfg_select),
    .cfg_data   (cfg_data),
    .cfg_word   (cfg_word),
    .theta      (theta)
  );

  drx_cordic u_cordic (
    .clk     (clk),
    .sample  (sample),
    .theta   (theta),
    .mixer_i (mixer_i),
    .mixer_q (mixer_q)
  );

  drx_cic u_cic (
    .clk         (clk),
    .rst_n       (rst_n[2]),
    .test_en     (test_en),
    .mixer_i     (mixer_i),
    .mixer_q     (mixer_q),
    .tick        (tick),
    .round_shift (round_shift),
    .cic_valid   (cic_valid),
    .cic_coil    (cic_coil),
    .cic_i       (cic_i),
    .cic_q       (cic_q)
  );

  drx_farrow u_farrow (
    .clk        (clk),
    .rst_n      (rst_n[3]),
    .test_en    (test_en),
    .cic_valid  (cic_valid),
    .cic_coil   (cic_coil),
    .cic_i      (cic_i),
    .cic_q      (cic_q),
    .rsm_valid  (rsm_valid_lane),
    .rsm_frac   (rsm_frac_lane),
    .coef_set   (coef_set),
    .word_valid (word_valid),
    .word_data  (word_data),
    .word_ready (word_ready)
  );

endmodule
