// Farrow resampler
module drx_farrow (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_en,
  input  logic               cic_valid,
  input  logic [1:0]         cic_coil,
  input  logic signed [19:0] cic_i,
  input  logic signed [19:0] cic_q,
  input  logic               rsm_valid,
  input  logic [15:0]        rsm_frac,
  input  logic [511:0]       coef_set,
  output logic               word_valid,
  output logic [63:0]        word_data,
  input  logic               word_ready
);

  localparam int COILS = 4;
  localparam int RAILS = 2;
  localparam int TAPS = 8;
  localparam int QUEUE = 5;

  // Minus eight times the bias 2^23 + 2^27 + 2^31 + 2^35 of a product's
  // four pairs, modulo 2^39
  localparam logic [38:0] SIGN_START = 39'h3B_BC00_0000;

  // The last Horner step of coil 3 (rail Q) issues in this slot.
  localparam logic [7:0] LAST_SLOT = 8'd131;

  // Saturate S >>> 10 to 27 bits
  function automatic logic [26:0] saturate_term(input logic [28:0] value);
    if (!value[28] && (value[27] || value[26]))
      saturate_term = 27'h3FF_FFFF;
    else if (value[28] && !(value[27] && value[26]))
      saturate_term = 27'h400_0000;
    else
      saturate_term = value[26:0];
  endfunction

  // Saturate a Horner sum to 27 bits
  function automatic logic [26:0] saturate_poly(input logic [27:0] value);
    if (!value[27] && value[26])
      saturate_poly = 27'h3FF_FFFF;
    else if (value[27] && !value[26])
      saturate_poly = 27'h400_0000;
    else
      saturate_poly = value[26:0];
  endfunction

  // Decode a radix-4 digit into selects of its multiples 1, 2 and 3
  function automatic logic [2:0] digit_select(input logic [1:0] digit);
    digit_select = {digit == 2'd3, digit == 2'd2, digit == 2'd1};
  endfunction

  // Add three words into a sum and a carry word
  function automatic logic [77:0] compress(input logic [38:0] a, input logic [38:0] b, input logic [38:0] c);
    logic [38:0] sum;
    logic [38:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    compress = {sum, carry};
  endfunction

  // Halve with round half to even, then saturate to 24 bits. The range
  // test looks at the halved value before the increment, which only
  // matters where a positive value rounds up to 2^23.
  function automatic logic [23:0] round_output(input logic [27:0] value);
    logic [23:0] rounded;
    rounded = value[24:1] + {23'd0, value[1] & value[0]};
    if (!value[27] && ((value[26:24] != 3'd0) || rounded[23]))
      round_output = 24'h7F_FFFF;
    else if (value[27] && (value[26:24] != 3'h7))
      round_output = 24'h80_0000;
    else
      round_output = rounded[23:0];
  endfunction

  // ---------------------------------------------------------------------
  // Sequencer

  // Slot s runs in the cycle s + 1 after rsm_valid. Slots 0 to 127 read
  // the window and the coefficient for the polyphase products, coil s[6:5],
  // j = 3 - s[4:3], k = 7 - s[2:0]. The Horner steps of a coil follow at
  // fixed phases, the last one in the next coil's slots.
  logic       active;
  logic       active_run;
  logic       start;
  logic [7:0] slot;
  logic [7:0] slot_next;
  logic       sum_issue;
  logic       issue_next;
  logic [4:0] phase;

  assign start = rsm_valid & ~active;
  assign sum_issue = active & ~slot[7];
  assign phase = slot[4:0];

  // Only the master registers see the reset. Their copies follow the next
  // state without it, which keeps the reset's loads down, and settle one
  // cycle into the reset.
  always_comb begin
    active_run = active;
    if (start)
      active_run = 1'b1;
    else if (slot == LAST_SLOT)
      active_run = 1'b0;
  end


  always_comb begin
    slot_next = slot;
    if (start)
      slot_next = 8'd0;
    else if (active)
      slot_next = slot + 8'd1;
  end

  assign issue_next = active_run & ~slot_next[7];

  always_ff @(posedge clk) begin
    active <= active_run & rst_n;
    slot <= slot_next;
  end

  // Select the coil of the next slot, one copy a rail
  logic [RAILS-1:0][COILS-1:0] tap_select;

  always_ff @(posedge clk) begin
    for (int r = 0; r < RAILS; r++)
      for (int c = 0; c < COILS; c++)
        tap_select[r][c] <= issue_next & (slot_next[6:5] == 2'(c));
  end

  // Decode the coefficient 8j + k of the next slot
  logic [5:1]  sum_valid;
  logic [4:0]  coef_index;
  logic [3:0]  coef_row;
  logic [7:0]  coef_tap;
  logic [31:0] coef_select;

  always_ff @(posedge clk)
    coef_index <= ~slot_next[4:0];

  always_comb begin
    for (int j = 0; j < 4; j++)
      coef_row[j] = coef_index[4:3] == 2'(j);
    for (int k = 0; k < TAPS; k++)
      coef_tap[k] = coef_index[2:0] == 3'(k);
    for (int i = 0; i < 32; i++)
      coef_select[i] = coef_row[i/8] & coef_tap[i%8];
  end

  // Read the coefficient c_j of tap k
  logic [15:0] coef_word;
  logic [15:0] coef_read;
  logic        coef_read_clk;

  always_comb begin
    coef_word = 16'd0;
    for (int i = 0; i < 32; i++)
      coef_word = coef_word | (coef_set[64*(i%8) + 16*(i/8) +: 16] & {16{coef_select[i]}});
  end

  drx_clock_gate u_coef_read_gate (
    .clk         (clk),
    .enable      (sum_issue),
    .test_enable (test_en),
    .gated_clk   (coef_read_clk)
  );

  always_ff @(posedge coef_read_clk)
    coef_read <= coef_word;

  // Freeze every window from rsm_valid until its coil's last product
  logic [COILS-1:0]            frozen;
  logic [COILS-1:0]            frozen_run;
  logic [RAILS-1:0][COILS-1:0] frozen_copy;

  always_comb begin
    for (int c = 0; c < COILS; c++) begin
      frozen_run[c] = frozen[c];
      if (start)
        frozen_run[c] = 1'b1;
      else if (sum_issue && slot[6:5] == 2'(c) && phase == 5'd31)
        frozen_run[c] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    frozen <= frozen_run & {COILS{rst_n}};
    for (int r = 0; r < RAILS; r++)
      frozen_copy[r] <= frozen_run;
  end

  // Decode the Horner step of the next slot. No step falls on slot 0 or
  // after the last slot, so the current slot and active suffice.
  logic [7:0]       slot_after;
  logic [4:0]       phase_next;
  logic [2:0]       group_next;
  logic             first_next;
  logic             middle_next;
  logic             final_next;
  logic             horner_issue;
  logic             horner_final;
  logic             horner_rail;
  logic [1:0]       horner_group;
  logic [RAILS-1:0] pick_term;
  logic [RAILS-1:0] pick_poly;

  assign slot_after = slot + 8'd1;
  assign phase_next = slot_after[4:0];
  assign group_next = slot_after[7:5];
  assign first_next = active & ((phase_next == 5'd18) | (phase_next == 5'd19));
  assign middle_next = active & ((phase_next == 5'd26) | (phase_next == 5'd27));
  assign final_next = active & ((phase_next == 5'd2) | (phase_next == 5'd3)) & (group_next != 3'd0);

  always_ff @(posedge clk) begin
    horner_issue <= first_next | middle_next | final_next;
    horner_final <= final_next;
    horner_rail <= phase_next[0];
    horner_group <= group_next[1:0];
    for (int r = 0; r < RAILS; r++) begin
      pick_term[r] <= first_next & (phase_next[0] == 1'(r));
      pick_poly[r] <= (middle_next | final_next) & (phase_next[0] == 1'(r));
    end
  end

  // ---------------------------------------------------------------------
  // History

  // Each coil keeps its window in an eight-entry ring that rotates once a
  // product while the coil is read, and a five-entry queue that takes the
  // outputs arriving while the window is frozen. The queue drains into the
  // window after the coil's last product, so no entry is overwritten.
  logic [RAILS-1:0][19:0]      cic_word;
  logic [RAILS-1:0][19:0]      tap_word [COILS];
  logic [COILS-1:0][QUEUE-1:0] queue_valid;
  logic [COILS-1:0][QUEUE-1:0] queue_valid_run;
  logic [RAILS-1:0][COILS-1:0] head_copy;

  assign cic_word[0] = cic_i;
  assign cic_word[1] = cic_q;

  for (genvar c = 0; c < COILS; c++) begin : g_coil
    logic                   write;
    logic                   hold;
    logic                   direct;
    logic                   enqueue;
    logic                   drain;
    logic [QUEUE-1:0]       load;
    logic [QUEUE-1:0]       leave;
    logic [QUEUE-1:0]       queue_clk;
    logic [RAILS-1:0][19:0] queue_word [QUEUE];
    logic                   window_clk;
    logic [TAPS-1:0][RAILS-1:0][19:0] window;

    // Route a new output to the window or the queue
    assign write = cic_valid & (cic_coil == 2'(c));
    assign hold = frozen[c] | start;
    assign direct = write & ~hold & ~(|queue_valid[c]);
    assign enqueue = write & ~direct;
    assign drain = queue_valid[c][QUEUE-1] & ~hold;

    // Move queue entries towards the head
    always_comb begin
      leave[QUEUE-1] = drain;
      for (int i = QUEUE - 1; i >= 1; i--) begin
        load[i] = queue_valid[c][i-1] & (~queue_valid[c][i] | leave[i]);
        leave[i-1] = load[i];
      end
      load[0] = enqueue;
    end

    assign queue_valid_run[c] = load | (queue_valid[c] & ~leave);

    for (genvar i = 0; i < QUEUE; i++) begin : g_queue
      logic [RAILS-1:0][19:0] entry;

      drx_clock_gate u_gate (
        .clk         (clk),
        .enable      (load[i]),
        .test_enable (test_en),
        .gated_clk   (queue_clk[i])
      );

      // Odd entries hold the complement, which the flops' inverted outputs
      // give without an inverter.
      if (i == 0) begin : g_tail
        always_ff @(posedge queue_clk[i])
          entry <= cic_word;
      end else begin : g_body
        always_ff @(posedge queue_clk[i])
          entry <= (i % 2 == 1) ? ~queue_word[i-1] : queue_word[i-1];
      end

      assign queue_word[i] = (i % 2 == 1) ? ~entry : entry;
    end

    // Shift the window on a direct write, a drain or a rotation
    drx_clock_gate u_window_gate (
      .clk         (clk),
      .enable      (tap_select[0][c] | drain | direct),
      .test_enable (test_en),
      .gated_clk   (window_clk)
    );

    // Each window entry holds the complement of the one before it, so the
    // last one, an odd entry, holds the complement of the tap word.
    always_ff @(posedge window_clk) begin
      for (int r = 0; r < RAILS; r++) begin
        if (frozen_copy[r][c])
          window[0][r] <= ~window[TAPS-1][r];
        else if (head_copy[r][c])
          window[0][r] <= queue_word[QUEUE-1][r];
        else
          window[0][r] <= cic_word[r];
      end
      for (int t = 1; t < TAPS; t++)
        window[t] <= ~window[t-1];
    end

    assign tap_word[c] = ~window[TAPS-1];
  end

  // Reset the queue flags from two local copies of the reset, to keep the
  // reset input under 32 loads. They release a cycle after the rest, which
  // loses only an output that is queued in the first cycle out of reset;
  // the CIC gives none then.
  logic [1:0] queue_rst_n;

  always_ff @(posedge clk)
    queue_rst_n <= {2{rst_n}};

  always_ff @(posedge clk) begin
    for (int c = 0; c < COILS; c++)
      queue_valid[c] <= queue_valid_run[c] & {QUEUE{queue_rst_n[c/2]}};
    for (int r = 0; r < RAILS; r++)
      for (int c = 0; c < COILS; c++)
        head_copy[r][c] <= queue_valid_run[c][QUEUE-1];
  end

  // ---------------------------------------------------------------------
  // Polyphase sums

  // A product is read in slot s and multiplied in two stages, and the
  // accumulator adds it in carry-save form. The finished sum is resolved
  // and saturated to T in two more stages.
  logic [5:1] sum_last;
  logic [2:1] sum_first;

  always_ff @(posedge clk) begin
    sum_valid <= {sum_valid[4:1], sum_issue};
    sum_last <= {sum_last[4:1], slot[2:0] == 3'd7};
    sum_first <= {sum_first[1], slot[2:0] == 3'd0};
  end

  logic read_clk;
  logic operand_clk;
  logic stage1_clk;
  logic accumulate_clk;
  logic resolve_clk;
  logic term_clk;

  drx_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (sum_issue),
    .test_enable (test_en),
    .gated_clk   (read_clk)
  );

  drx_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (sum_valid[1]),
    .test_enable (test_en),
    .gated_clk   (operand_clk)
  );

  drx_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (sum_valid[2]),
    .test_enable (test_en),
    .gated_clk   (stage1_clk)
  );

  drx_clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (sum_valid[3]),
    .test_enable (test_en),
    .gated_clk   (accumulate_clk)
  );

  drx_clock_gate u_resolve_gate (
    .clk         (clk),
    .enable      (sum_valid[4] & sum_last[4]),
    .test_enable (test_en),
    .gated_clk   (resolve_clk)
  );

  drx_clock_gate u_term_gate (
    .clk         (clk),
    .enable      (sum_valid[5] & sum_last[5]),
    .test_enable (test_en),
    .gated_clk   (term_clk)
  );

  logic [RAILS-1:0][26:0] term_word;

  for (genvar r = 0; r < RAILS; r++) begin : g_sum
    logic [19:0]        tap;
    logic [19:0]        x_read;
    logic signed [19:0] x_operand [2];
    logic signed [21:0] x_triple;
    logic [7:0][2:0]    digit;
    logic signed [21:0] x_single [2];
    logic signed [21:0] x_double [2];
    logic signed [21:0] row [7];
    logic signed [23:0] top_row;
    logic               top_negative;
    logic signed [23:0] part [4];
    logic [3:0]         first;
    logic [38:0]        addend [6];
    logic [38:0]        level1 [4];
    logic [38:0]        level2 [2];
    logic [38:0]        level3 [2];
    logic [38:0]        save_sum;
    logic [38:0]        save_carry;
    logic [10:0]        low_sum;
    logic [9:0]         low;
    logic               carry;
    logic [18:0]        high;
    logic [26:0]        term;

    // Read the tap of the selected coil
    always_comb begin
      tap = 20'd0;
      for (int c = 0; c < COILS; c++)
        tap = tap | (tap_word[c][r] & {20{tap_select[r][c]}});
    end

    always_ff @(posedge read_clk)
      x_read <= tap;

    // Register the sample with its triple and the coefficient's digits
    always_ff @(posedge operand_clk) begin
      x_operand[0] <= x_read;
      x_operand[1] <= x_read;
      x_triple <= 22'($signed(x_read)) + (22'($signed(x_read)) <<< 1);
      for (int i = 0; i < 8; i++)
        digit[i] <= digit_select(coef_read[2*i +: 2]);
    end

    // Feed the low and the high rows from their own copy of the sample
    for (genvar h = 0; h < 2; h++) begin : g_half
      assign x_single[h] = 22'(x_operand[h]);
      assign x_double[h] = x_single[h] <<< 1;
    end

    // Pick one multiple a coefficient digit. The top digit is signed; its
    // negative rows are complemented after the shift and completed by the
    // carry into the pair.
    always_comb begin
      for (int i = 0; i < 7; i++)
        row[i] = (x_single[i/4] & {22{digit[i][0]}})
               | (x_double[i/4] & {22{digit[i][1]}})
               | (x_triple & {22{digit[i][2]}});
      top_row = ((24'(x_single[1]) <<< 2) & {24{digit[7][0]}})
              | (~(24'(x_double[1]) <<< 2) & {24{digit[7][1]}})
              | (~(24'(x_single[1]) <<< 2) & {24{digit[7][2]}});
    end

    assign top_negative = digit[7][1] | digit[7][2];

    // Add the rows in pairs
    always_ff @(posedge stage1_clk) begin
      for (int k = 0; k < 3; k++)
        part[k] <= 24'(row[2*k]) + (24'(row[2*k+1]) <<< 2);
      part[3] <= 24'(row[6]) + top_row + 24'(top_negative);
    end

    // Add the four pairs and the saved sum in three carry-save levels. The
    // pairs enter with their sign bit inverted and without sign extension;
    // the first product of a sum starts from SIGN_START, which takes the
    // bias of all eight products back out.
    always_ff @(posedge clk)
      first <= {4{sum_first[2]}};

    always_comb begin
      for (int k = 0; k < 4; k++)
        addend[k] = 39'({~part[k][23], part[k][22:0]}) << (4 * k);
      addend[4] = (save_sum & {{19{~first[0]}}, {20{~first[1]}}})
                | (SIGN_START & {{19{first[0]}}, {20{first[1]}}});
      addend[5] = save_carry & {{19{~first[2]}}, {20{~first[3]}}};
      {level1[0], level1[1]} = compress(addend[0], addend[1], addend[2]);
      {level1[2], level1[3]} = compress(addend[3], addend[4], addend[5]);
      {level2[0], level2[1]} = compress(level1[0], level1[1], level1[2]);
      {level3[0], level3[1]} = compress(level2[0], level2[1], level1[3]);
    end

    always_ff @(posedge accumulate_clk) begin
      save_sum <= level3[0];
      save_carry <= level3[1];
    end

    // Resolve the finished sum in two halves, and add the carry between
    // them with the saturation
    assign low_sum = 11'((21'(save_sum[19:0]) + 21'(save_carry[19:0])) >> 10);

    always_ff @(posedge resolve_clk) begin
      low <= low_sum[9:0];
      carry <= low_sum[10];
      high <= save_sum[38:20] + save_carry[38:20];
    end

    always_ff @(posedge term_clk)
      term <= saturate_term({high + {18'd0, carry}, low});

    assign term_word[r] = term;
  end

  // ---------------------------------------------------------------------
  // Horner steps

  // One multiplier serves both rails. Rail 0 issues in the even phases 18,
  // 26 and 2, rail 1 a cycle later. Stage 3 takes the rail's next term,
  // which is valid from 4 to 11 cycles after the step issues.
  logic [6:1] horner_valid;
  logic [6:1] horner_last;
  logic [6:1] horner_rail_delay;
  logic [1:0] horner_coil [6:1];

  always_ff @(posedge clk) begin
    horner_valid <= {horner_valid[5:1], horner_issue};
    horner_last <= {horner_last[5:1], horner_final};
    horner_rail_delay <= {horner_rail_delay[5:1], horner_rail};
    horner_coil[1] <= horner_group - 2'd1;
    for (int i = 2; i <= 6; i++)
      horner_coil[i] <= horner_coil[i-1];
  end

  // Latch the fraction's digits with the instant
  logic [7:0][2:0] mu_digit;
  logic            mu_clk;

  drx_clock_gate u_mu_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (test_en),
    .gated_clk   (mu_clk)
  );

  always_ff @(posedge mu_clk) begin
    for (int i = 0; i < 8; i++)
      mu_digit[i] <= digit_select(rsm_frac[2*i +: 2]);
  end

  logic                   horner_read_clk;
  logic                   horner_operand_clk;
  logic                   horner_stage1_clk;
  logic                   horner_stage2_clk;
  logic                   horner_stage3_clk;
  logic                   horner_add_clk;
  logic [RAILS-1:0]       poly_clk;
  logic [RAILS-1:0]       result_clk;
  logic [RAILS-1:0][26:0] poly;
  logic [RAILS-1:0][23:0] result;
  logic [1:0]             result_coil;
  logic [26:0]            horner_select;
  logic [26:0]            horner_read;
  logic signed [26:0]     horner_operand;
  logic signed [28:0]     horner_triple;
  logic signed [28:0]     horner_single;
  logic signed [28:0]     horner_double;
  logic signed [28:0]     horner_row [8];
  logic signed [30:0]     horner_part [4];
  logic signed [34:0]     horner_pair_low;
  logic signed [34:0]     horner_pair_high;
  logic signed [26:0]     horner_product;
  logic signed [26:0]     horner_term;
  logic signed [27:0]     horner_sum;

  drx_clock_gate u_horner_read_gate (
    .clk         (clk),
    .enable      (horner_issue),
    .test_enable (test_en),
    .gated_clk   (horner_read_clk)
  );

  drx_clock_gate u_horner_operand_gate (
    .clk         (clk),
    .enable      (horner_valid[1]),
    .test_enable (test_en),
    .gated_clk   (horner_operand_clk)
  );

  drx_clock_gate u_horner_stage1_gate (
    .clk         (clk),
    .enable      (horner_valid[2]),
    .test_enable (test_en),
    .gated_clk   (horner_stage1_clk)
  );

  drx_clock_gate u_horner_stage2_gate (
    .clk         (clk),
    .enable      (horner_valid[3]),
    .test_enable (test_en),
    .gated_clk   (horner_stage2_clk)
  );

  drx_clock_gate u_horner_stage3_gate (
    .clk         (clk),
    .enable      (horner_valid[4]),
    .test_enable (test_en),
    .gated_clk   (horner_stage3_clk)
  );

  drx_clock_gate u_horner_add_gate (
    .clk         (clk),
    .enable      (horner_valid[5]),
    .test_enable (test_en),
    .gated_clk   (horner_add_clk)
  );

  // Take T3 for the first step and the rail's last A otherwise
  always_comb begin
    horner_select = 27'd0;
    for (int r = 0; r < RAILS; r++)
      horner_select = horner_select
                    | (term_word[r] & {27{pick_term[r]}})
                    | (poly[r] & {27{pick_poly[r]}});
  end

  always_ff @(posedge horner_read_clk)
    horner_read <= horner_select;

  always_ff @(posedge horner_operand_clk) begin
    horner_operand <= horner_read;
    horner_triple <= 29'($signed(horner_read)) + (29'($signed(horner_read)) <<< 1);
  end

  assign horner_single = 29'(horner_operand);
  assign horner_double = horner_single <<< 1;

  // Pick one multiple a digit of the fraction
  always_comb begin
    for (int i = 0; i < 8; i++)
      horner_row[i] = (horner_single & {29{mu_digit[i][0]}})
                    | (horner_double & {29{mu_digit[i][1]}})
                    | (horner_triple & {29{mu_digit[i][2]}});
  end

  // Add the rows in pairs
  always_ff @(posedge horner_stage1_clk) begin
    for (int k = 0; k < 4; k++)
      horner_part[k] <= 31'(horner_row[2*k]) + (31'(horner_row[2*k+1]) <<< 2);
  end

  always_ff @(posedge horner_stage2_clk) begin
    horner_pair_low <= 35'(horner_part[0]) + (35'(horner_part[1]) <<< 4);
    horner_pair_high <= 35'(horner_part[2]) + (35'(horner_part[3]) <<< 4);
  end

  // Drop the 16 fraction bits of the product and take the rail's next term
  always_ff @(posedge horner_stage3_clk) begin
    horner_product <= 27'((43'(horner_pair_low) + (43'(horner_pair_high) <<< 8)) >>> 16);
    horner_term <= horner_rail_delay[4] ? term_word[1] : term_word[0];
  end

  always_ff @(posedge horner_add_clk)
    horner_sum <= horner_term + horner_product;

  // Saturate to the next A, or round the last step to the output
  for (genvar r = 0; r < RAILS; r++) begin : g_horner_rail
    logic        rail_match;
    logic [26:0] poly_value;
    logic [23:0] result_value;

    assign rail_match = horner_valid[6] & (horner_rail_delay[6] == 1'(r));

    drx_clock_gate u_poly_gate (
      .clk         (clk),
      .enable      (rail_match & ~horner_last[6]),
      .test_enable (test_en),
      .gated_clk   (poly_clk[r])
    );

    drx_clock_gate u_result_gate (
      .clk         (clk),
      .enable      (rail_match & horner_last[6]),
      .test_enable (test_en),
      .gated_clk   (result_clk[r])
    );

    always_ff @(posedge poly_clk[r])
      poly_value <= saturate_poly(horner_sum);

    always_ff @(posedge result_clk[r])
      result_value <= round_output(horner_sum);

    assign poly[r] = poly_value;
    assign result[r] = result_value;
  end

  always_ff @(posedge result_clk[1])
    result_coil <= horner_coil[6];

  // ---------------------------------------------------------------------
  // Word holding register

  // A finished word waits in the result registers while the previous word
  // is still offered, and moves on once the holding register is empty, so
  // that word_ready reaches no enable. The next coil's result follows 32
  // cycles later.
  logic        result_pending;
  logic        result_done;
  logic        word_take;
  logic        word_load;
  logic        word_clk;
  logic [23:0] word_i;
  logic [23:0] word_q;
  logic [1:0]  word_coil;

  assign result_done = horner_valid[6] & horner_last[6] & horner_rail_delay[6];
  assign word_take = word_valid & word_ready;
  assign word_load = result_pending & ~word_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_pending <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      result_pending <= result_done | (result_pending & ~word_load);
      word_valid <= word_load | (word_valid & ~word_take);
    end
  end

  drx_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_load),
    .test_enable (test_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_i <= result[0];
    word_q <= result[1];
    word_coil <= result_coil;
  end

  assign word_data = {word_i, word_q, 5'd0, word_coil, 9'd0};

endmodule
