// Regressor at four lanes against the model's trace
`timescale 1ns/1ps

module datapath_regressor_tb;

  localparam int MaxSymbols = 1024;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             clear = 1'b0;
  logic [7:0]       frame_len;
  logic             x_build = 1'b0;
  logic [6:0]       x_index = '0;
  logic             x_ready;
  logic             rd_en;
  logic [8:0]       rd_addr;
  logic [47:0]      rd_data;
  logic             fb_valid = 1'b0;
  logic [11:0]      fb_re = '0;
  logic [11:0]      fb_im = '0;
  logic [11:0]      cos_value = 12'd2047;
  logic [11:0]      sin_value = '0;
  logic             bc_x_start = 1'b0;
  logic             bc_u_start = 1'b0;
  logic             bc_valid;
  logic [15:0]      bc_re;
  logic [15:0]      bc_im;
  logic [3:0]       uo_valid = '0;
  logic [3:0][15:0] uo_re = '0;
  logic [3:0][15:0] uo_im = '0;

  regressor dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (clear),
    .scan_en    (1'b0),
    .frame_len  (frame_len),
    .x_build    (x_build),
    .x_index    (x_index),
    .x_ready    (x_ready),
    .rd_en      (rd_en),
    .rd_addr    (rd_addr),
    .rd_data    (rd_data),
    .fb_valid   (fb_valid),
    .fb_re      (fb_re),
    .fb_im      (fb_im),
    .cos_value  (cos_value),
    .sin_value  (sin_value),
    .bc_x_start (bc_x_start),
    .bc_u_start (bc_u_start),
    .bc_valid   (bc_valid),
    .bc_re      (bc_re),
    .bc_im      (bc_im),
    .uo_valid   (uo_valid),
    .uo_re      (uo_re),
    .uo_im      (uo_im)
  );

  always #4.3475 clk = ~clk;

  int errors = 0;
  int checks = 0;
  string fault = "";

  // Sample buffer stand-in, read data two cycles after rd_en
  logic [47:0] buffer [512];
  logic [47:0] read_stage;

  always @(posedge clk) begin
    if (rd_en) begin
      read_stage <= buffer[rd_addr];
      if (32'(rd_addr) >= 4 * int'(frame_len)) begin
        errors++;
        $display("ERROR: read of word %0d outside the frame", rd_addr);
      end
    end
    rd_data <= read_stage;
  end

  // Trace of the case
  string       directory;
  string       case_name;
  logic [23:0] trace_x [32 * MaxSymbols];
  logic [31:0] trace_u [32 * MaxSymbols];
  logic [23:0] trace_d [MaxSymbols];
  logic [11:0] trace_cos [MaxSymbols];
  logic [11:0] trace_sin [MaxSymbols];
  logic [7:0]  settings [8];
  int          passes;
  int          symbol_count;

  function automatic int line_count(input string path);
    int    file;
    int    count;
    string line;
    file = $fopen(path, "r");
    if (file == 0)
      return 0;
    count = 0;
    while ($fgets(line, file) > 0)
      count++;
    $fclose(file);
    return count;
  endfunction

  function automatic void compare(input string name, input int symbol, input int word,
                                  input logic [31:0] seen, input logic [31:0] wanted);
    checks++;
    if (seen !== wanted) begin
      errors++;
      $display("ERROR symbol %0d word %0d: %s = %h, expected %h", symbol, word, name, seen, wanted);
    end
  endfunction

  // Broadcast checker: every cycle of a pass carries its word, and no other cycle has bc_valid
  int expect_x = -1;
  int expect_u = -1;
  bit unchecked = 1'b0;
  int x_word;
  int u_cycle;

  always @(posedge clk) begin
    if (expect_x >= 0) begin
      compare("x bc_valid", expect_x, x_word, 32'(bc_valid), 1);
      compare("x", expect_x, x_word, {bc_re, bc_im},
              {{4{trace_x[32 * expect_x + x_word % 32][23]}}, trace_x[32 * expect_x + x_word % 32][23:12],
               {4{trace_x[32 * expect_x + x_word % 32][11]}}, trace_x[32 * expect_x + x_word % 32][11:0]});
      if (x_word == 255)
        expect_x <= -1;
      x_word <= x_word + 1;
    end else if (expect_u >= 0) begin
      compare("u bc_valid", expect_u, u_cycle / 2, 32'(bc_valid), 1);
      compare("u", expect_u, u_cycle / 2, {bc_re, bc_im}, trace_u[32 * expect_u + (u_cycle / 2) % 32]);
      if (u_cycle == 511)
        expect_u <= -1;
      u_cycle <= u_cycle + 1;
    end else if (bc_valid && !unchecked) begin
      errors++;
      $display("ERROR: bc_valid outside a broadcast");
    end
  end

  task automatic build(input int symbol, input int n);
    cos_value = trace_cos[symbol];
    sin_value = trace_sin[symbol];
    x_index = 7'(n);
    x_build = 1'b1;
    @(negedge clk);
    x_build = 1'b0;
    @(negedge clk);
    compare("x_ready cleared", symbol, 0, 32'(x_ready), 0);
    for (int i = 0; i < 70 && !x_ready; i++)
      @(negedge clk);
    compare("x_ready", symbol, 0, 32'(x_ready), 1);
  endtask

  // Lane k answers k cycles after lane 0, to show that the quarters fill on their own. The
  // fault "u_swap" gives lane 1's rows to lane 2 and back, which must fail.
  task automatic collect_u(input int symbol);
    for (int step = 0; step < 11; step++) begin
      for (int k = 0; k < 4; k++) begin
        int row;
        int source;
        row = step - k;
        source = fault == "u_swap" && (k == 1 || k == 2) ? 3 - k : k;
        uo_valid[k] = row >= 0 && row < 8;
        if (uo_valid[k]) begin
          uo_re[k] = trace_u[32 * symbol + 8 * source + row][31:16];
          uo_im[k] = trace_u[32 * symbol + 8 * source + row][15:0];
        end
      end
      @(negedge clk);
      uo_valid = '0;
      repeat (step % 3) @(negedge clk);
    end
  endtask

  initial begin : stimulus
    int length;
    if (!$value$plusargs("vectors=%s", directory))
      directory = "build/datapath/vectors";
    if (!$value$plusargs("case=%s", case_name))
      case_name = "w24";
    void'($value$plusargs("fault=%s", fault));
    $readmemh({directory, "/", case_name, "/settings.hex"}, settings);
    $readmemh({directory, "/", case_name, "/buffer.hex"}, buffer);
    $readmemh({directory, "/", case_name, "/x.hex"}, trace_x);
    $readmemh({directory, "/", case_name, "/u.hex"}, trace_u);
    $readmemh({directory, "/", case_name, "/d.hex"}, trace_d);
    $readmemh({directory, "/", case_name, "/cos.hex"}, trace_cos);
    $readmemh({directory, "/", case_name, "/sin.hex"}, trace_sin);
    symbol_count = line_count({directory, "/", case_name, "/cos.hex"});
    if (symbol_count == 0 || line_count({directory, "/", case_name, "/buffer.hex"}) != 512)
      $fatal(1, "no vectors under %s/%s", directory, case_name);
    length = int'(settings[0]);
    passes = int'(settings[1]);
    frame_len = settings[0];

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    build(0, 0);

    for (int p = 0; p < passes; p++) begin
      for (int n = 0; n < length; n++) begin
        int symbol;
        symbol = p * length + n;

        // u pass broadcast of x(n)
        bc_x_start = 1'b1;
        @(negedge clk);
        bc_x_start = 1'b0;
        x_word = 0;
        expect_x = symbol;
        repeat (20) @(negedge clk);
        collect_u(symbol);
        while (expect_x >= 0)
          @(negedge clk);
        repeat (12) @(negedge clk);

        // update pass broadcast of u, with the decision and the next x during it
        bc_u_start = 1'b1;
        @(negedge clk);
        bc_u_start = 1'b0;
        u_cycle = 0;
        expect_u = symbol;
        repeat (5) @(negedge clk);
        fb_valid = 1'b1;
        fb_re = trace_d[symbol][23:12];
        fb_im = trace_d[symbol][11:0];
        @(negedge clk);
        fb_valid = 1'b0;
        repeat (6) @(negedge clk);
        if (symbol + 1 < symbol_count)
          build(symbol + 1, (n + 1) % length);
        while (expect_u >= 0)
          @(negedge clk);
        repeat (3) @(negedge clk);
      end
    end

    // A core reset during the u broadcast stops it at once
    unchecked = 1'b1;
    bc_x_start = 1'b1;
    @(negedge clk);
    bc_x_start = 1'b0;
    repeat (20) @(negedge clk);
    clear = 1'b1;
    @(negedge clk);
    clear = 1'b0;
    @(negedge clk);
    compare("bc_valid after clear", -1, 0, 32'(bc_valid), 0);
    compare("x_ready after clear", -1, 0, 32'(x_ready), 0);
    unchecked = 1'b0;
    repeat (600) @(negedge clk);

    if (errors != 0)
      $fatal(1, "datapath_regressor_tb: FAIL, %0d errors in %0d checks", errors, checks);
    $display("datapath_regressor_tb: PASS, %0d checks over %0d symbols of %s", checks, symbol_count, case_name);
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "datapath_regressor_tb: watchdog");
  end

endmodule
