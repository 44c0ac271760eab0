// Sequence timing testbench
`timescale 1ns / 1ps
module tb_seq_timing;
  import drx_top_pkg::*;

  localparam int CYCLES = 60000;
  localparam int DONE_DELAY = 120;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        seq_strobe;
  logic        seq_gate;
  logic [6:0]  seq_tag;
  logic        adc_frame;
  logic [6:0]  rate;
  logic [31:0] step;
  logic        swap_request;
  logic        strobe_next;
  logic        strobe;
  logic        gate_apply;
  logic [4:0]  cic_rate_shift;
  logic        cic_rate_tick;
  logic        rsm_valid;
  logic [15:0] rsm_frac;
  logic        bank_swap;
  logic        burst_valid;
  logic [7:0]  burst_addr;
  logic        instant_done;
  logic        admit_valid;
  logic        admit_parity;
  logic [6:0]  admit_tag;
  logic        admit_first;
  logic        admit_loss;
  logic        readout_open;
  logic        swap_pending;
  logic [31:0] lost_count;
  logic [31:0] issued_count;

  drx_seq_timing dut (
    .rst_n ({4{rst_n}}),
    .*
  );

  always #1 clk = ~clk;

  // scenario, one entry a cycle
  bit          frame_pin [CYCLES];
  bit          gate_pin [CYCLES];
  bit          strobe_pin [CYCLES];
  bit [6:0]    tag_pin [CYCLES];
  bit          coil0 [CYCLES];
  bit          done_pin [CYCLES];
  int          rate_pin [CYCLES];
  bit          burst_seen [CYCLES];
  bit [7:0]    burst_seen_addr [CYCLES];

  int          cycle;
  int          errors;
  int          checks;
  string       name;

  // model state
  bit          pending;
  bit          active;
  int          frame_index;
  int          instant;
  int          model_rate;
  longint      model_step;
  int          used;
  bit          first_flag;
  bit          loss_flag;
  bit          parity;
  int          model_lost;
  int          model_issued;
  int          model_ticks;
  int          model_rsm;
  bit [4:0]    model_shift;
  bit          model_swap_pending;
  bit          model_bank_swap;
  bit [6:0]    model_tag;
  int          done_queue [$];
  bit          stall;
  int          rises_in_burst;
  int          issue_cycles [$];

  function automatic int shift_of(int r);
    int s;
    s = $clog2(r ** 4) - 2;
    return s;
  endfunction

  task automatic fail(string what);
    errors++;
    if (errors < 20)
      $display("  ERROR %s cycle %0d: %s", name, cycle, what);
  endtask

  task automatic expect_bit(string what, logic got, logic want);
    checks++;
    if (got !== want)
      fail($sformatf("%s is %b, expected %b", what, got, want));
  endtask

  // build frames with period 4, starting at a marker and restarting early
  // by the given shifts at the given cycles
  int          restart_at [$];
  int          restart_shift [$];

  task automatic make_frames(int first);
    int next;
    int slot;
    next = first;
    for (int c = 0; c < CYCLES; c++) begin
      frame_pin[c] = 0;
      for (int i = 0; i < restart_at.size(); i++)
        if (c == restart_at[i])
          next = c + restart_shift[i];
      if (c == next) begin
        frame_pin[c] = 1;
        next = c + 4;
      end
    end
    slot = 0;
    for (int c = 0; c < CYCLES; c++) begin
      if (c < first)
        coil0[c] = 0;
      else begin
        slot = frame_pin[c] ? 0 : (slot + 1) % 4;
        coil0[c] = slot == 0;
      end
    end
    restart_at.delete();
    restart_shift.delete();
  endtask

  task automatic gate_window(int rise, int fall, bit [6:0] tag);
    for (int c = rise; c < fall && c < CYCLES; c++)
      gate_pin[c] = 1;
    tag_pin[rise] = tag;
  endtask

  // expected decode-level values of cycle c, from the rules of the specification
  task automatic model_cycle(int c, output bit e_strobe, output bit e_apply, output bit e_tick,
                             output bit e_rsm, output bit [15:0] e_frac, output bit [4:0] e_branch,
                             output bit e_cand, output bit e_admit, output bit e_first,
                             output bit e_loss, output bit e_parity, output bit e_issue);
    bit rise;
    longint tau;
    int period;
    e_strobe = c >= 4 && strobe_pin[c-3] && !strobe_pin[c-4];
    rise = c >= 4 && gate_pin[c-3] && !gate_pin[c-4];
    e_apply = 0;
    e_tick = 0;
    e_rsm = 0;
    e_cand = 0;
    e_admit = 0;
    e_issue = 0;
    e_frac = 0;
    e_branch = 0;
    e_first = first_flag;
    e_loss = loss_flag;
    e_parity = parity;
    model_bank_swap = 0;
    if (rise) begin
      pending = 1;
      active = 0;
      model_tag = tag_pin[c-3];
    end
    if (c >= 18 && pending && coil0[c-18]) begin
      e_apply = 1;
      pending = 0;
      active = 1;
      frame_index = 0;
      instant = 0;
      model_rate = rate_pin[c-2];
      model_step = step;
      model_shift = 5'(shift_of(model_rate));
      first_flag = 1;
      model_bank_swap = model_swap_pending;
      model_swap_pending = 0;
    end else if (c >= 18 && active && coil0[c-18]) begin
      frame_index++;
      if (frame_index % model_rate == model_rate - 1) begin
        e_tick = 1;
        period = frame_index / model_rate;
        tau = (longint'(11) << 21) + longint'(instant) * model_step;
        if (period == int'(tau >> 21) + 1) begin
          e_cand = 1;
          e_frac = tau[15:0];
          e_branch = tau[20:16];
          instant++;
          e_issue = gate_pin[c-3];
          if (e_issue) begin
            model_issued++;
            e_admit = used != NUM_BLOCKS;
            e_first = first_flag;
            e_loss = loss_flag;
            e_parity = parity;
            if (e_admit) begin
              first_flag = 0;
              loss_flag = 0;
              parity = !parity;
            end else begin
              loss_flag = 1;
              model_lost++;
            end
            e_rsm = e_admit;
          end
        end
      end
    end
  endtask

  // drive the pins of cycle c
  task automatic drive(int c);
    seq_strobe = strobe_pin[c];
    seq_gate = gate_pin[c];
    seq_tag = tag_pin[c];
    adc_frame = frame_pin[c];
  endtask

  task automatic run(string run_name, int r, longint st, int cycles);
    bit e_strobe, e_apply, e_tick, e_rsm, e_cand, e_admit, e_first, e_loss, e_parity, e_issue;
    bit [15:0] e_frac;
    bit [4:0] e_branch;
    name = run_name;
    $display("run %s: R = %0d, step = %0.6f", name, r, real'(st) / 2.0 ** 21);
    step = 32'(st);
    if (rate_pin[0] == 0)
      for (int c = 0; c < CYCLES; c++)
        rate_pin[c] = r;
    rate = 7'(rate_pin[0]);
    swap_request = 0;
    instant_done = 0;
    pending = 0;
    active = 0;
    used = 0;
    first_flag = 0;
    loss_flag = 0;
    parity = 0;
    model_lost = 0;
    model_issued = 0;
    model_ticks = 0;
    model_rsm = 0;
    model_swap_pending = 0;
    done_queue.delete();
    issue_cycles.delete();
    // the specification's minimum reset length
    rst_n = 0;
    drive(0);
    repeat (32) @(posedge clk);
    #0.1;
    rst_n = 1;
    cycle = 0;
    for (int c = 0; c < cycles; c++) begin
      cycle = c;
      drive(c);
      rate = 7'(rate_pin[c]);
      instant_done = done_pin[c];
      if (c == 40)
        swap_request = 1;
      else
        swap_request = 0;
      if (c == 40)
        model_swap_pending = 1;
      @(posedge clk);
      #0.1;
      // outputs now show the registers of cycle c+1
      model_cycle(c + 1, e_strobe, e_apply, e_tick, e_rsm, e_frac, e_branch, e_cand, e_admit,
                  e_first, e_loss, e_parity, e_issue);
      used = used + int'(e_admit) - int'(done_pin[c]);
      if (e_admit)
        done_queue.push_back(c + 1 + DONE_DELAY);
      // the gather frees one block a cycle at most
      if (done_queue.size() > 0 && done_queue[0] <= c + 1 && !stall) begin
        void'(done_queue.pop_front());
        done_pin[c+1] = 1;
      end
      if (gate_pin[c] && !gate_pin[c-1 < 0 ? 0 : c-1] && burst_valid)
        rises_in_burst++;
      burst_seen[c+1] = burst_valid;
      burst_seen_addr[c+1] = burst_addr;
      expect_bit("strobe", strobe, e_strobe);
      expect_bit("gate_apply", gate_apply, e_apply);
      expect_bit("cic_rate_tick", cic_rate_tick, e_tick);
      expect_bit("rsm_valid", rsm_valid, e_rsm);
      expect_bit("admit_valid", admit_valid, e_admit);
      expect_bit("bank_swap", bank_swap, model_bank_swap);
      model_ticks += int'(e_tick);
      if (e_rsm)
        issue_cycles.push_back(c + 1);
      model_rsm += int'(e_rsm);
      if (e_apply && c + 1 > 20 && cic_rate_shift !== model_shift)
        fail($sformatf("cic_rate_shift %0d, expected %0d", cic_rate_shift, model_shift));
      if (e_rsm && rsm_frac !== e_frac)
        fail($sformatf("rsm_frac %h, expected %h", rsm_frac, e_frac));
      if (e_admit && {admit_tag, admit_first, admit_loss, admit_parity} !== {model_tag, e_first, e_loss, e_parity})
        fail($sformatf("admission %h %b %b %b, expected %h %b %b %b", admit_tag, admit_first,
                       admit_loss, admit_parity, model_tag, e_first, e_loss, e_parity));
      // the burst of an issued instant ends in the cycle before its decode
      if (e_cand && e_issue) begin
        for (int k = 0; k < 8; k++) begin
          checks++;
          if (!burst_seen[c+1-12+k] || burst_seen_addr[c+1-12+k] !== {e_branch, 3'(k)})
            fail($sformatf("burst tap %0d at cycle %0d: valid %b addr %h, expected %h", k,
                           c + 1 - 12 + k, burst_seen[c+1-12+k], burst_seen_addr[c+1-12+k],
                           {e_branch, 3'(k)}));
        end
      end
      // the shadow-write hold needs the strobe one cycle ahead
      checks++;
      if (strobe_next !== (c + 2 >= 4 && strobe_pin[c+2-3] && !strobe_pin[c+2-4]))
        fail("strobe_next");
    end
    checks++;
    if (lost_count !== 32'(model_lost) || issued_count !== 32'(model_issued))
      fail($sformatf("LOST %0d ISSUED %0d, expected %0d %0d", lost_count, issued_count, model_lost,
                     model_issued));
    $display("  ticks %0d, instants issued %0d, admitted %0d, lost %0d", model_ticks, model_issued,
             model_rsm, model_lost);
    if (model_rsm == 0 && name != "shift_table")
      fail("no instant was issued");
  endtask

  task automatic clear_scenario();
    for (int c = 0; c < CYCLES; c++) begin
      gate_pin[c] = 0;
      strobe_pin[c] = 0;
      tag_pin[c] = 0;
      done_pin[c] = 0;
      burst_seen[c] = 0;
      rate_pin[c] = 0;
    end
    stall = 0;
  endtask

  initial begin
    errors = 0;
    checks = 0;
    rises_in_burst = 0;

    // R = 8, gate edges in all four slots, a strobe in each slot
    clear_scenario();
    make_frames(7);
    gate_window(200, 3000, 7'h11);
    gate_window(3401, 6000, 7'h12);
    gate_window(6602, 9000, 7'h13);
    gate_window(9303, 12000, 7'h14);
    for (int s = 0; s < 4; s++)
      strobe_pin[500 + 101*s] = 1;
    strobe_pin[900] = 1;
    strobe_pin[901] = 1;
    run("rate8", 8, longint'(9.4375 * 2.0 ** 21), 12500);

    // R = 64 at the reset step, a rising gate during a coefficient burst
    clear_scenario();
    make_frames(2);
    gate_window(100, 9000, 7'h21);
    // the ninth instant's burst decodes near 3100 + 8 * 300
    gate_window(9100, 20000, 7'h22);
    run("rate64", 64, longint'(STEP_RESET), 20000);

    // R = 11, a frame restart inside a readout, a short gate
    clear_scenario();
    restart_at.push_back(4002);
    restart_shift.push_back(2);
    make_frames(5);
    gate_window(300, 8000, 7'h31);
    gate_window(8500, 8520, 7'h32);
    gate_window(9001, 16000, 7'h33);
    run("rate11", 11, longint'(6.9 * 2.0 ** 21), 16500);

    // R = 8, the buffers stop draining, so instants are lost and marked
    clear_scenario();
    make_frames(3);
    gate_window(150, 300 * NUM_BLOCKS + 7000, 7'h41);
    stall = 1;
    fork
      begin
        #(2 * (300 * NUM_BLOCKS + 2500));
        stall = 0;
      end
    join_none
    run("overflow", 8, longint'(9.375 * 2.0 ** 21), 300 * NUM_BLOCKS + 7500);
    checks++;
    if (lost_count == 0)
      fail("the overflow run lost nothing");

    // random gates at random rates, so that rises meet bursts and issues
    for (int seed = 0; seed < 3; seed++) begin
      int r;
      int c;
      longint st;
      clear_scenario();
      make_frames(1 + seed);
      r = (seed == 0) ? 9 : (seed == 1) ? 23 : 47;
      st = longint'($ceil(75.0 / r * 2.0 ** 21)) + longint'($urandom_range(0, 200000));
      if ((st >> 21) * 4 * r < 160)
        st = longint'(160 / (4 * r) + 1) << 21;
      c = 60;
      while (c < 40000) begin
        int length;
        length = $urandom_range(4 * r * 14, 4 * r * 40);
        if ($urandom_range(0, 3) == 0)
          length = $urandom_range(1, 40);
        gate_window(c, c + length, 7'($urandom));
        c = c + length + $urandom_range(1, 30);
      end
      run($sformatf("random%0d", seed), r, st, 41000);
    end
    $display("rising gates that met a coefficient burst: %0d", rises_in_burst);

    // every rate once, for the shift table
    clear_scenario();
    for (int r = RATE_MIN; r <= RATE_MAX; r++) begin
      for (int c = 0; c < 100; c++)
        rate_pin[100 * (r - RATE_MIN) + c] = r;
      gate_window(100 * (r - RATE_MIN) + 40, 100 * (r - RATE_MIN) + 80, 7'(r));
    end
    for (int c = 100 * (RATE_MAX - RATE_MIN + 1); c < CYCLES; c++)
      rate_pin[c] = RATE_MAX;
    make_frames(2);
    run("shift_table", 8, longint'(5.0 * 2.0 ** 21), 100 * (RATE_MAX - RATE_MIN + 1) + 3000);

    // frame restarts just before and after rising gates
    clear_scenario();
    for (int i = 0; i < 24; i++) begin
      restart_at.push_back(400 + 1000 * i);
      restart_shift.push_back(1 + i % 3);
      gate_window(400 + 1000 * i - 12 + i, 400 + 1000 * i + 900, 7'(i));
    end
    make_frames(2);
    run("restart", 8, longint'(5.0 * 2.0 ** 21), 24500);

    // the gate falls just after and just at the check of the fourth instant
    begin
      int issue3;
      for (int fall = 0; fall < 2; fall++) begin
        clear_scenario();
        make_frames(4);
        gate_window(200, 20000, 7'h61);
        run("gate_probe", 8, longint'(5.5 * 2.0 ** 21), 4000);
        issue3 = issue_cycles[3];
        clear_scenario();
        make_frames(4);
        gate_window(200, issue3 - 2 - fall, 7'h62);
        run($sformatf("gate_fall%0d", fall), 8, longint'(5.5 * 2.0 ** 21), 4000);
        checks++;
        if (issue_cycles.size() != 4 - fall)
          fail($sformatf("%0d instants issued before the fall, expected %0d", issue_cycles.size(),
                         4 - fall));
      end
    end

    $display("%0d checks, %0d errors", checks, errors);
    if (errors != 0)
      $error("seq timing: FAIL");
    else
      $display("seq timing: PASS");
    $finish;
  end

endmodule
