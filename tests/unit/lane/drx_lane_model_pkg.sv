// Lane reference model for the unit benches
package drx_lane_model_pkg;

  // wrap to a two's-complement width
  function automatic longint wrap(input longint value, input int width);
    longint field;
    field = value & ((64'sd1 <<< width) - 1);
    if (field >= (64'sd1 <<< (width - 1)))
      field = field - (64'sd1 <<< width);
    return field;
  endfunction

  // value / 2^shift, rounded half to even
  function automatic longint rhe(input longint value, input int shift);
    longint quotient;
    longint remainder;
    longint half;
    if (shift == 0)
      return value;
    quotient = value >>> shift;
    remainder = value - (quotient <<< shift);
    half = 64'sd1 <<< (shift - 1);
    if (remainder > half || (remainder == half && quotient[0]))
      quotient = quotient + 1;
    return quotient;
  endfunction

  function automatic longint sat(input longint value, input int width);
    longint top;
    top = (64'sd1 <<< (width - 1)) - 1;
    if (value > top)
      return top;
    if (value < -top - 1)
      return -top - 1;
    return value;
  endfunction

  // angle table from its definition
  function automatic longint angle_step(input int stage);
    real turns;
    turns = $atan(1.0 / real'(64'd1 << stage)) / (2.0 * 3.14159265358979323846);
    return longint'($floor(turns * 1048576.0 + 0.5));
  endfunction

  // shift of the CIC output for rate R
  function automatic int cic_shift(input int rate);
    int bits;
    bits = 0;
    // smallest b with 2^b >= R^4, which is ceil(4 log2 R)
    while ((64'd1 << bits) < longint'(rate) * rate * rate * rate)
      bits = bits + 1;
    return bits - 2;
  endfunction

  // mixer with 21-bit vectors and a 20-bit angle
  task automatic cordic(input longint sample, input longint theta,
                        output longint mixer_i, output longint mixer_q);
    longint x;
    longint y;
    longint z;
    longint x_next;
    longint y_next;
    longint d;
    case ((theta >> 18) & 3)
      0: begin
        x = 8 * sample;
        y = 0;
      end
      1: begin
        x = 0;
        y = -8 * sample;
      end
      2: begin
        x = -8 * sample;
        y = 0;
      end
      default: begin
        x = 0;
        y = 8 * sample;
      end
    endcase
    z = theta & 18'h3FFFF;
    for (int i = 0; i < 18; i++) begin
      d = (z >= 0) ? 1 : -1;
      x_next = wrap(x + d * (y >>> i), 21);
      y_next = wrap(y - d * (x >>> i), 21);
      z = wrap(z - d * angle_step(i), 20);
      x = x_next;
      y = y_next;
    end
    mixer_i = wrap(rhe(x, 3), 18);
    mixer_q = wrap(rhe(y, 3), 18);
  endtask

endpackage
