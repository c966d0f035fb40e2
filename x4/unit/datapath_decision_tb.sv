// Phase loop and soft mapper with four lanes' partials against the model's per-symbol trace
`timescale 1ns/1ps

module datapath_decision_tb;

  localparam int MaxSymbols = 1024;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             clear = 1'b0;
  logic             frame_begin = 1'b0;
  logic             pass_start = 1'b0;
  logic [3:0]       pll_k1;
  logic [3:0]       pll_k2;
  logic [7:0]       llr_scale;
  logic [6:0]       sym_index = '0;
  logic             train_long = 1'b0;
  int               training = 8;
  logic             pass_first = 1'b1;
  logic [3:0]       part_valid = '0;
  logic [3:0][32:0] part_y_re = '0;
  logic [3:0][32:0] part_y_im = '0;
  logic             soft_fetch = 1'b0;
  logic [7:0]       fb_rd_llr = '0;
  logic             fb_rd_en;
  logic             eq_wr_en;
  logic [7:0]       eq_wr_llr;
  logic [11:0]      soft_re;
  logic [11:0]      soft_im;
  logic             z_valid;
  logic [13:0]      z_re;
  logic [13:0]      z_im;
  logic             fb_valid;
  logic [11:0]      fb_re;
  logic [11:0]      fb_im;
  logic [13:0]      err_re;
  logic [13:0]      err_im;
  logic             phase_valid;
  logic [11:0]      cos_value;
  logic [11:0]      sin_value;

  phase_loop u_phase_loop (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (clear),
    .scan_en     (1'b0),
    .frame_begin (frame_begin),
    .pass_start  (pass_start),
    .pll_k1      (pll_k1),
    .pll_k2      (pll_k2),
    .sym_index   (sym_index),
    .train_long  (train_long),
    .pass_first  (pass_first),
    .part_valid  (part_valid),
    .part_y_re   (part_y_re),
    .part_y_im   (part_y_im),
    .soft_re     (soft_re),
    .soft_im     (soft_im),
    .z_valid     (z_valid),
    .z_re        (z_re),
    .z_im        (z_im),
    .fb_valid    (fb_valid),
    .fb_re       (fb_re),
    .fb_im       (fb_im),
    .err_re      (err_re),
    .err_im      (err_im),
    .phase_valid (phase_valid),
    .cos_value   (cos_value),
    .sin_value   (sin_value)
  );

  soft_mapper u_soft_mapper (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (clear),
    .scan_en    (1'b0),
    .llr_scale  (llr_scale),
    .sym_index  (sym_index),
    .train_long (train_long),
    .z_valid    (z_valid),
    .z_re       (z_re),
    .z_im       (z_im),
    .eq_wr_en   (eq_wr_en),
    .eq_wr_llr  (eq_wr_llr),
    .soft_fetch (soft_fetch),
    .fb_rd_en   (fb_rd_en),
    .fb_rd_llr  (fb_rd_llr),
    .soft_re    (soft_re),
    .soft_im    (soft_im)
  );

  always #4.3475 clk = ~clk;

  // Trace of the case
  string       directory;
  string       case_name;
  logic [71:0] trace_y_part [4 * MaxSymbols];
  logic [31:0] trace_y [MaxSymbols];
  logic [31:0] trace_z [MaxSymbols];
  logic [23:0] trace_d [MaxSymbols];
  logic [31:0] trace_e [MaxSymbols];
  logic [15:0] trace_pd [MaxSymbols];
  logic [15:0] trace_theta [MaxSymbols];
  logic [15:0] trace_freq [MaxSymbols];
  logic [11:0] trace_cos [MaxSymbols];
  logic [11:0] trace_sin [MaxSymbols];
  logic [15:0] trace_llr [MaxSymbols];
  logic [15:0] trace_fb_llr [MaxSymbols];
  logic [7:0]  settings [8];
  int          frame_len;
  int          passes;
  int          symbol_count;
  int          errors = 0;
  int          checks = 0;
  int          cycle = 0;
  string       fault = "";
  logic        spoil_y = 1'b0;

  always @(posedge clk)
    cycle <= cycle + 1;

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

  function automatic void compare(input string name, input int symbol, input logic [31:0] seen,
                                  input logic [31:0] wanted);
    checks++;
    if (seen !== wanted) begin
      errors++;
      $display("ERROR symbol %0d: %s = %h, expected %h", symbol, name, seen, wanted);
    end
  endfunction

  // Checks of the current symbol, by the cycle in which each value appears
  int current = -1;
  int y_cycle;
  int llr_seen;

  always @(posedge clk) begin
    if (u_phase_loop.y_valid) begin
      y_cycle <= cycle;
      compare("y", current, {u_phase_loop.operand_a_re[13:0], 2'b00, u_phase_loop.operand_a_im[13:0], 2'b00},
              {trace_y[current][29:16] ^ {13'd0, spoil_y && current == 5}, 2'b00, trace_y[current][13:0], 2'b00});
      compare("theta", current, 32'(u_phase_loop.theta), 32'(trace_theta[current]));
      compare("cos", current, {20'd0, cos_value}, 32'(trace_cos[current]));
      compare("sin", current, {20'd0, sin_value}, 32'(trace_sin[current]));
    end
    if (z_valid) begin
      compare("z latency", current, cycle - y_cycle, 2);
      compare("z", current, {2'b00, z_re, 2'b00, z_im}, {2'b00, trace_z[current][29:16], 2'b00, trace_z[current][13:0]});
    end
    if (fb_valid) begin
      compare("d latency", current, cycle - y_cycle, 3);
      compare("d", current, {8'd0, fb_re, fb_im}, {8'd0, trace_d[current]});
    end
    if (u_phase_loop.detect_valid)
      compare("pd", current, {16'd0, u_phase_loop.detect}, 32'(trace_pd[current]));
    if (phase_valid) begin
      compare("phase latency", current, cycle - y_cycle, 9);
      compare("e", current, {2'b00, err_re, 2'b00, err_im}, {2'b00, trace_e[current][29:16], 2'b00, trace_e[current][13:0]});
      compare("freq", current, {16'd0, u_phase_loop.frequency}, 32'(trace_freq[current]));
    end
    if (eq_wr_en) begin
      compare("llr", current, 32'(eq_wr_llr), 32'(llr_seen == 0 ? trace_llr[current][15:8] : trace_llr[current][7:0]));
      llr_seen <= llr_seen + 1;
    end
  end

  // LLR memory 1 stand-in: the decoder's LLRs of the symbol, in-phase first
  logic read_issued = 1'b0;
  int   read_count = 0;

  always @(posedge clk) begin
    read_issued <= fb_rd_en;
    if (read_issued) begin
      fb_rd_llr <= read_count == 0 ? trace_fb_llr[current][15:8] : trace_fb_llr[current][7:0];
      read_count <= read_count + 1;
    end
  end

  initial begin : stimulus
    if (!$value$plusargs("vectors=%s", directory))
      directory = "build/datapath/vectors";
    if (!$value$plusargs("case=%s", case_name))
      case_name = "w24";
    void'($value$plusargs("fault=%s", fault));

    // The fault "y" spoils the expected y of symbol 5
    spoil_y = fault == "y";
    $readmemh({directory, "/", case_name, "/settings.hex"}, settings);
    $readmemh({directory, "/", case_name, "/y_part.hex"}, trace_y_part);
    $readmemh({directory, "/", case_name, "/y.hex"}, trace_y);
    $readmemh({directory, "/", case_name, "/z.hex"}, trace_z);
    $readmemh({directory, "/", case_name, "/d.hex"}, trace_d);
    $readmemh({directory, "/", case_name, "/e.hex"}, trace_e);
    $readmemh({directory, "/", case_name, "/pd.hex"}, trace_pd);
    $readmemh({directory, "/", case_name, "/theta.hex"}, trace_theta);
    $readmemh({directory, "/", case_name, "/freq.hex"}, trace_freq);
    $readmemh({directory, "/", case_name, "/cos.hex"}, trace_cos);
    $readmemh({directory, "/", case_name, "/sin.hex"}, trace_sin);
    $readmemh({directory, "/", case_name, "/llr.hex"}, trace_llr);
    $readmemh({directory, "/", case_name, "/fb_llr.hex"}, trace_fb_llr);
    symbol_count = line_count({directory, "/", case_name, "/y.hex"});
    if (symbol_count == 0)
      $fatal(1, "no vectors under %s/%s", directory, case_name);
    frame_len = int'(settings[0]);
    passes = int'(settings[1]);
    pll_k1 = settings[3][3:0];
    pll_k2 = settings[4][3:0];
    llr_scale = settings[5];
    training = settings[7] === 8'd16 ? 16 : 8;
    train_long = training == 16;
    if (symbol_count != frame_len * passes)
      $fatal(1, "trace has %0d symbols for %0d x %0d", symbol_count, frame_len, passes);

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    frame_begin = 1'b1;
    @(negedge clk);
    frame_begin = 1'b0;

    for (int p = 0; p < passes; p++) begin
      pass_start = 1'b1;
      @(negedge clk);
      pass_start = 1'b0;
      repeat (3) @(negedge clk);
      for (int n = 0; n < frame_len; n++) begin
        current = p * frame_len + n;
        sym_index = 7'(n);
        pass_first = p == 0;
        llr_seen = 0;
        read_count = 0;

        // soft symbols ahead of the partials, as in the u pass
        if (p > 0 && n >= training) begin
          soft_fetch = 1'b1;
          @(negedge clk);
          soft_fetch = 1'b0;
          repeat (6) @(negedge clk);
        end

        // The four partials in one cycle, as the lanes deliver them, and in every fifth
        // symbol in two pairs a cycle apart, lanes 3 and 1 first
        if (n % 5 == 4) begin
          part_valid = 4'b1010;
          for (int k = 1; k < 4; k += 2) begin
            part_y_re[k] = trace_y_part[4 * current + k][68:36];
            part_y_im[k] = trace_y_part[4 * current + k][32:0];
          end
          @(negedge clk);
          part_valid = 4'b0101;
          for (int k = 0; k < 4; k += 2) begin
            part_y_re[k] = trace_y_part[4 * current + k][68:36];
            part_y_im[k] = trace_y_part[4 * current + k][32:0];
          end
        end else begin
          part_valid = 4'b1111;
          for (int k = 0; k < 4; k++) begin
            part_y_re[k] = trace_y_part[4 * current + k][68:36];
            part_y_im[k] = trace_y_part[4 * current + k][32:0];
          end
        end
        @(negedge clk);
        part_valid = 4'b0000;
        repeat (14) @(negedge clk);
        if (n >= training)
          compare("llr count", current, llr_seen, 2);
      end
    end

    if (errors != 0)
      $fatal(1, "datapath_decision_tb: FAIL, %0d errors in %0d checks", errors, checks);
    $display("datapath_decision_tb: PASS, %0d checks over %0d symbols of %s at T = %0d", checks, symbol_count, case_name,
             training);
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "datapath_decision_tb: watchdog");
  end

endmodule
