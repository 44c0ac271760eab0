// Sequence timing
module drx_seq_timing
  import drx_top_pkg::*;
(
  input  logic        clk,
  input  logic [3:0]  rst_n,

  // event port and frame marker of lane 0
  input  logic        seq_strobe,
  input  logic        seq_gate,
  input  logic [6:0]  seq_tag,
  input  logic        adc_frame,

  // settings for the next readout
  input  logic [6:0]  rate,
  input  logic [31:0] step,
  input  logic        swap_request,

  // strobe decode of the next cycle, for the shadow-write hold
  output logic        strobe_next,

  // decode level
  output logic        strobe,
  output logic        gate_apply,
  output logic [4:0]  cic_rate_shift,
  output logic        cic_rate_tick,
  output logic        rsm_valid,
  output logic [15:0] rsm_frac,
  output logic        bank_swap,

  // coefficient burst of the next instant
  output logic        burst_valid,
  output logic [7:0]  burst_addr,

  // admission
  input  logic        instant_done,
  output logic        admit_valid,
  output logic        admit_parity,
  output logic [6:0]  admit_tag,
  output logic        admit_first,
  output logic        admit_loss,

  // status
  output logic        readout_open,
  output logic        swap_pending,
  output logic [31:0] lost_count,
  output logic [31:0] issued_count
);

  // Frame flags reach the early count four cycles after the pin and the
  // decode seventeen cycles after it, so the early count sees thirteen
  // cycles ahead of the decode and starts each coefficient burst in time.
  localparam int FLAG_LINE = 13;
  localparam int EVENT_LINE = 12;
  localparam int FIRST_TICKS = 12;

  // port and centre registers
  logic                     strobe_port;
  logic                     gate_port;
  logic [6:0]               tag_port;
  logic                     frame_port;
  logic                     strobe_centre;
  logic                     gate_centre;
  logic [6:0]               tag_centre;
  logic                     frame_spine;
  logic                     frame_centre;
  logic                     strobe_previous;
  logic                     gate_previous;
  logic                     gate_rise;

  // frame flags
  logic [1:0]               slot;
  logic                     coil0_early;
  logic [FLAG_LINE:1]       flag_line;
  logic                     coil0_late;
  logic [3:0]               ahead_count;

  // readout settings
  logic [6:0]               rate_next;
  logic [4:0]               shift_next;
  logic [5:0]               period_last;
  logic [20:0]              step_fraction;
  logic [11:0]              step_whole;

  // gate apply
  logic                     apply_pending;
  logic                     apply_now;

  // early schedule
  logic                     schedule_active;
  logic [5:0]               frames_to_tick;
  logic [11:0]              ticks_left;
  logic [20:0]              tau_fraction;
  logic                     tau_carry;
  logic                     tau_update;
  logic                     tick_early;
  logic                     instant_early;
  logic                     early_tick;
  logic                     early_instant;
  logic [4:0]               instant_branch;
  logic [15:0]              instant_frac;
  logic [EVENT_LINE:1]      tick_line;
  logic [EVENT_LINE:1]      instant_line;
  logic [2:0]               burst_tap;

  // issue and admission
  logic                     tick_now;
  logic                     instant_now;
  logic                     issue_now;
  logic                     admit_now;
  logic [BLOCK_BITS:0]      blocks_used;
  logic                     next_parity;
  logic [6:0]               readout_tag;
  logic                     first_pending;
  logic                     loss_pending;
  logic                     issued;
  logic                     lost;

  // register the event port and the frame marker, then cross to the centre
  always_ff @(posedge clk) begin
    strobe_port <= seq_strobe;
    gate_port <= seq_gate;
    tag_port <= seq_tag;
    frame_port <= adc_frame;
    strobe_centre <= strobe_port;
    gate_centre <= gate_port;
    tag_centre <= tag_port;
    frame_spine <= frame_port;
    frame_centre <= frame_spine;
  end

  // A level that is high through reset is not an edge.
  always_ff @(posedge clk) begin
    if (!rst_n[0]) begin
      strobe_previous <= 1'b1;
      gate_previous <= 1'b1;
    end else begin
      strobe_previous <= strobe_centre;
      gate_previous <= gate_centre;
    end
  end

  assign strobe_next = strobe_centre & ~strobe_previous;
  assign gate_rise = gate_centre & ~gate_previous;

  // Find coil 0 as the lanes do, restarting at every marker. The flag line
  // needs no reset because it flushes with zeros long before a reset ends.
  always_ff @(posedge clk) begin
    if (!rst_n[0]) begin
      slot <= 2'd0;
      coil0_early <= 1'b0;
      ahead_count <= 4'd0;
    end else begin
      slot <= frame_centre ? 2'd0 : slot + 2'd1;
      coil0_early <= frame_centre | (slot == 2'd3);
      ahead_count <= ahead_count + 4'(coil0_early) - 4'(coil0_late);
    end
  end

  always_ff @(posedge clk) begin
    flag_line <= {flag_line[FLAG_LINE-1:1], coil0_early};
  end

  assign coil0_late = flag_line[FLAG_LINE];

  // look up the CIC shift of the next rate
  always_ff @(posedge clk) begin
    rate_next <= rate;
    if (rate <= 7'd8)
      shift_next <= 5'd10;
    else if (rate <= 7'd9)
      shift_next <= 5'd11;
    else if (rate <= 7'd11)
      shift_next <= 5'd12;
    else if (rate <= 7'd13)
      shift_next <= 5'd13;
    else if (rate <= 7'd16)
      shift_next <= 5'd14;
    else if (rate <= 7'd19)
      shift_next <= 5'd15;
    else if (rate <= 7'd22)
      shift_next <= 5'd16;
    else if (rate <= 7'd26)
      shift_next <= 5'd17;
    else if (rate <= 7'd32)
      shift_next <= 5'd18;
    else if (rate <= 7'd38)
      shift_next <= 5'd19;
    else if (rate <= 7'd45)
      shift_next <= 5'd20;
    else if (rate <= 7'd53)
      shift_next <= 5'd21;
    else
      shift_next <= 5'd22;
  end

  // apply a rising gate at the first frame start that reaches the decode
  assign apply_now = (gate_rise | apply_pending) & coil0_late;

  always_ff @(posedge clk) begin
    if (!rst_n[0]) begin
      apply_pending <= 1'b0;
      gate_apply <= 1'b0;
      bank_swap <= 1'b0;
      swap_pending <= 1'b0;
      readout_open <= 1'b0;
      cic_rate_shift <= 5'd22;
      strobe <= 1'b0;
    end else begin
      apply_pending <= (gate_rise | apply_pending) & ~coil0_late;
      gate_apply <= apply_now;
      bank_swap <= apply_now & swap_pending;
      swap_pending <= (swap_pending & ~apply_now) | swap_request;
      if (apply_now)
        readout_open <= 1'b1;
      else if (!gate_centre || gate_rise)
        readout_open <= 1'b0;
      if (apply_now)
        cic_rate_shift <= shift_next;
      strobe <= strobe_next;
    end
  end

  always_ff @(posedge clk) begin
    if (gate_rise)
      readout_tag <= tag_centre;
  end

  // Count frames thirteen cycles ahead of the decode. A rising gate ends
  // the schedule, and the apply restarts it from the apply frame, counting
  // the frames that the early count has already passed.
  assign tick_early = schedule_active && coil0_early && !gate_rise && frames_to_tick == 6'd0;
  assign instant_early = tick_early && ticks_left == 12'd0;

  always_ff @(posedge clk) begin
    if (!rst_n[1]) begin
      schedule_active <= 1'b0;
      tau_update <= 1'b0;
      early_tick <= 1'b0;
      early_instant <= 1'b0;
    end else begin
      early_tick <= tick_early;
      early_instant <= instant_early;
      tau_update <= instant_early & ~apply_now;
      if (apply_now)
        schedule_active <= 1'b1;
      else if (gate_rise)
        schedule_active <= 1'b0;
    end
  end

  // The counts start at the apply and are used only while the schedule
  // runs, so they need no reset. The fraction of the output time steps at
  // each instant, and its carry lengthens the next wait a cycle later.
  always_ff @(posedge clk) begin
    if (apply_now) begin
      frames_to_tick <= 6'(rate_next - 7'd1 - 7'(ahead_count) - 7'(coil0_early));
      ticks_left <= 12'(FIRST_TICKS);
      tau_fraction <= 21'd0;
    end else begin
      if (schedule_active && coil0_early && !gate_rise)
        frames_to_tick <= tick_early ? period_last : frames_to_tick - 6'd1;
      if (tick_early && !instant_early)
        ticks_left <= ticks_left - 12'd1;
      if (instant_early)
        {tau_carry, tau_fraction} <= {1'b0, tau_fraction} + {1'b0, step_fraction};
      if (tau_update)
        ticks_left <= step_whole + 12'(tau_carry);
    end
  end

  // latch the readout settings and the instant's branch and fraction
  always_ff @(posedge clk) begin
    if (apply_now) begin
      period_last <= 6'(rate_next - 7'd1);
      step_fraction <= step[20:0];
      step_whole <= (step[31:21] == 11'd0) ? 12'd0 : 12'(step[31:21]) - 12'd1;
    end
    if (instant_early) begin
      instant_branch <= tau_fraction[20:16];
      instant_frac <= tau_fraction[15:0];
    end
  end

  // read the instant's eight coefficient words
  always_ff @(posedge clk) begin
    if (!rst_n[1])
      burst_valid <= 1'b0;
    else if (early_instant)
      burst_valid <= 1'b1;
    else if (burst_tap == 3'd7)
      burst_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (early_instant)
      burst_tap <= 3'd0;
    else if (burst_valid)
      burst_tap <= burst_tap + 3'd1;
  end

  assign burst_addr = {instant_branch, burst_tap};

  // Delay the early events to the decode, dropping them at a rising gate.
  // The lines flush from the reset of the early events.
  always_ff @(posedge clk) begin
    if (gate_rise) begin
      tick_line <= '0;
      instant_line <= '0;
    end else begin
      tick_line <= {tick_line[EVENT_LINE-1:1], early_tick};
      instant_line <= {instant_line[EVENT_LINE-1:1], early_instant};
    end
  end

  assign tick_now = tick_line[EVENT_LINE] & ~gate_rise;
  assign instant_now = instant_line[EVENT_LINE] & ~gate_rise;
  assign issue_now = instant_now & gate_centre;
  assign admit_now = issue_now & (blocks_used != (BLOCK_BITS+1)'(NUM_BLOCKS));

  // issue and admit instants
  always_ff @(posedge clk) begin
    if (!rst_n[1]) begin
      cic_rate_tick <= 1'b0;
      rsm_valid <= 1'b0;
      admit_valid <= 1'b0;
      blocks_used <= '0;
      next_parity <= 1'b0;
      first_pending <= 1'b0;
      loss_pending <= 1'b0;
      issued <= 1'b0;
      lost <= 1'b0;
    end else begin
      cic_rate_tick <= tick_now;
      rsm_valid <= admit_now;
      admit_valid <= admit_now;
      blocks_used <= blocks_used + (BLOCK_BITS+1)'(admit_now) - (BLOCK_BITS+1)'(instant_done);
      if (admit_now)
        next_parity <= ~next_parity;
      if (apply_now)
        first_pending <= 1'b1;
      else if (admit_now)
        first_pending <= 1'b0;
      if (issue_now)
        loss_pending <= ~admit_now;
      issued <= issue_now;
      lost <= issue_now & ~admit_now;
    end
  end

  // count one cycle later, off the issue path
  always_ff @(posedge clk) begin
    if (!rst_n[2])
      lost_count <= 32'd0;
    else if (lost && lost_count != 32'hFFFF_FFFF)
      lost_count <= lost_count + 32'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n[3])
      issued_count <= 32'd0;
    else if (issued)
      issued_count <= issued_count + 32'd1;
  end

  always_ff @(posedge clk) begin
    if (instant_now)
      rsm_frac <= instant_frac;
    if (admit_now) begin
      admit_parity <= next_parity;
      admit_tag <= readout_tag;
      admit_first <= first_pending;
      admit_loss <= loss_pending;
    end
  end

endmodule
