// Sequencer at four lanes, with responders for the datapath and the decoder and one real lane
`timescale 1ns/1ps

module datapath_sequencer_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic clear = 1'b0;

  always #4.3475 clk = ~clk;

  logic [3:0]       cfg_passes = 4'd2;
  logic [4:0]       cfg_lambda = 5'd4;
  logic [3:0]       cfg_pll_k1 = 4'd4;
  logic [3:0]       cfg_pll_k2 = 4'd8;
  logic [7:0]       cfg_llr_scale = 8'd16;
  logic [2:0]       cfg_p_init = 3'd3;
  logic [4:0]       cfg_tap_index = '0;
  logic [7:0]       cfg_llr_index = '0;
  logic             cfg_llr_sel = 1'b0;
  logic [7:0]       frame_len;
  logic [4:0]       set_lambda;
  logic [3:0]       set_pll_k1;
  logic [3:0]       set_pll_k2;
  logic [7:0]       set_llr_scale;
  logic             frame_ready = 1'b0;
  logic             frame_take;
  logic [7:0]       frame_length = 8'd24;
  logic             frame_train_long = 1'b0;
  logic             train_long;
  logic             frame_release;
  logic             frame_begin;
  logic             pass_start;
  logic [6:0]       sym_index;
  logic             pass_first;
  logic             x_build;
  logic [6:0]       x_index;
  logic             x_ready = 1'b0;
  logic             bc_x_start;
  logic             bc_u_start;
  logic             inv_start;
  logic             r_valid = 1'b0;
  logic             p_restart = 1'b0;
  logic             phase_valid = 1'b0;
  logic             soft_fetch;
  logic             seq_clear;
  logic             seq_start;
  logic             seq_init;
  logic             seq_restart;
  logic [2:0]       seq_p_init;
  logic             seq_update;
  logic             seq_tap_read;
  logic [2:0]       seq_tap_row;
  logic             gain_valid;
  logic [3:0]       uo_tap = '0;
  logic [3:0][15:0] uo_re = '0;
  logic [3:0][15:0] uo_im = '0;
  logic [7:0]       coded_bits;
  logic             dbg_rd_en;
  logic             dbg_sel;
  logic [7:0]       dbg_index;
  logic [7:0]       dbg_llr = '0;
  logic             dec_start;
  logic [6:0]       dec_steps;
  logic [6:0]       dec_info_bits;
  logic             dec_last;
  logic             dec_done = 1'b0;
  logic [3:0]       byte_index;
  logic [7:0]       byte_data = '0;
  logic             ev_done;
  logic             busy;
  logic             core_rd_req = 1'b0;
  logic [6:0]       core_rd_addr = '0;
  logic             core_rd_ack;
  logic [7:0]       core_rd_data;

  sequencer dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (clear),
    .scan_en        (1'b0),
    .cfg_passes     (cfg_passes),
    .cfg_lambda     (cfg_lambda),
    .cfg_pll_k1     (cfg_pll_k1),
    .cfg_pll_k2     (cfg_pll_k2),
    .cfg_llr_scale  (cfg_llr_scale),
    .cfg_p_init     (cfg_p_init),
    .cfg_tap_index  (cfg_tap_index),
    .cfg_llr_index  (cfg_llr_index),
    .cfg_llr_sel    (cfg_llr_sel),
    .frame_len      (frame_len),
    .train_long     (train_long),
    .set_lambda     (set_lambda),
    .set_pll_k1     (set_pll_k1),
    .set_pll_k2     (set_pll_k2),
    .set_llr_scale  (set_llr_scale),
    .frame_ready    (frame_ready),
    .frame_take     (frame_take),
    .frame_length   (frame_length),
    .frame_train_long (frame_train_long),
    .frame_release  (frame_release),
    .frame_begin    (frame_begin),
    .pass_start     (pass_start),
    .sym_index      (sym_index),
    .pass_first     (pass_first),
    .x_build        (x_build),
    .x_index        (x_index),
    .x_ready        (x_ready),
    .bc_x_start     (bc_x_start),
    .bc_u_start     (bc_u_start),
    .inv_start      (inv_start),
    .r_valid        (r_valid),
    .p_restart      (p_restart),
    .phase_valid    (phase_valid),
    .soft_fetch     (soft_fetch),
    .seq_clear      (seq_clear),
    .seq_start      (seq_start),
    .seq_init       (seq_init),
    .seq_restart    (seq_restart),
    .seq_p_init     (seq_p_init),
    .seq_update     (seq_update),
    .seq_tap_read   (seq_tap_read),
    .seq_tap_row    (seq_tap_row),
    .gain_valid     (gain_valid),
    .uo_tap         (uo_tap),
    .uo_re          (uo_re),
    .uo_im          (uo_im),
    .coded_bits     (coded_bits),
    .dbg_rd_en      (dbg_rd_en),
    .dbg_sel        (dbg_sel),
    .dbg_index      (dbg_index),
    .dbg_llr        (dbg_llr),
    .dec_start      (dec_start),
    .dec_steps      (dec_steps),
    .dec_info_bits  (dec_info_bits),
    .dec_last       (dec_last),
    .dec_done       (dec_done),
    .byte_index     (byte_index),
    .byte_data      (byte_data),
    .ev_done        (ev_done),
    .busy           (busy),
    .core_rd_req    (core_rd_req),
    .core_rd_addr   (core_rd_addr),
    .core_rd_ack    (core_rd_ack),
    .core_rd_data   (core_rd_data)
  );

  int errors = 0;
  int checks = 0;
  int cycle = 0;
  string fault = "";

  always @(posedge clk)
    cycle <= cycle + 1;

  initial
    void'($value$plusargs("fault=%s", fault));

  // One lane on the sequencer's controls, for the timing of its bank. Its broadcast is
  // idle, so the words it computes mean nothing. The faults "late_update" and "late_update1"
  // give it seq_update two cycles and one cycle late, a lane whose write pipeline the hold
  // does not cover.
  logic       lane_part_valid;
  logic       lane_uo_valid;
  logic [2:0] update_line = '0;
  logic       lane_update;

  always @(posedge clk)
    update_line <= {update_line[1:0], seq_update};

  assign lane_update = fault == "late_update" ? update_line[1]
                     : fault == "late_update1" ? update_line[0] : seq_update;

  uruk_lane_x4 u_lane (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (1'b0),
    .scan_out        (),
    .seq_clear       (seq_clear),
    .seq_start       (seq_start),
    .seq_init        (seq_init),
    .seq_restart     (seq_restart),
    .seq_p_init      (seq_p_init),
    .seq_update      (lane_update),
    .seq_row_base    (5'd0),
    .seq_tap_read    (seq_tap_read),
    .seq_tap_row     (seq_tap_row),
    .bc_valid        (1'b0),
    .bc_re           (16'd0),
    .bc_im           (16'd0),
    .gain_valid      (gain_valid),
    .gain_r          (16'd16384),
    .gain_inv_lambda (16'd32768),
    .err_re          (14'd0),
    .err_im          (14'd0),
    .part_valid      (lane_part_valid),
    .part_y_re       (),
    .part_y_im       (),
    .part_xhu        (),
    .uo_valid        (lane_uo_valid),
    .uo_tap          (),
    .uo_re           (),
    .uo_im           (),
    .p_large         ()
  );

  function automatic void check(input string name, input int seen, input int wanted);
    checks++;
    if (seen != wanted) begin
      errors++;
      $display("ERROR at %0t: %s = %0d, expected %0d", $time, name, seen, wanted);
    end
  endfunction

  // Responders, each with the cycle distance of the real unit
  int length = 24;
  int passes = 2;
  int training = 8;
  int x_delay = 60;

  always @(posedge clk) begin
    if (frame_take)
      frame_ready <= 1'b0;
  end

  // x is ready x_delay cycles after x_build, r_valid comes seven cycles after the
  // lane's partials (top input register, sum, five reciprocal stages), the new phase four
  // cycles after r, and dec_done the full 2D + 16 cycles after dec_start. Like the
  // units they stand for, the responders drop their work in a core reset. The fault
  // "slow_r" gives r 40 cycles late, which must break the cycle budget, "x_late" makes the x
  // of one symbol late, which must break the fixed hold, and "fixed_r" gives r 240 cycles
  // after seq_start, before the lane has its partials.
  int x_wait = 0;
  int r_wait = 0;
  int phase_wait = 0;
  int decode_wait = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n || clear) begin
      x_ready <= 1'b0;
      r_valid <= 1'b0;
      phase_valid <= 1'b0;
      dec_done <= 1'b0;
      x_wait <= 0;
      r_wait <= 0;
      phase_wait <= 0;
      decode_wait <= 0;
    end else begin
      r_valid <= r_wait == 1;
      phase_valid <= phase_wait == 1;
      dec_done <= decode_wait == 1;
      if (x_build) begin
        x_ready <= 1'b0;
        x_wait <= fault == "x_late" && x_index == 7'd5 ? 700 : x_delay;
      end else if (x_wait != 0) begin
        x_wait <= x_wait - 1;
        if (x_wait == 1)
          x_ready <= 1'b1;
      end
      if (fault == "fixed_r" ? seq_start : lane_part_valid)
        r_wait <= fault == "slow_r" ? 47 : fault == "fixed_r" ? 240 : 7;
      else if (r_wait != 0)
        r_wait <= r_wait - 1;
      if (r_wait == 1)
        phase_wait <= 4;
      else if (phase_wait != 0)
        phase_wait <= phase_wait - 1;
      if (dec_start)
        decode_wait <= 2 * (length - 8) + 15;
      else if (decode_wait != 0)
        decode_wait <= decode_wait - 1;
    end
  end

  // Restart decision as the reciprocal registers it: with r of each symbol, from a pattern
  // that includes the last symbol of every pass, and dropped by inv_start and the core
  // reset. restart_mode 0 never decides, 1 follows the pattern and 2 decides at every symbol.
  int restart_mode = 0;
  int decision_pass = 0;

  function automatic bit decided(input int pass_index, input int index);
    if (restart_mode == 2)
      return 1'b1;
    if (restart_mode == 1)
      return index == length - 1 || (5 * index + 3 * pass_index) % 7 == 0;
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    if (inv_start)
      decision_pass <= 0;
    else if (pass_start)
      decision_pass <= decision_pass + 1;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      p_restart <= 1'b0;
    else if (clear || inv_start)
      p_restart <= 1'b0;
    else if (r_valid)
      p_restart <= decided(decision_pass, int'(sym_index));
  end

  // LLRs and bytes answer with values made from their index. Each lane answers a tap read
  // with a value made from its lane number and the row on seq_tap_row, two cycles after
  // seq_tap_read as a lane does, and with tap_stagger set lane k k cycles later still. In
  // every other cycle its uo_re and uo_im carry a poison word, so that only an answer taken
  // on the selected lane's own uo_tap is right. The fault "tap_swap" swaps the answers of
  // lanes 1 and 2.
  int         tap_stagger = 0;
  logic [8:0] tap_delay = '0;
  logic [2:0] tap_row;

  function automatic logic [15:0] tap_value(input int lane, input int row, input bit imaginary);
    return {imaginary ? 4'h8 + 4'(lane) : 4'h1 + 4'(lane), 1'b0, 3'(row), 8'(lane * 37 + row * 11)};
  endfunction

  always @(posedge clk) begin
    byte_data <= 8'h40 + 8'(byte_index);
    tap_delay <= {tap_delay[7:0], seq_tap_read};
    if (seq_tap_read)
      tap_row <= seq_tap_row;
    for (int k = 0; k < 4; k++) begin
      int source;
      logic answer;
      source = fault == "tap_swap" && (k == 1 || k == 2) ? 3 - k : k;
      answer = tap_delay[tap_stagger * k];
      uo_tap[k] <= answer;
      uo_re[k] <= answer ? tap_value(source, int'(tap_row), 1'b0) : 16'hdead ^ 16'(k);
      uo_im[k] <= answer ? tap_value(source, int'(tap_row), 1'b1) : 16'hbeef ^ 16'(k);
    end
  end

  logic [7:0] llr_stage;

  always @(posedge clk) begin
    llr_stage <= {dbg_sel, dbg_index[6:0]};
    dbg_llr <= llr_stage;
  end

  // Schedule of every frame: counts and cycle distances
  int symbols;
  int pass_count;
  int frame_begins;
  int inv_starts;
  int releases;
  int done_count;
  int init_count;
  int restart_count;
  int restarts_at_pass_start = 0;
  int restarts_total = 0;
  int restarts_under_clear = 0;
  int starts_without_restart = 0;
  logic restart_wanted = 1'b0;
  int fetches;
  int decodes;
  int last_decodes;
  int update_cycle = -1;
  int gain_cycle = -1;
  int part_cycle = -1;
  int hold = -1;
  int busy_count = 0;
  int u_rows = 0;
  int run_x_start = -1;
  int expected_index = 0;
  int expected_pass = 0;

  always @(posedge clk) begin
    if (frame_begin)
      frame_begins <= frame_begins + 1;
    if (inv_start)
      inv_starts <= inv_starts + 1;
    if (frame_release)
      releases <= releases + 1;
    if (ev_done) begin
      done_count <= done_count + 1;
      check("frame_release with ev_done", int'(frame_release), 1);
      check("busy with ev_done", int'(busy), 1);
    end
    if (pass_start) begin
      pass_count <= pass_count + 1;
      check("coded_bits", int'(coded_bits), 2 * (length - training));
      check("train_long", int'(train_long), int'(training == 16));
    end
    if (bc_x_start) begin
      run_x_start <= cycle;
      restart_wanted <= p_restart && !clear;
      if (p_restart && clear)
        restarts_under_clear <= restarts_under_clear + 1;
    end
    if (seq_restart && !seq_start)
      check("seq_restart without seq_start", 1, 0);
    if (seq_start) begin
      check("seq_start after bc_x_start", cycle - run_x_start, 1);
      check("sym_index", int'(sym_index), expected_index);
      check("pass", int'(!pass_first), int'(expected_pass != 0));
      // Within a pass the next u pass starts a fixed number of cycles after seq_update
      if (update_cycle >= 0 && expected_index != 0) begin
        if (hold < 0) begin
          hold <= cycle - update_cycle;
          $display("FIGURE seq_update_to_seq_start %0d", cycle - update_cycle);
        end else begin
          check("seq_start after seq_update, cycles", cycle - update_cycle, hold);
        end
      end
      check("seq_restart with p_restart at bc_x_start", int'(seq_restart), int'(restart_wanted));
      if (seq_restart) begin
        restart_count <= restart_count + 1;
        restarts_total <= restarts_total + 1;
        if (expected_index == 0 && expected_pass != 0)
          restarts_at_pass_start <= restarts_at_pass_start + 1;
      end else begin
        starts_without_restart <= starts_without_restart + 1;
      end
      if (seq_init) begin
        init_count <= init_count + 1;
        check("seq_init symbol", expected_index + expected_pass, 0);
        check("seq_p_init", int'(seq_p_init), 3);
      end
      symbols <= symbols + 1;
      expected_index <= (expected_index + 1) % length;
      if (expected_index + 1 == length)
        expected_pass <= expected_pass + 1;
    end
    if (soft_fetch) begin
      fetches <= fetches + 1;
      check("soft_fetch symbol", int'(int'(sym_index) >= training && !pass_first), 1);
    end
    if (gain_valid) begin
      gain_cycle <= cycle;
      check("bc_u_start with gain_valid", int'(bc_u_start), 1);
    end
    if (seq_update) begin
      update_cycle <= cycle;
      check("seq_update after gain_valid", cycle - gain_cycle, 1);
      // No read-ahead: the update pass follows the lane's partials and all eight u values
      check("seq_update after part_valid", int'(part_cycle > update_cycle && part_cycle < cycle), 1);
      check("uo_valid rows before seq_update", u_rows, 8);
    end
    if (lane_part_valid)
      part_cycle <= cycle;
    if (seq_start)
      u_rows <= 0;
    else if (lane_uo_valid)
      u_rows <= u_rows + 1;
    if (busy)
      busy_count <= busy_count + 1;
    if (x_build)
      check("x_index", int'(x_index), expected_index % length);
    if (dec_start) begin
      decodes <= decodes + 1;
      if (dec_last)
        last_decodes <= last_decodes + 1;
      check("dec_steps", int'(dec_steps), length - training);
      check("dec_info_bits", int'(dec_info_bits), length - training - 4);
    end
  end

  // The lane's bank at its pins. Every update pass writes all 256 words, and a u pass reads
  // all 256 in order from word 0, only word 0 at a restart and none at a frame start. The
  // first read of a u pass must follow the last write of the update pass before it, so no
  // write comes after it and its read of word 0 meets no write, and within a pass it comes in
  // the very next cycle: the hold is the write pipeline's and no more.
  int   last_write = -1;
  int   u_reads = 0;
  int   update_reads = 0;
  int   update_writes = 0;
  logic in_update = 1'b0;
  logic awaiting_read = 1'b0;
  logic awaiting_in_pass = 1'b0;
  logic next_u_read = 1'b0;
  logic pass_init_symbol = 1'b0;
  logic pass_restart_symbol = 1'b0;
  int   bank_order_checks = 0;
  int   read_gap = -1;

  always @(negedge clk) begin
    logic read;
    logic write;
    read = u_lane.u_bank.en === 1'b1 && u_lane.u_bank.we === 1'b0;
    write = u_lane.u_bank.en === 1'b1 && u_lane.u_bank.we === 1'b1;
    if (!rst_n || clear) begin
      awaiting_read = 1'b0;
      in_update = 1'b0;
      next_u_read = 1'b0;
      u_reads = 0;
      update_reads = 0;
      update_writes = 0;
    end else begin
      if (write) begin
        check("no update write after the first read of the next u pass", int'(next_u_read), 0);
        last_write = cycle;
        update_writes++;
      end
      if (read) begin
        if (in_update)
          update_reads++;
        else
          u_reads++;
        if (!in_update && u_reads == 1)
          next_u_read = 1'b1;
        if (awaiting_read) begin
          bank_order_checks++;
          check("first u pass read of word 0", int'(u_lane.u_bank.addr), 0);
          if (awaiting_in_pass) begin
            check("first u pass read in the cycle after the last update write", cycle - last_write, 1);
            if (read_gap < 0) begin
              read_gap = cycle - last_write;
              $display("FIGURE last_update_write_to_first_u_read %0d", read_gap);
            end
          end
          awaiting_read = 1'b0;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && !clear) begin
      if (seq_update) begin
        check("u pass reads", u_reads, pass_init_symbol ? 0 : pass_restart_symbol ? 1 : 256);
        u_reads = 0;
        update_reads = 0;
        update_writes = 0;
        in_update = 1'b1;
        next_u_read = 1'b0;
      end
      if (seq_start) begin
        if (in_update) begin
          check("update pass reads", update_reads, pass_init_symbol || pass_restart_symbol ? 0 : 256);
          check("update pass writes", update_writes, 256);
        end
        in_update = 1'b0;
        u_reads = 0;
        pass_init_symbol = seq_init;
        pass_restart_symbol = seq_restart;
        awaiting_read = !seq_init && update_cycle >= 0;
        awaiting_in_pass = !seq_init && update_cycle >= 0 && expected_index != 0;
      end
    end
  end

  task automatic reset_counts();
    symbols = 0;
    pass_count = 0;
    frame_begins = 0;
    inv_starts = 0;
    releases = 0;
    done_count = 0;
    init_count = 0;
    restart_count = 0;
    fetches = 0;
    decodes = 0;
    last_decodes = 0;
    expected_index = 0;
    expected_pass = 0;
    update_cycle = -1;
  endtask

  task automatic core_read(input logic [6:0] address, output logic [7:0] value, output int waited);
    core_rd_addr = address;
    core_rd_req = 1'b1;
    @(negedge clk);
    core_rd_req = 1'b0;
    waited = 1;
    while (!core_rd_ack && waited < 40) begin
      @(negedge clk);
      waited++;
    end
    check("core_rd_ack within 32 cycles", int'(waited <= 32), 1);
    value = core_rd_data;
  endtask

  // One whole frame of L symbols, T training symbols and P passes, settings changed while it runs
  task automatic run_frame(input int frame_length_value, input int pass_value, input int training_value = 8);
    int started;
    int restarts;
    int busy_start;
    length = frame_length_value;
    passes = pass_value;
    training = training_value;
    frame_length = 8'(frame_length_value);
    frame_train_long = training_value == 16;
    cfg_passes = 4'(pass_value);
    cfg_p_init = 3'd3;
    cfg_pll_k1 = 4'd5;
    reset_counts();
    frame_ready = 1'b1;
    @(negedge clk);
    started = cycle;
    busy_start = busy_count;
    while (!busy)
      @(negedge clk);
    repeat (3) @(negedge clk);
    check("frame_len", int'(frame_len), frame_length_value);
    check("train_long", int'(train_long), int'(training_value == 16));
    cfg_passes = 4'd1;
    cfg_p_init = 3'd0;
    cfg_pll_k1 = 4'd9;
    while (!ev_done)
      @(negedge clk);
    @(negedge clk);
    check("busy after ev_done", int'(busy), 0);
    check("set_pll_k1 latched at the frame start", int'(set_pll_k1), 5);
    check("symbols", symbols, frame_length_value * pass_value);
    check("passes", pass_count, pass_value);
    check("frame_begin", frame_begins, 1);
    check("inv_start", inv_starts, 1);
    check("frame_release", releases, 1);
    check("ev_done", done_count, 1);
    check("seq_init", init_count, 1);
    restarts = 0;
    for (int p = 0; p < pass_value; p++)
      for (int k = 0; k < frame_length_value; k++)
        if (p != pass_value - 1 || k != frame_length_value - 1)
          restarts += int'(decided(p, k));
    check("seq_restart", restart_count, restarts);
    check("soft_fetch", fetches, (pass_value - 1) * (frame_length_value - training_value));
    check("decoder runs", decodes, pass_value);
    check("last decoder runs", last_decodes, 1);
    $display("L %0d, T %0d, %0d passes: %0d cycles from frame_ready to ev_done, %0d busy, %0.1f busy cycles per symbol and pass",
             frame_length_value, training_value, pass_value, cycle - started, busy_count - busy_start,
             real'(busy_count - busy_start) / real'(frame_length_value * pass_value));
    // The budget holds on the workload's 24 symbols and 4 passes and on every frame of more
    // than one pass. A single pass spreads the frame start over L symbols only, and its
    // figure is shown beside the budget.
    if (pass_value > 1)
      check("busy cycles per symbol and pass at most 800", int'(busy_count - busy_start <= 800 * frame_length_value * pass_value), 1);
    else if (busy_count - busy_start > 800 * frame_length_value * pass_value)
      $display("NOTE: a single pass of %0d symbols takes more than 800 busy cycles per symbol", frame_length_value);
    if (frame_length_value == 24 && pass_value == 4)
      $display("FIGURE cycles_per_symbol_x100 %0d", 100 * (busy_count - busy_start) / (frame_length_value * pass_value));
  endtask

  // A core reset in the given state, then a frame that must run whole
  task automatic clear_in(input int state_code);
    int         waited;
    logic [7:0] value;
    reset_counts();
    frame_length = 8'd24;
    length = 24;
    passes = 1;
    cfg_passes = 4'd1;
    cfg_p_init = 3'd3;
    frame_ready = 1'b1;
    waited = 0;
    while (int'(dut.state) != state_code && waited < 100000) begin
      @(negedge clk);
      waited++;
    end
    check("state reached", int'(dut.state), state_code);
    clear = 1'b1;
    @(negedge clk);
    check("seq_clear to the lanes", int'(seq_clear), 1);
    repeat (3) @(negedge clk);
    check("busy in core reset", int'(busy), 0);
    check("state in core reset", int'(dut.state), 0);

    // A byte read and a waiting frame in the first cycle after the reset
    reset_counts();
    clear = 1'b0;
    frame_ready = 1'b1;
    core_read(7'h43, value, waited);
    check("byte read in the first cycle after the reset", int'(value), 8'h43);
    run_frame(24, 1);
  endtask

  int tap_checks = 0;

  initial begin : stimulus
    logic [7:0] value;
    int waited;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // Frame lengths and pass counts at their limits, with and without restarts
    run_frame(24, 1);
    run_frame(24, 4);
    restart_mode = 1;
    run_frame(24, 8);
    run_frame(128, 1);
    restart_mode = 2;
    run_frame(37, 3);
    restart_mode = 0;

    // T = 16 at the shortest and longest L, then T = 8 again
    run_frame(32, 3, 16);
    restart_mode = 1;
    run_frame(128, 1, 16);
    run_frame(45, 2, 16);
    restart_mode = 0;
    run_frame(24, 2, 8);

    // A core reset in the cycle of bc_x_start while a restart is decided: neither seq_start
    // nor seq_restart may follow
    reset_counts();
    restart_mode = 2;
    frame_length = 8'd24;
    length = 24;
    passes = 1;
    cfg_passes = 4'd1;
    cfg_p_init = 3'd3;
    frame_ready = 1'b1;
    waited = 0;
    while (!(bc_x_start && p_restart) && waited < 100000) begin
      @(negedge clk);
      waited++;
    end
    check("bc_x_start with p_restart reached", int'(bc_x_start && p_restart), 1);
    clear = 1'b1;
    @(negedge clk);
    check("seq_start after a core reset at bc_x_start", int'(seq_start), 0);
    check("seq_restart after a core reset at bc_x_start", int'(seq_restart), 0);
    repeat (3) @(negedge clk);
    clear = 1'b0;
    restart_mode = 1;
    run_frame(24, 2);
    restart_mode = 0;

    // Reads while idle: bytes, every tap byte of every index, LLRs, other addresses. Index
    // bits 4:3 select the lane and bits 2:0 the row, with the lanes answering together and
    // then each one cycle after the one before.
    for (int b = 0; b < 15; b++) begin
      core_read(7'h40 + 7'(b), value, waited);
      check("BYTE", int'(value), 8'h40 + b);
    end
    for (int stagger = 0; stagger < 3; stagger++) begin
      tap_stagger = stagger;
      for (int t = 0; t < 32; t++) begin
        logic [15:0] re;
        logic [15:0] im;
        re = tap_value(t / 8, t % 8, 1'b0);
        im = tap_value(t / 8, t % 8, 1'b1);
        cfg_tap_index = 5'(t);
        core_read(7'h21, value, waited);
        check($sformatf("TAP_RE_HI of index %0d, stagger %0d", t, stagger), int'(value), int'(re[15:8]));
        core_read(7'h22, value, waited);
        check($sformatf("TAP_RE_LO of index %0d, stagger %0d", t, stagger), int'(value), int'(re[7:0]));
        core_read(7'h23, value, waited);
        check($sformatf("TAP_IM_HI of index %0d, stagger %0d", t, stagger), int'(value), int'(im[15:8]));
        core_read(7'h24, value, waited);
        check($sformatf("TAP_IM_LO of index %0d, stagger %0d", t, stagger), int'(value), int'(im[7:0]));
        tap_checks += 4;
      end
    end
    tap_stagger = 0;
    cfg_llr_index = 8'd77;
    cfg_llr_sel = 1'b1;
    core_read(7'h2A, value, waited);
    check("LLR_DATA", int'(value), 8'hcd);
    core_read(7'h00, value, waited);
    check("unused address", int'(value), 0);

    // A frame that becomes ready during a read is taken after it
    reset_counts();
    cfg_p_init = 3'd3;
    cfg_tap_index = '0;
    core_rd_addr = 7'h21;
    core_rd_req = 1'b1;
    frame_ready = 1'b1;
    @(negedge clk);
    core_rd_req = 1'b0;
    check("no take during a read", int'(busy), 0);
    while (!core_rd_ack)
      @(negedge clk);
    check("tap read before the take", int'(core_rd_data), int'(tap_value(0, 0, 1'b0) >> 8));
    repeat (3) @(negedge clk);
    check("taken after the read", int'(busy), 1);

    // Reads while busy: taps and LLRs give 0 at once, bytes still answer
    repeat (100) @(negedge clk);
    core_read(7'h23, value, waited);
    check("TAP while busy", int'(value), 0);
    check("quick answer while busy", int'(waited <= 3), 1);
    core_read(7'h2A, value, waited);
    check("LLR while busy", int'(value), 0);
    core_read(7'h45, value, waited);
    check("BYTE while busy", int'(value), 8'h45);
    while (!ev_done)
      @(negedge clk);
    repeat (3) @(negedge clk);

    // A core reset in every state of the frame control, and one during a read
    for (int s = 1; s <= 7; s++)
      clear_in(s);
    core_rd_addr = 7'h2A;
    core_rd_req = 1'b1;
    @(negedge clk);
    core_rd_req = 1'b0;
    clear = 1'b1;
    repeat (4) @(negedge clk);
    clear = 1'b0;
    repeat (40) @(negedge clk);
    check("no acknowledge after a reset read", int'(core_rd_ack), 0);
    core_read(7'h41, value, waited);
    check("read right after the reset", int'(value), 8'h41);

    // rst_n in the middle of a frame
    reset_counts();
    cfg_p_init = 3'd3;
    frame_ready = 1'b1;
    repeat (3000) @(negedge clk);
    rst_n = 1'b0;
    #3;
    check("busy in rst_n", int'(busy), 0);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    run_frame(24, 2);

    $display("seq_restart: %0d restarts, %0d at the first symbol of a pass, %0d starts without, %0d decisions met a core reset at bc_x_start",
             restarts_total, restarts_at_pass_start, starts_without_restart, restarts_under_clear);
    check("restarts seen", int'(restarts_total > 0), 1);
    check("restarts at the first symbol of a pass", int'(restarts_at_pass_start > 0), 1);
    check("decisions met by a core reset at bc_x_start", int'(restarts_under_clear > 0), 1);
    check("bank order checks made", int'(bank_order_checks > 0), 1);
    check("hold measured", int'(hold > 0), 1);
    $display("FIGURE bank_order_checks %0d", bank_order_checks);
    $display("FIGURE tap_checks %0d", tap_checks);
    if (errors != 0)
      $fatal(1, "datapath_sequencer_tb: FAIL, %0d errors in %0d checks", errors, checks);
    $display("datapath_sequencer_tb: PASS, %0d checks", checks);
    $finish;
  end

  initial begin
    #100ms;
    $fatal(1, "datapath_sequencer_tb: watchdog");
  end

endmodule
