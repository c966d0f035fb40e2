--- a/tb/uruk_tb.sv
+++ b/tb/uruk_tb.sv
@@ -2020,6 +2020,348 @@
     clear_done(RESTART_CASE);
   endtask
 
+  // Runs of ECO 3, whose clock gates hold registers between their loads
+
+  // The shortest core reset that CTRL allows: the two writes one transfer apart, the first with
+  // its chip select rising right after the last edge. The second write commits SPI_LEAD +
+  // 30 SPI_HALF after its transfer starts.
+  task automatic short_core_reset();
+    reset_window = 1'b1;
+    spi_write(ADDR_CTRL, 8'h01, 1'b1);
+    spi_write(ADDR_CTRL, 8'h00, 1'b1);
+  endtask
+
+  // Core reset of that length while a frame is processed, one waits and a third is dropped for
+  // want of a buffer, with every STATUS bit set and FRAMES at 3. The first transfer after it
+  // reads FRAMES. Then the first word of a frame is sampled at smp_clk edges on either side of
+  // the commit of the CTRL write that ends the reset. In the middle of the reset it must be
+  // dropped and 300 ns after its end taken, and between these the crossings decide, but a frame
+  // that is taken must decode as the model does.
+  localparam int RELEASE_POINTS = 7;
+
+  task automatic run_reset_core_short();
+    int cycles;
+    int starts;
+    int rises;
+    int taken;
+    int nonzero;
+    real offsets [0:RELEASE_POINTS - 1];
+    real edge_time;
+    real capture;
+    real start;
+    logic [6:0] first_read;
+    logic [7:0] expected;
+    offsets = '{300.0, -800.0, 100.0, -150.0, 20.0, -60.0, -20.0};
+
+    // Three frames, for FRAMES = 3 and decoded bytes to clear
+    case_root = "tb/cases/";
+    load_case("full_scale");
+    case_root = "tests/cases/";
+    write_config();
+    for (int i = 0; i < 3; i++) begin
+      send_frame(sample_count);
+      finish_frame("full_scale before the short core reset", cycles);
+    end
+    check_frame(1'b0, STATUS_DONE, 8'h00, 0, "full_scale before the short core reset");
+    nonzero = 0;
+    for (int i = 0; i < 15; i++)
+      if (expect_bytes[i][7:0] != 0)
+        nonzero++;
+    if (nonzero == 0)
+      fail("full_scale decodes to zero bytes, so their clear would not show");
+
+    // TAG_ERROR, then SHORT_FRAME at the first word of a frame of four passes
+    tag_fault = 101;
+    wait_gap();
+    start_stream(0, sample_count);
+    wait (!streaming);
+    tag_fault = -1;
+    wait_gap();
+    start_stream(0, 100);
+    wait (!streaming);
+    spi_write(ADDR_PASSES, 8'd4);
+    send_frame(sample_count);
+    wait_busy_rises(busy_rises + 1, 5000, "busy for the frame of four passes");
+    send_waiting_frame();
+
+    // OVERRUN from a third frame, which still streams through the reset
+    wait_gap();
+    starts = frame_starts;
+    start_stream(0, sample_count);
+    wait_words(40);
+    check_status(8'h1F, 8'hFF, 2, "every STATUS bit before the short core reset");
+    rises = busy_rises;
+    short_core_reset();
+    check_read(ADDR_FRAMES, 8'h00, "first transfer after the short core reset");
+    reset_window = 1'b0;
+    frames_decoded = 0;
+    check_status(8'h00, 8'hFF, 0, "after the short core reset");
+    if (busy || irq)
+      fail("busy or irq high after the short core reset");
+    for (int i = 0; i < 15; i++)
+      check_read(7'(ADDR_BYTE0 + i), 8'h00, "decoded byte after the short core reset");
+    check_settings("settings after the short core reset");
+    wait (!streaming);
+    if (frame_starts != starts)
+      fail("frame_start for the words of a dropped frame after the short core reset");
+    repeat (2000) @(negedge clk);
+    if (busy_rises != rises)
+      fail("a frame ran after the short core reset freed both buffers");
+
+    // First word at the end of the reset, with PASSES = 1 again
+    write_config();
+    for (int point = 0; point < RELEASE_POINTS; point++) begin
+      wait_gap();
+      starts = frame_starts;
+      rises = busy_rises;
+      @(posedge smp_clk);
+      edge_time = $realtime;
+      reset_window = 1'b1;
+      spi_write(ADDR_CTRL, 8'h01, 1'b1);
+      capture = edge_time + SMP_PERIOD * $ceil(($realtime + SPI_GAP + SPI_LEAD + 30.0 * SPI_HALF + offsets[point]
+                                                 - edge_time) / SMP_PERIOD);
+      start = capture - offsets[point] - SPI_LEAD - 30.0 * SPI_HALF;
+      fork
+        begin
+          #(start - $realtime);
+          spi_write(ADDR_CTRL, 8'h00, 1'b1);
+        end
+        begin
+          #(capture - 1.5 * SMP_PERIOD - $realtime);
+          start_stream(0, sample_count);
+        end
+      join
+      repeat (4) @(negedge clk);
+      reset_window = 1'b0;
+
+      // The first transfer after the reset, in turn STATUS, BYTE0 and FRAMES
+      first_read = point % 3 == 0 ? ADDR_STATUS : (point % 3 == 1 ? ADDR_BYTE0 : ADDR_FRAMES);
+      if (first_read == ADDR_STATUS)
+        check_status(8'h00, STATUS_BUSY | STATUS_DONE | STATUS_OVERRUN | STATUS_TAG_ERROR, -1,
+                     $sformatf("first transfer after a core reset, first word %0.0f ns after its end", offsets[point]));
+      else
+        check_read(first_read, 8'h00, $sformatf("first transfer after a core reset, first word %0.0f ns after its end",
+                                               offsets[point]));
+      frames_decoded = 0;
+      check_read(ADDR_FRAMES, 8'h00, "FRAMES after a core reset");
+      wait (!streaming);
+      taken = frame_starts - starts;
+      $display("%s: first word %0.0f ns after the end of the core reset, %0s", test_name, offsets[point],
+               taken == 1 ? "taken" : "dropped");
+      if (taken > 1)
+        fail($sformatf("frame_start pulsed %0d times for one frame after a core reset", taken));
+      if (offsets[point] >= 300.0 && taken != 1)
+        fail($sformatf("first word %0.0f ns after the end of a core reset did not start a frame", offsets[point]));
+      if (offsets[point] <= -800.0 && taken != 0)
+        fail($sformatf("first word %0.0f ns before the end of a core reset started a frame", -offsets[point]));
+      if (taken == 1) begin
+        finish_frame($sformatf("full_scale at %0.0f ns after a core reset", offsets[point]), cycles);
+        check_frame(1'b0, STATUS_DONE, 8'h00, 0, $sformatf("full_scale at %0.0f ns after a core reset", offsets[point]));
+      end else begin
+        repeat (2000) @(negedge clk);
+        if (busy_rises != rises)
+          fail("busy rose for a frame whose first word came in the core reset");
+        check_status(8'h00, STATUS_BUSY | STATUS_DONE | STATUS_OVERRUN | STATUS_TAG_ERROR, 0,
+                     "after a frame whose first word came in the core reset");
+      end
+    end
+    check_settings("settings after the core resets");
+  endtask
+
+  // LLR and tap reads are 0 while busy and give the last frame's values when idle. The first
+  // transfer after the first frame reads LLR_DATA at an index and select written while it was
+  // busy, and after the second frame at ones written before it started.
+  function automatic logic [7:0] selected_llr();
+    return reg_image[ADDR_LLR_SEL][0] ? expect_llr1[reg_image[ADDR_LLR_INDEX]][7:0]
+                                      : expect_llr0[reg_image[ADDR_LLR_INDEX]][7:0];
+  endfunction
+
+  task automatic check_tap_bytes(input string what);
+    logic [31:0] tap;
+    tap = expect_taps[reg_image[ADDR_TAP_INDEX]][31:0];
+    check_read(ADDR_TAP_RE_HI, tap[31:24], what);
+    check_read(ADDR_TAP_RE_LO, tap[23:16], what);
+    check_read(ADDR_TAP_IM_HI, tap[15:8], what);
+    check_read(ADDR_TAP_IM_LO, tap[7:0], what);
+  endtask
+
+  task automatic run_readback();
+    int cycles;
+    logic [6:0] address;
+    load_case("s32a");
+    write_config();
+    spi_write(ADDR_LLR_SEL, 8'd1);
+    spi_write(ADDR_LLR_INDEX, 8'd7);
+    spi_write(ADDR_TAP_INDEX, 8'd5);
+    send_frame(sample_count);
+    wait_busy_rises(busy_rises + 1, 5000, "busy for s32a");
+
+    // Near the start, in the middle and late in the frame
+    for (int point = 0; point < 3; point++) begin
+      while (busy && busy_run < 45000 * point)
+        @(negedge clk);
+      check_read(ADDR_LLR_INDEX, reg_image[ADDR_LLR_INDEX], "LLR_INDEX while busy");
+      check_read(ADDR_LLR_SEL, reg_image[ADDR_LLR_SEL], "LLR_SEL while busy");
+      check_read(ADDR_TAP_INDEX, reg_image[ADDR_TAP_INDEX], "TAP_INDEX while busy");
+      for (int i = 0; i < 4; i++)
+        check_read(7'(ADDR_TAP_RE_HI + i), 8'h00, $sformatf("tap read while busy, point %0d", point));
+      check_read(ADDR_LLR_DATA, 8'h00, $sformatf("LLR read while busy, point %0d", point));
+      if (point == 1) begin
+        spi_write(ADDR_LLR_SEL, 8'd0);
+        spi_write(ADDR_LLR_INDEX, 8'd5);
+        spi_write(ADDR_TAP_INDEX, 8'd3);
+        check_read(ADDR_LLR_DATA, 8'h00, "LLR read while busy after an index write");
+        check_read(ADDR_TAP_RE_LO, 8'h00, "tap read while busy after an index write");
+      end
+      if (!busy)
+        fail("s32a ended during the reads while busy; the case is too short for this run");
+    end
+
+    // Idle, with no index written since the frame ended
+    finish_frame("s32a", cycles);
+    check_read(ADDR_LLR_DATA, selected_llr(), "first transfer after the frame, LLR 5 of memory 0");
+    check_tap_bytes("tap 3 after the frame");
+    check_read(ADDR_LLR_DATA, selected_llr(), "second read of LLR 5 of memory 0");
+    spi_write(ADDR_LLR_SEL, 8'd1);
+    check_read(ADDR_LLR_DATA, selected_llr(), "LLR 5 of memory 1");
+
+    // Index, select and reads in random order
+    for (int step = 0; step < 40; step++)
+      case ($urandom_range(0, 4))
+        0: spi_write(ADDR_LLR_INDEX, 8'($urandom_range(0, coded_bits - 1)));
+        1: spi_write(ADDR_LLR_SEL, 8'($urandom_range(0, 1)));
+        2: spi_write(ADDR_TAP_INDEX, 8'($urandom_range(0, 31)));
+        3: check_read(ADDR_LLR_DATA, selected_llr(), $sformatf("LLR read at step %0d", step));
+        default: begin
+          address = 7'(ADDR_TAP_RE_HI + $urandom_range(0, 3));
+          check_read(address, 8'(expect_taps[reg_image[ADDR_TAP_INDEX]][31:0] >> (8 * (ADDR_TAP_IM_LO - address))),
+                     $sformatf("tap read at step %0d", step));
+        end
+      endcase
+    check_frame(1'b1, STATUS_DONE, 8'h00, 0, "s32a readback");
+    clear_done("s32a readback");
+
+    // Index and select for the next frame, written while idle and read once on this one
+    spi_write(ADDR_LLR_SEL, 8'd1);
+    spi_write(ADDR_LLR_INDEX, 8'd9);
+    spi_write(ADDR_TAP_INDEX, 8'd30);
+    check_read(ADDR_LLR_DATA, selected_llr(), "LLR 9 of memory 1 of s32a");
+    check_tap_bytes("tap 30 of s32a");
+    load_case("s32b");
+    write_config();
+    send_frame(sample_count);
+    wait_busy_rises(busy_rises + 1, 5000, "busy for s32b");
+    check_busy_reads("s32b");
+    finish_frame("s32b", cycles);
+    check_read(ADDR_LLR_DATA, selected_llr(), "first transfer after the frame, LLR 9 of memory 1");
+    check_tap_bytes("tap 30 after the frame");
+    check_frame(1'b1, STATUS_DONE, 8'h00, 0, "s32b readback");
+  endtask
+
+  // Register traffic while a frame is processed, then a frame that fills in bursts while the
+  // core is idle, with reads during the fill
+  task automatic run_busy_access();
+    int cycles;
+    int burst;
+    load_case("s32b");
+    write_config();
+    send_frame(sample_count);
+    wait_busy_rises(busy_rises + 1, 5000, "busy for s32b");
+    for (int round = 0; round < 3; round++) begin
+      spi_write(ADDR_FRAME_LEN, 8'($urandom));
+      spi_write(ADDR_PASSES, 8'($urandom));
+      spi_write(ADDR_LAMBDA, 8'($urandom));
+      spi_write(ADDR_PLL_K1, 8'($urandom));
+      spi_write(ADDR_PLL_K2, 8'($urandom));
+      spi_write(ADDR_LLR_SCALE, 8'($urandom));
+      spi_write(ADDR_P_INIT, 8'($urandom));
+      spi_write(ADDR_TRAIN_LEN, 8'($urandom));
+      spi_write(ADDR_TAP_INDEX, 8'($urandom_range(0, 31)));
+      spi_write(ADDR_LLR_INDEX, 8'($urandom));
+      spi_write(ADDR_LLR_SEL, 8'($urandom_range(0, 1)));
+      spi_write(ADDR_STATUS, STATUS_EVENTS);
+      check_read(ADDR_ID, 8'h5A, "ID while s32b is processed");
+      check_settings($sformatf("settings written while s32b is processed, round %0d", round));
+      check_status(STATUS_BUSY, STATUS_BUSY | STATUS_EVENTS, 1, "while s32b is processed");
+      check_read(ADDR_FRAMES, 8'h00, "FRAMES while s32b is processed");
+      for (int i = 0; i < 15; i++)
+        check_read(7'(ADDR_BYTE0 + i), 8'h00, "decoded byte before the first frame");
+      check_busy_reads("s32b");
+      repeat (2000) @(negedge clk);
+    end
+    if (!busy)
+      fail("s32b ended during the register traffic; the case is too short for this run");
+    finish_frame("s32b with register traffic", cycles);
+    check_frame(1'b1, STATUS_DONE, 8'h00, 0, "s32b with register traffic");
+    clear_done("s32b with register traffic");
+    check_settings("settings after s32b");
+
+    // Bursts of 1 to 24 words with pauses of up to 40 cycles, and one of 700
+    load_case("s32a");
+    spi_write(ADDR_TRAIN_LEN, 8'd8);
+    write_config();
+    check_latched_pair("s32a in bursts");
+    for (int i = 0; i < sample_count; i += burst) begin
+      burst = $urandom_range(1, 24);
+      if (i + burst < sample_count)
+        word_gap[i + burst - 1] = $urandom_range(1, 40);
+    end
+    word_gap[250] = 700;
+    fork
+      send_frame(sample_count);
+      for (int i = 0; i < 6; i++) begin
+        check_read(ADDR_FRAMES, 8'd1, "FRAMES while s32a fills");
+        check_status(8'h00, STATUS_BUSY | STATUS_EVENTS, -1, "while s32a fills");
+      end
+    join
+    clear_gaps();
+    finish_frame("s32a in bursts", cycles);
+    check_frame(1'b1, STATUS_DONE, 8'h00, 0, "s32a in bursts");
+  endtask
+
+  // Four frames back to back, each taken as the one before ends, with every setting written
+  // anew while the one before runs: L, T, PASSES, LAMBDA, PLL_K1, PLL_K2, LLR_SCALE and P_INIT
+  // each change at least once from one frame to the next.
+  task automatic chain_settings(input string name, input string root);
+    case_root = root;
+    load_case(name);
+    case_root = "tests/cases/";
+    if (frame_training == 8)
+      spi_write(ADDR_TRAIN_LEN, 8'd8);
+    write_config();
+    check_latched_pair(name);
+  endtask
+
+  task automatic run_frame_chain();
+    int cycles;
+    string names [0:3];
+    string roots [0:3];
+    names = '{"s32b", "t16_l31", "full_scale", "noisy"};
+    roots = '{"tests/cases/", "eco/cases/", "tb/cases/", "tests/cases/"};
+    chain_settings(names[0], roots[0]);
+    send_frame(sample_count);
+    wait_busy_rises(busy_rises + 1, 5000, {"busy for ", names[0]});
+    for (int k = 1; k < 4; k++) begin
+      chain_settings(names[k], roots[k]);
+      send_waiting_frame();
+      case_root = roots[k - 1];
+      load_expect(names[k - 1]);
+      case_root = "tests/cases/";
+      finish_frame({names[k - 1], " in the chain"}, cycles);
+      wait_busy_rises(busy_rises + 1, 5000, {"busy for ", names[k]});
+      check_bytes({names[k - 1], ", read while ", names[k], " runs"});
+      check_read(ADDR_FRAMES, 8'(frames_decoded), {"FRAMES after ", names[k - 1]});
+      check_status(STATUS_BUSY | STATUS_DONE, STATUS_BUSY | STATUS_EVENTS, 1, {names[k], " running"});
+      spi_write(ADDR_STATUS, STATUS_DONE);
+    end
+    case_root = roots[3];
+    load_expect(names[3]);
+    case_root = "tests/cases/";
+    finish_frame({names[3], " at the end of the chain"}, cycles);
+    check_frame(1'b1, STATUS_DONE, 8'h00, 0, {names[3], " at the end of the chain"});
+    clear_done(names[3]);
+  endtask
+
   // Test lists
 
   // +test takes one test or a list such as +test=spi,rst_spi, run in that order.
@@ -2112,6 +2454,7 @@
       "t16_l31", "t16_f128", "t16_cfo", "t16_clamp", "t8_w24", "t16_spi", "t16_latch",
       "t16_reset", "t16_noisy", "test_mode_cs", "r40_t8", "r40_t16", "r25_t8", "r25_t16",
       "r30_w24", "restart_reset_core", "restart_reset_chip", "restart_reset_ingress": return 1'b1;
+      "reset_core_short", "readback", "busy_access", "frame_chain": return 1'b1;
       default: return 1'b0;
     endcase
   endfunction
@@ -2390,6 +2733,38 @@
       test_running = 1'b0;
     end
   end
+
+  initial forever begin
+    @(test_start);
+    if (test_started == "reset_core_short") begin
+      run_reset_core_short();
+      test_running = 1'b0;
+    end
+  end
+
+  initial forever begin
+    @(test_start);
+    if (test_started == "readback") begin
+      run_readback();
+      test_running = 1'b0;
+    end
+  end
+
+  initial forever begin
+    @(test_start);
+    if (test_started == "busy_access") begin
+      run_busy_access();
+      test_running = 1'b0;
+    end
+  end
+
+  initial forever begin
+    @(test_start);
+    if (test_started == "frame_chain") begin
+      run_frame_chain();
+      test_running = 1'b0;
+    end
+  end
 
   // Main
   // Every test of a list starts from the same $urandom seed, as it would alone. A test that
