// CORDIC mixer
module drx_cordic (
  input  logic               clk,
  input  logic signed [15:0] sample,
  input  logic        [19:0] theta,
  output logic signed [17:0] mixer_i,
  output logic signed [17:0] mixer_q
);

  localparam int STAGES = 18;

  // The vector stays below 431,714 in magnitude, so 20 bits hold it exactly.
  // Each angle register is as wide as the residual that the remaining
  // rotations can still reach, which keeps the arithmetic exact.
  localparam int ANGLE_BITS [STAGES] = '{
    19, 18, 18, 17, 16, 15, 14, 13, 12, 11, 10, 9, 8, 7, 6, 5, 4, 3
  };

  // round(2^20 * atan(2^-i) / (2 * pi))
  localparam logic [17:0] ANGLE [STAGES] = '{
    18'd131072, 18'd77376, 18'd40884, 18'd20753, 18'd10417, 18'd5213,
    18'd2607, 18'd1304, 18'd652, 18'd326, 18'd163, 18'd81,
    18'd41, 18'd20, 18'd10, 18'd5, 18'd3, 18'd1
  };

  logic signed [19:0] x_vec [STAGES+1];
  logic signed [19:0] y_vec [STAGES+1];
  logic signed [18:0] angle [STAGES];

  logic signed [19:0] scaled;
  logic signed [19:0] negated;
  logic signed [19:0] x_pre;
  logic signed [19:0] y_pre;
  logic        [17:0] angle_pre;

  // take out the quadrant
  assign scaled = 20'(sample) <<< 3;
  assign negated = -scaled;

  always_ff @(posedge clk) begin
    case (theta[19:18])
      2'd0: begin
        x_pre <= scaled;
        y_pre <= '0;
      end
      2'd1: begin
        x_pre <= '0;
        y_pre <= negated;
      end
      2'd2: begin
        x_pre <= negated;
        y_pre <= '0;
      end
      default: begin
        x_pre <= '0;
        y_pre <= scaled;
      end
    endcase
    angle_pre <= theta[17:0];
  end

  assign x_vec[0] = x_pre;
  assign y_vec[0] = y_pre;
  assign angle[0] = {1'b0, angle_pre};

  // rotate towards zero residual
  for (genvar i = 0; i < STAGES; i++) begin : g_stage
    logic               toward;
    logic signed [19:0] x_next;
    logic signed [19:0] y_next;

    // the residual starts at or above zero
    if (i == 0) begin : g_first
      assign toward = 1'b1;
    end else begin : g_next
      assign toward = ~angle[i][18];
    end

    always_ff @(posedge clk) begin
      if (toward) begin
        x_next <= x_vec[i] + (y_vec[i] >>> i);
        y_next <= y_vec[i] - (x_vec[i] >>> i);
      end else begin
        x_next <= x_vec[i] - (y_vec[i] >>> i);
        y_next <= y_vec[i] + (x_vec[i] >>> i);
      end
    end

    assign x_vec[i+1] = x_next;
    assign y_vec[i+1] = y_next;

    if (i < STAGES - 1) begin : g_angle
      logic signed [ANGLE_BITS[i+1]-1:0] angle_next;

      always_ff @(posedge clk) begin
        if (toward)
          angle_next <= ANGLE_BITS[i+1]'(angle[i] - 19'(ANGLE[i]));
        else
          angle_next <= ANGLE_BITS[i+1]'(angle[i] + 19'(ANGLE[i]));
      end

      assign angle[i+1] = 19'(angle_next);
    end
  end

  // round half to even to 18 bits
  function automatic logic signed [17:0] round_vector(input logic signed [19:0] value);
    logic up;
    up = value[2] & (value[3] | value[1] | value[0]);
    return 18'(value >>> 3) + 18'(up);
  endfunction

  always_ff @(posedge clk) begin
    mixer_i <= round_vector(x_vec[STAGES]);
    mixer_q <= round_vector(y_vec[STAGES]);
  end

endmodule
