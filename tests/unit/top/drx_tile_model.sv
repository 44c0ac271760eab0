// Behavioural tile for the top testbench
`timescale 1ns / 1ps
module drx_tile
  import drx_tile_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [16*LANES-1:0]    adc_data,
  input  logic [LANES-1:0]       adc_frame,
  input  logic                   strobe,
  input  logic                   gate_apply,
  input  logic [4:0]             cic_rate_shift,
  input  logic                   cic_rate_tick,
  input  logic                   cfg_valid,
  input  logic [4:0]             cfg_addr,
  input  logic [31:0]            cfg_data,
  output logic [31:0]            cfg_rdata,
  input  logic                   rsm_valid,
  input  logic [15:0]            rsm_frac,
  input  logic                   coef_valid,
  input  logic [2:0]             coef_addr,
  input  logic [63:0]            coef_data,
  output logic                   word_valid,
  output logic [63:0]            word_data,
  input  logic                   word_ready,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int WORDS = 4 * LANES;
  localparam int HISTORY = 64;

  // pin history, newest first
  logic [HISTORY-1:0] frame_history;
  logic [7:0]         coef_valid_history;
  logic [7:0][2:0]    coef_addr_history;

  logic        valid_in;
  logic [4:0]  addr_in;
  logic [31:0] data_in;
  logic [31:0] shadow [32];
  logic [31:0] active [32];
  logic [2:0]  strobe_delay;
  logic [63:0] held [8];
  logic [15:0] checksum;
  logic [15:0] frac_held;
  logic [7:0]  instants;
  int          countdown;
  int          next_word;
  int          strobes_seen;
  int          applies_seen;
  int          ticks_seen;
  int          errors;
  logic        reset_seen;
  int          reset_length;
  logic        unused;

  // clear after a random start state has been applied at time zero
  initial begin
    #0.001;
    reset_seen = 1'b0;
    reset_length = 0;
  end

  assign scan_out = '0;
  assign unused = ^{adc_data, cic_rate_shift, scan_en, test_mode, scan_in};

  function automatic logic [15:0] fold(logic [63:0] word);
    return word[15:0] ^ word[31:16] ^ word[47:32] ^ word[63:48];
  endfunction

  always_ff @(posedge clk) begin
    frame_history <= {frame_history[HISTORY-2:0], adc_frame[0]};
    coef_valid_history <= {coef_valid_history[6:0], coef_valid};
    coef_addr_history <= {coef_addr_history[6:0], coef_addr};
  end

  // configuration words, with the tile timing
  always_ff @(posedge clk) begin
    valid_in <= cfg_valid;
    addr_in <= cfg_addr;
    data_in <= cfg_data;
    if (!rst_n) begin
      for (int i = 0; i < 32; i++) begin
        shadow[i] <= '0;
        active[i] <= '0;
      end
      strobe_delay <= '0;
    end else begin
      if (valid_in)
        shadow[addr_in] <= data_in;
      strobe_delay <= {strobe_delay[1:0], strobe};
      if (strobe_delay[2])
        for (int i = 0; i < 32; i++)
          active[i] <= shadow[i];
    end
    if (addr_in[1])
      cfg_rdata <= active[{addr_in[4:2], 2'b00} | 5'(addr_in[0])];
    else
      cfg_rdata <= shadow[addr_in];
  end

  // Check the pins against the tile timing once a reset of some length has
  // arrived, because the pins carry the start state of the top's pipelines
  // before that.
  always_ff @(posedge clk) begin
    reset_length <= rst_n ? 0 : reset_length + 1;
    if (reset_length >= 4)
      reset_seen <= 1'b1;
    if (!rst_n || reset_seen !== 1'b1) begin
      strobes_seen <= 0;
      applies_seen <= 0;
      ticks_seen <= 0;
      errors <= 0;
    end else begin
      if (strobe)
        strobes_seen <= strobes_seen + 1;
      // the pins of cycle p are checked in cycle p, so the frame of p-20 is bit 19
      if (gate_apply) begin
        applies_seen <= applies_seen + 1;
        if (!frame_history[19]) begin
          $error("tile: %0t gate_apply without a frame start 20 cycles before", $time);
          errors <= errors + 1;
        end
      end
      if (cic_rate_tick) begin
        ticks_seen <= ticks_seen + 1;
        if (!frame_history[19]) begin
          $error("tile: %0t tick without a frame start 20 cycles before", $time);
          errors <= errors + 1;
        end
      end
      if (rsm_valid && !cic_rate_tick) begin
        $error("tile: %0t rsm_valid without a tick", $time);
        errors <= errors + 1;
      end
      if (rsm_valid) begin
        for (int k = 0; k < 8; k++) begin
          if (!coef_valid_history[7-k] || coef_addr_history[7-k] != 3'(k)) begin
            $error("tile: %0t coefficient tap %0d missing before rsm_valid", $time, k);
            errors <= errors + 1;
          end
        end
      end
    end
  end

  // hold the coefficient set and answer each instant with its words
  always_ff @(posedge clk) begin
    if (coef_valid)
      held[coef_addr] <= coef_data;
    if (!rst_n) begin
      word_valid <= 1'b0;
      countdown <= -1;
      next_word <= WORDS;
      instants <= '0;
    end else begin
      if (rsm_valid) begin
        checksum <= fold(held[0]) ^ fold(held[1]) ^ fold(held[2]) ^ fold(held[3])
                  ^ fold(held[4]) ^ fold(held[5]) ^ fold(held[6]) ^ fold(held[7]);
        frac_held <= rsm_frac;
        countdown <= 60;
      end else if (countdown > 0) begin
        countdown <= countdown - 1;
      end else if (countdown == 0) begin
        countdown <= -1;
        next_word <= 0;
        instants <= instants + 8'd1;
      end
      if (word_valid && word_ready)
        word_valid <= 1'b0;
      if ((!word_valid || word_ready) && next_word < WORDS) begin
        word_valid <= 1'b1;
        word_data <= {instants, frac_held, 8'(next_word), checksum, 4'd0, 3'(next_word), 9'd0};
        next_word <= next_word + 1;
      end
    end
  end

endmodule
