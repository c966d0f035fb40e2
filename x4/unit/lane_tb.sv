// Four lanes of uruk_lane_x4 (row bases 0, 8, 16 and 24) against the model's per-symbol trace
`timescale 1ns / 1ps

module lane_tb;

  localparam int MAX_SYMBOLS = 256;
  localparam int LANES = 4;
  localparam int ROWS = 8;
  localparam int WORDS = 256;
  localparam int TAPS = 32;

  logic        clk = 1'b0;
  realtime     half_period = 4.3475;
  int          cycle = 0;
  int          errors = 0;
  string       fault = "";
  int          hold = -1;

  // Drive: the tasks set next, which reaches the ports at the following rising edge, as from
  // the top's flops. Driving the ports straight from the tasks, Verilator leaves some of the
  // lanes' logic on those inputs unevaluated.
  typedef struct packed {
    logic        rst_n;
    logic        seq_clear;
    logic        seq_start;
    logic        seq_init;
    logic        seq_restart;
    logic [2:0]  seq_p_init;
    logic        seq_update;
    logic        seq_tap_read;
    logic [2:0]  seq_tap_row;
    logic        bc_valid;
    logic [15:0] bc_re;
    logic [15:0] bc_im;
    logic        gain_valid;
    logic [15:0] gain_r;
    logic [15:0] gain_inv_lambda;
    logic [13:0] err_re;
    logic [13:0] err_im;
  } drive_t;

  drive_t next = '0;
  drive_t port = '0;

  always @(posedge clk)
    port <= next;

  // Outputs of each lane
  logic        part_valid [LANES];
  logic [32:0] part_y_re [LANES];
  logic [32:0] part_y_im [LANES];
  logic [33:0] part_xhu [LANES];
  logic        uo_valid [LANES];
  logic        uo_tap [LANES];
  logic [15:0] uo_re [LANES];
  logic [15:0] uo_im [LANES];
  logic        p_large [LANES];
  logic        scan_out [LANES];

  // Trace of one case
  logic [23:0] trace_x [TAPS * MAX_SYMBOLS];
  logic [31:0] trace_u [TAPS * MAX_SYMBOLS];
  logic [71:0] trace_y [LANES * MAX_SYMBOLS];
  logic [35:0] trace_xhu [LANES * MAX_SYMBOLS];
  logic [15:0] trace_r [MAX_SYMBOLS];
  logic [15:0] trace_inv_lambda [MAX_SYMBOLS];
  logic [31:0] trace_e [MAX_SYMBOLS];
  logic [39:0] trace_g [TAPS * MAX_SYMBOLS];
  logic [31:0] trace_w [TAPS * MAX_SYMBOLS];
  logic [39:0] trace_p [TAPS * TAPS * MAX_SYMBOLS];
  logic        trace_flag [LANES * MAX_SYMBOLS];
  logic        trace_init [MAX_SYMBOLS];
  logic        trace_restart [MAX_SYMBOLS];
  int          frame_len;
  int          passes;
  int          p_init;

  // Scoreboard state of the current symbol
  int          symbol;
  int          start_cycle;
  int          u_seen [LANES];
  int          u_last_cycle [LANES];
  int          part_cycle [LANES];
  logic        u_expected = 1'b0;
  logic        tap_expected = 1'b0;
  int          tap_row_expected;
  int          tap_cycle;
  int          tap_seen [LANES];
  int          symbols_run = 0;
  int          u_checked = 0;
  int          words_checked = 0;
  int          max_drain = 0;
  int          resets = 0;
  int          init_symbols = 0;
  int          restart_symbols = 0;
  int          update_symbol = -1;
  int          updates_driven = 0;
  int          update_cycle_seen = 0;
  string       trace_name [12] = '{"x", "u", "y_part", "xhu_part", "r", "inv_lambda", "e", "g",
                                   "w", "P", "p_large", "restart"};

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    uruk_lane_x4 u_lane (
      .clk             (clk),
      .rst_n           (port.rst_n),
      .scan_en         (1'b0),
      .test_mode       (1'b0),
      .scan_in         (1'b0),
      .scan_out        (scan_out[l]),
      .seq_clear       (port.seq_clear),
      .seq_start       (port.seq_start),
      .seq_init        (port.seq_init),
      .seq_restart     (port.seq_restart),
      .seq_p_init      (port.seq_p_init),
      .seq_update      (port.seq_update),
      .seq_row_base    (5'(ROWS * l)),
      .seq_tap_read    (port.seq_tap_read),
      .seq_tap_row     (port.seq_tap_row),
      .bc_valid        (port.bc_valid),
      .bc_re           (port.bc_re),
      .bc_im           (port.bc_im),
      .gain_valid      (port.gain_valid),
      .gain_r          (port.gain_r),
      .gain_inv_lambda (port.gain_inv_lambda),
      .err_re          (port.err_re),
      .err_im          (port.err_im),
      .part_valid      (part_valid[l]),
      .part_y_re       (part_y_re[l]),
      .part_y_im       (part_y_im[l]),
      .part_xhu        (part_xhu[l]),
      .uo_valid        (uo_valid[l]),
      .uo_tap          (uo_tap[l]),
      .uo_re           (uo_re[l]),
      .uo_im           (uo_im[l]),
      .p_large         (p_large[l])
    );
  end

  // Bank words, read from the SRAM models behind the wrappers
  function automatic logic [39:0] bank_word(input int lane, input int address);
    case (lane)
      0: return g_lane[0].u_lane.u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address][39:0];
      1: return g_lane[1].u_lane.u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address][39:0];
      2: return g_lane[2].u_lane.u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address][39:0];
      default: return g_lane[3].u_lane.u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address][39:0];
    endcase
  endfunction

  always #(half_period) clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Errors of the three review checks are counted apart, and the first ten of each shown
  int          review_errors [3] = '{0, 0, 0};
  int          shown = 30;

  task automatic fail(input string message);
    int review;
    errors++;
    review = -1;
    if (message.len() > 2 && message[0] == "X" && message[1] >= "1" && message[1] <= "3")
      review = message[1] - "1";
    if (review >= 0)
      review_errors[review]++;
    if (errors <= shown || (review >= 0 && review_errors[review] <= 10))
      $display("ERROR cycle %0d symbol %0d: %s", cycle, symbol, message);
  endtask

  // Outputs are read at the falling edge of their cycle. Between two rising edges the tasks
  // set the inputs of the next cycle, now().
  task automatic step();
    @(posedge clk);
    #(1.0);
  endtask

  function automatic int now();
    return cycle + 1;
  endfunction

  task automatic wait_cycle(input int target);
    while (now() < target)
      step();
  endtask

  function automatic logic [15:0] high_half(input logic [31:0] value);
    return value[31:16];
  endfunction

  function automatic logic [15:0] low_half(input logic [31:0] value);
    return value[15:0];
  endfunction

  // u and e of the trace, with the fault "expect_u" spoiling one expected u value
  function automatic logic [31:0] expected_u(input int index, input int row);
    logic [31:0] value;
    value = trace_u[TAPS * index + row];
    if (fault == "expect_u" && index == 2 && row == 29)
      value ^= 32'h0001_0000;
    return value;
  endfunction

  // u, partials and taps as the lanes drive them
  always @(negedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (uo_valid[l]) begin
        int row;
        logic [31:0] expected;
        row = u_seen[l];
        if (!u_expected || row >= ROWS) begin
          fail($sformatf("lane %0d: uo_valid outside a u pass", l));
        end else begin
          expected = expected_u(symbol, ROWS * l + row);
          if ({uo_re[l], uo_im[l]} !== expected)
            fail($sformatf("lane %0d u_%0d = %h %h, model %h %h", l, ROWS * l + row,
                           uo_re[l], uo_im[l], high_half(expected), low_half(expected)));
          if (cycle > start_cycle + TAPS * row + 31 + 8)
            fail($sformatf("lane %0d u_%0d late: %0d cycles after its last word", l,
                           ROWS * l + row, cycle - start_cycle - TAPS * row - 31));
          u_checked++;
        end
        u_seen[l]++;
        u_last_cycle[l] = cycle;
      end
      if (part_valid[l]) begin
        int drain;
        if (!u_expected || part_cycle[l] >= 0)
          fail($sformatf("lane %0d: part_valid outside a u pass", l));
        part_cycle[l] = cycle;
        drain = cycle - 1 - start_cycle - (WORDS - 1);
        if (drain > max_drain)
          max_drain = drain;
        // The drain F - S - 255 is at most 8, F being the cycle before part_valid.
        assert (drain <= 8)
        else fail($sformatf("lane %0d drain %0d cycles", l, drain));
        if (u_seen[l] != ROWS)
          fail($sformatf("lane %0d: part_valid after %0d rows of u", l, u_seen[l]));
        if ({{3{part_y_re[l][32]}}, part_y_re[l], {3{part_y_im[l][32]}}, part_y_im[l]}
            !== trace_y[LANES * symbol + l])
          fail($sformatf("lane %0d partial y = %h %h, model %h", l, part_y_re[l], part_y_im[l],
                         trace_y[LANES * symbol + l]));
        if ({{2{part_xhu[l][33]}}, part_xhu[l]} !== trace_xhu[LANES * symbol + l])
          fail($sformatf("lane %0d partial x^H u = %h, model %h", l, part_xhu[l],
                         trace_xhu[LANES * symbol + l]));
      end
      if (uo_tap[l]) begin
        logic [31:0] expected;
        if (!tap_expected || tap_seen[l] != 0)
          fail($sformatf("lane %0d: uo_tap without a tap read", l));
        expected = trace_w[TAPS * symbol + ROWS * l + tap_row_expected];
        if ({uo_re[l], uo_im[l]} !== expected)
          fail($sformatf("lane %0d w_%0d = %h %h, model %h", l, ROWS * l + tap_row_expected,
                         uo_re[l], uo_im[l], expected));
        if (cycle > tap_cycle + 4)
          fail($sformatf("lane %0d tap %0d cycles after the read", l, cycle - tap_cycle));
        tap_seen[l]++;
      end
    end
  end

  // Range flag in every cycle. The expected flag follows the bank's write port: a word
  // written in cycle t whose model value has a part outside -3 2^17 to 3 2^17 - 1 sets it
  // for t + 1. A seq_update, seq_init, seq_restart or seq_clear pulse in cycle t reaches the
  // lane's input register in t + 1 and clears the flag for t + 2, and rst_n clears it at once.
  localparam int LARGE_BOUND = 3 << 17;

  logic   flag_armed = 1'b0;
  logic   flag_expected [LANES] = '{1'b0, 1'b0, 1'b0, 1'b0};
  drive_t port_before = '0;
  int     flag_checks = 0;
  int     flag_set_cycles = 0;
  int     flag_writes = 0;
  int     flag_passes_set = 0;
  int     flag_lane_set [LANES] = '{0, 0, 0, 0};
  int     flag_clears_update = 0;
  int     flag_clears_init = 0;
  int     flag_clears_restart = 0;
  int     flag_clears_core = 0;
  int     flag_clears_reset = 0;

  function automatic bit part_large(input logic [19:0] part);
    int value;
    value = int'(signed'(part));
    return value < -LARGE_BOUND || value >= LARGE_BOUND;
  endfunction

  // A model word of P, real part in bits 39:20 as in P.hex
  function automatic bit word_large(input logic [39:0] word);
    return part_large(word[39:20]) || part_large(word[19:0]);
  endfunction

  // The specification's range condition on a written part: bits 19:17 read 011 or 100
  function automatic bit part_bits_large(input logic [19:0] part);
    return part[19:17] == 3'b011 || part[19:17] == 3'b100;
  endfunction

  task automatic bank_pins(input int lane, output logic read, output logic write,
                           output logic [7:0] address, output logic [39:0] data);
    case (lane)
      0: begin
        read = g_lane[0].u_lane.u_bank.en && !g_lane[0].u_lane.u_bank.we;
        write = g_lane[0].u_lane.u_bank.en && g_lane[0].u_lane.u_bank.we;
        address = g_lane[0].u_lane.u_bank.addr;
        data = g_lane[0].u_lane.u_bank.wdata[39:0];
      end
      1: begin
        read = g_lane[1].u_lane.u_bank.en && !g_lane[1].u_lane.u_bank.we;
        write = g_lane[1].u_lane.u_bank.en && g_lane[1].u_lane.u_bank.we;
        address = g_lane[1].u_lane.u_bank.addr;
        data = g_lane[1].u_lane.u_bank.wdata[39:0];
      end
      2: begin
        read = g_lane[2].u_lane.u_bank.en && !g_lane[2].u_lane.u_bank.we;
        write = g_lane[2].u_lane.u_bank.en && g_lane[2].u_lane.u_bank.we;
        address = g_lane[2].u_lane.u_bank.addr;
        data = g_lane[2].u_lane.u_bank.wdata[39:0];
      end
      default: begin
        read = g_lane[3].u_lane.u_bank.en && !g_lane[3].u_lane.u_bank.we;
        write = g_lane[3].u_lane.u_bank.en && g_lane[3].u_lane.u_bank.we;
        address = g_lane[3].u_lane.u_bank.addr;
        data = g_lane[3].u_lane.u_bank.wdata[39:0];
      end
    endcase
  endtask

  // Random words in every bank, so that a u pass that reads them cannot match the model
  task automatic scramble_banks();
    for (int address = 0; address < WORDS; address++) begin
      g_lane[0].u_lane.u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] =
        {$urandom(), $urandom()};
      g_lane[1].u_lane.u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] =
        {$urandom(), $urandom()};
      g_lane[2].u_lane.u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] =
        {$urandom(), $urandom()};
      g_lane[3].u_lane.u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] =
        {$urandom(), $urandom()};
    end
  endtask

  // Bank stream of each lane, followed from its pins. A u pass reads words 0 to 255 in order,
  // only word 0 at a restart and none at a frame start. An update pass reads every word in
  // order unless it starts P afresh, and writes every word in order. The first read of a u
  // pass must follow the last write of the update pass before it: no write may come after its
  // first read, and its read of word 0 must not meet a write.
  int   stream_symbol [LANES];
  logic stream_fresh [LANES];
  logic stream_restart [LANES];
  int   up_symbol [LANES];
  logic up_fresh [LANES];
  logic in_update [LANES] = '{1'b0, 1'b0, 1'b0, 1'b0};
  logic overlapped [LANES] = '{1'b0, 1'b0, 1'b0, 1'b0};
  int   u_reads [LANES] = '{0, 0, 0, 0};
  int   update_reads [LANES] = '{0, 0, 0, 0};
  int   update_writes [LANES] = '{0, 0, 0, 0};
  int   last_write [LANES] = '{-1, -1, -1, -1};
  logic awaiting_read [LANES] = '{1'b0, 1'b0, 1'b0, 1'b0};
  int   flag_due [LANES] = '{-1, -1, -1, -1};
  logic pass_large [LANES * MAX_SYMBOLS];
  logic reset_since_update [LANES] = '{1'b1, 1'b1, 1'b1, 1'b1};
  logic in_reset = 1'b0;
  int   lanes_done = 0;
  int   banks_due = -1;
  int   banks_symbol = -1;
  int   updates_complete = 0;
  int   order_checks = 0;
  int   write_after_update = -1;
  int   first_read_gap = -1;

  always @(negedge clk) begin
    if (!port.rst_n)
      flag_armed = 1'b1;
    for (int l = 0; l < LANES; l++) begin
      logic        read;
      logic        write;
      logic [7:0]  address;
      logic [39:0] data;
      logic [39:0] expected;
      bank_pins(l, read, write, address, data);
      read = read === 1'b1;
      write = write === 1'b1;

      // A reset ends every stream and clears the flag. The lanes take a core reset through
      // their port register, so the stream of its first cycle is still followed.
      if (in_reset && port.rst_n && !port.seq_clear) begin
        in_update[l] = 1'b0;
        awaiting_read[l] = 1'b0;
        reset_since_update[l] = 1'b1;
        flag_due[l] = -1;
      end

      // Symbol boundaries as the ports give them
      if (port.rst_n && !port.seq_clear && port.seq_start) begin
        stream_symbol[l] = symbol;
        stream_fresh[l] = port.seq_init;
        stream_restart[l] = port.seq_restart;
        u_reads[l] = 0;
        awaiting_read[l] = !port.seq_init && last_write[l] >= 0;
        overlapped[l] = in_update[l];
      end
      if (port.rst_n && !port.seq_clear && port.seq_update) begin
        if (u_reads[l] != (stream_fresh[l] ? 0 : stream_restart[l] ? 1 : WORDS))
          fail($sformatf("lane %0d: %0d bank reads in the u pass", l, u_reads[l]));
        in_update[l] = 1'b1;
        overlapped[l] = 1'b0;
        up_symbol[l] = stream_symbol[l];
        up_fresh[l] = stream_fresh[l] || stream_restart[l];
        update_cycle_seen = cycle;
        update_reads[l] = 0;
        update_writes[l] = 0;
        pass_large[LANES * up_symbol[l] + l] = 1'b0;
        reset_since_update[l] = 1'b0;
      end

      // Reads and writes of this cycle
      if (read && in_update[l] && !up_fresh[l] && update_reads[l] < WORDS) begin
        if (int'(address) != update_reads[l])
          fail($sformatf("lane %0d: update read of word %0d, expected %0d", l, address,
                         update_reads[l]));
        update_reads[l]++;
      end else if (read) begin
        if (int'(address) != u_reads[l])
          fail($sformatf("lane %0d: u pass read of word %0d, expected %0d", l, address,
                         u_reads[l]));
        u_reads[l]++;
        if (awaiting_read[l]) begin
          order_checks++;
          if (address != 8'd0)
            fail($sformatf("X1 lane %0d: the u pass reads word %0d first, its read of word 0 met an update write",
                           l, address));
          if (first_read_gap < 0 || cycle - last_write[l] < first_read_gap)
            first_read_gap = cycle - last_write[l];
          awaiting_read[l] = 1'b0;
        end
      end
      if (write && overlapped[l] && u_reads[l] > 0)
        fail($sformatf("X1 lane %0d: update write of word %0d after %0d reads of the next u pass",
                       l, address, u_reads[l]));
      if (write) begin
        expected = trace_p[TAPS * TAPS * up_symbol[l] + TAPS * (ROWS * l + address / TAPS)
                           + address % TAPS];
        flag_writes++;
        if (!in_update[l])
          fail($sformatf("lane %0d: bank write of word %0d outside an update pass", l, address));
        else if (int'(address) != update_writes[l])
          fail($sformatf("lane %0d: update write of word %0d, expected %0d", l, address,
                         update_writes[l]));
        else if (data !== {expected[19:0], expected[39:20]})
          fail($sformatf("lane %0d bank write of word %0d = %h, model %h", l, address, data,
                         expected));
        if (part_bits_large(data[19:0]) || part_bits_large(data[39:20]))
          pass_large[LANES * up_symbol[l] + l] = 1'b1;
        update_writes[l]++;
        last_write[l] = cycle;
        if (update_writes[l] == WORDS) begin
          if (update_reads[l] != (up_fresh[l] ? 0 : WORDS))
            fail($sformatf("lane %0d: %0d bank reads in the update pass", l, update_reads[l]));
          if (cycle - update_cycle_seen > write_after_update)
            write_after_update = cycle - update_cycle_seen;
          in_update[l] = 1'b0;
          overlapped[l] = 1'b0;
          flag_due[l] = cycle + 1;
          lanes_done++;
          if (lanes_done == LANES) begin
            banks_due = cycle + 1;
            banks_symbol = up_symbol[l];
            lanes_done = 0;
          end
        end
      end

      // This cycle's flag
      if (!port.rst_n) begin
        if (flag_expected[l])
          flag_clears_reset++;
        flag_expected[l] = 1'b0;
      end
      if (flag_armed) begin
        flag_checks++;
        if (flag_expected[l])
          flag_set_cycles++;
        if (p_large[l] !== flag_expected[l])
          fail($sformatf("lane %0d p_large = %b, model %b", l, p_large[l], flag_expected[l]));
      end

      // The flag after the update pass against the model's, which P must give as well
      if (flag_due[l] == cycle) begin
        logic from_words;
        from_words = 1'b0;
        for (int k = 0; k < WORDS; k++)
          from_words |= word_large(trace_p[TAPS * TAPS * up_symbol[l] + TAPS * ROWS * l + k]);
        if (from_words !== trace_flag[LANES * up_symbol[l] + l])
          fail($sformatf("lane %0d: p_large.hex gives %b, P.hex %b", l,
                         trace_flag[LANES * up_symbol[l] + l], from_words));
        if (p_large[l] !== trace_flag[LANES * up_symbol[l] + l])
          fail($sformatf("lane %0d p_large = %b after the update pass, model %b", l, p_large[l],
                         trace_flag[LANES * up_symbol[l] + l]));
        if (trace_flag[LANES * up_symbol[l] + l] === 1'b1) begin
          flag_passes_set++;
          flag_lane_set[l]++;
        end
        flag_due[l] = -1;
      end

      // Next cycle's flag
      if (port_before.seq_clear || port_before.seq_update || port_before.seq_init
          || port_before.seq_restart) begin
        if (flag_expected[l]) begin
          if (port_before.seq_clear)
            flag_clears_core++;
          else if (port_before.seq_update)
            flag_clears_update++;
          else if (port_before.seq_init)
            flag_clears_init++;
          else
            flag_clears_restart++;
        end
        flag_expected[l] = 1'b0;
      end else if (write && word_large(expected)) begin
        flag_expected[l] = 1'b1;
      end
    end
    in_reset = !port.rst_n || port.seq_clear;
    if (banks_due == cycle) begin
      check_banks(banks_symbol);
      updates_complete++;
      banks_due = -1;
    end
    port_before = port;
  end

  // X2: the flag that the reciprocal takes with the denominator is the lane's flag when it
  // delivers its partial x^H u. It must be the OR of the range condition over the words that
  // the update pass of the symbol before wrote, as seen at the bank's pins, or clear in a
  // symbol that starts P afresh or follows a reset. It must hold for three cycles after
  // part_valid, which covers the reciprocal's decision two cycles after the partials reach
  // it, with a port register between.
  int x2_checks = 0;
  int x2_set = 0;
  int x2_hold [LANES] = '{-1, -1, -1, -1};
  logic x2_value [LANES];

  always @(negedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (part_valid[l] && port.rst_n) begin
        logic wanted;
        if (stream_fresh[l] || stream_restart[l] || stream_symbol[l] == 0 || reset_since_update[l])
          wanted = 1'b0;
        else
          wanted = pass_large[LANES * (stream_symbol[l] - 1) + l];
        x2_checks++;
        x2_set += int'(wanted);
        if (p_large[l] !== wanted)
          fail($sformatf("X2 lane %0d: p_large = %b at part_valid, expected %b from the writes of the update pass before",
                         l, p_large[l], wanted));
        x2_hold[l] = 3;
        x2_value[l] = p_large[l];
      end else if (x2_hold[l] > 0) begin
        if (p_large[l] !== x2_value[l])
          fail($sformatf("X2 lane %0d: p_large changed %0d cycles after part_valid", l,
                         4 - x2_hold[l]));
        x2_hold[l]--;
      end
    end
  end

  // X3: the CMAC's gain, weight and t products of the update pass, at the cycle they load
  // their operands. The gain takes r as the lane registered it in this symbol, the weight
  // step this symbol's g_i and e, and t this symbol's u_i and u_j. The update pass starts
  // only after the lane's last uo_valid.
  localparam logic [2:0] LOAD_T = 3'd2;
  localparam logic [2:0] LOAD_GAIN = 3'd3;
  localparam logic [2:0] LOAD_WEIGHT = 3'd4;

  int   t_loads [LANES] = '{0, 0, 0, 0};
  int   gain_loads [LANES] = '{0, 0, 0, 0};
  int   weight_loads [LANES] = '{0, 0, 0, 0};
  int   x3_checks = 0;
  int   x3_new_r = 0;
  int   x3_new_e = 0;
  int   x3_order_checks = 0;
  logic [15:0] r_before = 16'hxxxx;
  logic [31:0] e_before = 'x;

  function automatic logic [19:0] extend16(input logic [15:0] value);
    return 20'(signed'(value));
  endfunction

  task automatic load_operands(input int lane, output logic [2:0] kind, output logic [19:0] a_re,
                               output logic [19:0] a_im, output logic [15:0] b_re,
                               output logic [15:0] b_im, output logic [15:0] r_reg,
                               output logic [13:0] e_re, output logic [13:0] e_im);
    case (lane)
      0: begin
        kind = g_lane[0].u_lane.load_kind;
        a_re = g_lane[0].u_lane.load_a_re;
        a_im = g_lane[0].u_lane.load_a_im;
        b_re = g_lane[0].u_lane.load_b_re;
        b_im = g_lane[0].u_lane.load_b_im;
        r_reg = g_lane[0].u_lane.gain;
        e_re = g_lane[0].u_lane.e_re;
        e_im = g_lane[0].u_lane.e_im;
      end
      1: begin
        kind = g_lane[1].u_lane.load_kind;
        a_re = g_lane[1].u_lane.load_a_re;
        a_im = g_lane[1].u_lane.load_a_im;
        b_re = g_lane[1].u_lane.load_b_re;
        b_im = g_lane[1].u_lane.load_b_im;
        r_reg = g_lane[1].u_lane.gain;
        e_re = g_lane[1].u_lane.e_re;
        e_im = g_lane[1].u_lane.e_im;
      end
      2: begin
        kind = g_lane[2].u_lane.load_kind;
        a_re = g_lane[2].u_lane.load_a_re;
        a_im = g_lane[2].u_lane.load_a_im;
        b_re = g_lane[2].u_lane.load_b_re;
        b_im = g_lane[2].u_lane.load_b_im;
        r_reg = g_lane[2].u_lane.gain;
        e_re = g_lane[2].u_lane.e_re;
        e_im = g_lane[2].u_lane.e_im;
      end
      default: begin
        kind = g_lane[3].u_lane.load_kind;
        a_re = g_lane[3].u_lane.load_a_re;
        a_im = g_lane[3].u_lane.load_a_im;
        b_re = g_lane[3].u_lane.load_b_re;
        b_im = g_lane[3].u_lane.load_b_im;
        r_reg = g_lane[3].u_lane.gain;
        e_re = g_lane[3].u_lane.e_re;
        e_im = g_lane[3].u_lane.e_im;
      end
    endcase
  endtask

  always @(negedge clk) begin
    if (port.rst_n && !port.seq_clear && port.seq_update) begin
      for (int l = 0; l < LANES; l++) begin
        x3_order_checks++;
        if (u_seen[l] != ROWS || u_last_cycle[l] >= cycle)
          fail($sformatf("X3 lane %0d: update pass starts after %0d of %0d uo_valid", l,
                         u_seen[l], ROWS));
        t_loads[l] = 0;
        gain_loads[l] = 0;
        weight_loads[l] = 0;
      end
    end
    for (int l = 0; l < LANES; l++) begin
      logic [2:0]  kind;
      logic [19:0] a_re;
      logic [19:0] a_im;
      logic [15:0] b_re;
      logic [15:0] b_im;
      logic [15:0] r_reg;
      logic [13:0] e_re;
      logic [13:0] e_im;
      logic [31:0] u_i;
      logic [31:0] u_j;
      logic [39:0] g_i;
      logic [15:0] e_trace_re;
      logic [15:0] e_trace_im;
      int          row;
      load_operands(l, kind, a_re, a_im, b_re, b_im, r_reg, e_re, e_im);
      if (port.rst_n && update_symbol >= 0) begin
        e_trace_re = 16'(signed'(trace_e[update_symbol][29:16]));
        e_trace_im = 16'(signed'(trace_e[update_symbol][13:0]));
        if (kind == LOAD_T) begin
          row = ROWS * l + t_loads[l] / TAPS;
          u_i = trace_u[TAPS * update_symbol + row];
          u_j = trace_u[TAPS * update_symbol + t_loads[l] % TAPS];
          x3_checks++;
          if (t_loads[l] >= WORDS || a_re !== extend16(u_i[31:16]) || a_im !== extend16(u_i[15:0])
              || b_re !== u_j[31:16] || (b_im !== u_j[15:0] && b_im !== 16'(-u_j[15:0])))
            fail($sformatf("X3 lane %0d t product %0d: u_i %h %h, u_j %h %h, model %h %h", l,
                           t_loads[l], a_re, a_im, b_re, b_im, u_i, u_j));
          t_loads[l]++;
        end
        if (kind == LOAD_GAIN) begin
          row = ROWS * l + gain_loads[l];
          u_i = trace_u[TAPS * update_symbol + row];
          x3_checks++;
          if (r_reg !== trace_r[update_symbol] || a_re !== 20'(trace_r[update_symbol])
              || gain_loads[l] >= ROWS || b_re !== u_i[31:16] || b_im !== u_i[15:0])
            fail($sformatf("X3 lane %0d gain product of row %0d: r register %0d, operand %0d, u %h %h; this symbol's r %0d, u %h",
                           l, row, r_reg, a_re, b_re, b_im, trace_r[update_symbol], u_i));
          if (trace_r[update_symbol] !== r_before)
            x3_new_r++;
          gain_loads[l]++;
        end
        if (kind == LOAD_WEIGHT) begin
          row = ROWS * l + weight_loads[l];
          g_i = trace_g[TAPS * update_symbol + row];
          x3_checks++;
          if (e_re !== trace_e[update_symbol][29:16] || e_im !== trace_e[update_symbol][13:0]
              || weight_loads[l] >= ROWS
              || a_re !== 20'(signed'(g_i[37:20])) || a_im !== 20'(signed'(g_i[17:0]))
              || b_re !== e_trace_re || (b_im !== e_trace_im && b_im !== 16'(-e_trace_im)))
            fail($sformatf("X3 lane %0d weight product of row %0d: e register %h %h, operands g %h %h e %h %h; this symbol's e %h, g %h",
                           l, row, e_re, e_im, a_re, a_im, b_re, b_im, trace_e[update_symbol], g_i));
          if (trace_e[update_symbol] !== e_before)
            x3_new_e++;
          weight_loads[l]++;
        end
      end
    end
  end

  // Products of an update pass, counted when its last write is in
  task automatic check_products();
    for (int l = 0; l < LANES; l++)
      if (t_loads[l] != WORDS || gain_loads[l] != ROWS || weight_loads[l] != ROWS)
        fail($sformatf("X3 lane %0d: %0d t, %0d gain and %0d weight products in the update pass",
                       l, t_loads[l], gain_loads[l], weight_loads[l]));
  endtask

  // Trace files of a case, written by the model
  task automatic load_trace(input string directory);
    int    file;
    int    value;
    string key;
    file = $fopen({directory, "/meta.txt"}, "r");
    if (file == 0) begin
      $display("BENCH FAIL: no trace in %s", directory);
      $finish;
    end
    frame_len = 0;
    passes = 0;
    p_init = -1;
    while ($fscanf(file, "%s %d\n", key, value) == 2) begin
      if (key == "frame_len")
        frame_len = value;
      else if (key == "passes")
        passes = value;
      else if (key == "p_init")
        p_init = value;
      else if (key == "lanes" && value != LANES)
        fail($sformatf("trace for %0d lanes", value));
    end
    $fclose(file);
    if (frame_len == 0 || passes == 0 || p_init < 0 || frame_len * passes > MAX_SYMBOLS) begin
      $display("BENCH FAIL: unreadable meta.txt in %s", directory);
      $finish;
    end
    foreach (trace_name[k]) begin
      file = $fopen({directory, "/", trace_name[k], ".hex"}, "r");
      if (file == 0) begin
        $display("BENCH FAIL: no %s.hex in %s", trace_name[k], directory);
        $finish;
      end
      $fclose(file);
    end
    for (int s = 0; s < MAX_SYMBOLS; s++) begin
      trace_restart[s] = 1'b0;
      trace_init[s] = 1'b0;
    end
    $readmemh({directory, "/p_large.hex"}, trace_flag);
    $readmemh({directory, "/restart.hex"}, trace_restart);

    // Symbols that start a frame of their own, in the hand-made frames only
    file = $fopen({directory, "/init.hex"}, "r");
    if (file != 0) begin
      $fclose(file);
      $readmemh({directory, "/init.hex"}, trace_init);
    end
    $readmemh({directory, "/x.hex"}, trace_x);
    $readmemh({directory, "/u.hex"}, trace_u);
    $readmemh({directory, "/y_part.hex"}, trace_y);
    $readmemh({directory, "/xhu_part.hex"}, trace_xhu);
    $readmemh({directory, "/r.hex"}, trace_r);
    $readmemh({directory, "/inv_lambda.hex"}, trace_inv_lambda);
    $readmemh({directory, "/e.hex"}, trace_e);
    $readmemh({directory, "/g.hex"}, trace_g);
    $readmemh({directory, "/w.hex"}, trace_w);
    $readmemh({directory, "/P.hex"}, trace_p);
  endtask

  // Every bank word against the model, and (i, j) against (j, i) across and within the lanes
  task automatic check_banks(input int index);
    int    wrong = 0;
    int    asymmetric = 0;
    string first_wrong;
    string first_asymmetric;
    for (int i = 0; i < TAPS; i++) begin
      for (int j = 0; j < TAPS; j++) begin
        logic [39:0] word;
        logic [39:0] mirror;
        logic [39:0] expected;
        word = bank_word(i / ROWS, TAPS * (i % ROWS) + j);
        mirror = bank_word(j / ROWS, TAPS * (j % ROWS) + i);
        expected = trace_p[TAPS * TAPS * index + TAPS * i + j];
        if (word !== {expected[19:0], expected[39:20]}) begin
          if (wrong == 0)
            first_wrong = $sformatf("P(%0d, %0d) = %h, model %h", i, j, word, expected);
          wrong++;
        end
        if (word[19:0] !== mirror[19:0] || word[39:20] !== 20'(-mirror[39:20])) begin
          if (asymmetric == 0)
            first_asymmetric = $sformatf("P(%0d, %0d) = %h, P(%0d, %0d) = %h", i, j, word, j, i,
                                         mirror);
          asymmetric++;
        end
        words_checked++;
      end
    end
    if (wrong > 0)
      fail($sformatf("%0d bank words differ from the model after symbol %0d, first %s", wrong,
                     index, first_wrong));
    if (asymmetric > 0)
      fail($sformatf("%0d bank words are not the conjugate of their mirror, first %s",
                     asymmetric, first_asymmetric));
    check_products();
  endtask

  // Core reset or rst_n for four cycles, the minimum, with the broadcast stopped
  task automatic apply_reset(input bit full_reset);
    next.seq_start = 1'b0;
    next.seq_update = 1'b0;
    next.bc_valid = 1'b0;
    next.gain_valid = 1'b0;
    if (full_reset)
      next.rst_n = 1'b0;
    else
      next.seq_clear = 1'b1;
    repeat (4) begin
      step();
      for (int l = 0; l < LANES; l++)
        if (full_reset && (uo_valid[l] || part_valid[l] || uo_tap[l]))
          fail($sformatf("lane %0d output valid in rst_n", l));
    end
    next.rst_n = 1'b1;
    next.seq_clear = 1'b0;
    u_expected = 1'b0;
    update_symbol = -1;
    lanes_done = 0;
    resets++;
  endtask

  // One symbol: u pass, gain, update pass, then tap reads if asked. A u pass cut short by a
  // reset leaves P and w as they were, so the symbol is run again from the first cycle after
  // it. An update pass cut short leaves P half updated, and the frame ends there.
  //
  // r reaches the lanes' gain_r at F + 9, F being the cycle of the last partial x^H u term,
  // so that it is registered in every lane at F + 11, and the update pass starts in the
  // first cycle allowed after it. The fault "late_r" gives r 24 cycles into the update pass
  // instead, "early_update" starts the update pass right after the u pass, before the last
  // partial, as a read-ahead would, and "update_at_part" starts it at S + 263, so that the
  // flag falls in the cycle after part_valid (S + 264 at the longest drain), before the
  // reciprocal has taken it.
  task automatic run_symbol(input int index, input bit first, input bit restart, input bit taps,
                            input int cut_u, input int cut_update, input bit full_reset,
                            input bit exact_start);
    int finish;
    int gain_cycle;
    int update_start;
    int update_cycle;
    int half;
    int done_before;
    bit gain_sent;
    symbol = index;
    for (int l = 0; l < LANES; l++) begin
      u_seen[l] = 0;
      u_last_cycle[l] = -1;
      part_cycle[l] = -1;
    end
    if (restart)
      scramble_banks();
    u_expected = 1'b1;
    start_cycle = now();
    if (first)
      init_symbols++;

    // u pass
    for (int k = 0; k < WORDS; k++) begin
      if (k == cut_u) begin
        apply_reset(full_reset);
        run_symbol(index, first, restart, taps, -1, cut_update, full_reset, 1'b0);
        return;
      end
      next.seq_start = k == 0;
      next.seq_init = k == 0 && first;
      next.seq_restart = k == 0 && restart;
      next.seq_p_init = k == 0 ? 3'(p_init) : 3'd0;
      next.bc_valid = 1'b1;
      next.bc_re = 16'(signed'(trace_x[TAPS * index + k % TAPS][23:12]));
      next.bc_im = 16'(signed'(trace_x[TAPS * index + k % TAPS][11:0]));
      step();
    end
    next.seq_start = 1'b0;
    next.seq_init = 1'b0;
    next.seq_restart = 1'b0;
    next.bc_valid = 1'b0;
    next.bc_re = 16'hdead;
    next.bc_im = 16'hbeef;

    // Gain and update pass
    gain_cycle = -1;
    update_start = fault == "early_update" ? now() : fault == "update_at_part" ? start_cycle + 263 : -1;
    update_cycle = -1;
    half = 0;
    gain_sent = 1'b0;
    done_before = updates_complete;
    while (half < 2 * WORDS || !gain_sent) begin
      bit parts_in;
      parts_in = 1'b1;
      for (int l = 0; l < LANES; l++)
        parts_in &= part_cycle[l] >= 0;
      if (gain_cycle < 0 && parts_in) begin
        finish = part_cycle[0];
        for (int l = 1; l < LANES; l++)
          if (part_cycle[l] > finish)
            finish = part_cycle[l];
        gain_cycle = finish - 1 + 9;
        if (update_start < 0)
          update_start = gain_cycle + 1;
        if (fault == "late_r")
          gain_cycle += 24;
        if (gain_cycle < now())
          gain_cycle = now();
      end
      if (gain_cycle < 0 && now() > start_cycle + 600) begin
        fail("no partials");
        return;
      end
      if (now() == gain_cycle) begin
        u_expected = 1'b0;
        next.gain_valid = 1'b1;
        next.gain_r = trace_r[index];
        next.gain_inv_lambda = trace_inv_lambda[index];
        gain_sent = 1'b1;
      end else begin
        next.gain_valid = 1'b0;
        if (gain_sent)
          next.gain_r = 16'h5a5a;
      end
      if (update_start >= 0 && now() >= update_start && half < 2 * WORDS) begin
        if (half == cut_update) begin
          apply_reset(full_reset);
          return;
        end
        // The fault "late_e" keeps the symbol before's e for the first 40 cycles
        if (half == 0) begin
          update_cycle = now();
          update_symbol = index;
        end
        if (half == 0 || (fault == "late_e" && half == 40)) begin
          next.err_re = 14'(trace_e[index][29:16]);
          next.err_im = 14'(trace_e[index][13:0]);
          if (fault == "late_e" && half == 0 && index > 0) begin
            next.err_re = 14'(trace_e[index - 1][29:16]);
            next.err_im = 14'(trace_e[index - 1][13:0]);
          end
        end
        next.seq_update = half == 0;
        next.bc_valid = 1'b1;
        next.bc_re = trace_u[TAPS * index + (half / 2) % TAPS][31:16];
        next.bc_im = trace_u[TAPS * index + (half / 2) % TAPS][15:0];
        half++;
      end else begin
        next.seq_update = 1'b0;
        next.bc_valid = 1'b0;
      end
      step();
    end
    next.seq_update = 1'b0;
    next.bc_valid = 1'b0;
    next.gain_valid = 1'b0;
    updates_driven++;

    // The next u pass at the sequencer's hold exactly, or once the update pass has been
    // checked, to read the taps first
    if (exact_start && !taps) begin
      wait_cycle(update_cycle + hold);
    end else begin
      while (updates_complete == done_before && now() < update_cycle + 2 * hold)
        step();
      if (updates_complete == done_before)
        fail("update pass not complete");
      step();
    end
    r_before = trace_r[index];
    e_before = trace_e[index];
    if (restart)
      restart_symbols++;

    // Every tap of every lane, one read at a time
    if (taps) begin
      for (int row = 0; row < ROWS; row++) begin
        tap_expected = 1'b1;
        tap_row_expected = row;
        for (int l = 0; l < LANES; l++)
          tap_seen[l] = 0;
        tap_cycle = now();
        next.seq_tap_read = 1'b1;
        next.seq_tap_row = 3'(row);
        step();
        next.seq_tap_read = 1'b0;
        next.seq_tap_row = 3'd7 - 3'(row);
        wait_cycle(tap_cycle + 6);
        for (int l = 0; l < LANES; l++)
          if (tap_seen[l] != 1)
            fail($sformatf("tap %0d: lane %0d's uo_tap seen %0d times", row, l, tap_seen[l]));
        tap_expected = 1'b0;
      end
    end
    symbols_run++;
  endtask

  // A frame of a case, or its first symbols. The core reset and rst_n each cut one u pass,
  // and either may cut the update pass of the last symbol.
  task automatic run_case(input string directory, input int symbols, input int cut_core,
                          input int cut_full, input int cut_last, input bit cut_last_full);
    load_trace(directory);
    if (symbols == 0 || symbols > frame_len * passes)
      symbols = frame_len * passes;
    $display("case %s: %0d of %0d symbols, %0d passes, P_INIT %0d", directory, symbols,
             frame_len * passes, passes, p_init);
    r_before = 16'hxxxx;
    e_before = 'x;
    for (int s = 0; s < symbols; s++) begin
      int cut_u;
      int cut_update;
      cut_u = s == cut_core || s == cut_full ? 150 + 7 * s : -1;
      cut_update = s == symbols - 1 ? cut_last : -1;
      // The symbol after an odd one starts at U + hold exactly, unless it restarts, since a
      // restart scrambles the banks once the update pass before has been checked. Even
      // symbols and restarts read the taps first.
      run_symbol(s, s == 0 || trace_init[s] === 1'b1, trace_restart[s] === 1'b1,
                 s % 2 == 0 || s == symbols - 1 || trace_restart[s] === 1'b1, cut_u, cut_update,
                 s == cut_full || (cut_update >= 0 && cut_last_full),
                 s % 2 == 1 && trace_restart[s + 1] !== 1'b1);
    end
  endtask

  initial begin
    string first_case;
    string second_case;
    real   period_ns;
    if ($value$plusargs("period_ns=%f", period_ns))
      half_period = period_ns / 2.0;
    if (!$value$plusargs("trace=%s", first_case))
      first_case = "build/x4/unit/lane/w24";
    if (!$value$plusargs("trace2=%s", second_case))
      second_case = "build/x4/unit/lane/s32a";
    void'($value$plusargs("fault=%s", fault));
    void'($value$plusargs("shown=%d", shown));
    if (!$value$plusargs("hold=%d", hold) || hold <= 0) begin
      $display("BENCH FAIL: no +hold, the sequencer's seq_update to seq_start distance");
      $finish;
    end

    // The faults "short_hold" and "short_hold1" start the next u pass two cycles and one cycle
    // early
    if (fault == "short_hold")
      hold -= 2;
    if (fault == "short_hold1")
      hold -= 1;

    repeat (3)
      step();
    next.rst_n = 1'b1;

    // Each frame starts in the first cycle after a reset, on the banks that the frame
    // before left.
    run_case(first_case, 0, 5, 9, 151, 1'b0);
    run_case(second_case, 0, -1, -1, 389, 1'b1);
    run_case(first_case, 3, 1, -1, -1, 1'b0);

    $display("FIGURE lane_hold %0d", hold);
    $display("FIGURE lane_last_write_after_update %0d", write_after_update);
    $display("FIGURE lane_first_read_after_last_write %0d", first_read_gap);
    $display("FIGURE lane_symbols %0d", symbols_run);
    $display("FIGURE lane_init_symbols %0d", init_symbols);
    $display("FIGURE lane_u_checked %0d", u_checked);
    $display("FIGURE lane_words_checked %0d", words_checked);
    $display("FIGURE lane_max_drain %0d", max_drain);
    $display("FIGURE lane_resets %0d", resets);
    $display("FIGURE lane_order_checks %0d", order_checks);
    $display("FIGURE lane_flag_checks %0d", flag_checks);
    $display("FIGURE lane_flag_set_cycles %0d", flag_set_cycles);
    $display("FIGURE lane_flag_writes %0d", flag_writes);
    $display("FIGURE lane_flag_passes_set %0d", flag_passes_set);
    $display("FIGURE lane_flag_lanes_set %0d", int'(flag_lane_set[0] > 0) + int'(flag_lane_set[1] > 0)
             + int'(flag_lane_set[2] > 0) + int'(flag_lane_set[3] > 0));
    $display("FIGURE lane_flag_clears_update %0d", flag_clears_update);
    $display("FIGURE lane_flag_clears_init %0d", flag_clears_init);
    $display("FIGURE lane_flag_clears_restart %0d", flag_clears_restart);
    $display("FIGURE lane_flag_clears_core %0d", flag_clears_core);
    $display("FIGURE lane_flag_clears_reset %0d", flag_clears_reset);
    $display("FIGURE lane_restart_symbols %0d", restart_symbols);
    $display("FIGURE lane_x2_checks %0d", x2_checks);
    $display("FIGURE lane_x2_set %0d", x2_set);
    $display("FIGURE lane_x3_checks %0d", x3_checks);
    $display("FIGURE lane_x3_new_r %0d", x3_new_r);
    $display("FIGURE lane_x3_new_e %0d", x3_new_e);
    $display("FIGURE lane_x3_order_checks %0d", x3_order_checks);
    // Every update pass that ran whole was checked word by word
    repeat (30)
      step();
    if (updates_complete != updates_driven)
      fail($sformatf("%0d update passes ran whole, %0d were checked", updates_driven, updates_complete));
    $display("FIGURE lane_updates_checked %0d", updates_complete);
    $display("FIGURE lane_x1_errors %0d", review_errors[0]);
    $display("FIGURE lane_x2_errors %0d", review_errors[1]);
    $display("FIGURE lane_x3_errors %0d", review_errors[2]);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #(60_000_000);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
