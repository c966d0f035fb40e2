// Second-order phase loop around the equalizer output. The lanes' partial outputs
// are summed into y and derotated into z by one complex multiplier, which then also
// forms the phase detector Im(z conj(d)) and the error (d - z) rotated back into the
// frame of the lanes. The decision d is the training symbol, the slicer output or
// the soft symbol. The loop filter updates the frequency and the phase, and a
// quarter-wave table gives the cosine and sine for the next symbol.
module phase_loop (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             frame_begin,
  input  logic             pass_start,
  input  logic [3:0]       pll_k1,
  input  logic [3:0]       pll_k2,
  input  logic [6:0]       sym_index,
  input  logic             pass_first,
  input  logic [1:0]       part_valid,
  input  logic [1:0][32:0] part_y_re,
  input  logic [1:0][32:0] part_y_im,
  input  logic [11:0]      soft_re,
  input  logic [11:0]      soft_im,
  output logic             z_valid,
  output logic [13:0]      z_re,
  output logic [13:0]      z_im,
  output logic             fb_valid,
  output logic [11:0]      fb_re,
  output logic [11:0]      fb_im,
  output logic [13:0]      err_re,
  output logic [13:0]      err_im,
  output logic             phase_valid,
  output logic [11:0]      cos_value,
  output logic [11:0]      sin_value
);

  localparam logic signed [11:0] Amplitude = 12'sd1448;

  typedef enum logic [1:0] {
    OpDerotate,
    OpDetect,
    OpError
  } operation_t;

  function automatic logic [10:0] quarter_wave(input logic [6:0] index);
    case (index)
      7'd0:  return 11'd0;
      7'd1:  return 11'd50;
      7'd2:  return 11'd100;
      7'd3:  return 11'd151;
      7'd4:  return 11'd201;
      7'd5:  return 11'd251;
      7'd6:  return 11'd300;
      7'd7:  return 11'd350;
      7'd8:  return 11'd399;
      7'd9:  return 11'd449;
      7'd10: return 11'd497;
      7'd11: return 11'd546;
      7'd12: return 11'd594;
      7'd13: return 11'd642;
      7'd14: return 11'd690;
      7'd15: return 11'd737;
      7'd16: return 11'd783;
      7'd17: return 11'd830;
      7'd18: return 11'd875;
      7'd19: return 11'd920;
      7'd20: return 11'd965;
      7'd21: return 11'd1009;
      7'd22: return 11'd1052;
      7'd23: return 11'd1095;
      7'd24: return 11'd1137;
      7'd25: return 11'd1179;
      7'd26: return 11'd1219;
      7'd27: return 11'd1259;
      7'd28: return 11'd1299;
      7'd29: return 11'd1337;
      7'd30: return 11'd1375;
      7'd31: return 11'd1411;
      7'd32: return 11'd1447;
      7'd33: return 11'd1483;
      7'd34: return 11'd1517;
      7'd35: return 11'd1550;
      7'd36: return 11'd1582;
      7'd37: return 11'd1614;
      7'd38: return 11'd1644;
      7'd39: return 11'd1674;
      7'd40: return 11'd1702;
      7'd41: return 11'd1729;
      7'd42: return 11'd1756;
      7'd43: return 11'd1781;
      7'd44: return 11'd1805;
      7'd45: return 11'd1828;
      7'd46: return 11'd1850;
      7'd47: return 11'd1871;
      7'd48: return 11'd1891;
      7'd49: return 11'd1910;
      7'd50: return 11'd1927;
      7'd51: return 11'd1944;
      7'd52: return 11'd1959;
      7'd53: return 11'd1973;
      7'd54: return 11'd1986;
      7'd55: return 11'd1997;
      7'd56: return 11'd2008;
      7'd57: return 11'd2017;
      7'd58: return 11'd2025;
      7'd59: return 11'd2032;
      7'd60: return 11'd2037;
      7'd61: return 11'd2041;
      7'd62: return 11'd2045;
      7'd63: return 11'd2046;
      default: return 11'd2047;
    endcase
  endfunction

  function automatic logic signed [11:0] sine(input logic [7:0] angle);
    logic [10:0] magnitude;
    if (angle <= 8'd64)
      magnitude = quarter_wave(angle[6:0]);
    else if (angle <= 8'd128)
      magnitude = quarter_wave(7'(8'd128 - angle));
    else if (angle <= 8'd192)
      magnitude = quarter_wave(7'(angle - 8'd128));
    else
      magnitude = quarter_wave(7'(9'd256 - 9'(angle)));
    if (angle > 8'd128)
      return -signed'({1'b0, magnitude});
    return signed'({1'b0, magnitude});
  endfunction

  // Round half away from zero by a variable shift of 0 to 15, as the floor of the
  // shifted value and a carry for the adder that takes it. The carry is the first
  // bit shifted out, except for a negative tie, which rounds down.
  function automatic logic round_carry(input logic signed [15:0] value, input logic [3:0] shift);
    logic [15:0] below;
    if (shift == 4'd0)
      return 1'b0;
    below = 16'(value) & ((16'd1 << (shift - 4'd1)) - 16'd1);
    return value[shift - 4'd1] && (!value[15] || below != 16'd0);
  endfunction

  // Fixed roundings of a + b, half away from zero. We form a + b + 2^(s-1) - 1
  // and a + b + 2^(s-1) side by side, each as one three-input sum, and take the
  // first where it is negative. Where its sign differs from the sign of a + b,
  // both round to zero. Adding the bias after a + b, or the second 1 after the
  // first sum, would put two carry chains in a row.
  function automatic logic signed [21:0] round_filter(input logic signed [34:0] a,
                                                      input logic signed [34:0] b);
    logic signed [34:0] below;
    logic signed [34:0] above;
    below = 35'sd4095 + a + b;
    above = 35'sd4096 + a + b;
    return below[34] ? 22'(below >>> 13) : 22'(above >>> 13);
  endfunction

  function automatic logic signed [21:0] round_product(input logic signed [27:0] a,
                                                       input logic signed [27:0] b);
    logic signed [27:0] below;
    logic signed [27:0] above;
    below = 28'sd1023 + a + b;
    above = 28'sd1024 + a + b;
    return below[27] ? 22'(below >>> 11) : 22'(above >>> 11);
  endfunction

  function automatic logic signed [19:0] round_detect(input logic signed [27:0] a,
                                                      input logic signed [27:0] b);
    logic signed [27:0] below;
    logic signed [27:0] above;
    below = 28'sd127 + a + b;
    above = 28'sd128 + a + b;
    return below[27] ? 20'(below >>> 8) : 20'(above >>> 8);
  endfunction

  function automatic logic signed [13:0] saturate14(input logic signed [21:0] value);
    if (value > 22'sd8191)
      return 14'sd8191;
    if (value < -22'sd8191)
      return -14'sd8191;
    return value[13:0];
  endfunction

  function automatic logic signed [15:0] saturate16(input logic signed [19:0] value);
    if (value > 20'sd32767)
      return 16'sd32767;
    if (value < -20'sd32767)
      return -16'sd32767;
    return value[15:0];
  endfunction

  // Training symbols, in-phase and quadrature bits for n = 0 to 7
  localparam logic [7:0] TrainingI = 8'b0101_1010;
  localparam logic [7:0] TrainingQ = 8'b1001_0110;

  // Input registers
  logic [1:0]              arrived;
  logic [1:0][32:0]        partial_re;
  logic [1:0][32:0]        partial_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      arrived <= '0;
    else if (clear)
      arrived <= '0;
    else if (arrived == 2'b11)
      arrived <= part_valid;
    else
      arrived <= arrived | part_valid;
  end

  for (genvar k = 0; k < 2; k++) begin : g_input
    always_ff @(posedge clk)
      if (part_valid[k]) begin
        partial_re[k] <= part_y_re[k];
        partial_im[k] <= part_y_im[k];
      end
  end

  // Filter output y = sat14(rnd(p0 + p1, 13))
  logic signed [13:0] y_re;
  logic signed [13:0] y_im;

  assign y_re = saturate14(round_filter(35'(signed'(partial_re[0])), 35'(signed'(partial_re[1]))));
  assign y_im = saturate14(round_filter(35'(signed'(partial_im[0])), 35'(signed'(partial_im[1]))));

  // Multiplier operands
  logic               y_valid;
  logic               detect_issue;
  logic               error_issue;
  operation_t         operation;
  logic signed [14:0] operand_a_re;
  logic signed [14:0] operand_a_im;
  logic signed [11:0] operand_b_re;
  logic signed [11:0] operand_b_im;
  logic signed [11:0] decision_re;
  logic signed [11:0] decision_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_valid <= 1'b0;
      detect_issue <= 1'b0;
      error_issue <= 1'b0;
    end else begin
      y_valid <= arrived == 2'b11 && !clear;
      detect_issue <= z_valid && !clear;
      error_issue <= detect_issue && !clear;
    end
  end

  always_ff @(posedge clk) begin
    if (arrived == 2'b11) begin
      operation <= OpDerotate;
      operand_a_re <= 15'(y_re);
      operand_a_im <= 15'(y_im);
      operand_b_re <= cos_value;
      operand_b_im <= -sin_value;
    end else if (z_valid) begin
      operation <= OpDetect;
      operand_a_re <= 15'(signed'(z_re));
      operand_a_im <= 15'(signed'(z_im));
      operand_b_re <= decision_re;
      operand_b_im <= -decision_im;
    end else if (detect_issue) begin
      operation <= OpError;
      operand_a_re <= 15'(signed'(fb_re)) - 15'(signed'(z_re));
      operand_a_im <= 15'(signed'(fb_im)) - 15'(signed'(z_im));
      operand_b_re <= cos_value;
      operand_b_im <= sin_value;
    end
  end

  // Products
  // Each part of the complex product a b is summed from radix-4 Booth rows of b's
  // digits in two groups, the low and the high three digits, with both real
  // products of the part in one tree. A negative row is stored inverted and its
  // +1 goes into a fix term. The second stage adds the two groups.
  function automatic logic signed [23:0] booth_row(input logic signed [14:0] value,
                                                   input logic [2:0] bits,
                                                   input logic negate);
    logic               single;
    logic               double;
    logic signed [23:0] magnitude;
    single = bits[1] ^ bits[0];
    double = bits == 3'b011 || bits == 3'b100;
    magnitude = single ? 24'(value) : double ? 24'(value) <<< 1 : 24'sd0;
    return (bits[2] ^ negate) ? ~magnitude : magnitude;
  endfunction

  function automatic logic signed [23:0] booth_group(input logic signed [14:0] a0,
                                                     input logic signed [11:0] b0,
                                                     input logic signed [14:0] a1,
                                                     input logic signed [11:0] b1,
                                                     input logic negate1,
                                                     input int first);
    logic [12:0]        digits0;
    logic [12:0]        digits1;
    logic [2:0]         bits0;
    logic [2:0]         bits1;
    logic [23:0]        fix0;
    logic [23:0]        fix1;
    logic signed [23:0] sum;
    digits0 = {b0, 1'b0};
    digits1 = {b1, 1'b0};
    fix0 = '0;
    fix1 = '0;
    sum = '0;
    for (int i = 0; i < 3; i++) begin
      bits0 = digits0[2 * (first + i) +: 3];
      bits1 = digits1[2 * (first + i) +: 3];
      sum = sum + (booth_row(a0, bits0, 1'b0) <<< (2 * i))
                + (booth_row(a1, bits1, negate1) <<< (2 * i));
      fix0[2 * i] = bits0[2];
      fix1[2 * i] = bits1[2] ^ negate1;
    end
    return sum + signed'(fix0) + signed'(fix1);
  endfunction

  logic               product_valid;
  operation_t         product_operation;
  logic signed [20:0] low_re;
  logic signed [21:0] low_im;
  logic signed [21:0] high_re;
  logic signed [21:0] high_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      product_valid <= 1'b0;
    else
      product_valid <= (y_valid || detect_issue || error_issue) && !clear;
  end

  // A group's digits weigh -32 to 31 (low) or -32 to 32 (high), so each product
  // with a 15-bit a lies within +-2^19, and the low one never reaches -2^19. The
  // real low part, a difference, therefore fits 21 bits and the others 22.
  always_ff @(posedge clk) begin
    product_operation <= operation;
    low_re <= 21'(booth_group(operand_a_re, operand_b_re, operand_a_im, operand_b_im, 1'b1, 0));
    high_re <= 22'(booth_group(operand_a_re, operand_b_re, operand_a_im, operand_b_im, 1'b1, 3));
    low_im <= 22'(booth_group(operand_a_re, operand_b_im, operand_a_im, operand_b_re, 1'b0, 0));
    high_im <= 22'(booth_group(operand_a_re, operand_b_im, operand_a_im, operand_b_re, 1'b0, 3));
  end

  // Sums, rounding and saturation
  logic signed [13:0] rounded_re;
  logic signed [13:0] rounded_im;
  logic signed [15:0] rounded_detect;

  assign rounded_re = saturate14(round_product(28'(high_re) <<< 6, 28'(low_re)));
  assign rounded_im = saturate14(round_product(28'(high_im) <<< 6, 28'(low_im)));
  assign rounded_detect = saturate16(round_detect(28'(high_im) <<< 6, 28'(low_im)));

  // Derotated output z
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      z_valid <= 1'b0;
    else
      z_valid <= product_valid && product_operation == OpDerotate && !clear;
  end

  always_ff @(posedge clk)
    if (product_valid && product_operation == OpDerotate) begin
      z_re <= rounded_re;
      z_im <= rounded_im;
    end

  // Decision
  always_comb begin
    if (sym_index < 7'd8) begin
      decision_re = TrainingI[sym_index[2:0]] ? -Amplitude : Amplitude;
      decision_im = TrainingQ[sym_index[2:0]] ? -Amplitude : Amplitude;
    end else if (pass_first) begin
      decision_re = z_re[13] ? -Amplitude : Amplitude;
      decision_im = z_im[13] ? -Amplitude : Amplitude;
    end else begin
      decision_re = soft_re;
      decision_im = soft_im;
    end
  end

  // The feedback word is valid in the cycle in which the detector is issued
  assign fb_valid = detect_issue;

  always_ff @(posedge clk)
    if (z_valid) begin
      fb_re <= decision_re;
      fb_im <= decision_im;
    end

  // Phase detector and error
  logic               detect_valid;
  logic signed [15:0] detect;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      detect_valid <= 1'b0;
    else
      detect_valid <= product_valid && product_operation == OpDetect && !clear;
  end

  always_ff @(posedge clk) begin
    if (product_valid && product_operation == OpDetect)
      detect <= rounded_detect;
    if (product_valid && product_operation == OpError) begin
      err_re <= rounded_re;
      err_im <= rounded_im;
    end
  end

  // Loop filter
  // The frequency takes rnd(pd, K2) in the cycle after pd, and the phase takes
  // rnd(pd, K1) plus the new frequency in the next, through one rounding shifter.
  // The cosine and the sine then come from one table in two more cycles.
  logic signed [15:0] frequency;
  logic [15:0]        theta;
  logic               theta_add;
  logic               theta_valid;
  logic               cos_pending;
  logic [3:0]         detect_shift;
  logic signed [15:0] detect_floor;
  logic               detect_carry;
  logic signed [16:0] frequency_sum;
  logic signed [11:0] table_value;

  // The shift is registered a cycle ahead of its use, which keeps the
  // fanout of theta_add off the loop filter's adders. A new PLL_K1 or PLL_K2
  // therefore acts one cycle later.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      detect_shift <= '0;
    else
      detect_shift <= detect_valid ? pll_k1 : pll_k2;

  assign detect_floor = detect >>> detect_shift;
  assign detect_carry = round_carry(detect, detect_shift);
  assign frequency_sum = 17'(frequency) + 17'(detect_floor) + 17'(signed'({1'b0, detect_carry}));
  assign table_value = sine(theta_valid ? theta[15:8] + 8'd64 : theta[15:8]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frequency <= '0;
      theta <= '0;
      theta_add <= 1'b0;
      theta_valid <= 1'b0;
      cos_pending <= 1'b0;
      phase_valid <= 1'b0;
      cos_value <= 12'sd2047;
      sin_value <= '0;
    end else if (clear) begin
      frequency <= '0;
      theta <= '0;
      theta_add <= 1'b0;
      theta_valid <= 1'b0;
      cos_pending <= 1'b0;
      phase_valid <= 1'b0;
      cos_value <= 12'sd2047;
      sin_value <= '0;
    end else begin
      theta_add <= detect_valid;
      theta_valid <= theta_add;
      cos_pending <= theta_valid;
      phase_valid <= cos_pending;
      if (frame_begin)
        frequency <= '0;
      else if (detect_valid)
        frequency <= frequency_sum > 17'sd32767 ? 16'sd32767
                   : frequency_sum < -17'sd32767 ? -16'sd32767
                   : frequency_sum[15:0];
      if (pass_start) begin
        theta <= '0;
        cos_value <= 12'sd2047;
        sin_value <= '0;
      end else begin
        if (theta_add)
          theta <= theta + 16'(detect_floor) + 16'(detect_carry) + 16'(frequency);
        if (theta_valid)
          cos_value <= table_value;
        if (cos_pending)
          sin_value <= table_value;
      end
    end
  end

endmodule
