// Shared reciprocal r = 1 / (lambda + x^H u) for the lanes, and 1 / lambda at
// frame start. The lanes' partial sums are registered at the input and summed
// with lambda, then a five-stage exact integer pipeline normalizes the sum, looks
// up the seed, forms one Newton step and rounds the result back to scale. Both
// results leave through output registers placed next to the lane ports.
module reciprocal (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic [4:0]       lambda,
  input  logic             inv_start,
  input  logic [1:0]       part_valid,
  input  logic [1:0][33:0] part_xhu,
  output logic             r_valid,
  output logic [15:0]      gain_r,
  output logic [15:0]      gain_inv_lambda
);

  // Newton step tables
  // With m = high + low (high = 2^15 + 512 i), the step y1 = y0 + floor(y0 d / 2^31),
  // d = 2^31 - m y0, is y1 = floor((y0 2^32 - high y0^2 - low y0^2) / 2^31). We
  // tabulate y0 2^32 - high y0^2 and y0^2 for the 64 seeds y0 = (2^31 + c / 2) / c,
  // c = 2^15 + 512 i + 256, and keep the one product low y0^2. Both terms drop
  // their low 9 bits: over all 32,768 mantissas the floor stays exactly that of
  // the full terms, which the unit testbench checks mantissa by mantissa.
  function automatic logic [60:0] newton_terms(input logic [5:0] index);
    case (index)
      6'd0: return {38'h3fff03fc00, 23'h7e05f8};
      6'd1: return {38'h3f02ff6cf7, 23'h7a3430};
      6'd2: return {38'h3e0e9db800, 23'h768e52};
      6'd3: return {38'h3d2187a994, 23'h731217};
      6'd4: return {38'h3c3b6a2d3c, 23'h6fbc65};
      6'd5: return {38'h3b5bf7d9ec, 23'h6c8b30};
      6'd6: return {38'h3a82e7a328, 23'h697c84};
      6'd7: return {38'h39aff48b84, 23'h668e80};
      6'd8: return {38'h38e2dc7b80, 23'h63be78};
      6'd9: return {38'h381b638b27, 23'h610c78};
      6'd10: return {38'h37594e7086, 23'h5e75f4};
      6'd11: return {38'h369c66b2d4, 23'h5bfa32};
      6'd12: return {38'h35e4770140, 23'h5996cb};
      6'd13: return {38'h35314d9ac0, 23'h574a4d};
      6'd14: return {38'h3482bce452, 23'h5514f1};
      6'd15: return {38'h33d89720c1, 23'h52f483};
      6'd16: return {38'h3332b1a0b0, 23'h50e7b0};
      6'd17: return {38'h3290e55bc0, 23'h4eeec8};
      6'd18: return {38'h31f30ad780, 23'h4d07bd};
      6'd19: return {38'h3158fe033d, 23'h4b3221};
      6'd20: return {38'h30c29c80cc, 23'h496d8b};
      6'd21: return {38'h302fc40c00, 23'h47b812};
      6'd22: return {38'h2fa0562c4a, 23'h46121a};
      6'd23: return {38'h2f14345529, 23'h447a8c};
      6'd24: return {38'h2e8b4159a8, 23'h42f05b};
      6'd25: return {38'h2e0562c700, 23'h4173f0};
      6'd26: return {38'h2d827d34d8, 23'h400392};
      6'd27: return {38'h2d0277d205, 23'h3e9efd};
      6'd28: return {38'h2c853b9000, 23'h3d46a2};
      6'd29: return {38'h2c0ab04d6b, 23'h3bf8db};
      6'd30: return {38'h2b92c04800, 23'h3ab572};
      6'd31: return {38'h2b1d56a581, 23'h397c2c};
      6'd32: return {38'h2aaa5f6800, 23'h384cd6};
      6'd33: return {38'h2a39c76227, 23'h372738};
      6'd34: return {38'h29cb7ae0b8, 23'h3609d2};
      6'd35: return {38'h295f68e7d4, 23'h34f520};
      6'd36: return {38'h28f57fe1f0, 23'h33e852};
      6'd37: return {38'h288db02d03, 23'h32e3e1};
      6'd38: return {38'h2827e98280, 23'h31e703};
      6'd39: return {38'h27c41cda81, 23'h30f191};
      6'd40: return {38'h27623b2318, 23'h3002ca};
      6'd41: return {38'h27023676f0, 23'h2f1a8f};
      6'd42: return {38'h26a4020ff6, 23'h2e3959};
      6'd43: return {38'h2647906fe5, 23'h2d5e6d};
      6'd44: return {38'h25ecd49794, 23'h2c8917};
      6'd45: return {38'h2593c32c00, 23'h2bb9d2};
      6'd46: return {38'h253c50a688, 23'h2af081};
      6'd47: return {38'h24e670c471, 23'h2a2be3};
      6'd48: return {38'h249219f810, 23'h296d06};
      6'd49: return {38'h243f40c89c, 23'h28b2af};
      6'd50: return {38'h23eddbd06e, 23'h27fd5a};
      6'd51: return {38'h239de16f54, 23'h274cee};
      6'd52: return {38'h234f4858ec, 23'h26a157};
      6'd53: return {38'h2302067b00, 23'h25f968};
      6'd54: return {38'h22b61442da, 23'h255626};
      6'd55: return {38'h226b68c321, 23'h24b6f4};
      6'd56: return {38'h2221fbe200, 23'h241bc0};
      6'd57: return {38'h21d9c54317, 23'h2383f1};
      6'd58: return {38'h2192bdda86, 23'h22f002};
      6'd59: return {38'h214cde5274, 23'h225fe0};
      6'd60: return {38'h21081f0d44, 23'h21d2f8};
      6'd61: return {38'h20c479b07b, 23'h2149c0};
      6'd62: return {38'h2081e711b2, 23'h20c3a7};
      default: return {38'h204060c081, 23'h2040a0};
    endcase
  endfunction

  // Input registers
  logic [1:0]              arrived;
  logic [1:0][33:0]        xhu;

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
      if (part_valid[k])
        xhu[k] <= part_xhu[k];
  end

  // Sum with lambda
  logic        sum_valid;
  logic        sum_inverse;
  logic [35:0] sum_with_lambda;
  logic [35:7] denominator;
  logic [23:0] lambda_q;

  assign lambda_q = {9'd256 - 9'(lambda), 15'd0};
  assign sum_with_lambda = 36'(signed'(xhu[0])) + 36'(signed'(xhu[1])) + 36'(lambda_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_inverse <= 1'b0;
    end else begin
      sum_valid <= !clear && (arrived == 2'b11 || inv_start);
      sum_inverse <= arrived != 2'b11;
    end
  end

  // The normalization shifts right by at least 7, so the bits below never
  // reach the mantissa and are not held
  always_ff @(posedge clk) begin
    if (arrived == 2'b11)
      denominator <= sum_with_lambda[35:7];
    else if (inv_start)
      denominator <= 29'(lambda_q[23:7]);
  end

  // Stage 1: normalization
  logic [34:0] clamped;
  logic [4:0]  exponent;

  always_comb begin
    if (signed'({denominator, 7'd0}) < 36'sd4194304)
      clamped = 35'd4194304;
    else
      clamped = {denominator[34:7], 7'd0};
    exponent = 5'd7;
    for (int k = 23; k <= 34; k++)
      if (clamped[k])
        exponent = 5'(k - 15);
  end

  logic        norm_valid;
  logic        norm_inverse;
  logic [14:0] mantissa;
  logic [4:0]  norm_exponent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      norm_valid <= 1'b0;
      norm_inverse <= 1'b0;
    end else begin
      norm_valid <= sum_valid && !clear;
      norm_inverse <= sum_inverse;
    end
  end

  always_ff @(posedge clk) begin
    mantissa <= 15'(clamped >> exponent);
    norm_exponent <= exponent;
  end

  // Stage 2: seed tables
  logic        seed_valid;
  logic        seed_inverse;
  logic [8:0]  seed_low;
  logic [4:0]  seed_exponent;
  logic [37:0] seed_base;
  logic [22:0] seed_square;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_valid <= 1'b0;
      seed_inverse <= 1'b0;
    end else begin
      seed_valid <= norm_valid && !clear;
      seed_inverse <= norm_inverse;
    end
  end

  always_ff @(posedge clk) begin
    seed_low <= mantissa[8:0];
    seed_exponent <= norm_exponent;
    {seed_base, seed_square} <= newton_terms(mantissa[14:9]);
  end

  // Stage 3: low y0^2 in carry-save form
  // Bitwise 3:2 compressors reduce the nine partial products to two rows, so
  // the stage holds no carry chain, which synthesis had mapped as a ripple
  // adder. The last compressor also takes the inverted base, and the rows
  // then sum to ~base + low y0^2 (mod 2^38), whose inverse is the Newton
  // step's base - low y0^2.
  logic        product_valid;
  logic        product_inverse;
  logic [4:0]  product_exponent;
  logic [37:1] product_sum;
  logic [37:1] product_carry;

  function automatic logic [75:0] compress(input logic [37:0] a,
                                           input logic [37:0] b,
                                           input logic [37:0] c);
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  logic [8:0][37:0] partial;
  logic [7:0][37:0] level_sum;
  logic [7:0][37:0] level_carry;

  always_comb begin
    for (int k = 0; k < 9; k++)
      partial[k] = seed_low[k] ? 38'(seed_square) << k : 38'd0;

    {level_carry[0], level_sum[0]} = compress(partial[0], partial[1], partial[2]);
    {level_carry[1], level_sum[1]} = compress(partial[3], partial[4], partial[5]);
    {level_carry[2], level_sum[2]} = compress(partial[6], partial[7], partial[8]);

    {level_carry[3], level_sum[3]} = compress(level_sum[0], level_carry[0], level_sum[1]);
    {level_carry[4], level_sum[4]} = compress(level_carry[1], level_sum[2], level_carry[2]);

    {level_carry[5], level_sum[5]} = compress(level_sum[3], level_carry[3], level_sum[4]);

    {level_carry[6], level_sum[6]} = compress(level_sum[5], level_carry[5], level_carry[4]);

    {level_carry[7], level_sum[7]} = compress(level_sum[6], level_carry[6], ~seed_base);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_inverse <= 1'b0;
    end else begin
      product_valid <= seed_valid && !clear;
      product_inverse <= seed_inverse;
    end
  end

  always_ff @(posedge clk) begin
    product_exponent <= seed_exponent;
    product_sum <= level_sum[7][37:1];
    product_carry <= level_carry[7][37:1];
  end

  // Stage 4: Newton step
  // Bit 0 of the rows is dropped: the carry row's is always 0, so the sum row's
  // reaches only bit 0 of the step, which the estimate does not take.
  logic [37:1] step_sum;
  logic        step_valid;
  logic        step_inverse;
  logic [4:0]  step_exponent;
  logic [15:0] estimate;

  assign step_sum = ~(product_sum + product_carry);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      step_inverse <= 1'b0;
    end else begin
      step_valid <= product_valid && !clear;
      step_inverse <= product_inverse;
    end
  end

  always_ff @(posedge clk) begin
    step_exponent <= product_exponent;
    estimate <= step_sum[37:22];
  end

  // Stage 5: rounding shift back to the scale of r
  // The Newton estimate stays below 2^16, so the specified clamp to 65535 can
  // never act and is left out.
  logic [16:0] rounded;
  logic [15:0] result;
  logic        result_inverse;

  always_comb begin
    rounded = (17'(estimate) >> (step_exponent - 5'd8)) + 17'd1;
    if (step_exponent == 5'd7)
      rounded = {estimate, 1'b0};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
      result_inverse <= 1'b0;
    end else begin
      r_valid <= step_valid && !step_inverse && !clear;
      result_inverse <= step_valid && step_inverse && !clear;
    end
  end

  always_ff @(posedge clk)
    if (step_valid)
      result <= rounded[16:1];

  // Output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_r <= '0;
      gain_inv_lambda <= '0;
    end else begin
      if (r_valid)
        gain_r <= result;
      if (result_inverse)
        gain_inv_lambda <= result;
    end
  end

endmodule
