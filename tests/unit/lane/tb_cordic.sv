// CORDIC mixer unit bench
module tb_cordic;
  import drx_lane_model_pkg::*;

  // input register to rounding register
  localparam int LATENCY = 20;
  localparam int RANDOM_CASES = 200000;

  // round(2^20 * atan(2^-i) / (2 * pi)) as the specification lists it
  localparam longint TABLE [18] = '{
    131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652,
    326, 163, 81, 41, 20, 10, 5, 3, 1
  };

  typedef struct {
    bit     valid;
    longint x;
    longint angle;
    longint mixer_i;
    longint mixer_q;
  } entry_t;

  logic               clk = 1'b0;
  logic signed [15:0] sample = '0;
  logic        [19:0] theta = '0;
  logic signed [17:0] mixer_i;
  logic signed [17:0] mixer_q;

  entry_t in_flight [$];
  int     sent = 0;
  int     checked = 0;
  int     errors = 0;

  drx_cordic dut (
    .clk     (clk),
    .sample  (sample),
    .theta   (theta),
    .mixer_i (mixer_i),
    .mixer_q (mixer_q)
  );

  always #5 clk = ~clk;

  // check what left the pipeline, then drive the next input
  task automatic step(input bit valid, input longint x, input longint angle);
    entry_t next;
    entry_t done;
    @(negedge clk);
    if (in_flight.size() == LATENCY) begin
      done = in_flight.pop_front();
      if (done.valid) begin
        checked++;
        if (longint'(mixer_i) != done.mixer_i || longint'(mixer_q) != done.mixer_q) begin
          errors++;
          if (errors <= 10)
            $display("tb_cordic: x %0d theta %0d gives (%0d, %0d), model (%0d, %0d)",
                     done.x, done.angle, mixer_i, mixer_q, done.mixer_i, done.mixer_q);
        end
      end
    end
    next.valid = valid;
    next.x = x;
    next.angle = angle;
    next.mixer_i = 0;
    next.mixer_q = 0;
    if (valid) begin
      cordic(x, angle, next.mixer_i, next.mixer_q);
      sent++;
    end
    sample = 16'(x);
    theta = 20'(angle);
    in_flight.push_back(next);
  endtask

  logic [75:0] vectors [0:256];
  int          reference = 0;
  string       cases;

  initial begin
    longint corners_x [7] = '{-32768, 32767, 0, 1, -1, 16384, -16385};
    longint corners_theta [15] = '{
      0, 1, 262143, 262144, 262145, 524287, 524288, 524289,
      786431, 786432, 786433, 1048575, 131072, 393216, 917504
    };

    if (!$value$plusargs("cordic_vectors=%s", cases))
      $fatal(1, "tb_cordic: FAIL, no +cordic_vectors=FILE");

    $display("tb_cordic: checking the angle table");
    for (int i = 0; i < 18; i++) begin
      if (angle_step(i) != TABLE[i]) begin
        $display("tb_cordic: table entry %0d computes %0d, listed %0d", i, angle_step(i), TABLE[i]);
        errors++;
      end
    end

    $display("tb_cordic: %0d corner cases", 7 * 15);
    foreach (corners_x[a])
      foreach (corners_theta[b])
        step(1'b1, corners_x[a], corners_theta[b]);

    $display("tb_cordic: %0d random cases", RANDOM_CASES);
    for (int n = 0; n < RANDOM_CASES; n++)
      step(1'b1, longint'($signed(16'($urandom()))), longint'($urandom() & 32'hFFFFF));

    // largest magnitudes: full-scale input at every angle near the CORDIC's worst case
    $display("tb_cordic: full-scale sweep");
    for (int n = 0; n < 4096; n++)
      step(1'b1, (n % 2) ? 32767 : -32768, longint'(n) * 256 + (n % 7));

    // the reference model's vectors, compared with both the bench model and the unit
    $display("tb_cordic: reference vectors %s", cases);
    $readmemh(cases, vectors);
    for (int v = 1; v <= int'(vectors[0]); v++) begin
      longint x;
      longint angle;
      longint model_i;
      longint model_q;
      x = longint'($signed(vectors[v][75:60]));
      angle = longint'(vectors[v][59:40]);
      cordic(x, angle, model_i, model_q);
      if (model_i != longint'($signed(vectors[v][37:20])) || model_q != longint'($signed(vectors[v][17:0]))) begin
        errors++;
        $display("tb_cordic: vector %0d: bench model (%0d, %0d), reference (%0d, %0d)", v, model_i, model_q,
                 $signed(vectors[v][37:20]), $signed(vectors[v][17:0]));
      end
      step(1'b1, x, angle);
      reference++;
    end

    repeat (LATENCY)
      step(1'b0, 0, 0);

    $display("tb_cordic: %0d of %0d outputs checked, %0d errors", checked, sent, errors);
    if (errors != 0 || checked != sent || reference != 256)
      $fatal(1, "tb_cordic: FAIL");
    $display("tb_cordic: PASS");
    $finish;
  end

endmodule
