// Latch model of the clock gate cell, in place of the PDK cell
module clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  logic open;

  always_latch
    if (!clk)
      open = en | test_en;

  assign gclk = clk & open;

endmodule
