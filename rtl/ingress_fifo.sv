// Asynchronous FIFO of eight 16-bit words from the write clock to the read
// clock. Each side keeps a 4-bit binary pointer and its Gray copy in flops,
// and sees the other side's Gray pointer through two-flop synchronizers, so
// full and empty are pessimistic by at most three cycles of the other clock.
// A pop registers the word on rd_data with rd_valid in the next cycle.
module ingress_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_clear,
  input  logic        wr_en,
  input  logic [15:0] wr_data,
  output logic        wr_full,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        rd_clear,
  input  logic        rd_en,
  output logic        rd_valid,
  output logic [15:0] rd_data,
  input  logic        scan_en
);

  wire  [7:0][15:0] storage;

  logic [3:0] wr_binary;
  logic [2:0] wr_gray;
  logic [3:0] wr_gray_pointer;
  logic [3:0] wr_binary_next;
  logic [3:0] rd_gray_at_wr;
  logic       push;

  logic [3:0] rd_binary;
  logic [2:0] rd_gray;
  logic [3:0] rd_gray_pointer;
  logic [3:0] rd_binary_next;
  logic [3:0] wr_gray_at_rd;
  logic       empty;
  logic       pop;
  logic       rd_data_clk;

  // Write pointer
  // The top bit of a Gray pointer is that of the binary pointer, so only the
  // three below have flops of their own.
  assign wr_gray_pointer = {wr_binary[3], wr_gray};
  assign wr_full = wr_gray_pointer == {~rd_gray_at_wr[3:2], rd_gray_at_wr[1:0]};
  assign push = wr_en & ~wr_full & ~wr_clear;
  assign wr_binary_next = wr_binary + 4'd1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_binary <= 4'd0;
      wr_gray   <= 3'd0;
    end else if (wr_clear) begin
      wr_binary <= 4'd0;
      wr_gray   <= 3'd0;
    end else if (push) begin
      wr_binary <= wr_binary_next;
      wr_gray   <= wr_binary_next[2:0] ^ wr_binary_next[3:1];
    end
  end

  // Storage, one clock gate per word
  for (genvar i = 0; i < 8; i++) begin : g_word
    logic        word_en;
    logic        word_clk;
    logic [15:0] word;

    assign word_en = push && wr_binary[2:0] == i;

    clock_gate u_gate (
      .clk     (wr_clk),
      .en      (word_en),
      .test_en (scan_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk)
      word <= wr_data;

    assign storage[i] = word;
  end

  // Pointer synchronizers
  for (genvar i = 0; i < 4; i++) begin : g_sync
    sync_bit u_rd_to_wr (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (rd_gray_pointer[i]),
      .q     (rd_gray_at_wr[i])
    );

    sync_bit u_wr_to_rd (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (wr_gray_pointer[i]),
      .q     (wr_gray_at_rd[i])
    );
  end

  // Read pointer
  assign rd_gray_pointer = {rd_binary[3], rd_gray};
  assign empty = rd_gray_pointer == wr_gray_at_rd;
  assign pop = rd_en & ~empty & ~rd_clear;
  assign rd_binary_next = rd_binary + 4'd1;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_binary <= 4'd0;
      rd_gray   <= 3'd0;
      rd_valid  <= 1'b0;
    end else if (rd_clear) begin
      rd_binary <= 4'd0;
      rd_gray   <= 3'd0;
      rd_valid  <= 1'b0;
    end else begin
      rd_valid <= pop;
      if (pop) begin
        rd_binary <= rd_binary_next;
        rd_gray   <= rd_binary_next[2:0] ^ rd_binary_next[3:1];
      end
    end
  end

  // Read word
  clock_gate u_rd_data_gate (
    .clk     (rd_clk),
    .en      (pop),
    .test_en (scan_en),
    .gclk    (rd_data_clk)
  );

  always_ff @(posedge rd_data_clk)
    rd_data <= storage[rd_binary[2:0]];

endmodule
