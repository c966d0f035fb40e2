// Reciprocal with four lanes' partials against the reference model
`timescale 1ns/1ps

module datapath_reciprocal_tb;

  localparam int MaxRows = 65536;
  localparam int MaxSymbols = 1024;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             clear = 1'b0;
  logic [4:0]       lambda = 5'd4;
  logic             inv_start = 1'b0;
  logic [3:0]       part_valid = '0;
  logic [3:0][33:0] part_xhu = '0;
  logic [3:0]       p_large = '0;
  logic [3:0]       dut_p_large;
  logic             r_valid;
  logic [15:0]      gain_r;
  logic [15:0]      gain_inv_lambda;
  logic             p_restart;

  reciprocal dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .clear           (clear),
    .scan_en         (1'b0),
    .lambda          (lambda),
    .inv_start       (inv_start),
    .part_valid      (part_valid),
    .part_xhu        (part_xhu),
    .p_large         (dut_p_large),
    .r_valid         (r_valid),
    .gain_r          (gain_r),
    .gain_inv_lambda (gain_inv_lambda),
    .p_restart       (p_restart)
  );

  always #4.3475 clk = ~clk;

  // Vectors
  string       directory;
  string       case_name;
  logic [171:0] rows [MaxRows];
  logic [35:0] trace_xhu [4 * MaxSymbols];
  logic [35:0] trace_dn [MaxSymbols];
  logic [15:0] trace_r [MaxSymbols];
  logic [15:0] trace_inv [MaxSymbols];
  logic        trace_flag [4 * MaxSymbols];
  logic        trace_restart [MaxSymbols];
  logic        trace_decision [MaxSymbols];
  logic [15:0] inverse_table [32];
  logic [7:0]  settings [8];
  int          row_count;
  int          symbol_count;
  int          errors = 0;
  int          checks = 0;
  string       fault = "";

  // Restart decision as the specification gives it: the OR of the four lanes' flags. The
  // fault "or" leaves lane 3's flag out of the bench's expectation, and "flag3" keeps lane
  // 3's flag from the unit, both of which must fail.
  logic drop_flag3 = 1'b0;

  assign dut_p_large = drop_flag3 ? {1'b0, p_large[2:0]} : p_large;

  function automatic logic flags_or(input logic [3:0] flags);
    if (fault == "or")
      return |flags[2:0];
    return |flags;
  endfunction

  // Expected results in issue order
  logic [15:0] expected [$];
  int          issued_at [$];
  int          cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // r must appear exactly seven cycles after the last partial sum and in gain_r
  // one cycle later: input register, sum, and the five pipeline stages.
  logic        check_gain = 1'b0;
  logic [15:0] check_value;

  always @(posedge clk) begin
    check_gain <= r_valid;
    if (r_valid) begin
      if (expected.size() == 0) begin
        fail("r_valid without a request");
        errors++;
      end else begin
        check_value <= expected.pop_front();
        if (cycle - issued_at[0] != 7) begin
          fail($sformatf("r_valid %0d cycles after the partial sums, expected 7", cycle - issued_at[0]));
          errors++;
        end
        void'(issued_at.pop_front());
      end
    end
    if (check_gain) begin
      checks++;
      if (gain_r !== check_value) begin
        fail($sformatf("r = %0d, expected %0d", gain_r, check_value));
        errors++;
      end
    end
  end

  // Restart decision in every cycle
  // A denominator whose last partial arrives in cycle t is summed in t + 1, and in t + 2 the
  // decision register takes the OR of the four lanes' flags of that cycle with the test of the
  // denominator against the clamp. A core reset in t or t + 1 drops the sum, and clear and
  // inv_start drop the decision in any cycle.
  logic restart_expected = 1'b0;
  int   decision_at [$];
  logic decision_low [$];
  int   restart_checks = 0;
  int   restart_cycles = 0;
  int   restart_loads = 0;
  int   restart_low_loads = 0;
  int   restart_drops_clear = 0;
  int   restart_drops_inverse = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      restart_checks++;
      if (restart_expected)
        restart_cycles++;
      if (p_restart !== restart_expected) begin
        fail($sformatf("p_restart = %b, expected %b", p_restart, restart_expected));
        errors++;
      end
      if (clear) begin
        while (decision_at.size() != 0 && decision_at[0] <= cycle + 2) begin
          void'(decision_at.pop_front());
          void'(decision_low.pop_front());
        end
        restart_drops_clear += restart_expected;
        restart_expected = 1'b0;
      end else if (inv_start) begin
        restart_drops_inverse += restart_expected;
        restart_expected = 1'b0;
        if (decision_at.size() != 0 && decision_at[0] == cycle) begin
          void'(decision_at.pop_front());
          void'(decision_low.pop_front());
        end
      end else if (decision_at.size() != 0 && decision_at[0] == cycle) begin
        restart_expected = flags_or(p_large) || decision_low[0];
        restart_loads += restart_expected;
        restart_low_loads += decision_low[0];
        void'(decision_at.pop_front());
        void'(decision_low.pop_front());
      end
    end else begin
      restart_expected = 1'b0;
    end
  end

  // Lines of a vector file, 0 when it cannot be read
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

  function automatic void fail(input string message);
    $display("ERROR at %0t: %s", $time, message);
  endfunction

  // Four partials from a row of recip.hex, all in one cycle
  task automatic issue_row(input int row);
    part_valid <= 4'b1111;
    for (int k = 0; k < 4; k++)
      part_xhu[k] <= rows[row][165 - 36 * k -: 34];
    expected.push_back(fault == "r" && row == 100 ? rows[row][15:0] ^ 16'd1 : rows[row][15:0]);
    issued_at.push_back(cycle);
    decision_at.push_back(cycle + 2);
    decision_low.push_back(rows[row][168]);
    @(negedge clk);
    part_valid <= 4'b0000;
  endtask

  // The same, with the lanes' partials in the order and cycles given by the permutation:
  // lane order[k] delivers k-th, with gap cycles between them
  task automatic issue_spread(input int row, input logic [3:0][1:0] order, input int gap);
    for (int k = 0; k < 4; k++) begin
      part_valid <= 4'b0001 << order[k];
      part_xhu[order[k]] <= rows[row][165 - 36 * int'(order[k]) -: 34];
      if (k == 3) begin
        expected.push_back(rows[row][15:0]);
        issued_at.push_back(cycle);
        decision_at.push_back(cycle + 2);
        decision_low.push_back(rows[row][168]);
      end
      @(negedge clk);
      part_valid <= 4'b0000;
      if (k < 3)
        repeat (gap) @(negedge clk);
    end
  endtask

  task automatic inverse(input logic [15:0] value);
    inv_start <= 1'b1;
    @(negedge clk);
    inv_start <= 1'b0;
    repeat (9) @(negedge clk);
    checks++;
    if (gain_inv_lambda !== value) begin
      fail($sformatf("1 / lambda = %0d, expected %0d", gain_inv_lambda, value));
      errors++;
    end
  endtask

  // p_restart at a negedge against a value the sequence gives
  task automatic expect_restart(input logic value, input string what);
    checks++;
    if (p_restart !== value) begin
      fail($sformatf("p_restart = %b %s, expected %b", p_restart, what, value));
      errors++;
    end
  endtask

  // One denominator from a row of recip.hex with the given flags in its decision cycle and
  // other flags around it, then the decision over 40 cycles of changing flags
  task automatic decide(input int row, input logic [3:0] flags, input logic value,
                        input string what);
    lambda <= rows[row][23:16];
    p_large <= ~flags;
    issue_row(row);
    @(negedge clk);
    p_large <= flags;
    @(negedge clk);
    p_large <= ~flags;
    for (int k = 0; k < 40; k++) begin
      expect_restart(value, what);
      p_large <= 4'($urandom_range(0, 15));
      @(negedge clk);
    end
  endtask

  // First row of recip.hex with the given LAMBDA and denominator
  function automatic int row_of(input int setting, input logic signed [39:0] dn);
    logic signed [39:0] sum;
    for (int i = 0; i < row_count; i++) begin
      sum = 40'((256 - setting) << 15);
      for (int k = 0; k < 4; k++)
        sum += {{4{rows[i][167 - 36 * k]}}, rows[i][167 - 36 * k -: 36]};
      if (int'(rows[i][23:16]) == setting && sum == dn)
        return i;
    end
    return -1;
  endfunction

  task automatic find_row(input int setting, input logic signed [39:0] dn, output int row);
    row = row_of(setting, dn);
    if (row < 0)
      $fatal(1, "no denominator %0d at LAMBDA %0d in recip.hex", dn, setting);
  endtask

  initial begin : stimulus
    int at_clamp;
    int below_clamp;
    int above_clamp;
    int normal;
    int negative;
    logic [3:0][1:0] order;
    void'($value$plusargs("fault=%s", fault));
    drop_flag3 = fault == "flag3";
    if (!$value$plusargs("vectors=%s", directory))
      directory = "build/datapath/vectors";
    if (!$value$plusargs("case=%s", case_name))
      case_name = "w24";
    $readmemh({directory, "/recip.hex"}, rows);
    $readmemh({directory, "/", case_name, "/xhu_part.hex"}, trace_xhu);
    $readmemh({directory, "/", case_name, "/dn.hex"}, trace_dn);
    $readmemh({directory, "/", case_name, "/r.hex"}, trace_r);
    $readmemh({directory, "/", case_name, "/inv_lambda.hex"}, trace_inv);
    $readmemh({directory, "/", case_name, "/settings.hex"}, settings);
    $readmemh({directory, "/", case_name, "/p_large.hex"}, trace_flag);
    $readmemh({directory, "/", case_name, "/restart.hex"}, trace_restart);
    $readmemh({directory, "/", case_name, "/decision.hex"}, trace_decision);
    $readmemh({directory, "/inverse.hex"}, inverse_table);
    row_count = line_count({directory, "/recip.hex"});
    symbol_count = line_count({directory, "/", case_name, "/r.hex"});
    if (row_count == 0 || symbol_count == 0)
      $fatal(1, "no vectors under %s", directory);
    if (line_count({directory, "/", case_name, "/p_large.hex"}) != 4 * symbol_count
        || line_count({directory, "/", case_name, "/restart.hex"}) != symbol_count
        || line_count({directory, "/", case_name, "/decision.hex"}) != symbol_count
        || line_count({directory, "/inverse.hex"}) != 17)
      $fatal(1, "no range flags, restarts or 1 / lambda table under %s", directory);

    repeat (3) @(negedge clk);
    rst_n <= 1'b1;
    repeat (2) @(negedge clk);

    // Edge and random denominators, one sum every second cycle, with random lane flags
    for (int i = 0; i < row_count; i++) begin
      lambda <= rows[i][23:16];
      p_large <= 4'($urandom_range(0, 15));
      issue_row(i);
      p_large <= 4'($urandom_range(0, 15));
      @(negedge clk);
    end
    repeat (10) @(negedge clk);

    // The lanes' partials in every order of arrival, one to three cycles apart
    for (int i = 0; i < 48; i++) begin
      int row;
      row = (i * 7919) % row_count;
      order = {2'd3, 2'd2, 2'd1, 2'd0};
      for (int k = 3; k > 0; k--) begin
        int pick;
        logic [1:0] keep;
        pick = $urandom_range(0, k);
        keep = order[k];
        order[k] = order[pick];
        order[pick] = keep;
      end
      lambda <= rows[row][23:16];
      issue_spread(row, order, 1 + i % 3);
      repeat (12) @(negedge clk);
    end

    // Each lane's flag alone, all four and none, on a denominator above the clamp
    find_row(4, (40'sd1 <<< 22) + 40'sd1, normal);
    decide(normal, 4'b0000, 1'b0, "with every flag clear");
    for (int k = 0; k < 4; k++) begin
      decide(normal, 4'b0001 << k, 1'b1, $sformatf("with lane %0d's flag alone", k));
      decide(normal, 4'b0000, 1'b0, $sformatf("with every flag clear after lane %0d's", k));
      decide(normal, ~(4'b0001 << k), 1'b1, $sformatf("with every flag but lane %0d's", k));
    end
    decide(normal, 4'b1111, 1'b1, "with all four flags");
    decide(normal, 4'b0000, 1'b0, "with every flag clear after all four");

    // The denominator at, just below and just above the clamp. Below it, r is 16.
    find_row(4, 40'sd1 <<< 22, at_clamp);
    find_row(4, (40'sd1 <<< 22) - 40'sd1, below_clamp);
    find_row(16, (40'sd1 <<< 22) + 40'sd127, above_clamp);
    if (rows[below_clamp][15:0] !== 16'd16 || rows[at_clamp][168] !== 1'b0
        || rows[below_clamp][168] !== 1'b1 || rows[above_clamp][168] !== 1'b0) begin
      fail("recip.hex does not give r = 16 below the clamp");
      errors++;
    end
    decide(at_clamp, 4'b0000, 1'b0, "at the clamp");
    decide(below_clamp, 4'b0000, 1'b1, "just below the clamp");
    decide(above_clamp, 4'b0000, 1'b0, "just above the clamp");
    decide(below_clamp, 4'b1111, 1'b1, "below the clamp with all four flags");
    find_row(1, -(40'sd1 <<< 30), negative);
    decide(negative, 4'b0000, 1'b1, "with a negative denominator");

    // clear drops the decision, and the next denominator loads it again
    decide(normal, 4'b0100, 1'b1, "before a core reset");
    p_large <= 4'b1111;
    clear <= 1'b1;
    @(negedge clk);
    clear <= 1'b0;
    expect_restart(1'b0, "after a core reset");
    repeat (20) @(negedge clk);
    expect_restart(1'b0, "with the flags set but no denominator since the core reset");
    decide(normal, 4'b1000, 1'b1, "after the first denominator since the core reset");

    // inv_start drops the decision at once, and 1 / lambda does not load it
    p_large <= 4'b1111;
    lambda <= 5'd16;
    inv_start <= 1'b1;
    @(negedge clk);
    inv_start <= 1'b0;
    expect_restart(1'b0, "in the cycle after inv_start");
    repeat (8) @(negedge clk);
    checks++;
    if (gain_inv_lambda !== inverse_table[16]) begin
      fail($sformatf("1 / lambda = %0d for LAMBDA 16, expected %0d", gain_inv_lambda,
                     inverse_table[16]));
      errors++;
    end
    expect_restart(1'b0, "after 1 / lambda with both flags set");
    decide(below_clamp, 4'b0000, 1'b1, "below the clamp after inv_start");

    // 1 / lambda for every LAMBDA, then the case's own against its trace
    for (int setting = 1; setting <= 16; setting++) begin
      lambda <= 5'(setting);
      inverse(inverse_table[setting]);
    end
    lambda <= settings[2][4:0];
    inverse(trace_inv[0]);

    // Frame trace, with all four partials in one cycle as the lanes deliver them, and in
    // every fourth symbol one cycle apart. At the decision the lanes show their flags of the
    // update pass before, cleared at a restart, and the update pass then clears them and sets
    // its own. The decision must be the model's.
    p_large <= 4'b0000;
    for (int n = 0; n < symbol_count; n++) begin
      if (n > 0 && !trace_restart[n])
        p_large <= {trace_flag[4 * n - 1], trace_flag[4 * n - 2], trace_flag[4 * n - 3],
                    trace_flag[4 * n - 4]};
      else
        p_large <= 4'b0000;
      if (n % 4 == 3) begin
        for (int k = 0; k < 3; k++) begin
          part_valid <= 4'b0001 << k;
          part_xhu[k] <= trace_xhu[4 * n + k][33:0];
          @(negedge clk);
        end
        part_valid <= 4'b1000;
        part_xhu[3] <= trace_xhu[4 * n + 3][33:0];
      end else begin
        part_valid <= 4'b1111;
        for (int k = 0; k < 4; k++)
          part_xhu[k] <= trace_xhu[4 * n + k][33:0];
      end
      expected.push_back(trace_r[n]);
      issued_at.push_back(cycle);
      decision_at.push_back(cycle + 2);
      decision_low.push_back(signed'(trace_dn[n]) < 36'sd4194304);
      @(negedge clk);
      part_valid <= 4'b0000;
      repeat (12) @(negedge clk);
      p_large <= 4'b0000;
      repeat (20) @(negedge clk);
      p_large <= {trace_flag[4 * n + 3], trace_flag[4 * n + 2], trace_flag[4 * n + 1],
                  trace_flag[4 * n]};
      @(negedge clk);
      expect_restart(trace_decision[n], $sformatf("after symbol %0d", n));
    end

    // A core reset in the middle drops the sum in flight
    part_valid <= 4'b1111;
    part_xhu <= {34'd0, 34'd0, 34'd0, 34'd1000};
    @(negedge clk);
    part_valid <= 4'b0000;
    repeat (3) @(negedge clk);
    clear <= 1'b1;
    repeat (4) @(negedge clk);
    clear <= 1'b0;
    repeat (12) @(negedge clk);

    if (expected.size() != 0) begin
      fail($sformatf("%0d results missing", expected.size()));
      errors++;
    end
    $display("p_restart: %0d cycles checked, %0d of them set, %0d loads set (%0d denominators below the clamp), %0d drops by clear, %0d by inv_start",
             restart_checks, restart_cycles, restart_loads, restart_low_loads,
             restart_drops_clear, restart_drops_inverse);
    if (restart_loads == 0 || restart_low_loads == 0 || restart_drops_clear == 0
        || restart_drops_inverse == 0) begin
      fail("the restart decision was not exercised");
      errors++;
    end
    if (errors != 0)
      $fatal(1, "datapath_reciprocal_tb: FAIL, %0d errors in %0d checks", errors, checks);
    $display("datapath_reciprocal_tb: PASS, %0d checks (%0d denominators, %0d symbols of %s)",
             checks, row_count, symbol_count, case_name);
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "datapath_reciprocal_tb: watchdog");
  end

endmodule
