// NCO unit bench
module tb_nco;

  // NCO read to phase register
  localparam int LATENCY = 2;

  logic            clk = 1'b0;
  logic            rst_n = 1'b0;
  logic            test_en = 1'b0;
  logic [3:0][3:0] read_coil;
  logic            load = 1'b0;
  logic            cfg_valid = 1'b0;
  logic [15:0]     cfg_select = '0;
  logic [31:0]     cfg_data = '0;
  logic [31:0]     cfg_word;
  logic [19:0]     theta;
  logic            frame = 1'b0;

  // model state
  longint acc [4];
  longint freq [4];
  longint offset [4];
  longint freq_shadow [4];
  longint offset_shadow [4];
  bit     pending = 1'b0;
  int     coil_now = 0;
  longint expect_theta [$];
  bit     expect_valid [$];
  int     checked = 0;
  int     errors = 0;
  int     switches = 0;
  bit     running = 1'b0;

  drx_nco dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_en    (test_en),
    .read_coil  (read_coil),
    .load       (load),
    .cfg_valid  (cfg_valid),
    .cfg_select (cfg_select),
    .cfg_data   (cfg_data),
    .cfg_word   (cfg_word),
    .theta      (theta)
  );

  always #5 clk = ~clk;

  // slot counter as the lane builds it
  always_ff @(posedge clk) begin
    if (!rst_n)
      read_coil <= {12'h000, 4'b0001};
    else if (frame)
      read_coil <= {4{4'b0100}};
    else
      read_coil <= {4{read_coil[0][2:0], read_coil[0][3]}};
  end

  function automatic int coil_of(input logic [3:0] one_hot);
    for (int c = 0; c < 4; c++)
      if (one_hot[c])
        return c;
    return -1;
  endfunction

  function automatic longint word_of(input int index);
    case (index % 4)
      0: return freq_shadow[index / 4];
      1: return offset_shadow[index / 4];
      2: return freq[index / 4];
      default: return offset[index / 4];
    endcase
  endfunction

  // step the model over the cycle that this edge ends
  always @(posedge clk) begin
    int c;
    longint phase;
    if (running) begin
      c = coil_of(read_coil[0]);
      acc[c] = (acc[c] + freq[c]) & 32'hFFFFFFFF;
      phase = (acc[c] + offset[c]) & 32'hFFFFFFFF;
      expect_theta.push_back(phase >> 12);
      expect_valid.push_back(1'b1);
      if ((pending || load) && c == 3) begin
        foreach (freq[k]) begin
          freq[k] = freq_shadow[k];
          offset[k] = offset_shadow[k];
        end
        pending = 1'b0;
        switches++;
      end else if (load) begin
        pending = 1'b1;
      end
      if (cfg_valid) begin
        for (int k = 0; k < 4; k++) begin
          if (cfg_select[4*k])
            freq_shadow[k] = cfg_data;
          if (cfg_select[4*k+1])
            offset_shadow[k] = cfg_data;
        end
      end
    end
  end

  // compare phase and read-back in every cycle
  always @(negedge clk) begin
    longint want;
    if (running) begin
      if (expect_theta.size() >= LATENCY) begin
        want = expect_theta.pop_front();
        checked++;
        if (longint'(theta) != want) begin
          errors++;
          if (errors <= 10)
            $display("tb_nco: %0t theta %h, model %h", $time, theta, want);
        end
      end
      for (int k = 0; k < 16; k++) begin
        if (cfg_select[k] && longint'(cfg_word) != word_of(k)) begin
          errors++;
          if (errors <= 10)
            $display("tb_nco: %0t word %0d reads %h, model %h", $time, k, cfg_word, word_of(k));
        end
      end
    end
  end

  // frame markers every fourth cycle
  int frame_count = 0;
  always @(negedge clk) begin
    frame_count <= frame_count + 1;
    frame <= (frame_count % 4) == 0;
  end

  // wait for a negedge in a given frame slot (0 when coil 0 is on the pins)
  task automatic to_slot(input int slot);
    do
      @(negedge clk);
    while (((frame_count - 1) % 4) != slot);
  endtask

  task automatic write(input int coil, input int word, input longint value);
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_select = 16'(1) << (4 * coil + word);
    cfg_data = 32'(value);
    @(negedge clk);
    cfg_valid = 1'b0;
  endtask

  task automatic pulse_load();
    load = 1'b1;
    @(negedge clk);
    load = 1'b0;
  endtask

  initial begin
    int earlier;
    foreach (acc[k]) begin
      acc[k] = 0;
      freq[k] = 0;
      offset[k] = 0;
      freq_shadow[k] = 0;
      offset_shadow[k] = 0;
    end

    $display("tb_nco: reset");
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    to_slot(0);
    running = 1'b1;

    // every word reads 0 after reset
    for (int k = 0; k < 16; k++) begin
      cfg_select = 16'(1) << k;
      @(negedge clk);
    end
    cfg_select = '0;

    $display("tb_nco: shadow writes and first switch");
    for (int c = 0; c < 4; c++) begin
      write(c, 0, 32'h0123_4567 * (c + 1));
      write(c, 1, 32'h8000_0000 + 32'h1357_9BDF * c);
    end
    for (int k = 0; k < 16; k++) begin
      cfg_select = 16'(1) << k;
      @(negedge clk);
    end
    to_slot(1);
    pulse_load();
    repeat (40) @(negedge clk);

    $display("tb_nco: strobes in each frame slot");
    for (int slot = 0; slot < 4; slot++) begin
      for (int c = 0; c < 4; c++) begin
        write(c, 0, $urandom());
        write(c, 1, $urandom());
      end
      earlier = switches;
      to_slot(slot);
      cfg_select = 16'(1) << 2;
      pulse_load();
      repeat (12) @(negedge clk);
      if (switches != earlier + 1) begin
        errors++;
        $display("tb_nco: strobe in slot %0d switched %0d times", slot, switches - earlier);
      end
      repeat (20) @(negedge clk);
    end

    $display("tb_nco: second strobe before the switch");
    for (int c = 0; c < 4; c++)
      write(c, 0, $urandom());
    to_slot(3);
    earlier = switches;
    pulse_load();
    pulse_load();
    repeat (12) @(negedge clk);
    if (switches != earlier + 1) begin
      errors++;
      $display("tb_nco: two strobes switched %0d times", switches - earlier);
    end

    $display("tb_nco: write in the switch cycle");
    to_slot(2);
    load = 1'b1;
    cfg_valid = 1'b1;
    cfg_select = 16'h0001;
    cfg_data = 32'hDEAD_BEEF;
    @(negedge clk);
    load = 1'b0;
    cfg_valid = 1'b0;
    cfg_select = 16'h0004;
    repeat (20) @(negedge clk);

    $display("tb_nco: random traffic");
    for (int n = 0; n < 20000; n++) begin
      @(negedge clk);
      load = ($urandom() % 23) == 0;
      cfg_valid = ($urandom() % 3) == 0;
      cfg_select = 16'(1) << ($urandom() % 16);
      cfg_data = $urandom();
    end
    load = 1'b0;
    cfg_valid = 1'b0;
    repeat (8) @(negedge clk);

    $display("tb_nco: %0d phases checked, %0d switches, %0d errors", checked, switches, errors);
    if (errors != 0 || checked < 20000 || switches < 100)
      $fatal(1, "tb_nco: FAIL");
    $display("tb_nco: PASS");
    $finish;
  end

endmodule
