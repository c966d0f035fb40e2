// Sample FIFO against mutant 26 (bit 0 of the read pointer inverted at the write side)
module fifo_miter #(
  parameter int CLEAR_EDGES = 4
) (
  input logic wr_clk,
  input logic rd_clk,
  input logic wr_en,
  input logic wr_data,
  input logic clear_request
);

  logic first = 1'b1;
  logic rd_phase = 1'b0;
  logic wr_last = 1'b0;
  logic wr_slow = 1'b0;
  logic [2:0] clear_edges = 3'd0;
  logic clear_last = 1'b0;
  logic rd_rst_n;
  logic wr_rst_n;
  logic rd_clear;
  logic wr_clear;

  // clk toggles at every step. smp_clk holds each level for at least two
  // steps, so its period is at least two clk cycles, and it may stop.
  always @($global_clock) begin
    first <= 1'b0;
    rd_phase <= ~rd_phase;
    wr_last <= wr_clk;
    wr_slow <= wr_clk != wr_last;
  end

  assign rd_rst_n = !first;
  assign wr_rst_n = !first;

  always @* begin
    assume (rd_clk == rd_phase);
    if (wr_slow)
      assume (wr_clk == wr_last);
  end

  // ingress_clear, a clk flop that keeps each value for CLEAR_EDGES smp_clk edges
  always @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      clear_edges <= 3'd0;
      clear_last <= 1'b0;
    end else begin
      clear_last <= rd_clear;
      if (rd_clear != clear_last)
        clear_edges <= 3'd1;
      else if (clear_edges != 3'd7)
        clear_edges <= clear_edges + 3'd1;
    end
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n)
      rd_clear <= 1'b0;
    else if (clear_request != rd_clear && clear_edges >= CLEAR_EDGES && rd_clear == clear_last)
      rd_clear <= clear_request;
  end

  sync_bit u_clear_sync (.clk (wr_clk), .rst_n (wr_rst_n), .d (rd_clear), .q (wr_clear));

  // Both FIFOs, one data bit
  logic gold_full, gate_full, gold_valid, gate_valid;
  logic gold_data, gate_data;

  ingress_fifo u_gold (
    .wr_clk (wr_clk), .wr_rst_n (wr_rst_n), .wr_clear (wr_clear), .wr_en (wr_en), .wr_data (wr_data),
    .wr_full (gold_full), .rd_clk (rd_clk), .rd_rst_n (rd_rst_n), .rd_clear (rd_clear), .rd_en (1'b1),
    .rd_valid (gold_valid), .rd_data (gold_data), .scan_en (1'b0));

  ingress_fifo_mutant u_gate (
    .wr_clk (wr_clk), .wr_rst_n (wr_rst_n), .wr_clear (wr_clear), .wr_en (wr_en), .wr_data (wr_data),
    .wr_full (gate_full), .rd_clk (rd_clk), .rd_rst_n (rd_rst_n), .rd_clear (rd_clear), .rd_en (1'b1),
    .rd_valid (gate_valid), .rd_data (gate_data), .scan_en (1'b0));

  always @* begin
    assert (gold_valid == gate_valid);
    if (gold_valid)
      assert (gold_data == gate_data);
  end

endmodule
