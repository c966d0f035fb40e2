// Unit testbench of the ingress FIFO over random clock ratios
`timescale 1ns / 1ps

module infra_fifo_tb;

  logic        wr_clk = 1'b0;
  logic        rd_clk = 1'b0;
  realtime     wr_half = 50.0;
  realtime     rd_half = 4.35;
  logic        wr_rst_n = 1'b1;
  logic        rd_rst_n = 1'b1;
  logic        wr_clear = 1'b0;
  logic        rd_clear = 1'b0;
  logic        wr_en = 1'b0;
  logic        rd_en = 1'b0;
  logic [15:0] wr_data = '0;
  logic        wr_full;
  logic        rd_valid;
  logic [15:0] rd_data;

  int          errors = 0;
  int          pushed = 0;
  int          popped = 0;
  int          taken = 0;
  logic [15:0] expected [$];
  logic [3:0]  last_wr_gray = '0;
  logic [3:0]  last_rd_gray = '0;
  int          write_percent = 100;
  int          read_percent = 100;

  ingress_fifo dut (
    .wr_clk   (wr_clk),
    .wr_rst_n (wr_rst_n),
    .wr_clear (wr_clear),
    .wr_en    (wr_en),
    .wr_data  (wr_data),
    .wr_full  (wr_full),
    .rd_clk   (rd_clk),
    .rd_rst_n (rd_rst_n),
    .rd_clear (rd_clear),
    .rd_en    (rd_en),
    .rd_valid (rd_valid),
    .rd_data  (rd_data),
    .scan_en  (1'b0)
  );

  always #(wr_half) wr_clk = ~wr_clk;
  always #(rd_half) rd_clk = ~rd_clk;

  function automatic bit several_bits(input logic [3:0] value);
    return (value & (value - 4'd1)) != 4'd0;
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
  endtask

  // Scoreboard
  always @(posedge wr_clk) begin
    if (wr_rst_n && !wr_clear && wr_en && !wr_full) begin
      expected.push_back(wr_data);
      pushed++;
      if (pushed - taken > 8)
        fail($sformatf("%0d words held, more than the depth", pushed - taken));
    end
  end

  // A word leaves the storage at its pop, one cycle before rd_valid
  always @(posedge rd_clk)
    if (dut.pop)
      taken++;

  always @(posedge rd_clk) begin
    if (rd_valid) begin
      popped++;
      if (expected.size() == 0)
        fail("word read from an empty FIFO");
      else begin
        logic [15:0] want;
        want = expected.pop_front();
        if (rd_data !== want)
          fail($sformatf("read %h, expected %h", rd_data, want));
      end
    end
  end

  // Gray pointers change one bit per edge
  always @(posedge wr_clk) begin
    #0.1;
    if (wr_rst_n && !wr_clear && several_bits(dut.wr_gray_pointer ^ last_wr_gray))
      fail($sformatf("write Gray pointer %b -> %b", last_wr_gray, dut.wr_gray_pointer));
    last_wr_gray = dut.wr_gray_pointer;
  end

  always @(posedge rd_clk) begin
    #0.1;
    if (rd_rst_n && !rd_clear && several_bits(dut.rd_gray_pointer ^ last_rd_gray))
      fail($sformatf("read Gray pointer %b -> %b", last_rd_gray, dut.rd_gray_pointer));
    last_rd_gray = dut.rd_gray_pointer;
  end

  // Random stimulus on the falling edges
  always @(negedge wr_clk) begin
    wr_en <= $urandom_range(99) < write_percent;
    wr_data <= 16'($urandom);
  end

  always @(negedge rd_clk)
    rd_en <= $urandom_range(99) < read_percent;

  task automatic reset_both();
    wr_rst_n = 1'b0;
    rd_rst_n = 1'b0;
    #(4 * (wr_half > rd_half ? wr_half : rd_half));
    expected.delete();
    taken = pushed;
    last_wr_gray = '0;
    last_rd_gray = '0;
    @(negedge wr_clk) wr_rst_n = 1'b1;
    @(negedge rd_clk) rd_rst_n = 1'b1;
  endtask

  task automatic drain();
    write_percent = 0;
    read_percent = 100;
    repeat (20) @(posedge wr_clk);
    repeat (20) @(posedge rd_clk);
    if (expected.size() != 0)
      fail($sformatf("%0d words never came out", expected.size()));
  endtask

  // Fill with the reader stopped: exactly eight words go in, then full
  task automatic fill_and_empty();
    int start;
    drain();
    read_percent = 0;
    repeat (10) @(posedge wr_clk);
    repeat (10) @(posedge rd_clk);
    start = pushed;
    write_percent = 100;
    repeat (30) @(posedge wr_clk);
    if (pushed - start != 8)
      fail($sformatf("%0d words accepted with the reader stopped", pushed - start));
    if (!wr_full)
      fail("full not set with eight words held");
    write_percent = 0;
    start = popped;
    read_percent = 100;
    repeat (40) @(posedge rd_clk);
    if (popped - start != 8)
      fail($sformatf("%0d words read back after a fill", popped - start));
    repeat (10) @(posedge wr_clk);
    if (wr_full)
      fail("full still set after the FIFO was emptied");
  endtask

  // A single word on an empty FIFO shows within five read cycles: one to
  // align, two in the synchronizer, one to pop and one to register.
  task automatic latency();
    int cycles;
    write_percent = 0;
    read_percent = 100;
    repeat (10) @(posedge wr_clk);
    repeat (10) @(posedge rd_clk);
    @(posedge wr_clk);
    write_percent = 100;
    @(posedge wr_clk);
    write_percent = 0;
    cycles = 0;
    while (!rd_valid && cycles < 20) begin
      @(posedge rd_clk);
      #0.1;
      cycles++;
    end
    if (cycles > 5)
      fail($sformatf("single word took %0d read cycles", cycles));
  endtask

  // Both clears in mid-traffic leave an empty FIFO that works again
  task automatic clear_both();
    write_percent = 60;
    read_percent = 30;
    repeat (25) @(posedge wr_clk);
    @(negedge rd_clk) rd_clear = 1'b1;
    @(negedge wr_clk) wr_clear = 1'b1;
    repeat (4) @(posedge wr_clk);
    repeat (4) @(posedge rd_clk);
    expected.delete();
    taken = pushed;
    @(negedge wr_clk) wr_clear = 1'b0;
    @(negedge rd_clk) rd_clear = 1'b0;
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    // A reset that starts low gives the flops no edge, so it falls here
    #1.0;
    reset_both();
    fill_and_empty();
    latency();
    drain();

    for (int trial = 0; trial < 40; trial++) begin
      wr_half = 2.0 + $urandom_range(5800) / 100.0;
      rd_half = 2.0 + $urandom_range(5800) / 100.0;
      if (trial == 0) begin
        wr_half = 50.0;
        rd_half = 4.3475;
      end
      reset_both();
      write_percent = $urandom_range(100, 10);
      read_percent = $urandom_range(100, 10);
      repeat (300) @(posedge wr_clk);
      if (trial % 4 == 1)
        clear_both();
      write_percent = $urandom_range(100, 10);
      read_percent = $urandom_range(100, 10);
      repeat (200) @(posedge wr_clk);
      drain();
      fill_and_empty();
      latency();
      drain();
    end

    $display("FIGURE fifo_words %0d", popped);
    if (errors == 0 && popped > 3000)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, %0d words", errors, popped);
    $finish;
  end

  initial begin
    #50ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
