// Branch metrics of one trellis step, registered from an LLR memory word. The
// metric of outputs (c0, c1) is gamma[2 c0 + c1]. Half of the targets of the
// recursion see the negated metric in the backward direction, so they take it
// from gamma_turned, which is negated here whenever the step is a backward one.
module dec_branch (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   load,
  input  logic                   backward,
  input  logic [15:0]            word,
  output logic signed [7:0]      llr_0,
  output logic signed [7:0]      llr_1,
  output logic signed [3:0][9:0] gamma,
  output logic signed [3:0][9:0] gamma_turned,
  output logic        [8:0]      magnitude_00,
  output logic        [8:0]      magnitude_01
);

  logic                   gated_clk;
  logic signed [7:0]      in_0;
  logic signed [7:0]      in_1;
  logic signed [9:0]      sum;
  logic signed [9:0]      difference;
  logic signed [3:0][9:0] metric;
  logic signed [3:0][9:0] turned;
  logic        [8:0]      sum_magnitude;
  logic        [8:0]      difference_magnitude;

  logic                   parity;
  logic        [3:0][8:1] gamma_held;
  logic        [3:0][8:1] turned_held;
  logic                   gamma_top;
  logic        [1:0]      turned_top;
  logic        [8:1]      magnitude_00_held;
  logic        [8:1]      magnitude_01_held;

  assign in_0 = word[7:0];
  assign in_1 = word[15:8];
  assign sum = 10'(in_0) + 10'(in_1);
  assign difference = 10'(in_0) - 10'(in_1);

  assign metric[0] = sum;
  assign metric[1] = difference;
  assign metric[2] = -difference;
  assign metric[3] = -sum;

  assign sum_magnitude = sum[9] ? 9'(-sum) : 9'(sum);
  assign difference_magnitude = difference[9] ? 9'(-difference) : 9'(difference);

  clock_gate u_gate (
    .clk     (clk),
    .en      (load),
    .test_en (scan_en),
    .gclk    (gated_clk)
  );

  // Bit 0 of every metric and magnitude is the parity of the word, so one flop
  // holds it. Only -sum reaches 256, so bit 9 is held for the metrics that can
  // be -sum and is a copy of bit 8 in the others.
  for (genvar p = 0; p < 4; p++) begin : g_metric
    assign turned[p] = backward ? metric[3 - p] : metric[p];

    always_ff @(posedge gated_clk) begin
      gamma_held[p] <= metric[p][8:1];
      turned_held[p] <= turned[p][8:1];
    end
  end

  always_ff @(posedge gated_clk) begin
    llr_0 <= in_0;
    llr_1 <= in_1;
    parity <= sum[0];
    gamma_top <= metric[3][9];
    turned_top <= {turned[3][9], turned[0][9]};
    magnitude_00_held <= sum_magnitude[8:1];
    magnitude_01_held <= difference_magnitude[8:1];
  end

  assign gamma[0] = {gamma_held[0][8], gamma_held[0], parity};
  assign gamma[1] = {gamma_held[1][8], gamma_held[1], parity};
  assign gamma[2] = {gamma_held[2][8], gamma_held[2], parity};
  assign gamma[3] = {gamma_top, gamma_held[3], parity};

  assign gamma_turned[0] = {turned_top[0], turned_held[0], parity};
  assign gamma_turned[1] = {turned_held[1][8], turned_held[1], parity};
  assign gamma_turned[2] = {turned_held[2][8], turned_held[2], parity};
  assign gamma_turned[3] = {turned_top[1], turned_held[3], parity};

  assign magnitude_00 = {magnitude_00_held, parity};
  assign magnitude_01 = {magnitude_01_held, parity};

endmodule
