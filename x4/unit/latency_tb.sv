// Shared datapath, sequencer and four lanes through whole frames against the model's trace
`timescale 1ns/1ps

module latency_tb;

  localparam int MaxSymbols = 1024;
  localparam int GainLatency = 11;
  localparam int GainLimit = 12;
  localparam int FeedbackLatency = 4;
  localparam int FeedbackLimit = 6;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic clear = 1'b0;

  always #4.3475 clk = ~clk;

  string fault = "";

  initial
    void'($value$plusargs("fault=%s", fault));

  // Settings
  logic [7:0] settings [8];
  logic [3:0] cfg_passes;
  logic [4:0] cfg_lambda;
  logic [3:0] cfg_pll_k1;
  logic [3:0] cfg_pll_k2;
  logic [7:0] cfg_llr_scale;
  logic [2:0] cfg_p_init;
  logic [4:0] cfg_tap_index = '0;
  logic [7:0] cfg_llr_index = '0;
  logic       cfg_llr_sel = 1'b0;

  // Sequencer
  logic [7:0]       frame_len;
  logic [4:0]       set_lambda;
  logic [3:0]       set_pll_k1;
  logic [3:0]       set_pll_k2;
  logic [7:0]       set_llr_scale;
  logic             frame_ready = 1'b0;
  logic             frame_take;
  logic [7:0]       frame_length;
  logic             frame_train_long;
  logic             train_long;
  logic             frame_release;
  logic             frame_begin;
  logic             pass_start;
  logic [6:0]       sym_index;
  logic             pass_first;
  logic             x_build;
  logic [6:0]       x_index;
  logic             x_ready;
  logic             bc_x_start;
  logic             bc_u_start;
  logic             inv_start;
  logic             r_valid;
  logic             phase_valid;
  logic             soft_fetch;
  logic             seq_clear;
  logic             seq_start;
  logic             seq_init;
  logic             seq_restart;
  logic             p_restart;
  logic [2:0]       seq_p_init;
  logic             seq_update;
  logic             seq_tap_read;
  logic [2:0]       seq_tap_row;
  logic             gain_valid;
  logic [3:0]       uo_valid;
  logic [3:0]       uo_tap;
  logic [3:0][15:0] uo_re;
  logic [3:0][15:0] uo_im;
  logic [7:0]       coded_bits;
  logic             dbg_rd_en;
  logic             dbg_sel;
  logic [7:0]       dbg_index;
  logic [7:0]       dbg_llr;
  logic             dec_start;
  logic [6:0]       dec_steps;
  logic [6:0]       dec_info_bits;
  logic             dec_last;
  logic             dec_done = 1'b0;
  logic [3:0]       byte_index;
  logic [7:0]       byte_data;
  logic             ev_done;
  logic             busy;
  logic             core_rd_req = 1'b0;
  logic [6:0]       core_rd_addr = '0;
  logic             core_rd_ack;
  logic [7:0]       core_rd_data;

  // Datapath
  logic             rd_en;
  logic [8:0]       rd_addr;
  logic [47:0]      rd_data;
  logic             fb_valid;
  logic [11:0]      fb_re;
  logic [11:0]      fb_im;
  logic [11:0]      cos_value;
  logic [11:0]      sin_value;
  logic             bc_valid;
  logic [15:0]      bc_re;
  logic [15:0]      bc_im;
  logic [3:0]       part_valid;
  logic [3:0][32:0] part_y_re;
  logic [3:0][32:0] part_y_im;
  logic [3:0][33:0] part_xhu;
  logic [15:0]      gain_r;
  logic [15:0]      gain_inv_lambda;
  logic [3:0]       p_large;

  // Bench-side delay lines for the fault runs: +gain_delay=N puts N registers between the
  // lanes' partials and the reciprocal, +feedback_delay=N between the phase loop's feedback
  // symbol and the regressor. Both are 0 in a normal run.
  int               gain_delay = 0;
  int               feedback_delay = 0;
  logic [3:0]       recip_part_valid;
  logic [3:0][33:0] recip_part_xhu;
  logic [3:0]       recip_p_large;
  logic             regressor_fb_valid;
  logic [11:0]      regressor_fb_re;
  logic [11:0]      regressor_fb_im;
  logic [3:0][3:0]       part_valid_line;
  logic [3:0][3:0][33:0] part_xhu_line;
  logic [3:0][3:0]       p_large_line;
  logic [3:0]            fb_valid_line;
  logic [3:0][11:0]      fb_re_line;
  logic [3:0][11:0]      fb_im_line;

  initial begin
    void'($value$plusargs("gain_delay=%d", gain_delay));
    void'($value$plusargs("feedback_delay=%d", feedback_delay));
  end

  always @(posedge clk) begin
    part_valid_line <= {part_valid_line[2:0], unit_part_valid};
    part_xhu_line <= {part_xhu_line[2:0], part_xhu};
    p_large_line <= {p_large_line[2:0], p_large};
    fb_valid_line <= {fb_valid_line[2:0], fb_valid};
    fb_re_line <= {fb_re_line[2:0], fb_re};
    fb_im_line <= {fb_im_line[2:0], fb_im};
  end

  // The faults "late_update" and "late_update1" give lane 2 its seq_update two cycles and one
  // cycle late, a lane whose write pipeline the hold does not cover. The fault "lane3_late"
  // starts lane 3's u pass of symbol 3 20 cycles late and gives the reciprocal and the phase
  // loop lane 0's part_valid in its place, so that the update pass starts before lane 3 has
  // its u values. The fault "x_late" keeps x_ready from the sequencer for 600 cycles at
  // symbol 5.
  logic [1:0]       update_line;
  logic [3:0]       lane_update;
  logic [19:0]      start_line;
  logic [19:0]      init_line;
  logic [19:0]      restart_line;
  logic [19:0][2:0] p_init_line;
  logic [19:0]      late_line;
  logic             late_start;
  logic [3:0]       lane_start;
  logic [3:0]       lane_init;
  logic [3:0]       lane_restart;
  logic [3:0][2:0]  lane_p_init;
  logic [3:0]       unit_part_valid;
  logic             sequencer_x_ready;
  int               x_block = 0;
  logic             lane3_late;

  assign lane3_late = fault == "lane3_late";

  always @(posedge clk) begin
    update_line <= {update_line[0], seq_update};
    start_line <= {start_line[18:0], seq_start};
    init_line <= {init_line[18:0], seq_init};
    restart_line <= {restart_line[18:0], seq_restart};
    p_init_line <= {p_init_line[18:0], seq_p_init};
    late_line <= {late_line[18:0], lane3_late && seq_start && symbol == 2};
    if (fault == "x_late" && x_build && x_index == 7'd5)
      x_block <= 600;
    else if (x_block > 0)
      x_block <= x_block - 1;
  end

  assign lane_update = {seq_update,
                        fault == "late_update" ? update_line[1] : fault == "late_update1" ? update_line[0] : seq_update,
                        seq_update, seq_update};
  assign late_start = late_line[19];
  assign lane_start = {late_start || (seq_start && !(lane3_late && symbol == 2)), {3{seq_start}}};
  assign lane_init = {late_start ? init_line[19] : seq_init, {3{seq_init}}};
  assign lane_restart = {late_start ? restart_line[19] : seq_restart, {3{seq_restart}}};
  assign lane_p_init = {late_start ? p_init_line[19] : seq_p_init, {3{seq_p_init}}};
  assign unit_part_valid = {lane3_late ? part_valid[0] : part_valid[3], part_valid[2:0]};
  assign sequencer_x_ready = x_ready && x_block == 0;
  assign recip_part_valid = gain_delay == 0 ? unit_part_valid : part_valid_line[gain_delay - 1];
  assign recip_part_xhu = gain_delay == 0 ? part_xhu : part_xhu_line[gain_delay - 1];
  assign recip_p_large = gain_delay == 0 ? p_large : p_large_line[gain_delay - 1];
  assign regressor_fb_valid = feedback_delay == 0 ? fb_valid : fb_valid_line[feedback_delay - 1];
  assign regressor_fb_re = feedback_delay == 0 ? fb_re : fb_re_line[feedback_delay - 1];
  assign regressor_fb_im = feedback_delay == 0 ? fb_im : fb_im_line[feedback_delay - 1];
  logic             z_valid;
  logic [13:0]      z_re;
  logic [13:0]      z_im;
  logic [13:0]      err_re;
  logic [13:0]      err_im;
  logic [11:0]      soft_re;
  logic [11:0]      soft_im;
  logic             eq_wr_en;
  logic [7:0]       eq_wr_llr;
  logic             fb_rd_en;
  logic [7:0]       fb_rd_llr;

  sequencer u_sequencer (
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
    .x_ready        (sequencer_x_ready),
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

  regressor u_regressor (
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
    .fb_valid   (regressor_fb_valid),
    .fb_re      (regressor_fb_re),
    .fb_im      (regressor_fb_im),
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

  reciprocal u_reciprocal (
    .clk             (clk),
    .rst_n           (rst_n),
    .clear           (clear),
    .scan_en         (1'b0),
    .lambda          (set_lambda),
    .inv_start       (inv_start),
    .part_valid      (recip_part_valid),
    .part_xhu        (recip_part_xhu),
    .p_large         (recip_p_large),
    .r_valid         (r_valid),
    .gain_r          (gain_r),
    .gain_inv_lambda (gain_inv_lambda),
    .p_restart       (p_restart)
  );

  phase_loop u_phase_loop (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (clear),
    .scan_en     (1'b0),
    .frame_begin (frame_begin),
    .pass_start  (pass_start),
    .pll_k1      (set_pll_k1),
    .pll_k2      (set_pll_k2),
    .sym_index   (sym_index),
    .train_long  (train_long),
    .pass_first  (pass_first),
    .part_valid  (unit_part_valid),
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
    .llr_scale  (set_llr_scale),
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

  for (genvar k = 0; k < 4; k++) begin : g_lane
    uruk_lane_x4 u_lane (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (1'b0),
      .test_mode       (1'b0),
      .scan_in         (1'b0),
      .scan_out        (),
      .seq_clear       (seq_clear),
      .seq_start       (lane_start[k]),
      .seq_init        (lane_init[k]),
      .seq_restart     (lane_restart[k]),
      .seq_p_init      (lane_p_init[k]),
      .seq_update      (lane_update[k]),
      .seq_row_base    (5'(8 * k)),
      .seq_tap_read    (seq_tap_read),
      .seq_tap_row     (seq_tap_row),
      .bc_valid        (bc_valid),
      .bc_re           (bc_re),
      .bc_im           (bc_im),
      .gain_valid      (gain_valid),
      .gain_r          (gain_r),
      .gain_inv_lambda (gain_inv_lambda),
      .err_re          (err_re),
      .err_im          (err_im),
      .part_valid      (part_valid[k]),
      .part_y_re       (part_y_re[k]),
      .part_y_im       (part_y_im[k]),
      .part_xhu        (part_xhu[k]),
      .uo_valid        (uo_valid[k]),
      .uo_tap          (uo_tap[k]),
      .uo_re           (uo_re[k]),
      .uo_im           (uo_im[k]),
      .p_large         (p_large[k])
    );
  end

  // Vectors
  string       directory;
  string       case_name;
  logic [47:0] buffer [512];
  logic [15:0] dec_out [MaxSymbols];
  logic [31:0] trace_taps [32];
  logic [7:0]  trace_llr0 [256];
  logic [7:0]  trace_llr1 [256];
  logic [7:0]  trace_bytes [15];
  logic [15:0] trace_r [MaxSymbols];
  logic [31:0] trace_z [MaxSymbols];
  logic [23:0] trace_d [MaxSymbols];
  logic [31:0] trace_e [MaxSymbols];
  logic [23:0] trace_x [32 * MaxSymbols];
  logic [31:0] trace_u [32 * MaxSymbols];
  logic        trace_flag [4 * MaxSymbols];
  logic        trace_restart [MaxSymbols];
  logic        trace_decision [MaxSymbols];
  int          length;
  int          training = 8;
  int          passes;
  int          frames;
  int          errors = 0;
  int          checks = 0;
  int          cycle = 0;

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

  function automatic void compare(input string name, input int index, input logic [31:0] seen,
                                  input logic [31:0] wanted);
    checks++;
    if (seen !== wanted) begin
      errors++;
      $display("ERROR %0d at %0t: %s = %h, expected %h", index, $time, name, seen, wanted);
    end
  endfunction

  // Sample buffer stand-in: one full frame waits, read data two cycles after rd_en
  logic [47:0] read_stage;

  always @(posedge clk) begin
    if (rd_en)
      read_stage <= buffer[rd_addr];
    rd_data <= read_stage;
    if (frame_take) begin
      frame_ready <= 1'b0;
      frame_length <= 8'(length);
      frame_train_long <= training == 16;
    end
  end

  // Interleaver and LLR memory stand-in, pi(q) = 127 q mod M
  logic [7:0] llr0 [256];
  logic [7:0] llr1 [256];
  int         q_write;
  int         q_read;
  logic [7:0] fb_stage;
  logic [7:0] dbg_stage;

  function automatic int permuted(input int q);
    return (127 * q) % (2 * (length - training));
  endfunction

  always @(posedge clk) begin
    if (pass_start) begin
      q_write <= 0;
      q_read <= 0;
    end
    if (eq_wr_en) begin
      llr0[permuted(q_write)] <= eq_wr_llr;
      q_write <= q_write + 1;
    end
    if (fb_rd_en) begin
      fb_stage <= llr1[permuted(q_read)];
      q_read <= q_read + 1;
    end
    fb_rd_llr <= fb_stage;
    if (dbg_rd_en)
      dbg_stage <= dbg_sel ? llr1[dbg_index] : llr0[dbg_index];
    dbg_llr <= dbg_stage;
  end

  // Decoder stand-in: writes the model's extrinsic LLRs of the pass and takes
  // the full 2D + 16 cycles that the decoder may use. The fault "slow_decoder" takes 200
  // cycles more, which must break the cycle budget.
  int decode_pass = 0;

  always @(posedge clk)
    byte_data <= trace_bytes[byte_index];

  always @(posedge clk)
    if (frame_take)
      decode_pass = 0;

  initial begin : decoder
    forever begin
      @(posedge clk);
      if (dec_start) begin
        compare("dec_steps", decode_pass, 32'(dec_steps), 32'(length - training));
        compare("dec_info_bits", decode_pass, 32'(dec_info_bits), 32'(length - training - 4));
        compare("dec_last", decode_pass, 32'(dec_last), 32'(decode_pass % passes == passes - 1));
        repeat (2 * (length - training) + 15 + (fault == "slow_decoder" ? 200 : 0)) @(posedge clk);
        for (int k = 0; k < length - training; k++) begin
          llr1[2 * k] = dec_out[(decode_pass % passes) * (length - training) + k][7:0];
          llr1[2 * k + 1] = dec_out[(decode_pass % passes) * (length - training) + k][15:8];
        end
        dec_done <= 1'b1;
        @(posedge clk);
        dec_done <= 1'b0;
        decode_pass++;
      end
    end
  end

  // Gain latency: from the cycle in which the last lane's partial x^H u takes
  // its final term to the cycle in which r is registered in every lane
  logic [3:0] final_term;
  logic [3:0] final_seen = '0;
  logic       last_final;
  logic [3:0] gain_loaded = '0;
  logic       gain_registered;

  for (genvar k = 0; k < 4; k++) begin : g_probe
    assign final_term[k] = g_lane[k].u_lane.stage2_kind == 3'd3 && g_lane[k].u_lane.stage2_last;
  end

  assign last_final = (final_seen | final_term) == 4'b1111 && final_term != 4'b0000;
  assign gain_registered = gain_loaded == 4'b1111;

  always @(posedge clk) begin
    final_seen <= last_final ? 4'b0000 : final_seen | final_term;
    gain_loaded <= {g_lane[3].u_lane.gain_load, g_lane[2].u_lane.gain_load, g_lane[1].u_lane.gain_load,
                    g_lane[0].u_lane.gain_load};
  end

  gain_exact: assert property (@(posedge clk) disable iff (!rst_n)
    $past(last_final, GainLatency) |-> gain_registered)
    else begin
      errors++;
      $error("gain latency is not %0d cycles", GainLatency);
    end

  gain_only: assert property (@(posedge clk) disable iff (!rst_n)
    gain_registered |-> $past(last_final, GainLatency))
    else begin
      errors++;
      $error("r registered in the lanes without a final x^H u term %0d cycles before", GainLatency);
    end

  // Cycles since the last final term while r is not yet registered everywhere, and the
  // latency measured at each symbol
  int gain_wait = 0;
  int gain_measured = -1;
  int gain_worst = -1;

  always @(posedge clk)
    if (last_final) begin
      gain_wait <= 1;
    end else if (gain_wait != 0) begin
      gain_wait <= gain_registered ? 0 : gain_wait + 1;
      if (gain_registered) begin
        gain_measured <= gain_wait;
        if (gain_wait > gain_worst)
          gain_worst <= gain_wait;
      end
    end

  gain_limit: assert property (@(posedge clk) disable iff (!rst_n)
    gain_wait <= GainLimit)
    else begin
      errors++;
      $error("gain latency over %0d cycles", GainLimit);
    end

  // The partials leave the lane one cycle after the final term
  part_after_final: assert property (@(posedge clk) disable iff (!rst_n)
    final_term[0] |=> part_valid[0])
    else begin
      errors++;
      $error("part_valid is not one cycle after the final x^H u term");
    end

  // Decision feedback latency: from the registered filter output to the
  // feedback register, the head of the regressor's delay line
  logic feedback_registered = 1'b0;

  always @(posedge clk)
    feedback_registered <= u_regressor.feedback_load;

  feedback_exact: assert property (@(posedge clk) disable iff (!rst_n)
    $past(u_phase_loop.y_valid, FeedbackLatency) |-> feedback_registered)
    else begin
      errors++;
      $error("decision feedback latency is not %0d cycles", FeedbackLatency);
    end

  feedback_only: assert property (@(posedge clk) disable iff (!rst_n)
    feedback_registered |-> $past(u_phase_loop.y_valid, FeedbackLatency))
    else begin
      errors++;
      $error("feedback register loaded without a filter output %0d cycles before", FeedbackLatency);
    end

  int feedback_wait = 0;
  int feedback_worst = -1;

  always @(posedge clk)
    if (u_phase_loop.y_valid) begin
      feedback_wait <= 1;
    end else if (feedback_wait != 0) begin
      feedback_wait <= feedback_registered ? 0 : feedback_wait + 1;
      if (feedback_registered && feedback_wait > feedback_worst)
        feedback_worst <= feedback_wait;
    end

  feedback_limit: assert property (@(posedge clk) disable iff (!rst_n)
    feedback_wait <= FeedbackLimit)
    else begin
      errors++;
      $error("decision feedback latency over %0d cycles", FeedbackLimit);
    end

  // Symbol schedule and results of every symbol
  int symbol = -1;
  int start_cycle;
  int update_cycle;
  int gain_cycle;
  int part_cycle;
  int busy_cycles = 0;
  int frame_busy = 0;
  int symbol_cycles = 0;
  int symbols_run = 0;
  int longest = 0;
  int hold = -1;

  always @(posedge clk) begin
    if (busy)
      busy_cycles <= busy_cycles + 1;
    if (frame_take)
      symbol <= -1;
    if (seq_start) begin
      // Within a pass the next u pass starts a fixed number of cycles after seq_update
      if (symbol >= 0 && (symbol + 1) % length != 0) begin
        if (hold < 0) begin
          hold <= cycle - update_cycle;
          $display("FIGURE seq_update_to_seq_start %0d", cycle - update_cycle);
        end else begin
          compare("seq_start after seq_update", symbol, cycle - update_cycle, hold);
        end
      end
      if (symbol >= 0) begin
        symbol_cycles <= symbol_cycles + cycle - start_cycle;
        if (cycle - start_cycle > longest && (symbol + 1) % length != 0)
          longest <= cycle - start_cycle;
      end
      symbol <= symbol + 1;
      symbols_run <= symbols_run + 1;
      start_cycle <= cycle;
    end
    if (part_valid[0])
      part_cycle <= cycle;
    if (gain_valid) begin
      gain_cycle <= cycle;
      compare("r", symbol, 32'(gain_r), 32'(trace_r[symbol % (length * passes)]));
      compare("gain_valid after part_valid", symbol, cycle - part_cycle, 8);
    end
    if (seq_update) begin
      update_cycle <= cycle;
      compare("seq_update after gain_valid", symbol, cycle - gain_cycle, 1);
      for (int k = 0; k < 4; k++) begin
        compare($sformatf("lane %0d uo_valid rows before seq_update", k), symbol, u_rows[k], 8);
        compare($sformatf("lane %0d part_valid before seq_update", k), symbol,
                int'(lane_part_cycle[k] > start_cycle && lane_part_cycle[k] < cycle), 1);
      end
      compare("e", symbol, {2'b00, err_re, 2'b00, err_im},
              {2'b00, trace_e[symbol % (length * passes)][29:16], 2'b00, trace_e[symbol % (length * passes)][13:0]});
    end
    if (z_valid)
      compare("z", symbol, {2'b00, z_re, 2'b00, z_im},
              {2'b00, trace_z[symbol % (length * passes)][29:16], 2'b00, trace_z[symbol % (length * passes)][13:0]});
    if (fb_valid)
      compare("d", symbol, {8'd0, fb_re, fb_im}, {8'd0, trace_d[symbol % (length * passes)]});
  end

  // The lanes' u values and partials ahead of the update pass
  int u_rows [4] = '{0, 0, 0, 0};
  int lane_part_cycle [4] = '{-1, -1, -1, -1};

  always @(posedge clk)
    for (int k = 0; k < 4; k++) begin
      if (seq_start)
        u_rows[k] <= 0;
      else if (uo_valid[k])
        u_rows[k] <= u_rows[k] + 1;
      if (part_valid[k])
        lane_part_cycle[k] <= cycle;
    end

  // Broadcast against the model: x for 256 cycles from the cycle after bc_x_start, u for 512
  // cycles from the cycle after bc_u_start, each u_j twice, in the order of j
  int bc_x_word = -1;
  int bc_u_cycle = -1;
  int bc_symbol = 0;
  int broadcast_checks = 0;

  always @(posedge clk) begin
    int index;
    index = bc_symbol % (length * passes);
    if (bc_x_word >= 0) begin
      broadcast_checks++;
      compare("x bc_valid", bc_symbol, 32'(bc_valid), 1);
      compare("x broadcast", bc_symbol, {bc_re, bc_im},
              {{4{trace_x[32 * index + bc_x_word % 32][23]}}, trace_x[32 * index + bc_x_word % 32][23:12],
               {4{trace_x[32 * index + bc_x_word % 32][11]}}, trace_x[32 * index + bc_x_word % 32][11:0]});
      bc_x_word <= bc_x_word == 255 ? -1 : bc_x_word + 1;
    end else if (bc_u_cycle >= 0) begin
      broadcast_checks++;
      compare("u bc_valid", bc_symbol, 32'(bc_valid), 1);
      // The fault "bc_u" expects the u values of the symbol before, which must fail
      if (fault == "bc_u" && index > 0)
        index--;
      compare("u broadcast", bc_symbol, {bc_re, bc_im}, trace_u[32 * index + (bc_u_cycle / 2) % 32]);
      bc_u_cycle <= bc_u_cycle == 511 ? -1 : bc_u_cycle + 1;
    end else if (bc_valid === 1'b1 && rst_n && !clear) begin
      compare("bc_valid outside a broadcast", bc_symbol, 1, 0);
    end
    if (clear || !rst_n) begin
      bc_x_word <= -1;
      bc_u_cycle <= -1;
    end else if (bc_x_start) begin
      bc_x_word <= 0;
      bc_symbol <= symbol + 1;
    end else if (bc_u_start) begin
      bc_u_cycle <= 0;
    end
  end

  // Every lane's bank at its pins. A u pass reads from word 0, and its first read must follow
  // the last write of the update pass before it; within a pass it must come in the very next
  // cycle, so that the hold is the write pipeline's need and no more. Every update pass
  // writes all 256 words.
  int   bank_order_checks = 0;
  int   bank_gap = -1;
  logic bank_awaiting [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  logic bank_in_pass [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  logic bank_updating [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  int   bank_last_write [4] = '{-1, -1, -1, -1};
  int   bank_writes [4] = '{0, 0, 0, 0};
  logic bank_u_read [4] = '{1'b0, 1'b0, 1'b0, 1'b0};

  for (genvar k = 0; k < 4; k++) begin : g_bank
    always @(negedge clk) begin
      logic read;
      logic write;
      read = g_lane[k].u_lane.u_bank.en === 1'b1 && g_lane[k].u_lane.u_bank.we === 1'b0;
      write = g_lane[k].u_lane.u_bank.en === 1'b1 && g_lane[k].u_lane.u_bank.we === 1'b1;
      if (!rst_n || clear) begin
        bank_awaiting[k] = 1'b0;
        bank_updating[k] = 1'b0;
      end else begin
        if (write) begin
          compare($sformatf("lane %0d update write after the first read of the next u pass", k), symbol,
                  32'(bank_u_read[k]), 0);
          bank_last_write[k] = cycle;
          bank_writes[k]++;
        end
        if (read && !bank_updating[k])
          bank_u_read[k] = 1'b1;
        if (read && bank_awaiting[k]) begin
          bank_order_checks++;
          compare($sformatf("lane %0d first u pass read of word 0", k), symbol,
                  32'(g_lane[k].u_lane.u_bank.addr), 0);
          if (bank_in_pass[k]) begin
            compare($sformatf("lane %0d first u pass read in the cycle after the last update write", k),
                    symbol, cycle - bank_last_write[k], 1);
            if (bank_gap < 0) begin
              bank_gap = cycle - bank_last_write[k];
              $display("FIGURE last_update_write_to_first_u_read %0d", bank_gap);
              $display("FIGURE seq_update_to_last_update_write %0d", bank_last_write[k] - update_cycle);
            end
          end
          bank_awaiting[k] = 1'b0;
        end
      end
    end

    always @(posedge clk) begin
      if (rst_n && !clear) begin
        if (seq_update) begin
          bank_updating[k] = 1'b1;
          bank_writes[k] = 0;
          bank_u_read[k] = 1'b0;
        end
        if (seq_start) begin
          if (bank_updating[k])
            compare($sformatf("lane %0d update pass writes", k), symbol, bank_writes[k], 256);
          bank_updating[k] = 1'b0;
          bank_awaiting[k] = !seq_init && symbol >= 0;
          bank_in_pass[k] = !seq_init && symbol >= 0 && (symbol + 1) % length != 0;
        end
      end
    end
  end

  // P restarts against the model: seq_restart with seq_start, and at gain_valid the lanes'
  // flags that the reciprocal took with the denominator and its decision
  int restart_symbols = 0;
  int restart_decisions = 0;

  always @(posedge clk) begin
    int next_symbol;
    int index;
    next_symbol = symbol + 1;
    if (seq_start) begin
      compare("seq_restart", next_symbol, 32'(seq_restart),
              32'(trace_restart[next_symbol % (length * passes)]));
      restart_symbols <= restart_symbols + int'(seq_restart);
    end
    if (seq_restart && !seq_start)
      compare("seq_restart without seq_start", symbol, 1, 0);
    if (gain_valid) begin
      index = symbol % (length * passes);
      if (index == 0 || trace_restart[index])
        compare("p_large", symbol, 32'(p_large), 0);
      else
        compare("p_large", symbol, 32'(p_large),
                32'({trace_flag[4 * index - 1], trace_flag[4 * index - 2], trace_flag[4 * index - 3],
                     trace_flag[4 * index - 4]}));
      compare("p_restart", symbol, 32'(p_restart), 32'(trace_decision[index]));
      restart_decisions <= restart_decisions + int'(p_restart);
    end
  end

  // Core read through the sequencer
  task automatic core_read(input logic [6:0] address, output logic [7:0] value);
    int waited;
    core_rd_addr = address;
    core_rd_req = 1'b1;
    @(negedge clk);
    core_rd_req = 1'b0;
    waited = 1;
    while (!core_rd_ack && waited < 40) begin
      @(negedge clk);
      waited++;
    end
    if (waited > 32) begin
      errors++;
      $display("ERROR: core read of %h not acknowledged within 32 cycles", address);
    end
    value = core_rd_data;
    @(negedge clk);
  endtask

  // Taps, LLRs and bytes at the end of a frame
  task automatic check_results();
    logic [7:0] value;
    // Index bits 4:3 select the lane and bits 2:0 its row. The fault "taps" expects lane 3's
    // row 3 at index 19, which must fail.
    for (int i = 0; i < 32; i++) begin
      cfg_tap_index = 5'(i);
      core_read(7'h21, value);
      compare("TAP_RE_HI", i, 32'(value), 32'(trace_taps[fault == "taps" && i == 19 ? 27 : i][31:24]));
      core_read(7'h22, value);
      compare("TAP_RE_LO", i, 32'(value), 32'(trace_taps[i][23:16]));
      core_read(7'h23, value);
      compare("TAP_IM_HI", i, 32'(value), 32'(trace_taps[i][15:8]));
      core_read(7'h24, value);
      compare("TAP_IM_LO", i, 32'(value), 32'(trace_taps[i][7:0]));
    end
    for (int q = 0; q < 2 * (length - training); q++) begin
      cfg_llr_index = 8'(q);
      cfg_llr_sel = 1'b0;
      core_read(7'h2A, value);
      compare("LLR0", q, 32'(value), 32'(trace_llr0[q]));
      cfg_llr_sel = 1'b1;
      core_read(7'h2A, value);
      compare("LLR1", q, 32'(value), 32'(trace_llr1[q]));
    end
    for (int b = 0; b < 15; b++) begin
      core_read(7'h40 + 7'(b), value);
      compare("BYTE", b, 32'(value), 32'(trace_bytes[b]));
    end
    core_read(7'h11, value);
    compare("other address", 0, 32'(value), 0);
  endtask

  initial begin : stimulus
    logic [7:0] value;
    int frame_cycles;
    if (!$value$plusargs("vectors=%s", directory))
      directory = "build/datapath/vectors";
    if (!$value$plusargs("case=%s", case_name))
      case_name = "w24";
    if (!$value$plusargs("frames=%d", frames))
      frames = 1;
    $readmemh({directory, "/", case_name, "/settings.hex"}, settings);
    $readmemh({directory, "/", case_name, "/buffer.hex"}, buffer);
    $readmemh({directory, "/", case_name, "/dec_out.hex"}, dec_out);
    $readmemh({directory, "/", case_name, "/taps.hex"}, trace_taps);
    $readmemh({directory, "/", case_name, "/llr0.hex"}, trace_llr0);
    $readmemh({directory, "/", case_name, "/llr1.hex"}, trace_llr1);
    $readmemh({directory, "/", case_name, "/bytes.hex"}, trace_bytes);
    $readmemh({directory, "/", case_name, "/r.hex"}, trace_r);
    $readmemh({directory, "/", case_name, "/z.hex"}, trace_z);
    $readmemh({directory, "/", case_name, "/d.hex"}, trace_d);
    $readmemh({directory, "/", case_name, "/e.hex"}, trace_e);
    $readmemh({directory, "/", case_name, "/x.hex"}, trace_x);
    $readmemh({directory, "/", case_name, "/u.hex"}, trace_u);
    $readmemh({directory, "/", case_name, "/p_large.hex"}, trace_flag);
    $readmemh({directory, "/", case_name, "/restart.hex"}, trace_restart);
    $readmemh({directory, "/", case_name, "/decision.hex"}, trace_decision);
    if (line_count({directory, "/", case_name, "/r.hex"}) == 0
        || line_count({directory, "/", case_name, "/buffer.hex"}) != 512
        || line_count({directory, "/", case_name, "/restart.hex"}) == 0
        || line_count({directory, "/", case_name, "/decision.hex"}) == 0
        || line_count({directory, "/", case_name, "/p_large.hex"}) == 0)
      $fatal(1, "no vectors under %s/%s", directory, case_name);
    length = int'(settings[0]);
    passes = int'(settings[1]);
    training = settings[7] === 8'd16 ? 16 : 8;
    cfg_passes = settings[1][3:0];
    cfg_lambda = settings[2][4:0];
    cfg_pll_k1 = settings[3][3:0];
    cfg_pll_k2 = settings[4][3:0];
    cfg_llr_scale = settings[5];
    cfg_p_init = settings[6][2:0];

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // Whole frames, the same samples each time: every frame starts afresh
    for (int f = 0; f < frames; f++) begin
      int busy_before;
      busy_before = busy_cycles;
      frame_ready = 1'b1;
      @(negedge clk);
      while (!ev_done)
        @(negedge clk);
      compare("busy with ev_done", f, 32'(busy), 1);
      @(negedge clk);
      compare("busy after ev_done", f, 32'(busy), 0);
      frame_cycles = busy_cycles - busy_before;
      frame_busy += frame_cycles;
      $display("frame %0d: %0d busy cycles, %0d symbols of %0d passes", f, frame_cycles, length, passes);
      repeat (5) @(negedge clk);

      check_results();
    end

    // A tap and an LLR read while busy return 0
    frame_ready = 1'b1;
    repeat (200) @(negedge clk);
    core_read(7'h21, value);
    compare("TAP while busy", 0, 32'(value), 0);
    core_read(7'h2A, value);
    compare("LLR while busy", 0, 32'(value), 0);

    // A core reset in the middle of the frame stops everything at once
    clear = 1'b1;
    repeat (4) @(negedge clk);
    compare("busy after core reset", 0, 32'(busy), 0);
    compare("bc_valid after core reset", 0, 32'(bc_valid), 0);

    // A frame taken in the first cycle after the core reset runs whole and exact
    clear = 1'b0;
    frame_ready = 1'b1;
    @(negedge clk);
    while (!ev_done)
      @(negedge clk);
    repeat (5) @(negedge clk);
    check_results();

    $display("FIGURE cycles_per_symbol %0d", frame_busy / (frames * length * passes));
    $display("FIGURE cycles_per_symbol_x100 %0d", 100 * frame_busy / (frames * length * passes));
    compare("busy cycles per symbol and pass at most 800", 0,
            32'(frame_busy <= 800 * frames * length * passes), 1);
    $display("FIGURE gain_latency %0d", gain_worst);
    $display("FIGURE decision_feedback_latency %0d", feedback_worst);
    $display("FIGURE bank_order_checks %0d", bank_order_checks);
    $display("FIGURE broadcast_checks %0d", broadcast_checks);
    compare("gain latencies measured", 0, 32'(gain_worst > 0), 1);
    compare("feedback latencies measured", 0, 32'(feedback_worst > 0), 1);
    compare("bank order checks made", 0, 32'(bank_order_checks > 0), 1);
    $display("FIGURE restart_symbols %0d", restart_symbols);
    $display("FIGURE restart_decisions %0d", restart_decisions);
    $display("symbols %0d, longest symbol %0d cycles, mean %0d", symbols_run, longest,
             symbol_cycles / (symbols_run - 1));
    if (errors != 0)
      $fatal(1, "latency_tb: FAIL, %0d errors in %0d checks", errors, checks);
    $display("latency_tb: PASS, %0d checks, %0d frames of %s", checks, frames, case_name);
    $finish;
  end

  initial begin
    #100ms;
    $fatal(1, "latency_tb: watchdog");
  end

endmodule
