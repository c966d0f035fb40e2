--- a/tb/uruk_tb.sv
+++ b/tb/uruk_tb.sv
@@ -1797,6 +1797,229 @@
     decode_loaded("s32a after rst_n", 1'b0, 1'b0);
   endtask
 
+  // Runs of the P restart, on the cases in eco/eco2/cases
+
+  task automatic decode_range(input string name, input bit probe_busy);
+    case_root = "eco/eco2/cases/";
+    load_case(name);
+    write_config();
+    check_latched_pair(name);
+    case_root = "tests/cases/";
+    decode_loaded(name, 1'b0, probe_busy);
+  endtask
+
+  // r30_l32 ends with the restart decision set, and w24 follows without a reset, so only the
+  // frame start stands between that decision and w24's first symbol.
+  task automatic run_r30_w24();
+    decode_range("r30_l32", 1'b0);
+    load_case("w24");
+    write_config();
+    check_latched_pair("w24 after r30_l32");
+    decode_loaded("w24 after r30_l32", 1'b0, 1'b0);
+  endtask
+
+  // In the model, r30_l32 sets the restart decision at the denominator of symbol 31 of its first
+  // pass, and the first symbol of the second pass restarts. The decision then stays set from the
+  // gain of symbol 31, before its update pass, to the gain of the restarted symbol, after its
+  // u pass. Neither shows at the pins, so we place the stretch from the busy cycles B of a frame
+  // of the same case: with a frame overhead O (frame start and the end of the last decoder run)
+  // and the same time s for every symbol, B = O + 96 s + 3 (2D + 16). The bench allows O up to
+  // OVERHEAD_MAX, with any part of it before the first symbol, and keeps the busy cycles that
+  // lie in the stretch for every such split.
+  localparam string RESTART_CASE = "r30_l32";
+  localparam int RESTART_SYMBOL = 31;
+  localparam int OVERHEAD_MAX = 1000;
+  localparam int U_PASS_CYCLES = 512;
+  localparam int UPDATE_PASS_CYCLES = 1024;
+
+  int stretch_first = 0;
+  int stretch_last = 0;
+
+  task automatic load_restart_case();
+    case_root = "eco/eco2/cases/";
+    load_case(RESTART_CASE);
+    write_config();
+    check_latched_pair(RESTART_CASE);
+    case_root = "tests/cases/";
+  endtask
+
+  // One frame of the case, compared with the model by its bytes only, gives B.
+  task automatic measure_restart_stretch();
+    int cycles;
+    int symbols;
+    int decoder_cycles;
+    real head;
+    real overhead;
+    real symbol;
+    real first;
+    real last;
+    real low;
+    real high;
+    send_frame(sample_count);
+    finish_frame({RESTART_CASE, " before the reset"}, cycles);
+    check_frame(1'b0, STATUS_DONE, 8'h00, 0, {RESTART_CASE, " before the reset"});
+    clear_done(RESTART_CASE);
+
+    symbols = frame_length * frame_passes;
+    decoder_cycles = coded_bits + 16;
+    first = 0.0;
+    last = 1.0e9;
+    for (int corner = 0; corner < 3; corner++) begin
+      overhead = corner == 0 ? 0.0 : OVERHEAD_MAX;
+      head = corner == 2 ? OVERHEAD_MAX : 0.0;
+      symbol = (cycles - overhead - frame_passes * decoder_cycles) / symbols;
+      low = head + (RESTART_SYMBOL + 1) * symbol - UPDATE_PASS_CYCLES;
+      high = head + (RESTART_SYMBOL + 1) * symbol + decoder_cycles + U_PASS_CYCLES;
+      if (low > first)
+        first = low;
+      if (high < last)
+        last = high;
+    end
+    stretch_first = int'(first) + 1;
+    stretch_last = int'(last) - 1;
+    if (stretch_last - stretch_first < 200)
+      fail($sformatf("%s in %0d busy cycles leaves busy cycles %0d to %0d for the decision", RESTART_CASE, cycles,
+                     stretch_first, stretch_last));
+    $display("%s: %0d busy cycles, the decision of pass 1 symbol %0d is set between busy cycles %0d and %0d",
+             RESTART_CASE, cycles, RESTART_SYMBOL, stretch_first, stretch_last);
+  endtask
+
+  task automatic wait_busy_cycle(input int target, input string what);
+    while (busy && busy_run < target)
+      @(negedge clk);
+    if (!busy)
+      fail($sformatf("%s: core idle before busy cycle %0d of %s", what, target, RESTART_CASE));
+  endtask
+
+  task automatic check_in_stretch(input int cycle, input string what);
+    if (cycle < stretch_first || cycle > stretch_last)
+      fail($sformatf("%s at busy cycle %0d, outside the decision's cycles %0d to %0d", what, cycle, stretch_first,
+                     stretch_last));
+    else
+      $display("%s at busy cycle %0d, inside the decision's cycles %0d to %0d", what, cycle, stretch_first,
+               stretch_last);
+  endtask
+
+  function automatic int spi_commit_cycles();
+    return int'((SPI_LEAD + 30.0 * SPI_HALF) / clk_period) + 4;
+  endfunction
+
+  // Core reset while the decision is set. The next frame's first word and a STATUS read follow
+  // in the first smp_clk cycle and at the first transfer that the port allows.
+  task automatic run_restart_reset_core();
+    int cycles;
+    int starts;
+    int target;
+    load_restart_case();
+    measure_restart_stretch();
+    target = (stretch_first + stretch_last) / 2;
+
+    send_frame(sample_count);
+    wait_busy_rises(busy_rises + 1, 5000, {"busy for ", RESTART_CASE});
+    wait_busy_cycle(target - spi_commit_cycles(), "core reset");
+    soft_reset(8'h01);
+    if (busy || busy_falls != frames_decoded + 1)
+      fail("busy did not fall once with a core reset while the decision is set");
+    check_in_stretch(last_busy_cycles, "core reset: busy fell");
+
+    wait_gap();
+    starts = frame_starts;
+    start_stream(0, sample_count);
+    check_status(8'h00, STATUS_BUSY | STATUS_EVENTS, -1, "first read after a core reset with the decision set");
+    check_read(ADDR_FRAMES, 8'h00, "FRAMES after a core reset with the decision set");
+    frames_decoded = 0;
+    for (int i = 0; i < 15; i++)
+      check_read(7'(ADDR_BYTE0 + i), 8'h00, "decoded byte after a core reset with the decision set");
+    check_settings("settings after a core reset with the decision set");
+    wait (!streaming);
+    if (frame_starts != starts + 1)
+      fail("frame_start did not pulse once for the frame right after the core reset");
+
+    finish_frame({RESTART_CASE, " after a core reset with the decision set"}, cycles);
+    check_frame(1'b1, STATUS_DONE, 8'h00, 0, {RESTART_CASE, " after a core reset with the decision set"});
+    clear_done(RESTART_CASE);
+  endtask
+
+  // rst_n while the decision is set and a second copy of the frame fills. Its words go on through
+  // the release and must be dropped, and the first transfer, 100 ns after rst_n rises, writes
+  // the settings. The next frame must give the model's results.
+  task automatic run_restart_reset_chip();
+    int cycles;
+    int starts;
+    int target;
+    load_restart_case();
+    measure_restart_stretch();
+    target = (stretch_first + stretch_last) / 2;
+
+    send_frame(sample_count);
+    wait_busy_rises(busy_rises + 1, 5000, {"busy for ", RESTART_CASE});
+    wait_busy_cycle(target - 2000, "rst_n");
+    wait_gap();
+    starts = frame_starts;
+    start_stream(0, sample_count);
+    wait_busy_cycle(target, "rst_n");
+    chip_reset(RESET_MIN);
+    check_in_stretch(last_busy_cycles, "rst_n: busy fell");
+    frames_decoded = 0;
+    if (!streaming)
+      fail("the second frame ended before rst_n; its words must go on through the release");
+
+    write_config();
+    check_reset_values("after rst_n with the decision set");
+    wait (!streaming);
+    if (frame_starts != starts + 1)
+      fail("frame_start for the words after rst_n in the middle of a frame");
+
+    send_frame(sample_count);
+    finish_frame({RESTART_CASE, " after rst_n with the decision set"}, cycles);
+    check_frame(1'b1, STATUS_DONE, 8'h00, 0, {RESTART_CASE, " after rst_n with the decision set"});
+    clear_done(RESTART_CASE);
+  endtask
+
+  // Ingress reset while the decision is set and a second copy of the frame fills. The running
+  // frame must still restart in the first symbol of its second pass and give the model's
+  // results. Words reach the port in the first smp_clk cycles after the reset ends and must be
+  // dropped, the cut frame is reported as short, and the next frame must decode.
+  task automatic run_restart_reset_ingress();
+    int cycles;
+    int starts;
+    int target;
+    int asserted;
+    load_restart_case();
+    measure_restart_stretch();
+    target = (stretch_first + stretch_last) / 2;
+
+    send_frame(sample_count);
+    wait_busy_rises(busy_rises + 1, 5000, {"busy for ", RESTART_CASE});
+    wait_busy_cycle(target - 2000, "ingress reset");
+    wait_gap();
+    starts = frame_starts;
+    start_stream(0, sample_count);
+    wait_busy_cycle(target - spi_commit_cycles(), "ingress reset");
+    spi_write(ADDR_CTRL, 8'h02);
+    asserted = busy_run;
+    spi_write(ADDR_CTRL, 8'h00);
+    quiet_since = smp_cycles;
+    check_in_stretch(asserted, "ingress reset: CTRL[1] written");
+    check_status(STATUS_BUSY, STATUS_BUSY | STATUS_DONE | STATUS_OVERRUN | STATUS_TAG_ERROR, -1,
+                 "first read after an ingress reset with the decision set");
+    if (!busy)
+      fail("an ingress reset with the decision set stopped the core");
+    wait (!streaming);
+    if (frame_starts != starts + 1)
+      fail($sformatf("ingress reset with the decision set: frame_start pulsed %0d times, expected once",
+                     frame_starts - starts));
+
+    finish_frame({RESTART_CASE, " across an ingress reset with the decision set"}, cycles);
+    check_frame(1'b1, STATUS_DONE, STATUS_SHORT_FRAME, 0, {RESTART_CASE, " across an ingress reset with the decision set"});
+    spi_write(ADDR_STATUS, STATUS_DONE | STATUS_SHORT_FRAME);
+
+    send_frame(sample_count);
+    finish_frame({RESTART_CASE, " after an ingress reset with the decision set"}, cycles);
+    check_frame(1'b0, STATUS_DONE | STATUS_SHORT_FRAME, 8'h00, 0, {RESTART_CASE, " after an ingress reset with the decision set"});
+    clear_done(RESTART_CASE);
+  endtask
+
   // Test lists
 
   // +test takes one test or a list such as +test=spi,rst_spi, run in that order.
@@ -1887,7 +2110,8 @@
       "workload", "frame128", "cfo", "spi", "rst_spi", "reset_core", "reset_ingress",
       "reset_chip", "reset_all", "fifo", "swap", "test_mode", "t16_l32", "t16_l24", "t16_l28",
       "t16_l31", "t16_f128", "t16_cfo", "t16_clamp", "t8_w24", "t16_spi", "t16_latch",
-      "t16_reset", "t16_noisy", "test_mode_cs": return 1'b1;
+      "t16_reset", "t16_noisy", "test_mode_cs", "r40_t8", "r40_t16", "r25_t8", "r25_t16",
+      "r30_w24", "restart_reset_core", "restart_reset_chip", "restart_reset_ingress": return 1'b1;
       default: return 1'b0;
     endcase
   endfunction
@@ -2102,6 +2326,70 @@
       test_running = 1'b0;
     end
   end
+
+  initial forever begin
+    @(test_start);
+    if (test_started == "r40_t8") begin
+      decode_range("r40_t8", 1'b0);
+      test_running = 1'b0;
+    end
+  end
+
+  initial forever begin
+    @(test_start);
+    if (test_started == "r40_t16") begin
+      decode_range("r40_t16", 1'b1);
+      test_running = 1'b0;
+    end
+  end
+
+  initial forever begin
+    @(test_start);
+    if (test_started == "r25_t8") begin
+      decode_range("r25_t8", 1'b0);
+      test_running = 1'b0;
+    end
+  end
+
+  initial forever begin
+    @(test_start);
+    if (test_started == "r25_t16") begin
+      decode_range("r25_t16", 1'b0);
+      test_running = 1'b0;
+    end
+  end
+
+  initial forever begin
+    @(test_start);
+    if (test_started == "r30_w24") begin
+      run_r30_w24();
+      test_running = 1'b0;
+    end
+  end
+
+  initial forever begin
+    @(test_start);
+    if (test_started == "restart_reset_core") begin
+      run_restart_reset_core();
+      test_running = 1'b0;
+    end
+  end
+
+  initial forever begin
+    @(test_start);
+    if (test_started == "restart_reset_chip") begin
+      run_restart_reset_chip();
+      test_running = 1'b0;
+    end
+  end
+
+  initial forever begin
+    @(test_start);
+    if (test_started == "restart_reset_ingress") begin
+      run_restart_reset_ingress();
+      test_running = 1'b0;
+    end
+  end
 
   // Main
   // Every test of a list starts from the same $urandom seed, as it would alone. A test that
