// Output of one trellis step: the extrinsic LLRs of both coded bits and the
// decoded bit, five cycles after its metrics. The branch metric is constant
// over each of the eight cosets of four transitions with equal labels
// (b, c0, c1), so we take the smallest alpha + beta of each coset first and add
// the LLRs afterwards. A coded bit's own LLR cancels in its extrinsic value, and
// the information bit reuses the minima over c1 of the first coded bit.
module dec_output (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clear,
  input  logic              scan_en,
  input  logic              valid,
  input  logic [6:0]        index,
  input  logic [15:0][7:0]  alpha,
  input  logic [15:0][7:0]  beta_reversed,
  input  logic signed [7:0] llr_0,
  input  logic signed [7:0] llr_1,
  output logic              out_valid,
  output logic [6:0]        out_index,
  output logic [15:0]       out_llr,
  output logic              out_bit
);

  logic               pair_valid;
  logic               coset_valid;
  logic               delta_valid;
  logic               choose_valid;
  logic               pair_clk;
  logic               coset_clk;
  logic               delta_clk;
  logic               choose_clk;
  logic               out_clk;

  logic [8:0]         least [8];
  logic [6:0]         pair_index;
  logic signed [7:0]  pair_llr_0;
  logic signed [7:0]  pair_llr_1;

  logic [7:0][8:0]    coset_sum;
  logic [6:0]         coset_index;
  logic signed [7:0]  coset_llr_0;
  logic signed [7:0]  coset_llr_1;

  logic signed [10:0] best_with_1 [4];
  logic [8:0]         best_of_b [4];
  logic signed [9:0]  delta_with_1 [4];
  logic [8:0]         delta_of_b [4];
  logic signed [7:0]  delta_llr_0;
  logic [6:0]         delta_index;

  logic signed [10:0] bit_1;
  logic signed [10:0] bit_0;
  logic signed [10:0] first_1;
  logic signed [10:0] first_0;
  logic signed [10:0] second_1;
  logic signed [10:0] second_0;
  logic signed [10:0] choose_bit_1;
  logic signed [10:0] choose_bit_0;
  logic signed [9:0]  choose_first_1;
  logic signed [9:0]  choose_first_0;
  logic signed [9:0]  choose_second_1;
  logic signed [9:0]  choose_second_0;
  logic [6:0]         choose_index;
  logic [7:0]         extrinsic_0;
  logic [7:0]         extrinsic_1;

  function automatic logic signed [10:0] smaller(input logic signed [10:0] a, input logic signed [10:0] b);
    return (b < a) ? b : a;
  endfunction

  // min(up + offset, down - offset). The order is taken from up - down + 2 offset,
  // beside the two sums rather than after them, which saves a carry chain.
  function automatic logic signed [10:0] smaller_offset(input logic signed [10:0] up, input logic signed [10:0] down,
                                                        input logic signed [7:0] offset);
    logic signed [12:0] order;
    order = 13'(down) - 13'(up) - 13'(2 * offset);
    return (order < 0) ? down - offset : up + offset;
  endfunction

  // Smallest alpha + beta of each coset (b, c0, c1), index 4 b + 2 c0 + c1,
  // with the pair minima registered halfway
  for (genvar g = 0; g < 8; g++) begin : g_coset
    localparam bit B = g[2];
    localparam bit C0 = g[1];
    localparam bit C1 = g[0];
    logic [8:0] sum [4];

    for (genvar m = 0; m < 4; m++) begin : g_member
      localparam bit X = m[0];
      localparam bit Y = m[1];
      localparam int V = 16 * int'(B) + 8 * int'(C1 ^ B ^ X ^ Y) + 4 * int'(Y) + 2 * int'(C0 ^ B ^ X) + int'(X);
      localparam int STATE = V % 16;
      localparam int NEXT = V / 2;
      localparam int REVERSED = 8 * NEXT[0] + 4 * NEXT[1] + 2 * NEXT[2] + NEXT[3];

      assign sum[m] = alpha[STATE] + beta_reversed[REVERSED];
    end

    dec_least4 u_least (
      .clk     (pair_clk),
      .value_0 (sum[0]),
      .value_1 (sum[1]),
      .value_2 (sum[2]),
      .value_3 (sum[3]),
      .least   (least[g])
    );
  end

  clock_gate u_pair_gate (
    .clk     (clk),
    .en      (valid),
    .test_en (scan_en),
    .gclk    (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_index <= index;
    pair_llr_0 <= llr_0;
    pair_llr_1 <= llr_1;
  end

  clock_gate u_coset_gate (
    .clk     (clk),
    .en      (pair_valid),
    .test_en (scan_en),
    .gclk    (coset_clk)
  );

  always_ff @(posedge coset_clk) begin
    for (int g = 0; g < 8; g++)
      coset_sum[g] <= least[g];
    coset_index <= pair_index;
    coset_llr_0 <= pair_llr_0;
    coset_llr_1 <= pair_llr_1;
  end

  // Add L1 where it does not cancel, and take the best over c1 for each (b, c0)
  // and the best over b for each (c0, c1)
  for (genvar h = 0; h < 4; h++) begin : g_pairs
    assign best_with_1[h] = smaller_offset($signed({2'b00, coset_sum[2 * h + 1]}), $signed({2'b00, coset_sum[2 * h]}), coset_llr_1);
    assign best_of_b[h] = (coset_sum[4 + h] < coset_sum[h]) ? coset_sum[4 + h] : coset_sum[h];
  end

  // The smaller of a + L and b - L is at most the mean of a and b, which is
  // below 512, so the delta and choose stages hold ten bits of the 11-bit sums.
  clock_gate u_delta_gate (
    .clk     (clk),
    .en      (coset_valid),
    .test_en (scan_en),
    .gclk    (delta_clk)
  );

  always_ff @(posedge delta_clk) begin
    for (int h = 0; h < 4; h++) begin
      delta_with_1[h] <= 10'(best_with_1[h]);
      delta_of_b[h] <= best_of_b[h];
    end
    delta_llr_0 <= coset_llr_0;
    delta_index <= coset_index;
  end

  // Information bit, with delta_with_1 indexed 2 b + c0
  assign bit_1 = smaller_offset(delta_with_1[3], delta_with_1[2], delta_llr_0);
  assign bit_0 = smaller_offset(delta_with_1[1], delta_with_1[0], delta_llr_0);

  // First coded bit, best over b of each c0
  assign first_1 = smaller(delta_with_1[3], delta_with_1[1]);
  assign first_0 = smaller(delta_with_1[2], delta_with_1[0]);

  // Second coded bit, with delta_of_b indexed 2 c0 + c1
  assign second_1 = smaller_offset($signed({2'b00, delta_of_b[3]}), $signed({2'b00, delta_of_b[1]}), delta_llr_0);
  assign second_0 = smaller_offset($signed({2'b00, delta_of_b[2]}), $signed({2'b00, delta_of_b[0]}), delta_llr_0);

  clock_gate u_choose_gate (
    .clk     (clk),
    .en      (delta_valid),
    .test_en (scan_en),
    .gclk    (choose_clk)
  );

  always_ff @(posedge choose_clk) begin
    choose_bit_1 <= bit_1;
    choose_bit_0 <= bit_0;
    choose_first_1 <= 10'(first_1);
    choose_first_0 <= 10'(first_0);
    choose_second_1 <= 10'(second_1);
    choose_second_0 <= 10'(second_0);
    choose_index <= delta_index;
  end

  // Extrinsic LLRs, sat8(rnd(delta, 1))
  dec_halve u_halve_0 (
    .minuend    (11'(choose_first_1)),
    .subtrahend (11'(choose_first_0)),
    .halved     (extrinsic_0)
  );

  dec_halve u_halve_1 (
    .minuend    (11'(choose_second_1)),
    .subtrahend (11'(choose_second_0)),
    .halved     (extrinsic_1)
  );

  clock_gate u_out_gate (
    .clk     (clk),
    .en      (choose_valid),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_index <= '0;
      out_llr <= '0;
      out_bit <= 1'b0;
    end else begin
      out_index <= choose_index;
      out_llr <= {extrinsic_1, extrinsic_0};
      out_bit <= choose_bit_1 < choose_bit_0;
    end
  end

  // Stage valids
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      coset_valid <= 1'b0;
      delta_valid <= 1'b0;
      choose_valid <= 1'b0;
      out_valid <= 1'b0;
    end else if (clear) begin
      pair_valid <= 1'b0;
      coset_valid <= 1'b0;
      delta_valid <= 1'b0;
      choose_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      pair_valid <= valid;
      coset_valid <= pair_valid;
      delta_valid <= coset_valid;
      choose_valid <= delta_valid;
      out_valid <= choose_valid;
    end
  end

endmodule
