// Top-level testbench
module drx_tb;
  timeunit 1ns;
  timeprecision 1fs;

  import drx_bench_pkg::*;

  localparam int LANES = drx_tile_pkg::LANES;
  localparam int LANE_COUNT = 16 * LANES;
  localparam int COILS = 4 * LANE_COUNT;

  // the model runs this many cycles behind the pins, so that a gate edge is
  // known before the earliest frame that it may start
  localparam int LAG = 32;
  // received words are compared once the model has issued every instant
  // that could have produced them
  localparam int COMPARE_DELAY = 48;
  // frame cycles are those equal to FRAME_START modulo 4
  localparam int FRAME_START = 1;
  localparam int RING = 64;
  // a reset acts within its synchronizer's two cycles of aclk
  localparam int RESET_ACTS = 6;
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  // register addresses
  localparam bit [15:0] ADDR_ID = 16'h0000;
  localparam bit [15:0] ADDR_STATUS = 16'h0004;
  localparam bit [15:0] ADDR_LOST = 16'h0008;
  localparam bit [15:0] ADDR_ISSUED = 16'h000C;
  localparam bit [15:0] ADDR_RATE = 16'h0010;
  localparam bit [15:0] ADDR_STEP = 16'h0014;
  localparam bit [15:0] ADDR_BANK = 16'h0018;
  localparam bit [15:0] ADDR_COEF = 16'h1000;
  localparam bit [15:0] ADDR_NCO = 16'h4000;
  localparam bit [31:0] ID_VALUE = 32'h4452_5801;
  localparam bit [31:0] STEP_RESET = 32'h0025_8000;

  localparam bit [1:0] OKAY = 2'b00;
  localparam bit [1:0] SLVERR = 2'b10;

  // register kinds
  typedef enum int {
    REG_NONE, REG_ID, REG_STATUS, REG_LOST, REG_ISSUED, REG_RATE, REG_STEP, REG_BANK,
    REG_COEF_LO, REG_COEF_HI, REG_FREQ, REG_PHASE, REG_FREQ_ACTIVE, REG_PHASE_ACTIVE
  } register_kind;

  // Ports

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic arst_n = 1'b0;
  logic [256 * LANES - 1:0] adc_data = '0;
  logic [16 * LANES - 1:0] adc_frame = '0;
  logic seq_strobe = 1'b0;
  logic seq_gate = 1'b0;
  logic [6:0] seq_tag = '0;
  logic aclk_out;
  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [15:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bvalid;
  logic axi_bready = 1'b1;
  logic [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [15:0] axi_araddr = '0;
  logic axi_rvalid;
  logic axi_rready = 1'b1;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic out_valid;
  logic [63:0] out_data;
  logic out_ready = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [535:0] scan_in = '0;
  logic [535:0] scan_out;

  drx_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .arst_n      (arst_n),
    .adc_data    (adc_data),
    .adc_frame   (adc_frame),
    .seq_strobe  (seq_strobe),
    .seq_gate    (seq_gate),
    .seq_tag     (seq_tag),
    .aclk_out    (aclk_out),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_ready   (out_ready),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Run state

  string test_name;
  real period_ns;
  longint cycle = 0;
  longint watchdog_cycles = 40000;
  event tick;
  bit judge = 0;
  bit allow_loss = 0;
  bit swap_sweep = 0;
  bit finished = 0;

  // clock phase of aclk, seen at each clk edge
  bit aclk_edge = 0;
  bit aclk_last = 0;

  // pins of recent cycles
  bit [256 * LANES - 1:0] pin_adc [RING];
  bit [16 * LANES - 1:0] pin_frame [RING];
  bit strobe_last = 0;
  bit gate_last = 0;
  bit rst_n_last = 0;
  bit arst_n_last = 0;
  longint core_reset_cycle = -1000;
  longint core_release_cycle = -1000;
  longint axi_reset_cycle = -1000;
  longint last_strobe_cycle = -1000;
  longint last_gate_edge = -1000;

  // DUT outputs just before the next clk edge
  bit pre_awready = 0;
  bit pre_wready = 0;
  bit pre_bvalid = 0;
  bit [1:0] pre_bresp = 0;
  bit pre_arready = 0;
  bit pre_rvalid = 0;
  bit [31:0] pre_rdata = 0;
  bit [1:0] pre_rresp = 0;
  bit pre_out_valid = 0;
  bit [63:0] pre_out_data = 0;
  bit out_transfer = 0;

  // handshakes at the last aclk edge
  bit hs_aw = 0;
  bit hs_w = 0;
  bit hs_b = 0;
  bit hs_ar = 0;
  bit hs_r = 0;
  bit [1:0] hs_bresp = 0;
  bit [31:0] hs_rdata = 0;
  bit [1:0] hs_rresp = 0;

  // open transfers, as the monitor sees them
  bit write_aw_taken = 0;
  bit write_w_taken = 0;
  bit write_response_seen = 0;
  bit [15:0] write_addr = 0;
  bit [31:0] write_data = 0;
  bit [3:0] write_strb = 0;
  longint write_handshake = -1;
  bit read_taken = 0;
  bit read_response_seen = 0;
  bit [15:0] read_addr = 0;
  longint read_handshake = -1;
  bit dropped_write = 0;
  bit [31:0] dropped_data = 0;

  // response latencies of transfers that met no other transfer, strobe or
  // reset: writes, register reads and NCO reads
  bit write_overlap = 0;
  bit read_overlap = 0;
  longint last_bvalid_cycle = -1;
  longint last_rvalid_cycle = -1;
  int latency_low [3] = '{0, 0, 0};
  int latency_high [3] = '{-1, -1, -1};
  localparam int LATENCY_SPREAD [3] = '{2, 2, 0};
  localparam string LATENCY_NAME [3] = '{"write", "register read", "NCO read"};

  // register model
  bit [31:0] reg_freq [MAX_COILS];
  bit [31:0] reg_phase [MAX_COILS];
  bit [31:0] reg_freq_active [MAX_COILS];
  bit [31:0] reg_phase_active [MAX_COILS];
  int reg_rate;
  bit [31:0] reg_step;
  bit reg_swap_pending;
  bit reg_active_bank;
  bit [31:0] reg_holding = 0;
  bit holding_known = 0;
  longint active_update_cycle = NEVER;
  int strobe_update = 0;

  // model and checker
  drx_events events;
  drx_model models [$];
  bit [63:0] rx_words [$];
  longint rx_cycle [$];
  longint rx_frames [$];
  int axi_epoch = 0;
  longint flush_cycle = NEVER;
  longint cut_cycle = NEVER;
  int unsigned issued_offset = 0;
  int unsigned lost_offset = 0;

  // stimulus
  int sine [1024];
  bit [31:0] tone_phase [MAX_COILS];
  bit [31:0] tone_step [MAX_COILS];
  int tone_amplitude [MAX_COILS];
  int noise_amplitude [MAX_COILS];
  bit [31:0] noise_state [MAX_COILS];
  bit square [MAX_COILS];
  bit level_on [MAX_COILS];
  int level [MAX_COILS];
  bit [31:0] random_state = 32'h1234_5678;
  bit [31:0] payload_state = 32'h3C6E_F372;
  int ready_low_percent = 0;
  bit ready_hold_low = 0;
  bit [31:0] ready_state = 32'h0BAD_F00D;

  // measured figures
  longint frames_seen = 0;

  // Helpers

  function automatic bit [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // address and data lines while their valid is low
  function automatic bit [31:0] next_payload();
    payload_state ^= payload_state << 13;
    payload_state ^= payload_state >> 17;
    payload_state ^= payload_state << 5;
    return payload_state;
  endfunction

  function automatic bit [31:0] hash(bit [31:0] value);
    bit [31:0] mixed;
    mixed = value * 32'h9E37_79B1 + 32'h7F4A_7C15;
    mixed ^= mixed >> 15;
    mixed *= 32'h85EB_CA6B;
    mixed ^= mixed >> 13;
    mixed *= 32'hC2B2_AE35;
    mixed ^= mixed >> 16;
    return mixed;
  endfunction

  task automatic fail(input string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    $error("BENCH FAIL %s", message);
    finished = 1;
    $finish;
  endtask

  task automatic note(input string message);
    $display("[%0d] %s", cycle, message);
  endtask

  function automatic int alive_count();
    int count;
    count = 0;
    foreach (models[index])
      if (models[index].alive)
        count++;
    return count;
  endfunction

  function automatic drx_model lead_model();
    foreach (models[index])
      if (models[index].alive)
        return models[index];
    return models[0];
  endfunction

  // Register map

  function automatic register_kind decode(bit [15:0] address, output int index);
    index = 0;
    case (address)
      ADDR_ID: return REG_ID;
      ADDR_STATUS: return REG_STATUS;
      ADDR_LOST: return REG_LOST;
      ADDR_ISSUED: return REG_ISSUED;
      ADDR_RATE: return REG_RATE;
      ADDR_STEP: return REG_STEP;
      ADDR_BANK: return REG_BANK;
      default: ;
    endcase
    if (address >= ADDR_COEF && address < ADDR_COEF + 16'h0800) begin
      index = (address - ADDR_COEF) >> 3;
      if (address[2:0] == 3'd0)
        return REG_COEF_LO;
      if (address[2:0] == 3'd4)
        return REG_COEF_HI;
      return REG_NONE;
    end
    if (address >= ADDR_NCO && address < ADDR_NCO + 16 * COILS) begin
      index = (address - ADDR_NCO) >> 4;
      case (address[3:0])
        4'h0: return REG_FREQ;
        4'h4: return REG_PHASE;
        4'h8: return REG_FREQ_ACTIVE;
        4'hC: return REG_PHASE_ACTIVE;
        default: return REG_NONE;
      endcase
    end
    return REG_NONE;
  endfunction

  function automatic bit [1:0] expected_response(bit [15:0] address, bit write, bit [3:0] strobe);
    int index;
    register_kind kind;
    kind = decode(address, index);
    if (kind == REG_NONE)
      return SLVERR;
    if (write) begin
      if (strobe != 4'hF)
        return SLVERR;
      if (kind inside {REG_ID, REG_STATUS, REG_LOST, REG_ISSUED, REG_FREQ_ACTIVE, REG_PHASE_ACTIVE})
        return SLVERR;
      return OKAY;
    end
    if (kind inside {REG_COEF_LO, REG_COEF_HI})
      return SLVERR;
    return OKAY;
  endfunction

  function automatic void reset_registers();
    for (int coil = 0; coil < MAX_COILS; coil++) begin
      reg_freq[coil] = 0;
      reg_phase[coil] = 0;
      reg_freq_active[coil] = 0;
      reg_phase_active[coil] = 0;
    end
    reg_rate = 64;
    reg_step = STEP_RESET;
    reg_swap_pending = 0;
    reg_active_bank = 0;
    holding_known = 0;
    active_update_cycle = NEVER;
  endfunction

  // Apply a write that the block answered with OKAY
  task automatic apply_write(bit [15:0] address, bit [31:0] data, longint handshake, longint done);
    int index;
    register_kind kind;
    drx_model other;
    bit [63:0] value;
    int gate;
    kind = decode(address, index);

    // a write that a core reset overtook left nothing behind
    if (core_reset_cycle > handshake)
      return;

    case (kind)
      REG_RATE, REG_STEP, REG_BANK: begin
        if (last_gate_edge >= done && handshake <= last_gate_edge + 2)
          fail($sformatf("bench: write to %h meets the gate edge of cycle %0d", address, last_gate_edge));
        if (kind == REG_RATE)
          reg_rate = clamp_rate(int'(data[6:0]));
        else if (kind == REG_STEP)
          reg_step = data;
        else if (data[0])
          reg_swap_pending = 1;
      end
      REG_COEF_LO: begin
        reg_holding = data;
        holding_known = 1;
      end
      REG_COEF_HI: begin
        if (!holding_known)
          fail("bench: COEF_HI with an unknown holding register");
        value = {data, reg_holding};
        gate = events.swap_gate_before(done);
        if (gate >= 0 && handshake - events.gate_cycle[gate] < 24) begin
          if (!swap_sweep)
            fail($sformatf("bench: coefficient write at %0d meets the swap of cycle %0d", handshake,
                           events.gate_cycle[gate]));
          for (int model_index = 0; model_index < models.size(); model_index++) begin
            if (!models[model_index].alive)
              continue;
            other = models[model_index].split_write(handshake, events.gate_cycle[gate]);
            if (other != null)
              models.push_back(other);
          end
        end
        foreach (models[model_index])
          if (models[model_index].alive)
            models[model_index].coefficient_write(events, index, value, handshake, done, reg_active_bank);
      end
      REG_FREQ, REG_PHASE: begin
        if (last_strobe_cycle >= done && handshake <= last_strobe_cycle + 2)
          fail($sformatf("bench: shadow write at %0d meets the strobe of cycle %0d", handshake, last_strobe_cycle));
        if (kind == REG_FREQ)
          reg_freq[index] = data;
        else
          reg_phase[index] = data;
      end
      default: ;
    endcase
  endtask

  // Expected read data, or 0 for SLVERR; mask gives the bits to compare
  function automatic bit [31:0] expected_read(bit [15:0] address, output bit [31:0] mask);
    int index;
    register_kind kind;
    kind = decode(address, index);
    mask = 32'hFFFF_FFFF;
    case (kind)
      REG_ID: return ID_VALUE;
      REG_STATUS: begin
        if (cycle - last_gate_edge < 60 || cycle - core_release_cycle < 60)
          mask = 32'hFFFF_FFF8;
        return {29'd0, reg_swap_pending, reg_active_bank, seq_gate};
      end
      REG_LOST: return flush_cycle != NEVER ? 0 : lead_model().skipped - lost_offset;
      REG_ISSUED: return flush_cycle != NEVER ? 0 : lead_model().issued - issued_offset;
      REG_RATE: return reg_rate;
      REG_STEP: return reg_step;
      REG_BANK: begin
        if (cycle - last_gate_edge < 60)
          mask = 32'hFFFF_FFFC;
        return {30'd0, reg_active_bank, reg_swap_pending};
      end
      REG_FREQ: return reg_freq[index];
      REG_PHASE: return reg_phase[index];
      REG_FREQ_ACTIVE: begin
        if (active_update_cycle != NEVER)
          mask = 0;
        return reg_freq_active[index];
      end
      REG_PHASE_ACTIVE: begin
        if (active_update_cycle != NEVER)
          mask = 0;
        return reg_phase_active[index];
      end
      default: return 0;
    endcase
  endfunction

  // Stimulus

  function automatic int next_sample(int coil);
    int value;
    int noise;
    bit [31:0] state;
    if (level_on[coil])
      return level[coil];
    value = (tone_amplitude[coil] * sine[tone_phase[coil][31:22]]) >>> 15;
    if (square[coil])
      value = sine[tone_phase[coil][31:22]] >= 0 ? 32767 : -32768;
    tone_phase[coil] += tone_step[coil];
    state = noise_state[coil];
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    noise_state[coil] = state;
    if (noise_amplitude[coil] > 0) begin
      noise = int'(state % (2 * noise_amplitude[coil] + 1)) - noise_amplitude[coil];
      value += noise;
    end
    return int'(sat(value, 16));
  endfunction

  // Tones near each coil's NCO frequency, with noise
  function automatic void set_tones(int amplitude_low, int amplitude_high, int noise, int offset_range);
    bit [31:0] offset;
    for (int coil = 0; coil < MAX_COILS; coil++) begin
      offset = next_random() % (2 * offset_range + 1);
      tone_step[coil] = reg_freq[coil] + offset - offset_range;
      tone_amplitude[coil] = amplitude_low + int'(next_random() % (amplitude_high - amplitude_low + 1));
      noise_amplitude[coil] = noise;
      noise_state[coil] = hash(coil + 77) | 1;
      square[coil] = 0;
    end
  endfunction

  function automatic void drive_stimulus();
    longint next_cycle;
    int slot;
    next_cycle = cycle + 1;
    slot = int'((next_cycle - FRAME_START) & 3);
    adc_frame = (slot == 0) ? '1 : '0;
    for (int lane = 0; lane < LANE_COUNT; lane++)
      adc_data[16 * lane +: 16] = 16'(next_sample(4 * lane + slot));
    if (ready_hold_low) begin
      out_ready = 0;
    end else begin
      ready_state ^= ready_state << 13;
      ready_state ^= ready_state >> 17;
      ready_state ^= ready_state << 5;
      out_ready = (ready_state % 100) >= ready_low_percent;
    end
  endfunction

  // Edge bookkeeping

  task automatic record_events();
    int index;
    // core reset
    if (!rst_n && rst_n_last) begin
      core_reset_cycle = cycle;
      index = events.reset_count;
      if (index >= MAX_RESETS)
        fail("bench: too many core resets");
      events.reset_start[index] = cycle;
      events.reset_end[index] = NEVER;
      events.reset_count++;
      reset_registers();
      cut_cycle = cycle + 4;
      flush_cycle = cycle + LAG + COMPARE_DELAY + 8;
      note("core reset asserted");
    end
    if (rst_n && !rst_n_last) begin
      core_release_cycle = cycle;
      if (events.reset_count > 0)
        events.reset_end[events.reset_count - 1] = cycle;
      note("core reset released");
    end
    rst_n_last = rst_n;

    // AXI reset: the master drops its valids at once, and whatever the
    // slave still holds once the reset has passed its synchronizer is gone
    if (!arst_n && arst_n_last) begin
      axi_reset_cycle = cycle;
      axi_awvalid = 0;
      axi_wvalid = 0;
      axi_arvalid = 0;
      note("AXI reset asserted");
    end
    if (!arst_n && cycle == axi_reset_cycle + RESET_ACTS) begin
      if (write_aw_taken && write_w_taken && !write_response_seen) begin
        dropped_write = 1;
        dropped_data = write_data;
      end
      write_aw_taken = 0;
      write_w_taken = 0;
      write_response_seen = 0;
      read_taken = 0;
      axi_epoch++;
    end
    if (arst_n && !arst_n_last)
      note("AXI reset released");
    arst_n_last = arst_n;

    // strobe
    if (seq_strobe && !strobe_last) begin
      if (!rst_n || cycle - core_release_cycle < 40)
        fail("bench: strobe inside a core reset");
      index = events.strobe_count;
      if (index >= MAX_STROBES)
        fail("bench: too many strobes");
      events.strobe_cycle[index] = cycle;
      for (int coil = 0; coil < MAX_COILS; coil++) begin
        events.strobe_freq[index][coil] = reg_freq[coil];
        events.strobe_phase[index][coil] = reg_phase[coil];
      end
      events.strobe_count++;
      last_strobe_cycle = cycle;
      active_update_cycle = cycle + 24;
      strobe_update = index;
      note($sformatf("strobe in slot %0d", (cycle - FRAME_START) & 3));
    end
    strobe_last = seq_strobe;
    if (cycle == active_update_cycle) begin
      for (int coil = 0; coil < MAX_COILS; coil++) begin
        reg_freq_active[coil] = events.strobe_freq[strobe_update][coil];
        reg_phase_active[coil] = events.strobe_phase[strobe_update][coil];
      end
      active_update_cycle = NEVER;
    end

    // gate edges
    if (seq_gate && !gate_last) begin
      if (!rst_n || cycle - core_release_cycle < 40)
        fail("bench: gate edge inside a core reset");
      index = events.gate_count;
      if (index >= MAX_GATES)
        fail("bench: too many gate edges");
      events.gate_cycle[index] = cycle;
      events.gate_fall[index] = NEVER;
      events.gate_tag[index] = seq_tag;
      events.gate_rate[index] = reg_rate;
      events.gate_step[index] = reg_step;
      events.gate_swap[index] = reg_swap_pending;
      if (reg_swap_pending)
        reg_active_bank = !reg_active_bank;
      reg_swap_pending = 0;
      events.gate_bank[index] = reg_active_bank;
      events.gate_count++;
      last_gate_edge = cycle;
      note($sformatf("gate rises in slot %0d: R %0d, step %h, bank %0d, tag %h", (cycle - FRAME_START) & 3,
                     reg_rate, reg_step, reg_active_bank, seq_tag));
    end
    if (!seq_gate && gate_last && events.gate_count > 0) begin
      events.gate_fall[events.gate_count - 1] = cycle;
      note("gate falls");
    end
    gate_last = seq_gate;
  endtask

  task automatic axi_monitor();
    bit in_core_reset;
    bit write_open;
    hs_aw = 0;
    hs_w = 0;
    hs_b = 0;
    hs_ar = 0;
    hs_r = 0;
    if (!aclk_edge)
      return;
    hs_aw = axi_awvalid && pre_awready;
    hs_w = axi_wvalid && pre_wready;
    hs_b = pre_bvalid && axi_bready;
    hs_ar = axi_arvalid && pre_arready;
    hs_r = pre_rvalid && axi_rready;
    hs_bresp = pre_bresp;
    hs_rdata = pre_rdata;
    hs_rresp = pre_rresp;
    if (!judge)
      return;

    // nothing is accepted behind a reset
    if (!arst_n && cycle - axi_reset_cycle > RESET_ACTS &&
        (pre_awready || pre_wready || pre_arready || pre_bvalid || pre_rvalid))
      fail("the AXI4-Lite slave is active during its own reset");
    in_core_reset = !rst_n && cycle - core_reset_cycle > RESET_ACTS;
    if (in_core_reset && (hs_aw || hs_w || hs_ar))
      fail("the AXI4-Lite slave accepts a transfer while the core is in reset");

    write_open = write_aw_taken || write_w_taken;
    if (hs_aw) begin
      if (write_aw_taken)
        fail("a write address is taken before the previous write's response handshake");
      write_aw_taken = 1;
      write_addr = axi_awaddr;
    end
    if (hs_w) begin
      if (write_w_taken)
        fail("write data is taken before the previous write's response handshake");
      write_w_taken = 1;
      write_data = axi_wdata;
      write_strb = axi_wstrb;
    end
    if ((hs_aw || hs_w) && write_aw_taken && write_w_taken) begin
      write_handshake = cycle;
      write_response_seen = 0;
    end
    if (hs_b) begin
      write_aw_taken = 0;
      write_w_taken = 0;
      write_response_seen = 0;
    end
    if (hs_ar) begin
      if (read_taken)
        fail("a read address is taken before the previous read's response handshake");
      read_taken = 1;
      read_response_seen = 0;
      read_addr = axi_araddr;
      read_handshake = cycle;
    end
    if (hs_r)
      read_taken = 0;

    // transfers that meet in the core
    if ((hs_aw || hs_w) && !write_open)
      write_overlap = 0;
    if (hs_ar)
      read_overlap = 0;
    if ((write_aw_taken || write_w_taken) && !write_response_seen && read_taken && !read_response_seen) begin
      write_overlap = 1;
      read_overlap = 1;
    end
  endtask

  // a valid access may get SLVERR only from a core reset that meets it
  function automatic bit reset_meets(longint handshake);
    return core_reset_cycle >= handshake - 6 && core_reset_cycle <= cycle;
  endfunction

  // The interface specification gives each kind of transfer a fixed
  // latency from its handshake to the response, within the spread of the
  // aclk phase, so one that meets nothing else must take as long as the rest.
  task automatic check_latency(input int kind, input bit [15:0] address, input longint handshake);
    int latency;
    latency = int'(cycle - handshake);
    if (!rst_n || !arst_n || core_reset_cycle >= handshake - 8 || axi_reset_cycle >= handshake - 8)
      return;
    if (latency_high[kind] < 0) begin
      latency_low[kind] = latency;
      latency_high[kind] = latency;
    end
    if (latency < latency_low[kind])
      latency_low[kind] = latency;
    if (latency > latency_high[kind])
      latency_high[kind] = latency;
    if (latency_high[kind] - latency_low[kind] > LATENCY_SPREAD[kind])
      fail($sformatf("%s of %h answered %0d cycles after its handshake, others took %0d to %0d",
                     LATENCY_NAME[kind], address, latency, latency_low[kind], latency_high[kind]));
  endtask

  bit bvalid_was = 0;
  bit [1:0] bresp_was = 0;
  bit rvalid_was = 0;
  bit [31:0] rdata_was = 0;
  bit [1:0] rresp_was = 0;
  bit out_valid_was = 0;
  bit [63:0] out_data_was = 0;

  longint trace_from = -1;
  longint trace_to = -1;

  task automatic sample_outputs();
    bit [1:0] expected;
    int index;
    register_kind kind;
    if (cycle >= trace_from && cycle <= trace_to)
      $display("trace %0d aclk %0b rst %0b%0b aw %0b%0b w %0b%0b b %0b%0b%0h ar %0b%0b r %0b%0b%0h %h out %0b%0b %h",
               cycle, aclk_edge, rst_n, arst_n, axi_awvalid, axi_awready, axi_wvalid, axi_wready, axi_bvalid,
               axi_bready, axi_bresp, axi_arvalid, axi_arready, axi_rvalid, axi_rready, axi_rresp, axi_rdata,
               out_valid, out_ready, out_data);
    pre_awready = axi_awready;
    pre_wready = axi_wready;
    pre_bvalid = axi_bvalid;
    pre_bresp = axi_bresp;
    pre_arready = axi_arready;
    pre_rvalid = axi_rvalid;
    pre_rdata = axi_rdata;
    pre_rresp = axi_rresp;
    pre_out_valid = out_valid;
    pre_out_data = out_data;
    if (!judge)
      return;

    // control outputs are known after reset
    if ($isunknown({out_valid, axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid}))
      fail("a control output is unknown");
    if (out_valid && $isunknown(out_data))
      fail("out_data is unknown while out_valid is high");

    // out_valid is low in core reset and holds its word until taken
    if (!rst_n && cycle - core_reset_cycle >= 4 && out_valid)
      fail("out_valid is high during core reset");
    if (out_valid_was && !out_transfer && rst_n && (!out_valid || out_data != out_data_was))
      fail($sformatf("out_valid or out_data changed without a transfer (%h to %h)", out_data_was, out_data));
    out_valid_was = out_valid;
    out_data_was = out_data;

    // write response
    if (axi_bvalid && !bvalid_was) begin
      if (!(write_aw_taken && write_w_taken))
        fail("write response without a write");
      write_response_seen = 1;
      expected = expected_response(write_addr, 1, write_strb);
      if (axi_bresp == OKAY && expected == SLVERR)
        fail($sformatf("write to %h with strobe %h answered OKAY, expected SLVERR", write_addr, write_strb));
      if (axi_bresp != OKAY && (expected == OKAY) && !reset_meets(write_handshake))
        fail($sformatf("write to %h answered %b, expected OKAY", write_addr, axi_bresp));
      if (axi_bresp == OKAY)
        apply_write(write_addr, write_data, write_handshake, cycle);
      last_bvalid_cycle = cycle;
      kind = decode(write_addr, index);
      if (axi_bresp == OKAY && !write_overlap &&
          !(kind inside {REG_FREQ, REG_PHASE} && last_strobe_cycle >= write_handshake - 24))
        check_latency(0, write_addr, write_handshake);
    end
    if (bvalid_was && !(aclk_edge && hs_b) && arst_n && (!axi_bvalid || axi_bresp != bresp_was))
      fail("bvalid or bresp changed before the response handshake");
    bvalid_was = axi_bvalid;
    bresp_was = axi_bresp;

    // read response
    if (axi_rvalid && !rvalid_was) begin
      if (!read_taken)
        fail("read response without a read");
      expected = expected_response(read_addr, 0, 4'hF);
      if (axi_rresp == OKAY && expected == SLVERR)
        fail($sformatf("read of %h answered OKAY, expected SLVERR", read_addr));
      if (axi_rresp != OKAY && expected == OKAY && !reset_meets(read_handshake))
        fail($sformatf("read of %h answered %b, expected OKAY", read_addr, axi_rresp));
      if (axi_rresp != OKAY && axi_rdata != 0)
        fail($sformatf("read of %h answered SLVERR with data %h", read_addr, axi_rdata));
      read_response_seen = 1;
      last_rvalid_cycle = cycle;
      kind = decode(read_addr, index);
      if (axi_rresp == OKAY && !read_overlap)
        check_latency(kind inside {REG_FREQ, REG_PHASE, REG_FREQ_ACTIVE, REG_PHASE_ACTIVE} ? 2 : 1, read_addr,
                      read_handshake);
    end
    if (rvalid_was && !(aclk_edge && hs_r) && arst_n &&
        (!axi_rvalid || axi_rresp != rresp_was || axi_rdata != rdata_was))
      fail("rvalid, rresp or rdata changed before the read handshake");
    rvalid_was = axi_rvalid;
    rdata_was = axi_rdata;
    rresp_was = axi_rresp;
  endtask

  // Model and checker

  task automatic report_mismatch();
    $display("BENCH FAIL cycle %0d: no latency hypothesis matches the output stream", cycle);
    foreach (models[index])
      $display("  hypothesis %s: %s", models[index].describe(), models[index].failure);
    $error("BENCH FAIL output mismatch");
    finished = 1;
    $finish;
  endtask

  task automatic model_tick();
    longint frame_cycle;
    int samples [MAX_COILS];
    drx_model other;
    drx_model model;

    // one frame of every coil, LAG cycles late
    frame_cycle = cycle - LAG;
    if (frame_cycle > 0 && pin_frame[frame_cycle % RING][0]) begin
      for (int lane = 0; lane < LANE_COUNT; lane++)
        for (int slot = 0; slot < 4; slot++)
          samples[4 * lane + slot] = int'($signed(pin_adc[(frame_cycle + slot) % RING][16 * lane +: 16]));
      for (int index = 0; index < models.size(); index++) begin
        if (!models[index].alive)
          continue;
        other = models[index].split(events, frame_cycle);
        while (other != null) begin
          models.push_back(other);
          other = models[index].split(events, frame_cycle);
        end
      end
      if (alive_count() > 16)
        fail("bench: more than 16 latency hypotheses");
      foreach (models[index])
        if (models[index].alive) begin
          model = models[index];
          model.frame(events, frame_cycle, samples);
        end
    end

    // gate checks, then compare what the model has caught up with
    foreach (models[index])
      if (models[index].alive) begin
        model = models[index];
        model.issue(events, cycle);
        if (model.unwritten_use)
          fail("bench: an issued instant uses a coefficient word that was never written");
        while (model.alive && model.received < rx_words.size() &&
               rx_cycle[model.received] <= cycle - COMPARE_DELAY)
          void'(model.check(events, rx_words[model.received], allow_loss));
      end
    if (alive_count() == 0)
      report_mismatch();

    // what a core reset took out of the block
    if (cycle == flush_cycle) begin
      foreach (rx_cycle[index])
        if (rx_cycle[index] > cut_cycle)
          fail($sformatf("a word leaves in cycle %0d, after the core reset of cycle %0d", rx_cycle[index],
                         core_reset_cycle));
      foreach (models[index])
        if (models[index].alive)
          models[index].flush();
      issued_offset = lead_model().issued;
      lost_offset = lead_model().skipped;
      flush_cycle = NEVER;
      cut_cycle = NEVER;
    end
  endtask

  task automatic edge_bookkeeping();
    int index;
    aclk_edge = (aclk_out === 1'b1);
    if (judge) begin
      if ($isunknown(aclk_out))
        fail("aclk_out is unknown");
      if (aclk_edge == aclk_last)
        fail("aclk_out does not rise at every other clk edge");
    end
    aclk_last = aclk_edge;
    if (cycle > watchdog_cycles)
      fail($sformatf("watchdog: test %s still running", test_name));
    if (cycle == 12) begin
      judge = 1;
      note($sformatf("aclk rises at %s clk edges", aclk_edge ? "even" : "odd"));
    end

    // pins of this cycle
    index = int'(cycle % RING);
    pin_adc[index] = adc_data;
    pin_frame[index] = adc_frame;
    if (adc_frame[0])
      frames_seen++;
    record_events();

    // the word taken at this edge
    out_transfer = judge && pre_out_valid && out_ready;
    if (out_transfer) begin
      rx_words.push_back(pre_out_data);
      rx_cycle.push_back(cycle);
      rx_frames.push_back(frames_seen);
    end

    axi_monitor();
    model_tick();
    drive_stimulus();
  endtask

  // Clock and ticks; inputs change a quarter period after each rising edge,
  // outputs are sampled a quarter period before the next
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.66667;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin : ticks
    forever begin
      @(posedge clk);
      #(period_ns / 4.0);
      cycle++;
      edge_bookkeeping();
      -> tick;
      #(period_ns / 2.0);
      sample_outputs();
    end
  end

  // AXI4-Lite master

  task automatic wait_cycles(int count);
    repeat (count) @(tick);
  endtask

  task automatic wait_aclk();
    do
      @(tick);
    while (!aclk_edge);
  endtask

  // order 0 sends address and data together, 1 the address first and 2 the
  // data first, the other following `gap` aclk cycles after the first is taken
  task automatic axi_write(input bit [15:0] address, input bit [31:0] data, output bit [1:0] response,
                           output bit dropped, input bit [3:0] strobe = 4'hF, input int order = 0,
                           input int gap = 0);
    int epoch;
    int waited;
    int countdown;
    bit address_left;
    bit data_left;
    epoch = axi_epoch;
    dropped = 0;
    response = OKAY;
    wait_aclk();
    address_left = 1;
    data_left = 1;
    countdown = gap;
    if (order != 2) begin
      axi_awvalid = 1;
      axi_awaddr = address;
    end
    if (order != 1) begin
      axi_wvalid = 1;
      axi_wdata = data;
      axi_wstrb = strobe;
    end
    waited = 0;
    while (address_left || data_left) begin
      wait_aclk();
      if (epoch != axi_epoch) begin
        dropped = 1;
        return;
      end
      if (axi_awvalid && hs_aw) begin
        axi_awvalid = 0;
        axi_awaddr = 16'(next_payload());
        address_left = 0;
      end
      if (axi_wvalid && hs_w) begin
        axi_wvalid = 0;
        axi_wdata = next_payload();
        axi_wstrb = 4'(next_payload());
        data_left = 0;
      end
      if (order == 1 && !address_left && data_left && !axi_wvalid) begin
        if (countdown == 0) begin
          axi_wvalid = 1;
          axi_wdata = data;
          axi_wstrb = strobe;
        end else begin
          countdown--;
        end
      end
      if (order == 2 && !data_left && address_left && !axi_awvalid) begin
        if (countdown == 0) begin
          axi_awvalid = 1;
          axi_awaddr = address;
        end else begin
          countdown--;
        end
      end
      waited++;
      if (waited > 3000)
        fail($sformatf("write to %h is not accepted", address));
    end
    waited = 0;
    forever begin
      wait_aclk();
      if (epoch != axi_epoch) begin
        dropped = 1;
        return;
      end
      if (hs_b) begin
        response = hs_bresp;
        return;
      end
      waited++;
      if (waited > 3000)
        fail($sformatf("write to %h gets no response", address));
    end
  endtask

  task automatic axi_read(input bit [15:0] address, output bit [31:0] data, output bit [1:0] response,
                          output bit dropped);
    int epoch;
    int waited;
    epoch = axi_epoch;
    dropped = 0;
    data = 0;
    response = OKAY;
    wait_aclk();
    axi_arvalid = 1;
    axi_araddr = address;
    waited = 0;
    while (axi_arvalid) begin
      wait_aclk();
      if (epoch != axi_epoch) begin
        dropped = 1;
        return;
      end
      if (hs_ar) begin
        axi_arvalid = 0;
        axi_araddr = 16'(next_payload());
      end
      waited++;
      if (waited > 3000)
        fail($sformatf("read of %h is not accepted", address));
    end
    waited = 0;
    forever begin
      wait_aclk();
      if (epoch != axi_epoch) begin
        dropped = 1;
        return;
      end
      if (hs_r) begin
        data = hs_rdata;
        response = hs_rresp;
        return;
      end
      waited++;
      if (waited > 3000)
        fail($sformatf("read of %h gets no response", address));
    end
  endtask

  // write and check the response against the map
  task automatic write_reg(input bit [15:0] address, input bit [31:0] data, input bit [3:0] strobe = 4'hF,
                           input int order = 0, input int gap = 0);
    bit [1:0] response;
    bit dropped;
    axi_write(address, data, response, dropped, strobe, order, gap);
    if (dropped)
      fail($sformatf("write to %h dropped", address));
    if (response != expected_response(address, 1, strobe))
      fail($sformatf("write to %h answered %b", address, response));
  endtask

  // read and check the data against the register model
  task automatic read_check(input bit [15:0] address);
    bit [31:0] data;
    bit [31:0] expected;
    bit [31:0] mask;
    bit [1:0] response;
    bit dropped;
    axi_read(address, data, response, dropped);
    if (dropped)
      fail($sformatf("read of %h dropped", address));
    if (response != expected_response(address, 0, 4'hF))
      fail($sformatf("read of %h answered %b", address, response));
    expected = expected_read(address, mask);
    if (response == SLVERR)
      mask = 32'hFFFF_FFFF;
    if ((data & mask) != (expected & mask))
      fail($sformatf("read of %h gives %h, expected %h (mask %h)", address, data, expected, mask));
  endtask

  // Test steps

  localparam int SET_SATURATE = 8;
  localparam int SET_FILE = 16;
  localparam int SET_PASS = 32;
  localparam bit [31:0] STEP_FAST = 32'h012C_0000;   // 9.375, 5 MS/s at R = 8
  localparam bit [31:0] STEP_SLOW = 32'h0028_0000;   // 1.25 at R = 64
  localparam bit [31:0] STEP_NEAR = 32'h0140_0100;   // 10 and a little, branch 0 only

  bit [63:0] file_sets [3][256];
  bit file_sets_read = 0;
  bit [75:0] tie_rows [0:259];

  function automatic bit [15:0] nco_address(int coil, int word);
    return ADDR_NCO + 16'(16 * coil + 4 * word);
  endfunction

  function automatic bit [15:0] coef_address(int address, bit high);
    return ADDR_COEF + 16'(8 * address + (high ? 4 : 0));
  endfunction

  // Coefficient words: random sets of moderate size, a set that saturates
  // the Horner steps, the reference model's unit-gain sets, and a set whose
  // output is eight times the newest CIC output
  function automatic bit [63:0] coefficient(int set, int address);
    bit [63:0] value;
    bit [31:0] bits;
    int term_value;
    if (set == SET_PASS)
      return address % TAPS == 0 ? 64'h4000 : 64'h0;
    if (set >= SET_FILE)
      return file_sets[set - SET_FILE][address];
    for (int term = 0; term < 4; term++) begin
      bits = hash(32'(set * 4096 + address * 4 + term));
      if (set == SET_SATURATE)
        term_value = (address < 8 || bits[0]) ? 32767 : -32768;
      else
        term_value = int'(bits % 4097) - 2048;
      value[16 * term +: 16] = 16'(term_value);
    end
    return value;
  endfunction

  // branches used by the first instants of a readout
  function automatic bit [31:0] branch_mask(bit [31:0] step, int count);
    longint tau;
    bit [31:0] mask;
    tau = longint'(SETTLING) <<< 21;
    mask = 0;
    for (int index = 0; index < count; index++) begin
      mask[(tau >>> 16) & 31] = 1;
      tau += step;
    end
    return mask;
  endfunction

  task automatic load_branches(input int set, input bit [31:0] branches);
    bit [63:0] value;
    int address;
    if (set >= SET_FILE && set < SET_PASS && !file_sets_read)
      fail($sformatf("bench: coefficient set %0d is used before its file is read", set));
    for (int branch = 0; branch < 32; branch++) begin
      if (!branches[branch])
        continue;
      for (int tap = 0; tap < TAPS; tap++) begin
        address = 8 * branch + tap;
        value = coefficient(set, address);
        write_reg(coef_address(address, 0), value[31:0]);
        write_reg(coef_address(address, 1), value[63:32]);
      end
    end
    note($sformatf("coefficient set %0d, branches %h, written to bank %0d", set, branches, !reg_active_bank));
  endtask

  // shadow words of a range of coils; every third coil also gets a phase
  task automatic program_coils(input int first, input int count, input int seed, input bit phases = 1);
    for (int coil = first; coil < first + count; coil++) begin
      write_reg(nco_address(coil, 0), hash(32'(seed * 1000 + coil)));
      if (phases && coil % 3 == 0)
        write_reg(nco_address(coil, 1), hash(32'(seed * 1000 + coil + 500)));
    end
    note($sformatf("shadow words of coils %0d to %0d written", first, first + count - 1));
  endtask

  task automatic configure(input int rate, input bit [31:0] step, input bit swap);
    write_reg(ADDR_RATE, rate);
    write_reg(ADDR_STEP, step);
    if (swap)
      write_reg(ADDR_BANK, 1);
  endtask

  // wait until a value driven now lands in a cycle of the given coil slot
  task automatic wait_slot(input int slot);
    do
      @(tick);
    while (((cycle + 1 - FRAME_START) & 3) != slot);
  endtask

  // a coefficient write just after a swap may go to either bank, so the
  // next writes wait unless a test aims at that
  task automatic raise_gate(input int slot, input bit [6:0] tag);
    bit swap;
    swap = reg_swap_pending;
    wait_slot(slot);
    seq_gate = 1;
    seq_tag = tag;
    @(tick);
    seq_tag = ~tag;
    if (swap && !swap_sweep)
      wait_cycles(30);
  endtask

  task automatic lower_gate();
    @(tick);
    seq_gate = 0;
  endtask

  task automatic pulse_strobe(input int slot, input int width = 1);
    wait_slot(slot);
    seq_strobe = 1;
    wait_cycles(width);
    seq_strobe = 0;
  endtask

  // port cycle at which instant `index` of readout `gate` needs the gate
  // high, for the specification's latencies
  function automatic longint check_cycle(int gate, int index);
    longint first_frame;
    longint tau;
    longint period;
    first_frame = events.gate_cycle[gate] - CHECK_OFFSET;
    while (((first_frame - FRAME_START) & 3) != 0)
      first_frame++;
    tau = (longint'(SETTLING) <<< 21) + longint'(index) * events.gate_step[gate];
    period = tau >>> 21;
    return first_frame + 4 * ((period + 2) * events.gate_rate[gate] - 1) + CHECK_OFFSET;
  endfunction

  // lower the gate so that it is first low at the port in the given cycle
  task automatic lower_gate_at(input longint low_cycle);
    if (cycle >= low_cycle - 1)
      fail("bench: too late to lower the gate");
    while (cycle < low_cycle - 1)
      @(tick);
    seq_gate = 0;
  endtask

  task automatic wait_issued(input int count, input int timeout = 20000);
    longint start;
    start = cycle;
    while (lead_model().issued < count) begin
      @(tick);
      if (cycle - start > timeout)
        fail($sformatf("only %0d of %0d instants issued", lead_model().issued, count));
    end
  endtask

  task automatic wait_resolved(input int timeout = 3000);
    longint start;
    start = cycle;
    while (alive_count() > 1) begin
      @(tick);
      if (cycle - start > timeout)
        fail($sformatf("%0d latency hypotheses still match", alive_count()));
    end
  endtask

  function automatic bit drained();
    foreach (models[index]) begin
      if (!models[index].alive)
        continue;
      if (models[index].pending_check.size() > 0 || models[index].received < rx_words.size() ||
          models[index].consumed < models[index].expect_readout.size() || models[index].word != 0)
        return 0;
    end
    return 1;
  endfunction

  task automatic wait_drain(input int timeout = 8000);
    longint start;
    start = cycle;
    while (!drained()) begin
      @(tick);
      if (cycle - start > timeout)
        fail($sformatf("the stream stops after %0d of %0d instants", lead_model().consumed,
                       lead_model().expect_readout.size()));
    end
  endtask

  // both resets from time 0, released at the given cycles
  task automatic start_run(input int core_cycles = 40, input int axi_cycles = 40);
    fork
      begin
        while (cycle < axi_cycles)
          @(tick);
        arst_n = 1;
      end
      begin
        while (cycle < core_cycles)
          @(tick);
        rst_n = 1;
      end
    join
    wait_cycles(40);
    note("out of reset");
  endtask

  task automatic check_reset_values();
    read_check(ADDR_ID);
    read_check(ADDR_STATUS);
    read_check(ADDR_LOST);
    read_check(ADDR_ISSUED);
    read_check(ADDR_RATE);
    read_check(ADDR_STEP);
    read_check(ADDR_BANK);
    read_check(nco_address(0, 0));
    read_check(nco_address(COILS - 1, 1));
    read_check(nco_address(COILS / 2, 2));
    read_check(nco_address(COILS - 1, 3));
  endtask

  task automatic finish_run();
    drx_model model;
    wait_drain();
    read_check(ADDR_LOST);
    read_check(ADDR_ISSUED);
    if (alive_count() != 1)
      fail($sformatf("%0d latency hypotheses match the stream", alive_count()));
    model = lead_model();
    if (model.issued - issued_offset == 0)
      fail("no instant was issued");
    note($sformatf("%0d instants issued, %0d lost, %0d words checked; saturations: Horner %0d, output %0d",
                   model.issued, model.skipped, model.received, count_horner_sat, count_output_sat));
    for (int kind = 0; kind < 3; kind++)
      if (latency_high[kind] >= 0)
        note($sformatf("%s latency %0d to %0d cycles", LATENCY_NAME[kind], latency_low[kind], latency_high[kind]));
    finished = 1;
    $display("BENCH PASS");
    $finish;
  endtask

  // Read ISSUED while it may change: the value lies between the instants
  // whose gate check came well before the request and those whose check
  // came before the response, and never falls
  task automatic check_issued_read(inout bit [31:0] last);
    bit [31:0] data;
    bit [1:0] response;
    bit dropped;
    longint request;
    longint answer;
    int low;
    int high;
    drx_model model;
    request = cycle;
    axi_read(ADDR_ISSUED, data, response, dropped);
    answer = cycle;
    wait_cycles(24);
    model = lead_model();
    low = 0;
    high = 0;
    foreach (model.expect_check[index]) begin
      if (model.expect_check[index] + 40 <= request)
        low++;
      if (model.expect_check[index] <= answer)
        high++;
    end
    low -= issued_offset;
    high -= issued_offset;
    if (dropped || response != OKAY || data < last || int'(data) < low || int'(data) > high)
      fail($sformatf("ISSUED reads %0d, expected %0d to %0d and at least %0d", data, low, high, last));
    last = data;
  endtask

  // Runs

  // Resampler window during an instant, comb subtractors at R = 8 and two
  // tiles on one buffer: every coil at the shortest dwell time
  // Review: resampler window moves during an instant; one comb subtractor a
  // lane has no spare slot; two tiles write one single-port buffer in the
  // same cycle
  task automatic test_workload();
    localparam int INSTANTS = 41;
    localparam int FIRST = 8;
    localparam int LAST = 40;
    drx_model model;
    real elapsed_ns;
    real in_msps;
    real out_msps;
    watchdog_cycles = 30000;
    start_run();
    check_reset_values();
    program_coils(0, COILS, 1);
    set_tones(6000, 20000, 1500, 32'h0100_0000);
    load_branches(0, branch_mask(STEP_FAST, INSTANTS));
    configure(8, STEP_FAST, 1);
    pulse_strobe(0);
    wait_cycles(40);
    ready_low_percent = 5;
    raise_gate(2, 7'h2A);
    wait_issued(INSTANTS);
    lower_gate();
    wait_drain();
    model = lead_model();

    // rates from the port activity between the first words of two instants
    elapsed_ns = real'(rx_cycle[LAST * COILS] - rx_cycle[FIRST * COILS]) * period_ns;
    out_msps = real'(LAST - FIRST) / elapsed_ns * 1000.0;
    in_msps = real'(rx_frames[LAST * COILS] - rx_frames[FIRST * COILS]) / elapsed_ns * 1000.0;
    $display("FIGURE coil_in_msps %0.3f", in_msps);
    $display("FIGURE coil_out_msps %0.3f", out_msps);
    $display("FIGURE lost_words %0d", model.skipped * COILS);
    if (model.skipped != 0)
      fail($sformatf("%0d instants lost under the sustained load", model.skipped));
    finish_run();
  endtask

  // Strobe splitting the coils of a lane: strobes in every slot, with the
  // event latency measured from the switch frame. Each hypothesis E puts
  // the switch at the first frame whose coil 0 is on the pins at t_e + E + 2
  // or later; a strobe in slot s keeps the four values of E that give the
  // frame matching the outputs, and the four slots leave one.
  // Review: a strobe splits the coils of a lane by one sample
  task automatic test_strobe_slots();
    int lanes [4];
    int slots [5];
    drx_model model;
    watchdog_cycles = 16000;
    models[0].event_low = 1;
    models[0].event_high = 16;
    lanes = '{0, LANE_COUNT / 3, 2 * LANE_COUNT / 3, LANE_COUNT - 1};
    slots = '{1, 2, 3, 0, 1};
    start_run();
    ready_low_percent = 10;
    program_coils(0, COILS, 2);
    set_tones(6000, 20000, 1000, 32'h0100_0000);
    load_branches(1, branch_mask(STEP_NEAR, 40));
    configure(8, STEP_NEAR, 1);
    pulse_strobe(0);
    wait_resolved();
    raise_gate(3, 7'h11);
    wait_issued(2);
    for (int round = 0; round < 5; round++) begin
      for (int index = 0; index < 4; index++) begin
        for (int coil = 4 * lanes[index]; coil < 4 * lanes[index] + 4; coil++) begin
          write_reg(nco_address(coil, 0), hash(32'(round * 7919 + coil)));
          write_reg(nco_address(coil, 1), hash(32'(round * 7919 + coil + 300)));
        end
      end
      if (round == 4) begin
        // a second strobe before the first has switched the words
        pulse_strobe(slots[round]);
        wait_cycles(1);
        pulse_strobe(slots[round] ^ 2, 3);
      end else begin
        pulse_strobe(slots[round], round == 2 ? 3 : 1);
      end
      wait_issued(lead_model().issued + 1);
      wait_resolved();
      model = lead_model();
      note($sformatf("event latency narrowed to %0d..%0d", model.event_low, model.event_high));
    end
    lower_gate();
    for (int index = 0; index < 4; index++) begin
      read_check(nco_address(4 * lanes[index] + index, 2));
      read_check(nco_address(4 * lanes[index] + index, 3));
    end
    wait_drain();
    model = lead_model();
    if (alive_count() != 1 || model.event_low != model.event_high)
      fail($sformatf("event latency not determined: %s", model.describe()));
    $display("FIGURE event_latency_cycles %0d", model.event_low);
    if (model.event_low != EVENT_LATENCY)
      fail($sformatf("event latency %0d, the specification gives %0d", model.event_low, EVENT_LATENCY));
    finish_run();
  endtask

  // Ratio change at a readout gate and the gate's frame phase: R = 64 to
  // R = 8 with a bank swap, a gate edge while an instant is in the tiles,
  // and gate edges in every slot. Each hypothesis D starts period 0 at the
  // first frame whose coil 0 is on the pins at t_g + D or later; the four
  // slots leave one D, and the sample latency is the event latency minus D.
  // Review: ratio change at a gate corrupts the first words; a gate edge with
  // no fixed phase to adc_frame
  task automatic test_gate_ratio();
    drx_model model;
    int base;
    int latency;
    watchdog_cycles = 16000;
    models[0].gate_low = -24;
    models[0].gate_high = -8;
    start_run();
    ready_low_percent = 20;
    program_coils(0, COILS, 3);
    set_tones(6000, 20000, 1000, 32'h0080_0000);
    load_branches(2, branch_mask(STEP_SLOW, 4));
    configure(64, STEP_SLOW, 1);
    pulse_strobe(1);
    wait_cycles(40);
    raise_gate(0, 7'h21);

    // settings of the next readout, written during this one
    load_branches(3, branch_mask(STEP_FAST, 4));
    configure(8, STEP_FAST, 1);
    wait_issued(3);
    read_check(ADDR_STATUS);

    // the new gate edge comes while the third instant is in the tiles
    lower_gate();
    wait_cycles(8);
    raise_gate(1, 7'h22);
    for (int slot = 2; slot <= 4; slot++) begin
      base = lead_model().issued;
      wait_issued(base + 3);
      wait_resolved();
      model = lead_model();
      note($sformatf("gate offset narrowed to %0d..%0d", model.gate_low, model.gate_high));
      if (slot == 4)
        break;
      lower_gate();
      wait_cycles(20);
      raise_gate(slot, 7'(7'h20 + slot + 1));
    end
    lower_gate();
    wait_drain();
    model = lead_model();
    if (alive_count() != 1 || model.gate_low != model.gate_high)
      fail($sformatf("gate frame not determined: %s", model.describe()));
    latency = EVENT_LATENCY - model.gate_low;
    $display("FIGURE sample_latency_cycles %0d", latency);
    if (latency != SAMPLE_LATENCY)
      fail($sformatf("sample latency %0d, the specification gives %0d", latency, SAMPLE_LATENCY));
    finish_run();
  endtask

  // R = 64 and an odd rate with steps whose fractions use many branches.
  // The first readout ends with the gate low in the check cycle of its
  // fourth instant, which is not issued; the second ends one cycle after the
  // check of its sixth, which is issued. A third readout at R = 40 has
  // instants as close as the programming rules allow, and a fourth at R = 21
  // has a CIC output meet a draining resampler queue.
  task automatic test_rates();
    localparam bit [31:0] STEP_64 = 32'h0025_8000 + 32'h0001_3579;
    localparam bit [31:0] STEP_11 = 32'h00E9_999A;
    localparam bit [31:0] STEP_40 = 32'h003C_0000;
    localparam bit [31:0] STEP_21 = 32'h0074_2468;
    int gate;
    watchdog_cycles = 24000;
    start_run();
    ready_low_percent = 30;
    program_coils(0, COILS, 4);
    set_tones(6000, 20000, 1000, 32'h0080_0000);
    load_branches(4, branch_mask(STEP_64, 4));
    configure(64, STEP_64, 1);
    pulse_strobe(2);
    wait_cycles(40);
    raise_gate(1, 7'h31);
    gate = events.gate_count - 1;
    load_branches(5, branch_mask(STEP_11, 6));
    configure(11, STEP_11, 1);
    wait_issued(3);
    lower_gate_at(check_cycle(gate, 3));
    wait_cycles(30);
    raise_gate(3, 7'h32);
    gate = events.gate_count - 1;
    wait_issued(8);
    lower_gate_at(check_cycle(gate, 5) + 1);
    wait_cycles(400);
    if (lead_model().issued != 9)
      fail($sformatf("bench: %0d instants issued, the gate checks give 9", lead_model().issued));

    // The shortest spacing of instants, 160 cycles at R = 40, on a readout
    // whose gate edge comes in the cycle of a strobe with new NCO words. A
    // gate pulse of one cycle ahead of it applies the swap, rate and step
    // and issues nothing.
    program_coils(0, COILS, 17);
    set_tones(6000, 20000, 1000, 32'h0080_0000);
    load_branches(15, branch_mask(STEP_40, 10));
    configure(40, STEP_40, 1);
    wait_slot(0);
    seq_gate = 1;
    seq_tag = 7'h33;
    @(tick);
    seq_gate = 0;
    seq_tag = 7'h4C;
    wait_cycles(40);
    wait_slot(2);
    seq_gate = 1;
    seq_strobe = 1;
    seq_tag = 7'h34;
    @(tick);
    seq_strobe = 0;
    seq_tag = 7'h4B;
    wait_issued(19);
    lower_gate();

    // At R = 21 the second output of coil 2 after an instant arrives in
    // the cycle in which its queued first output drains into the window,
    // so it must queue behind that one.
    load_branches(3, branch_mask(STEP_21, 5));
    configure(21, STEP_21, 1);
    wait_cycles(30);
    raise_gate(0, 7'h35);
    wait_issued(24);
    lower_gate();
    finish_run();
  endtask

  // Review: Horner products do not fit 20 by 16
  task automatic test_fullscale();
    localparam bit [31:0] STEP_QUARTER = 32'h0140_4000;
    localparam bit [31:0] STEP_ALMOST = 32'h015F_FFFF;
    watchdog_cycles = 14000;
    start_run();
    ready_low_percent = 15;
    program_coils(0, COILS, 5, 0);
    for (int coil = 0; coil < COILS; coil++) begin
      tone_step[coil] = reg_freq[coil];
      tone_amplitude[coil] = 45000;
      noise_amplitude[coil] = coil % 4 == 3 ? 3000 : 0;
      noise_state[coil] = hash(coil) | 1;
      square[coil] = coil % 2 == 0;
    end
    load_branches(SET_SATURATE, branch_mask(STEP_QUARTER, 5));
    configure(8, STEP_QUARTER, 1);
    pulse_strobe(3);
    wait_cycles(40);
    raise_gate(0, 7'h41);
    load_branches(6, branch_mask(STEP_ALMOST, 4));
    configure(8, STEP_ALMOST, 1);
    wait_issued(5);
    lower_gate();
    wait_cycles(30);
    raise_gate(2, 7'h42);
    wait_issued(9);
    lower_gate();
    wait_drain();
    if (count_horner_sat == 0 || count_output_sat == 0)
      fail("bench: the full-scale run saturates no Horner step or output");
    finish_run();
  endtask

  // Overflow keeps the coils in step: out_ready falls in the middle of an
  // instant, so the buffers of its later coils fill one instant earlier;
  // whole instants are lost, counted and marked, and ISSUED is read while it
  // changes
  // Review: overflow puts coils out of step; no tag bit left for the loss mark
  task automatic test_overflow();
    bit [31:0] last_issued;
    bit [31:0] last_lost;
    bit [31:0] data;
    bit [1:0] response;
    bit dropped;
    int base;
    drx_model model;
    watchdog_cycles = 22000;
    allow_loss = 1;
    start_run();
    program_coils(0, COILS, 6);
    set_tones(6000, 20000, 1500, 32'h0100_0000);
    load_branches(7, branch_mask(STEP_FAST, 26));
    configure(8, STEP_FAST, 1);
    pulse_strobe(1);
    wait_cycles(40);
    raise_gate(1, 7'h51);
    while (rx_words.size() < 2 * COILS + COILS / 2 + 3)
      @(tick);
    ready_hold_low = 1;

    // hold until LOST shows two losses; ISSUED and LOST never fall, and
    // ISSUED is never ahead of the gate checks nor far behind them
    last_issued = 0;
    last_lost = 0;
    while (last_lost < 2) begin
      check_issued_read(last_issued);
      axi_read(ADDR_LOST, data, response, dropped);
      if (dropped || response != OKAY || data < last_lost || data > last_issued + 2)
        fail($sformatf("LOST reads %0d after %0d, with ISSUED at %0d", data, last_lost, last_issued));
      last_lost = data;
      if (lead_model().issued > 12 + 32 / LANES)
        fail("no instant is lost with out_ready held low");
      wait_cycles(17);
    end
    note($sformatf("out_ready released with LOST at %0d and ISSUED at %0d", last_lost, last_issued));
    base = lead_model().issued;
    ready_hold_low = 0;
    wait_issued(base + 8);
    lower_gate();
    wait_drain();
    // out_ready stopped inside instant 2, whose block some buffers still
    // hold, and a buffer holds 32 / LANES blocks
    model = lead_model();
    if (model.skipped == 0)
      fail("no instant was lost with out_ready held low");
    note($sformatf("%0d instants lost, the first is instant %0d", model.skipped, model.first_lost));
    if (model.first_lost < 2 + 32 / LANES)
      fail($sformatf("instant %0d is lost, but the buffers hold instants 2 to %0d", model.first_lost,
                     1 + 32 / LANES));
    finish_run();
  endtask

  // Where requests meet on the AXI4-Lite port and in the coefficient banks:
  // the map and its SLVERR rules, address and data in either order, read
  // after write, a strobe meeting shadow writes, a read behind a held
  // shadow write, COEF_HI without COEF_LO,
  // coefficient writes in the cycle of a bank swap and counters read while
  // they change
  task automatic test_axi_cases();
    bit [31:0] data;
    bit [1:0] response;
    bit dropped;
    bit [15:0] outside [$];
    bit [15:0] read_only [$];
    int rates [$];
    int offsets [8];
    bit [31:0] last_issued;
    int base;
    watchdog_cycles = 24000;
    start_run();
    ready_low_percent = 10;
    check_reset_values();

    // accesses that the map does not allow get SLVERR and change nothing
    outside = '{16'h001C, 16'h0020, 16'h0400, 16'h0FFC, 16'h1800, 16'h2000, 16'h3FFC,
                ADDR_NCO + 16'(16 * COILS), 16'h8000, 16'hFFFC};
    foreach (outside[index]) begin
      write_reg(outside[index], 32'hFFFF_FFFF);
      read_check(outside[index]);
    end
    read_only = '{ADDR_ID, ADDR_STATUS, ADDR_LOST, ADDR_ISSUED, nco_address(3, 2), nco_address(3, 3)};
    foreach (read_only[index])
      write_reg(read_only[index], 32'h5A5A_5A5A);
    read_check(coef_address(5, 0));
    read_check(coef_address(5, 1));
    write_reg(ADDR_RATE, 32'd20, 4'h7);
    write_reg(ADDR_STEP, 32'h0031_0000, 4'h0);
    write_reg(nco_address(9, 0), 32'h0000_0001, 4'hE);
    check_reset_values();
    read_check(nco_address(9, 0));
    note("map and SLVERR rules checked");

    // address and data in either order, and read after write
    write_reg(ADDR_RATE, 11, 4'hF, 1, 3);
    read_check(ADDR_RATE);
    write_reg(ADDR_STEP, 32'h0031_4159, 4'hF, 2, 2);
    read_check(ADDR_STEP);
    write_reg(nco_address(7, 1), 32'hCAFE_F00D, 4'hF, 1, 0);
    read_check(nco_address(7, 1));
    write_reg(nco_address(COILS - 1, 0), 32'h0BAD_CAFE, 4'hF, 2, 0);
    read_check(nco_address(COILS - 1, 0));

    // RATE outside 8 to 64 is clamped
    rates = '{5, 0, 7, 65, 100, 127, 8, 64, 37};
    foreach (rates[index]) begin
      write_reg(ADDR_RATE, rates[index]);
      read_check(ADDR_RATE);
    end

    // a read and a write of one register presented together
    fork
      write_reg(ADDR_RATE, 12);
      axi_read(ADDR_RATE, data, response, dropped);
    join
    if (dropped || response != OKAY)
      fail($sformatf("a read presented with a write is answered %b", response));
    if (read_handshake >= write_handshake && data != 12)
      fail($sformatf("a read taken with or after a write of RATE returns %0d", data));
    if (read_handshake < write_handshake && data != 37 && data != 12)
      fail($sformatf("a read of RATE returns %0d", data));
    note($sformatf("read and write taken in cycles %0d and %0d", read_handshake, write_handshake));

    // a read while a write waits for its response, and no second write
    // address before that response's handshake
    axi_bready = 0;
    fork
      write_reg(nco_address(1, 0), 32'h1111_1111);
      begin
        wait_cycles(12);
        read_check(ADDR_ID);
      end
      begin
        wait_cycles(14);
        write_reg(nco_address(2, 0), 32'h2222_2222);
      end
      begin
        wait_cycles(60);
        if (!pre_bvalid)
          fail("no write response pending");
        axi_bready = 1;
      end
    join
    read_check(nco_address(1, 0));
    read_check(nco_address(2, 0));
    note("outstanding-transfer rules checked");

    // datapath for the bank and strobe cases
    program_coils(0, COILS, 8, 0);
    set_tones(6000, 20000, 1000, 32'h0100_0000);
    load_branches(9, 1);

    // BANK written twice swaps once
    write_reg(ADDR_BANK, 1);
    write_reg(ADDR_BANK, 1);
    read_check(ADDR_BANK);
    read_check(ADDR_STATUS);
    configure(8, STEP_NEAR, 0);
    raise_gate(0, 7'h60);
    wait_cycles(30);
    lower_gate();
    wait_cycles(70);
    read_check(ADDR_BANK);
    read_check(ADDR_STATUS);
    load_branches(10, 1);

    // a strobe copies a write answered before it and not one taken after
    // its decode cycle, which the next strobe copies
    write_reg(nco_address(5, 0), 32'hA5A5_0001);
    pulse_strobe(2);
    write_reg(nco_address(5, 0), 32'h5A5A_0002);
    wait_cycles(40);
    read_check(nco_address(5, 2));
    read_check(nco_address(5, 0));
    pulse_strobe(1);
    wait_cycles(40);
    read_check(nco_address(5, 2));
    read_check(nco_address(5, 3));

    // A shadow write taken just after a strobe waits in the core for the
    // strobe's copy, and a read behind it waits too. The master changes the
    // read address after its handshake, so the read must keep the address
    // it was given, and its answer comes after the write's.
    fork
      pulse_strobe(0);
      begin
        while (last_strobe_cycle != cycle)
          @(tick);
        write_reg(nco_address(6, 0), 32'h6006_6006);
      end
      begin
        while (!(write_aw_taken && write_w_taken && write_handshake == cycle && write_addr == nco_address(6, 0)))
          @(tick);
        axi_read(ADDR_ID, data, response, dropped);
        if (dropped || response != OKAY || data != ID_VALUE)
          fail($sformatf("a read behind a held shadow write is answered %b with %h", response, data));
        if (last_rvalid_cycle < last_bvalid_cycle)
          fail("a read behind a held shadow write is answered before the write");
      end
    join
    note($sformatf("shadow write held %0d cycles after its handshake, the read behind it answered %0d cycles later",
                   last_bvalid_cycle - write_handshake, last_rvalid_cycle - last_bvalid_cycle));
    pulse_strobe(2);
    wait_cycles(40);
    read_check(nco_address(6, 0));
    read_check(nco_address(6, 2));

    // coefficient writes around bank swaps, each COEF_HI reusing the
    // holding register of one COEF_LO; each hypothesis Z sends a write to
    // the standby bank after the swap when its handshake is at t_g + Z or
    // later, and the two readouts below decide Z
    write_reg(coef_address(0, 0), 32'h0123_4567);
    swap_sweep = 1;
    models[0].swap_low = -8;
    models[0].swap_high = 24;
    offsets = '{-8, -5, -2, 0, 2, 4, 7, 11};
    for (int index = 0; index < 8; index++) begin
      write_reg(ADDR_BANK, 1);
      fork
        begin
          wait_cycles(offsets[index] < 0 ? -offsets[index] : 0);
          raise_gate(index % 4, 7'(7'h61 + index));
        end
        begin
          wait_cycles(offsets[index] > 0 ? offsets[index] : 0);
          write_reg(coef_address(index, 1), hash(32'(index + 99)));
        end
      join
      note($sformatf("COEF_HI of word %0d taken %0d cycles after the gate edge", index,
                     write_handshake - last_gate_edge));
      wait_cycles(30);
      lower_gate();
      wait_cycles(30);
    end
    note($sformatf("%0d hypotheses of the swap cycle", alive_count()));

    // two readouts, one on each bank, with ISSUED read while it changes
    base = lead_model().issued;
    raise_gate(1, 7'h70);
    wait_issued(base + 1);
    last_issued = 0;
    for (int index = 0; index < 6; index++) begin
      check_issued_read(last_issued);
      wait_cycles(23);
    end
    read_check(ADDR_STATUS);
    wait_issued(base + 2);
    lower_gate();
    wait_cycles(30);
    write_reg(ADDR_BANK, 1);
    raise_gate(3, 7'h71);
    wait_issued(base + 4);
    lower_gate();
    wait_resolved();
    note($sformatf("swap hypothesis left: %s", lead_model().describe()));
    finish_run();
  endtask

  // Core reset alone in mid-traffic: a write taken in the cycle the reset
  // asserts, a read waiting through it and a write in the first cycle after,
  // then resets in the middle of an instant
  // Review: clock divider stops or races in a single-domain reset
  task automatic test_core_reset();
    bit [1:0] response;
    bit dropped;
    int base;
    int gate;
    longint target;
    int leads [2];
    leads = '{4, 5};
    watchdog_cycles = 16000;
    start_run();
    ready_low_percent = 25;
    program_coils(0, COILS, 11);
    set_tones(6000, 20000, 1500, 32'h0100_0000);
    load_branches(11, branch_mask(STEP_FAST, 8));
    configure(8, STEP_FAST, 1);
    pulse_strobe(0);
    wait_cycles(40);
    raise_gate(0, 7'h12);
    load_branches(12, branch_mask(STEP_FAST, 4));
    wait_issued(3);
    while (rx_words.size() < 2 * COILS + 40)
      @(tick);

    fork
      axi_write(ADDR_STEP, 32'h0031_0000, response, dropped);
      begin
        while (!(write_aw_taken && write_w_taken && write_handshake == cycle))
          @(tick);
        rst_n = 0;
        fork
          begin
            wait_cycles(4);
            seq_gate = 0;
          end
          begin
            wait_cycles(10);
            read_check(ADDR_ID);
          end
          begin
            wait_cycles(32);
            rst_n = 1;
            write_reg(ADDR_RATE, 8);
          end
        join
      end
    join
    if (dropped || response != SLVERR)
      fail($sformatf("a write taken as the core reset asserts is answered %b", response));
    wait_cycles(40);
    check_reset_values();

    // the coefficient banks keep their words through the reset
    program_coils(0, 32, 13);
    set_tones(6000, 20000, 1500, 32'h0100_0000);
    configure(8, STEP_FAST, 0);
    pulse_strobe(3);
    wait_cycles(40);
    base = lead_model().issued;
    raise_gate(2, 7'h13);
    wait_issued(base + 3);
    lower_gate();

    // Core resets in the middle of an instant, asserted a few cycles before
    // the tiles offer a word. The word of coil c leaves the tiles 51 + 32c
    // cycles after the instant's gate check: the instant is on the tile
    // pins 5 cycles after the check and in the lane register 2 cycles
    // later, and the word follows 44 + 32c cycles after that. The sample
    // buffers enter the reset before the tiles, so a tile finds its port
    // closed while its lanes still run. The leads put that on the words of
    // coils 1 and 2.
    for (int round = 0; round < 2; round++) begin
      wait_drain();
      configure(8, STEP_FAST, 0);
      raise_gate(round, 7'(7'h18 + round));
      gate = events.gate_count - 1;
      target = check_cycle(gate, 0) + 51 + 32 * (round + 1) - leads[round];
      while (cycle < target - 1)
        @(tick);
      rst_n = 0;
      wait_cycles(4);
      seq_gate = 0;
      wait_cycles(28);
      rst_n = 1;
      wait_cycles(40);
      read_check(ADDR_ISSUED);
    end

    // a readout at R = 50, where s(R) is 21, on branch 0 alone
    configure(50, 32'h0040_0000, 0);
    base = lead_model().issued;
    raise_gate(3, 7'h1A);
    wait_issued(base + 2);
    lower_gate();
    finish_run();
  endtask

  // AXI reset alone in mid-traffic: transfers in flight are dropped, the
  // datapath runs on, the first access after the reset works, and a request
  // that the core still holds completes before the slave takes another
  // Review: clock divider stops or races in a single-domain reset
  task automatic test_axi_reset();
    bit [31:0] data;
    bit [1:0] response;
    bit dropped;
    bit [31:0] old_value;
    int base;
    watchdog_cycles = 16000;
    start_run();
    ready_low_percent = 10;
    program_coils(0, COILS, 14);
    set_tones(6000, 20000, 1500, 32'h0100_0000);
    load_branches(13, branch_mask(STEP_FAST, 9));
    configure(8, STEP_FAST, 1);
    pulse_strobe(1);
    wait_cycles(40);
    raise_gate(1, 7'h14);
    wait_issued(2);

    // a write in flight
    old_value = reg_step;
    dropped_write = 0;
    axi_bready = 0;
    fork
      axi_write(ADDR_STEP, 32'h0031_0000, response, dropped);
      begin
        while (!(write_aw_taken && write_w_taken))
          @(tick);
        wait_cycles(6);
        arst_n = 0;
        wait_cycles(16);
        arst_n = 1;
      end
    join
    if (!dropped)
      fail("a write in flight is answered across the AXI reset");
    axi_bready = 1;
    axi_read(ADDR_STEP, data, response, dropped);
    if (dropped || response != OKAY || !(data == reg_step || (dropped_write && data == dropped_data)))
      fail($sformatf("STEP reads %h after the AXI reset, expected %h or %h", data, old_value, dropped_data));
    reg_step = data;
    write_reg(ADDR_STEP, STEP_FAST);
    read_check(ADDR_STEP);

    // a read in flight
    axi_rready = 0;
    fork
      axi_read(ADDR_ID, data, response, dropped);
      begin
        while (!read_taken)
          @(tick);
        wait_cycles(8);
        arst_n = 0;
        wait_cycles(16);
        arst_n = 1;
      end
    join
    if (!dropped)
      fail("a read in flight is answered across the AXI reset");
    axi_rready = 1;
    read_check(ADDR_ID);
    read_check(ADDR_RATE);
    read_check(nco_address(3, 0));
    read_check(nco_address(COILS - 1, 0));

    // A shadow write that a chain of strobes holds in the core outlasts a
    // minimum-length AXI reset. It is taken after the first strobe's decode
    // cycle, so no strobe of the chain copies it, and it completes in the
    // core. The slave takes the next write only once the core has finished
    // the held one, which must not be lost to it.
    old_value = reg_freq[9];
    fork
      for (int strobe = 0; strobe < 5; strobe++) begin
        seq_strobe = 1;
        @(tick);
        seq_strobe = 0;
        wait_cycles(7);
      end
      begin
        wait_cycles(2);
        axi_write(nco_address(9, 0), ~old_value, response, dropped);
      end
      begin
        while (!(write_aw_taken && write_w_taken && write_handshake == cycle))
          @(tick);
        if (write_handshake < last_strobe_cycle + 3)
          fail("bench: the held shadow write is taken too early");
        arst_n = 0;
        wait_cycles(16);
        arst_n = 1;
        write_reg(ADDR_RATE, 20);
      end
    join
    if (!dropped)
      fail("a held shadow write is answered across the AXI reset");
    reg_freq[9] = ~old_value;
    note($sformatf("first write after the AXI reset taken %0d cycles after the reset ended",
                   write_handshake - axi_reset_cycle - 16));
    read_check(ADDR_RATE);
    read_check(nco_address(9, 0));

    base = lead_model().issued;
    wait_issued(base + 3);
    lower_gate();
    finish_run();
  endtask

  // Both resets at their minimum lengths from a random start state, then
  // each reset alone and both together asserted in each cycle of a write
  // crossing from aclk to clk and back
  // Review: reset fanout breaks the 32-load limit; clock divider stops or
  // races in a single-domain reset; a divider with a reset stops aclk_out at
  // power-up
  task automatic test_reset_min();
    bit [31:0] data;
    bit [1:0] response;
    bit dropped;
    bit [31:0] value;
    bit [1:0] read_response;
    bit read_dropped;
    string names [3];
    int base;
    watchdog_cycles = 12000;
    names = '{"core", "AXI", "both"};
    start_run(32, 16);
    check_reset_values();
    for (int mode = 0; mode < 3; mode++) begin
      for (int offset = 0; offset < 12; offset++) begin
        value = 9 + offset + 12 * mode;
        dropped_write = 0;
        fork
          axi_write(ADDR_RATE, value, response, dropped);
          begin
            while (!(write_aw_taken && write_w_taken && write_handshake == cycle))
              @(tick);
            wait_cycles(offset);
            if (mode != 1)
              rst_n = 0;
            if (mode != 0)
              arst_n = 0;
            fork
              begin
                if (mode != 0) begin
                  wait_cycles(16);
                  arst_n = 1;
                end
              end
              begin
                if (mode != 1) begin
                  wait_cycles(32);
                  rst_n = 1;
                end
              end
            join

            // the first access after the reset ends
            axi_read(ADDR_RATE, data, read_response, read_dropped);
            if (read_dropped || read_response != OKAY)
              fail($sformatf("read after the %s reset answered %b", names[mode], read_response));
            if (mode == 1) begin
              if (!(data == reg_rate || (dropped_write && data == value)))
                fail($sformatf("RATE reads %0d after the AXI reset, expected %0d or %0d", data, reg_rate, value));
              reg_rate = data;
            end else if (data != 64) begin
              fail($sformatf("RATE reads %0d after the %s reset, expected 64", data, names[mode]));
            end
          end
        join
        if (mode == 0 && dropped)
          fail("a write is dropped by a core reset");
        if (mode == 0 && offset == 0 && response != SLVERR)
          fail($sformatf("a write taken as the core reset asserts is answered %b", response));
        if (mode == 1 && !dropped && response != OKAY)
          fail($sformatf("a write before the AXI reset is answered %b", response));
        wait_cycles(40);
      end
      note($sformatf("%s reset asserted in each of 12 cycles of a write", names[mode]));
    end
    check_reset_values();

    // a read crossing the clocks, with the core reset and then the AXI reset
    for (int mode = 0; mode < 2; mode++) begin
      for (int offset = 0; offset < 12; offset++) begin
        fork
          axi_read(ADDR_ID, data, response, dropped);
          begin
            while (!(read_taken && read_handshake == cycle))
              @(tick);
            wait_cycles(offset);
            if (mode == 0)
              rst_n = 0;
            else
              arst_n = 0;
            wait_cycles(mode == 0 ? 32 : 16);
            rst_n = 1;
            arst_n = 1;
            read_check(ADDR_RATE);
          end
        join
        if (mode == 0 && (dropped || (response == OKAY && data != ID_VALUE)))
          fail($sformatf("a read across the core reset is answered %b with %h", response, data));
        if (mode == 0 && offset == 0 && response != SLVERR)
          fail($sformatf("a read taken as the core reset asserts is answered %b", response));
        if (mode == 1 && !dropped && (response != OKAY || data != ID_VALUE))
          fail($sformatf("a read before the AXI reset is answered %b with %h", response, data));
        wait_cycles(40);
      end
      note($sformatf("%s reset asserted in each of 12 cycles of a read", names[mode]));
    end

    // a read presented in each of the cycles around the core reset's start
    for (int offset = 0; offset < 8; offset++) begin
      fork
        begin
          wait_cycles(offset);
          axi_read(ADDR_ID, data, response, dropped);
        end
        begin
          rst_n = 0;
          wait_cycles(32);
          rst_n = 1;
        end
      join
      if (dropped || (response == OKAY && data != ID_VALUE))
        fail($sformatf("a read presented as the core reset asserts is answered %b with %h", response, data));
      wait_cycles(40);
    end
    note("a read presented in each of 8 cycles at the start of a core reset");
    check_reset_values();

    // the datapath after minimum-length resets
    program_coils(0, 16, 15);
    set_tones(6000, 20000, 1500, 32'h0100_0000);
    load_branches(14, branch_mask(STEP_FAST, 3));
    configure(8, STEP_FAST, 1);
    pulse_strobe(2);
    wait_cycles(40);
    base = lead_model().issued;
    raise_gate(3, 7'h15);
    wait_issued(base + 2);
    lower_gate();
    finish_run();
  endtask

  // The two models agree: unit vectors of the reference model through this
  // bench's model, then its unit-gain sets through the block
  task automatic check_vectors();
    bit [75:0] cordic_lines [0:511];
    bit [63:0] cic_lines [0:1023];
    bit [83:0] farrow_lines [0:1023];
    bit [63:0] set_lines [0:255];
    string set_files [3];
    int count;
    int i_value;
    int q_value;
    int expected_i;
    int expected_q;
    longint integrator [4];
    longint comb [4];
    longint value;
    longint previous;
    int rate;
    int shift;
    int since;
    int outputs;
    int window [TAPS];
    bit [63:0] words [TAPS];
    int output_value;
    set_files = '{"tests/cases/coef_r8.hex", "tests/cases/coef_r64.hex", "tests/cases/coef_r11.hex"};

    // CORDIC
    foreach (cordic_lines[index])
      cordic_lines[index] = '1;
    $readmemh("tests/cases/cordic_vectors.hex", cordic_lines);
    count = int'(cordic_lines[0]);
    if (count == 0 || count > 500)
      fail("CORDIC vectors missing");
    for (int index = 1; index <= count; index++) begin
      cordic(int'($signed(cordic_lines[index][75:60])), int'(cordic_lines[index][59:40]), i_value, q_value);
      expected_i = int'($signed(cordic_lines[index][39:20]));
      expected_q = int'($signed(cordic_lines[index][19:0]));
      if (i_value != expected_i || q_value != expected_q)
        fail($sformatf("CORDIC vector %0d: %0d, %0d against %0d, %0d", index, i_value, q_value, expected_i,
                       expected_q));
    end
    note($sformatf("%0d CORDIC vectors agree", count));

    // CIC
    foreach (cic_lines[index])
      cic_lines[index] = '1;
    $readmemh("tests/cases/cic_vectors.hex", cic_lines);
    for (int stage = 0; stage < 4; stage++) begin
      integrator[stage] = 0;
      comb[stage] = 0;
    end
    rate = 0;
    since = 0;
    outputs = 0;
    shift = 0;
    for (int index = 0; index <= 1023; index++) begin
      if (index == 1023 || cic_lines[index] == '1)
        fail("CIC vectors missing or without an end");
      case (cic_lines[index][63:60])
        4'h1: begin
          for (int run = 0; run < cic_lines[index][39:32]; run++) begin
            value = longint'($signed(cic_lines[index][19:0]));
            for (int stage = 0; stage < 4; stage++) begin
              value = (integrator[stage] + value) & 64'h3FF_FFFF_FFFF;
              integrator[stage] = value;
            end
          end
          since += cic_lines[index][39:32];
        end
        4'h2: begin
          if (since != rate)
            fail($sformatf("CIC vector line %0d: output after %0d samples at R = %0d", index, since, rate));
          since = 0;
          value = integrator[3];
          for (int stage = 0; stage < 4; stage++) begin
            previous = comb[stage];
            comb[stage] = value;
            value = (value - previous) & 64'h3FF_FFFF_FFFF;
          end
          output_value = cic_output(value, shift);
          if (output_value != int'($signed(cic_lines[index][19:0])))
            fail($sformatf("CIC vector line %0d: %0d against %0d", index, output_value,
                           $signed(cic_lines[index][19:0])));
          outputs++;
        end
        4'h3: begin
          rate = int'(cic_lines[index][7:0]);
          shift = cic_shift(rate);
          since = 0;
          if (shift != int'(cic_lines[index][15:8]))
            fail($sformatf("CIC vectors give s(%0d) = %0d, this model %0d", rate, cic_lines[index][15:8], shift));
        end
        4'hF: break;
        default: fail($sformatf("CIC vector line %0d unknown", index));
      endcase
    end
    note($sformatf("%0d CIC outputs agree", outputs));

    // CIC rounding cases
    foreach (tie_rows[index])
      tie_rows[index] = '1;
    $readmemh("tests/cases/cic_ties.hex", tie_rows);
    count = int'(tie_rows[0]);
    if (count < 1 || 1 + count * 129 > 260)
      fail("CIC rounding cases missing");
    for (int block = 0; block < count; block++) begin
      rate = int'(tie_rows[1 + 129 * block][7:0]);
      if (rate < 8 || rate > 64 || int'(tie_rows[1 + 129 * block][15:8]) != cic_shift(rate))
        fail($sformatf("CIC rounding cases: block %0d gives R = %0d and s = %0d", block, rate,
                       tie_rows[1 + 129 * block][15:8]));
    end
    note($sformatf("%0d blocks of CIC rounding cases read", count));

    // Farrow
    foreach (farrow_lines[index])
      farrow_lines[index] = '1;
    $readmemh("tests/cases/farrow_vectors.hex", farrow_lines);
    count = int'(farrow_lines[0]);
    if (count == 0 || count > 100)
      fail("Farrow vectors missing");
    for (int case_index = 0; case_index < count; case_index++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        words[tap] = farrow_lines[1 + 9 * case_index + tap][83:20];
        window[tap] = int'($signed(farrow_lines[1 + 9 * case_index + tap][19:0]));
      end
      output_value = farrow(window, words, int'(farrow_lines[9 + 9 * case_index][39:24]));
      if (output_value != int'($signed(farrow_lines[9 + 9 * case_index][23:0])))
        fail($sformatf("Farrow case %0d: %0d against %0d", case_index, output_value,
                       $signed(farrow_lines[9 + 9 * case_index][23:0])));
    end
    note($sformatf("%0d Farrow cases agree", count));

    // coefficient sets
    for (int set = 0; set < 3; set++) begin
      foreach (set_lines[index])
        set_lines[index] = '1;
      $readmemh(set_files[set], set_lines);
      if (set_lines[255] == '1 && set_lines[0] == '1)
        fail($sformatf("coefficient set %s missing", set_files[set]));
      foreach (set_lines[index])
        file_sets[set][index] = set_lines[index];
    end
    file_sets_read = 1;
  endtask

  // Unit vectors, then the unit-gain sets for R = 8 and R = 64 through the
  // block, with the gain of a tone at the NCO frequency. Those tones sit
  // near a quarter of the sample rate, so that the image at twice the NCO
  // frequency falls into a null of the CIC.
  task automatic check_gain(input int first, input int count, input int amplitude);
    drx_model model;
    real magnitude;
    real low;
    real high;
    model = lead_model();
    low = 1.0e9;
    high = 0.0;
    for (int index = first; index < first + count; index++)
      for (int coil = 0; coil < COILS; coil += 5) begin
        magnitude = $sqrt(real'($signed(model.expect_values[index * COILS + coil][47:24])) ** 2 +
                          real'($signed(model.expect_values[index * COILS + coil][23:0])) ** 2);
        if (magnitude < low)
          low = magnitude;
        if (magnitude > high)
          high = magnitude;
      end
    note($sformatf("tones at the NCO frequency: output %0.1f to %0.1f for %0d", low, high, 8 * amplitude));
    if (low < 0.99 * 8 * amplitude || high > 1.01 * 8 * amplitude)
      fail("a unit-gain coefficient set does not give unit gain");
  endtask

  // Rounding ties of the CIC: each coil holds a constant sample and NCO
  // angle from the reference model's cases, so that every CIC output meets
  // the case that the model designed for it, and the pass set puts eight
  // times the newest CIC output into each word. After each readout the CIC
  // outputs of this bench's model must equal the reference model's.
  task automatic run_ties();
    int blocks;
    int row;
    int rate;
    int base;
    int value;
    int expected;
    int unsigned ties;
    int unsigned near;
    bit [31:0] step;
    drx_model model;
    blocks = int'(tie_rows[0]);
    for (int block = 0; block < blocks; block++) begin
      row = 1 + 129 * block;
      rate = int'(tie_rows[row][7:0]);

      // shortest integer step that the programming rules allow
      step = 32'((75 + rate - 1) / rate) << 21;
      for (int coil = 0; coil < COILS; coil++) begin
        level_on[coil] = 1;
        level[coil] = int'($signed(tie_rows[row + 1 + coil][75:60]));
        write_reg(nco_address(coil, 1), {tie_rows[row + 1 + coil][59:40], 12'h000});
      end
      note($sformatf("R = %0d: constant samples and NCO angles of %0d coils set", rate, COILS));
      load_branches(SET_PASS, branch_mask(step, 2));
      configure(rate, step, 1);
      pulse_strobe(0);
      wait_cycles(40);
      ties = count_cic_tie;
      near = count_cic_near;
      base = lead_model().issued;
      raise_gate(0, 7'(7'h60 + block));
      wait_issued(base + 2);
      lower_gate();
      wait_drain();

      // the newest CIC output of every coil and rail against the reference model
      model = lead_model();
      for (int coil = 0; coil < COILS; coil++)
        for (int rail = 0; rail < 2; rail++) begin
          value = model.history[coil][rail][(model.history_count - 1) % HISTORY];
          expected = int'($signed(tie_rows[row + 1 + coil][39 - 20 * rail -: 20]));
          if (value != expected)
            fail($sformatf("R = %0d, coil %0d, rail %0d: CIC output %0d, the reference model's %0d", rate, coil,
                           rail, value, expected));
        end
      ties = count_cic_tie - ties;
      near = count_cic_near - near;
      note($sformatf("R = %0d: %0d exact ties and %0d ties broken below the rounding bit", rate, ties, near));
      if (ties == 0 || near == 0)
        fail($sformatf("bench: R = %0d meets no rounding tie", rate));
    end
    for (int coil = 0; coil < COILS; coil++)
      level_on[coil] = 0;
  endtask

  task automatic test_vectors();
    localparam int AMPLITUDE = 10000;
    int base;
    int first;
    watchdog_cycles = 20000;
    check_vectors();
    start_run();
    run_ties();
    program_coils(0, COILS, 16);
    for (int coil = 0; coil < COILS; coil += 5)
      write_reg(nco_address(coil, 0), 32'h4000_0000 + 32'(coil * 'h1_0000));
    set_tones(6000, 20000, 1000, 32'h0080_0000);
    for (int coil = 0; coil < COILS; coil += 5) begin
      tone_step[coil] = reg_freq[coil];
      tone_amplitude[coil] = AMPLITUDE;
      noise_amplitude[coil] = 0;
    end
    load_branches(SET_FILE, branch_mask(STEP_FAST, 3));
    configure(8, STEP_FAST, 1);
    pulse_strobe(0);
    wait_cycles(40);
    first = lead_model().issued;
    raise_gate(2, 7'h16);
    load_branches(SET_FILE + 1, branch_mask(STEP_SLOW, 2));
    configure(64, STEP_SLOW, 1);
    wait_issued(first + 3);
    lower_gate();
    wait_cycles(30);
    base = lead_model().issued;
    raise_gate(1, 7'h17);
    wait_issued(base + 2);
    lower_gate();
    wait_drain();
    check_gain(first, 3, AMPLITUDE);
    check_gain(base, 2, AMPLITUDE);
    finish_run();
  endtask

  // Run selection

  initial begin : main
    drx_model first;
    events = new();
    first = new(COILS);
    models.push_back(first);
    reset_registers();
    for (int index = 0; index < 1024; index++)
      sine[index] = int'($rtoi($floor(32767.0 * $sin(2.0 * 3.141592653589793 * index / 1024.0) + 0.5)));
    for (int coil = 0; coil < MAX_COILS; coil++) begin
      tone_phase[coil] = 0;
      tone_step[coil] = 0;
      tone_amplitude[coil] = 0;
      noise_amplitude[coil] = 0;
      noise_state[coil] = 1;
      square[coil] = 0;
      level_on[coil] = 0;
      level[coil] = 0;
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("trace_from=%d", trace_from) && !$value$plusargs("trace_to=%d", trace_to))
      trace_to = trace_from + 100;
    @(tick);
    note($sformatf("test %s, %0d coils, clk period %0.5f ns", test_name, COILS, period_ns));
    case (test_name)
      "workload": test_workload();
      "strobe_slots": test_strobe_slots();
      "gate_ratio": test_gate_ratio();
      "rates": test_rates();
      "fullscale": test_fullscale();
      "overflow": test_overflow();
      "axi_cases": test_axi_cases();
      "core_reset": test_core_reset();
      "axi_reset": test_axi_reset();
      "reset_min": test_reset_min();
      "vectors": test_vectors();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  end

  final
    if (!finished)
      $display("BENCH FAIL the run ended before its checks");

endmodule
