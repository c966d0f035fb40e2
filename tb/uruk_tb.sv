// Uruk-TEQ top-level self-checking testbench, pins only
`timescale 1ns/1ps

module uruk_tb;

  // Register addresses
  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_CTRL = 7'h01;
  localparam logic [6:0] ADDR_FRAME_LEN = 7'h02;
  localparam logic [6:0] ADDR_PASSES = 7'h03;
  localparam logic [6:0] ADDR_LAMBDA = 7'h04;
  localparam logic [6:0] ADDR_PLL_K1 = 7'h05;
  localparam logic [6:0] ADDR_PLL_K2 = 7'h06;
  localparam logic [6:0] ADDR_LLR_SCALE = 7'h07;
  localparam logic [6:0] ADDR_P_INIT = 7'h08;
  localparam logic [6:0] ADDR_STATUS = 7'h10;
  localparam logic [6:0] ADDR_FRAMES = 7'h11;
  localparam logic [6:0] ADDR_TAP_INDEX = 7'h20;
  localparam logic [6:0] ADDR_TAP_RE_HI = 7'h21;
  localparam logic [6:0] ADDR_TAP_RE_LO = 7'h22;
  localparam logic [6:0] ADDR_TAP_IM_HI = 7'h23;
  localparam logic [6:0] ADDR_TAP_IM_LO = 7'h24;
  localparam logic [6:0] ADDR_LLR_INDEX = 7'h28;
  localparam logic [6:0] ADDR_LLR_SEL = 7'h29;
  localparam logic [6:0] ADDR_LLR_DATA = 7'h2A;
  localparam logic [6:0] ADDR_BYTE0 = 7'h40;

  // STATUS bits
  localparam logic [7:0] STATUS_BUSY = 8'h01;
  localparam logic [7:0] STATUS_DONE = 8'h02;
  localparam logic [7:0] STATUS_OVERRUN = 8'h04;
  localparam logic [7:0] STATUS_TAG_ERROR = 8'h08;
  localparam logic [7:0] STATUS_SHORT_FRAME = 8'h10;
  localparam logic [7:0] STATUS_FULL = 8'h60;
  localparam logic [7:0] STATUS_EVENTS = 8'h1E;

  // Pin timing in ns
  localparam real SMP_PERIOD = 100.0;
  localparam real SMP_DELAY = 20.0;
  localparam real SPI_HALF = 50.0;
  localparam real SPI_LEAD = 50.0;
  localparam real SPI_GAP = 100.0;
  localparam real MOSI_DELAY = 40.0;
  localparam real RESET_MIN = 400.0;

  // A frame starts after 1,024 idle smp_clk cycles, and we leave 16 more for the synchronizers.
  localparam int FRAME_GAP = 1024;
  localparam int GAP_CYCLES = 1040;
  localparam int LONGEST_INNER_GAP = 1022;
  localparam int CYCLE_BUDGET = 1600;
  localparam int BANK_CYCLES = 1536;
  localparam int MAX_ERRORS = 40;

  // Pins
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic smp_clk = 1'b0;
  logic smp_valid = 1'b0;
  logic [2:0] smp_tag = 3'd0;
  logic [11:0] smp_data = 12'd0;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [1:0] scan_in = 2'd0;
  wire spi_miso;
  wire irq;
  wire busy;
  wire frame_start;
  wire [1:0] scan_out;

  uruk_chip dut (
    .clk (clk),
    .rst_n (rst_n),
    .smp_clk (smp_clk),
    .smp_valid (smp_valid),
    .smp_tag (smp_tag),
    .smp_data (smp_data),
    .spi_sclk (spi_sclk),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso),
    .irq (irq),
    .busy (busy),
    .frame_start (frame_start),
    .test_mode (test_mode),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out (scan_out)
  );

  // Run control
  string test_name = "";
  int seed = 1;
  int errors = 0;
  real clk_period = 8.695;
  real clk_offset = 0.0;
  real smp_offset = 0.0;

  function automatic void fail(input string message);
    errors++;
    $display("error at %0.1f ns: %s", $realtime, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL after %0d errors in run %s", errors, test_name);
      $finish;
    end
  endfunction

  task automatic finish_bench();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in run %s", errors, test_name);
    $finish;
  endtask

  task automatic start_clocks();
    fork
      begin
        #(clk_offset);
        forever #(clk_period / 2.0) clk = ~clk;
      end
      begin
        #(smp_offset);
        forever #(SMP_PERIOD / 2.0) smp_clk = ~smp_clk;
      end
    join_none
  endtask

  // Case files
  string case_root = "tests/cases/";
  logic [31:0] meta_words [0:7];
  logic [15:0] config_words [0:31];
  logic [15:0] sample_words [0:2047];
  logic [15:0] expect_bytes [0:15];
  logic [35:0] expect_taps [0:32];
  logic [15:0] expect_llr0 [0:256];
  logic [15:0] expect_llr1 [0:256];
  int sample_count = 0;
  string sample_case = "";
  string expect_case = "";
  int frame_length = 0;
  int frame_passes = 0;
  int coded_bits = 0;

  task automatic read_meta(input string name, output int length, output int passes);
    for (int i = 0; i < 8; i++)
      meta_words[i] = '1;
    $readmemh({case_root, name, "/meta.hex"}, meta_words);
    length = meta_words[0];
    passes = meta_words[1];
    if (length < 24 || length > 128 || passes < 1 || passes > 8)
      fail($sformatf("case %s: meta.hex gives L %0d and %0d passes", name, length, passes));
    if (meta_words[2] != 2 * (length - 8) || meta_words[3] != length - 12 || meta_words[4] != (length - 12 + 7) / 8)
      fail($sformatf("case %s: meta.hex M, K and byte count disagree with L %0d", name, length));
  endtask

  task automatic load_samples(input string name);
    int length;
    int passes;
    read_meta(name, length, passes);
    for (int i = 0; i < 2048; i++)
      sample_words[i] = '1;
    $readmemh({case_root, name, "/samples.hex"}, sample_words);
    sample_count = 16 * length;
    for (int i = 0; i < sample_count; i++)
      if (sample_words[i][15] || sample_words[i][14:12] != 3'(i % 8)) begin
        fail($sformatf("case %s: samples.hex line %0d is %h", name, i + 1, sample_words[i]));
        break;
      end
    if (sample_count < 2048 && sample_words[sample_count] != 16'hFFFF)
      fail($sformatf("case %s: samples.hex has more than %0d lines", name, sample_count));
    sample_case = name;
  endtask

  task automatic load_expect(input string name);
    read_meta(name, frame_length, frame_passes);
    coded_bits = 2 * (frame_length - 8);
    for (int i = 0; i < 32; i++)
      config_words[i] = '1;
    for (int i = 0; i < 16; i++)
      expect_bytes[i] = '1;
    for (int i = 0; i < 33; i++)
      expect_taps[i] = '1;
    for (int i = 0; i < 257; i++) begin
      expect_llr0[i] = '1;
      expect_llr1[i] = '1;
    end
    $readmemh({case_root, name, "/config.hex"}, config_words);
    $readmemh({case_root, name, "/expect_bytes.hex"}, expect_bytes);
    $readmemh({case_root, name, "/expect_taps.hex"}, expect_taps);
    $readmemh({case_root, name, "/expect_llr0.hex"}, expect_llr0);
    $readmemh({case_root, name, "/expect_llr1.hex"}, expect_llr1);

    // Every file whole and no longer
    if (config_words[0] == 16'hFFFF)
      fail($sformatf("case %s: config.hex is empty", name));
    for (int i = 0; i < 15; i++)
      if (expect_bytes[i][15:8] != 0) begin
        fail($sformatf("case %s: expect_bytes.hex line %0d missing", name, i + 1));
        break;
      end
    for (int i = 0; i < 32; i++)
      if (expect_taps[i][35:32] != 0) begin
        fail($sformatf("case %s: expect_taps.hex line %0d missing", name, i + 1));
        break;
      end
    for (int i = 0; i < 256; i++)
      if (expect_llr0[i][15:8] != 0 || expect_llr1[i][15:8] != 0) begin
        fail($sformatf("case %s: expect_llr line %0d missing", name, i + 1));
        break;
      end
    if (expect_bytes[15] != 16'hFFFF || expect_taps[32] != '1 || expect_llr0[256] != 16'hFFFF || expect_llr1[256] != 16'hFFFF)
      fail($sformatf("case %s: an expect file is too long", name));
    expect_case = name;
  endtask

  task automatic load_case(input string name);
    load_samples(name);
    load_expect(name);
  endtask

  // Register image kept by the bench
  logic [7:0] reg_image [0:127];

  function automatic bit is_setting(input logic [6:0] address);
    return address inside {ADDR_CTRL, ADDR_FRAME_LEN, ADDR_PASSES, ADDR_LAMBDA, ADDR_PLL_K1, ADDR_PLL_K2,
                           ADDR_LLR_SCALE, ADDR_P_INIT, ADDR_TAP_INDEX, ADDR_LLR_INDEX, ADDR_LLR_SEL};
  endfunction

  function automatic logic [7:0] clamp(input logic [6:0] address, input logic [7:0] data);
    case (address)
      ADDR_FRAME_LEN: return data < 24 ? 8'd24 : (data > 128 ? 8'd128 : data);
      ADDR_PASSES: return data < 1 ? 8'd1 : (data > 8 ? 8'd8 : data);
      ADDR_LAMBDA: return data < 2 ? 8'd2 : (data > 16 ? 8'd16 : data);
      ADDR_PLL_K1, ADDR_PLL_K2: return data > 15 ? 8'd15 : data;
      ADDR_P_INIT: return data > 2 ? 8'd2 : data;
      default: return data;
    endcase
  endfunction

  function automatic void reset_image();
    for (int i = 0; i < 128; i++)
      reg_image[i] = 8'h00;
    reg_image[ADDR_ID] = 8'h5A;
    reg_image[ADDR_FRAME_LEN] = 8'd128;
    reg_image[ADDR_PASSES] = 8'd4;
    reg_image[ADDR_LAMBDA] = 8'd4;
    reg_image[ADDR_PLL_K1] = 8'd4;
    reg_image[ADDR_PLL_K2] = 8'd8;
    reg_image[ADDR_LLR_SCALE] = 8'd16;
    reg_image[ADDR_P_INIT] = 8'd2;
  endfunction

  // SPI master, mode 0 at 10 MHz
  real cs_rise_time = 0.0;
  real reset_rise_time = 0.0;
  bit check_miso_low = 1'b0;
  bit miso_flagged = 1'b0;

  // MISO is read just before each rising edge. MOSI changes 40 ns after the falling edge, the
  // largest input delay the port allows. With early_release the chip select rises 1 ns after the
  // last rising edge.
  task automatic spi_transfer(input int bit_count, input logic [31:0] mosi_bits, output logic [31:0] miso_bits,
                              input bit early_release = 1'b0);
    real ready;
    ready = cs_rise_time + SPI_GAP;
    if (reset_rise_time + SPI_GAP > ready)
      ready = reset_rise_time + SPI_GAP;
    if ($realtime < ready)
      #(ready - $realtime);
    miso_bits = '0;
    miso_flagged = 1'b0;
    spi_cs_n = 1'b0;
    spi_mosi = mosi_bits[bit_count - 1];
    #(SPI_LEAD);
    for (int i = bit_count - 1; i >= 0; i--) begin
      miso_bits[i] = spi_miso;
      if (check_miso_low && spi_miso)
        fail("spi_miso high while the SPI logic is in reset");
      spi_sclk = 1'b1;
      if (i == 0 && early_release) begin
        #1.0;
        spi_cs_n = 1'b1;
        cs_rise_time = $realtime;
        #(SPI_HALF - 1.0);
        spi_sclk = 1'b0;
        spi_mosi = 1'b0;
        return;
      end
      #(SPI_HALF);
      spi_sclk = 1'b0;
      #(MOSI_DELAY);
      spi_mosi = i > 0 ? mosi_bits[i - 1] : 1'b0;
      #(SPI_HALF - MOSI_DELAY);
    end
    spi_cs_n = 1'b1;
    cs_rise_time = $realtime;
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [7:0] data, input bit early_release = 1'b0);
    logic [31:0] received;
    spi_transfer(16, {16'h0000, 1'b0, address, data}, received, early_release);
    if (is_setting(address))
      reg_image[address] = clamp(address, data);
  endtask

  // The master's bits in the turnaround and data bytes are random; the port must ignore them.
  task automatic spi_read(input logic [6:0] address, output logic [7:0] data);
    logic [31:0] received;
    logic [15:0] junk;
    junk = 16'($urandom);
    spi_transfer(24, {8'h00, 1'b1, address, junk}, received);
    if (received[15:8] != 8'h00)
      fail($sformatf("read of %02h: spi_miso not low in the turnaround byte (%02h)", address, received[15:8]));
    data = received[7:0];
  endtask

  task automatic check_read(input logic [6:0] address, input logic [7:0] expected, input string what);
    logic [7:0] data;
    spi_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: register %02h reads %02h, expected %02h", what, address, data, expected));
  endtask

  task automatic check_settings(input string what);
    for (int address = 0; address < 128; address++)
      if (is_setting(7'(address)))
        check_read(7'(address), reg_image[address], what);
  endtask

  task automatic check_reset_values(input string what);
    check_read(ADDR_ID, 8'h5A, what);
    check_settings(what);
    check_read(ADDR_STATUS, 8'h00, what);
    check_read(ADDR_FRAMES, 8'h00, what);
    for (int i = 0; i < 15; i++)
      check_read(7'(ADDR_BYTE0 + i), 8'h00, what);
  endtask

  task automatic write_config();
    for (int i = 0; i < 32 && config_words[i] != 16'hFFFF; i++)
      spi_write(config_words[i][14:8], config_words[i][7:0]);
    for (int i = 0; i < 32 && config_words[i] != 16'hFFFF; i++)
      check_read(config_words[i][14:8], reg_image[config_words[i][14:8]], {expect_case, " settings"});
  endtask

  // Output monitors, sampled on the falling edge of clk
  bit armed = 1'b0;
  bit reset_window = 1'b0;
  bit busy_last = 1'b0;
  bit irq_last = 1'b0;
  bit frame_start_last = 1'b0;
  int busy_rises = 0;
  int busy_falls = 0;
  int busy_run = 0;
  int last_busy_cycles = 0;
  int irq_rises = 0;
  int irq_falls = 0;
  int frame_starts = 0;
  int frame_start_run = 0;
  int reset_low_cycles = 0;

  always @(negedge clk) begin
    if (armed) begin
      // busy and the done interrupt
      if (busy)
        busy_run++;
      if (busy && !busy_last)
        busy_rises++;
      if (!busy && busy_last) begin
        busy_falls++;
        last_busy_cycles = busy_run;
        busy_run = 0;
        if (!reset_window && !irq)
          fail("busy fell without irq");
      end
      if (irq && !irq_last) begin
        irq_rises++;
        if (busy || !busy_last)
          fail("irq rose in a cycle in which busy did not fall");
      end
      if (!irq && irq_last)
        irq_falls++;

      // frame_start width
      if (frame_start)
        frame_start_run++;
      if (frame_start && !frame_start_last)
        frame_starts++;
      if (!frame_start && frame_start_last) begin
        if (!reset_window && frame_start_run != 256)
          fail($sformatf("frame_start high for %0d clk cycles, expected 256", frame_start_run));
        frame_start_run = 0;
      end

      // outputs in reset
      reset_low_cycles = rst_n ? 0 : reset_low_cycles + 1;
      if (reset_low_cycles > 1 && (busy || irq || frame_start))
        fail("busy, irq or frame_start high while rst_n is low");
      if (spi_cs_n && $realtime - cs_rise_time > 20.0 && spi_miso && !miso_flagged) begin
        fail("spi_miso high while spi_cs_n is high");
        miso_flagged = 1'b1;
      end
    end
    busy_last = busy;
    irq_last = irq;
    frame_start_last = frame_start;
  end

  // STATUS, with its BUSY and DONE bits held against the pins when these did not move during the read
  task automatic read_status(output logic [7:0] status);
    int edges;
    bit busy_before;
    bit irq_before;
    edges = busy_rises + busy_falls + irq_rises + irq_falls;
    busy_before = busy;
    irq_before = irq;
    spi_read(ADDR_STATUS, status);
    if (edges == busy_rises + busy_falls + irq_rises + irq_falls) begin
      if (status[0] != busy_before)
        fail($sformatf("STATUS.BUSY is %0d, busy pin %0d", status[0], busy_before));
      if (status[1] != irq_before)
        fail($sformatf("STATUS.DONE is %0d, irq pin %0d", status[1], irq_before));
    end
    if (status[7])
      fail($sformatf("STATUS bit 7 set (%02h)", status));
  endtask

  // The FULL bits are compared as a count, since the buffer that a frame takes is free.
  task automatic check_status(input logic [7:0] expected, input logic [7:0] mask, input int full_count, input string what);
    logic [7:0] status;
    read_status(status);
    if ((status & mask & ~STATUS_FULL) != (expected & mask & ~STATUS_FULL))
      fail($sformatf("%s: STATUS %02h, expected %02h under mask %02h", what, status, expected, mask & ~STATUS_FULL));
    if (full_count >= 0 && $countones(status & STATUS_FULL) != full_count)
      fail($sformatf("%s: STATUS %02h, expected %0d FULL bits", what, status, full_count));
  endtask

  // Sample port driver
  int smp_cycles = 0;
  int quiet_since = 0;
  int words_sent = 0;
  bit streaming = 1'b0;
  int word_gap [0:2047];
  int tag_fault = -1;

  always @(posedge smp_clk)
    smp_cycles++;

  task automatic smp_next();
    @(posedge smp_clk);
    #(SMP_DELAY);
  endtask

  // Between words the tag and data carry noise that smp_valid low must hide.
  task automatic idle_word();
    smp_valid = 1'b0;
    smp_tag = 3'($urandom);
    smp_data = 12'($urandom);
  endtask

  // Words past the loaded frame repeat it, which keeps the tags in order.
  task automatic stream_words(input int first, input int count);
    int index;
    for (int i = first; i < first + count; i++) begin
      index = i % sample_count;
      smp_next();
      smp_valid = 1'b1;
      smp_tag = i == tag_fault ? sample_words[index][14:12] + 3'd3 : sample_words[index][14:12];
      smp_data = sample_words[index][11:0];
      words_sent = i + 1;
      for (int k = 0; k < word_gap[i]; k++) begin
        smp_next();
        idle_word();
      end
    end
    smp_next();
    idle_word();
    quiet_since = smp_cycles;
    streaming = 1'b0;
  endtask

  task automatic start_stream(input int first, input int count);
    words_sent = first;
    streaming = 1'b1;
    fork
      stream_words(first, count);
    join_none
    #0;
  endtask

  task automatic clear_gaps();
    for (int i = 0; i < 2048; i++)
      word_gap[i] = 0;
    tag_fault = -1;
  endtask

  task automatic wait_gap();
    wait (!streaming);
    while (smp_cycles - quiet_since < GAP_CYCLES)
      @(posedge smp_clk);
  endtask

  task automatic wait_words(input int count);
    while (streaming && words_sent < count)
      @(posedge smp_clk);
  endtask

  // Resets
  task automatic chip_reset(input real length);
    reset_window = 1'b1;
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
    reset_rise_time = $realtime;
    reset_image();
    quiet_since = smp_cycles;
    repeat (4) @(negedge clk);
    reset_window = 1'b0;
  endtask

  // A software reset lasts one transfer, the shortest the port allows.
  task automatic soft_reset(input logic [7:0] bits);
    reset_window = bits[0];
    spi_write(ADDR_CTRL, bits);
    spi_write(ADDR_CTRL, 8'h00);
    if (bits[1])
      quiet_since = smp_cycles;
    repeat (4) @(negedge clk);
    reset_window = 1'b0;
  endtask

  // A simulator that resets a flop on the edge of its reset would leave the
  // state of a random start in place if rst_n were low from time zero, and
  // the SPI shift logic, held in reset while spi_cs_n is high, sees no edge
  // at all. So rst_n falls after time zero, and spi_cs_n is pulsed low once
  // with the clock idle after it rises (an empty transfer), as a host does
  // at power-up.
  task automatic power_up();
    reset_image();
    clear_gaps();
    idle_word();
    start_clocks();
    #1;
    rst_n = 1'b0;
    #(RESET_MIN);
    rst_n = 1'b1;
    reset_rise_time = $realtime;
    quiet_since = smp_cycles;
    #(SPI_GAP);
    spi_cs_n = 1'b0;
    #(SPI_GAP);
    spi_cs_n = 1'b1;
    #(SPI_GAP);
    repeat (4) @(negedge clk);
    armed = 1'b1;
  endtask

  // Frames
  int frames_decoded = 0;

  function automatic int frame_timeout(input int length, input int passes);
    return 2 * CYCLE_BUDGET * length * passes + 20000;
  endfunction

  task automatic wait_busy_falls(input int target, input int timeout_cycles, input string what);
    int waited;
    waited = 0;
    while (busy_falls < target && waited < timeout_cycles) begin
      @(negedge clk);
      waited++;
    end
    if (busy_falls < target) begin
      fail($sformatf("timeout after %0d cycles waiting for %s", waited, what));
      finish_bench();
    end
  endtask

  task automatic wait_busy_rises(input int target, input int timeout_cycles, input string what);
    int waited;
    waited = 0;
    while (busy_rises < target && waited < timeout_cycles) begin
      @(negedge clk);
      waited++;
    end
    if (busy_rises < target) begin
      fail($sformatf("timeout after %0d cycles waiting for %s", waited, what));
      finish_bench();
    end
  endtask

  // Streams the loaded samples after a gap, with the frame_start and busy checks of one frame
  // that finds a free buffer and an idle core.
  task automatic send_frame(input int count);
    int starts;
    int rises;
    wait_gap();
    starts = frame_starts;
    rises = busy_rises;
    start_stream(0, count);
    wait_words(sample_count - 1);
    if (busy_rises != rises)
      fail($sformatf("busy rose before the last word of frame %s", sample_case));
    wait (!streaming);
    if (frame_starts != starts + 1)
      fail($sformatf("frame_start pulsed %0d times for frame %s, expected once", frame_starts - starts, sample_case));
  endtask

  // The single-port bank streams 1,536 words per symbol at two lanes, so a frame that runs the
  // wrong number of passes falls outside these bounds.
  task automatic check_cycles(input int cycles, input string what);
    int steps;
    steps = frame_length * frame_passes;
    $display("%s: frame %s decoded in %0d busy cycles, %0d per symbol and pass", test_name, expect_case, cycles,
             (cycles + steps - 1) / steps);
    if (cycles < BANK_CYCLES * steps || cycles > CYCLE_BUDGET * steps)
      fail($sformatf("%s: %0d busy cycles, outside %0d to %0d for %0d symbols and %0d passes", what, cycles,
                     BANK_CYCLES * steps, CYCLE_BUDGET * steps, frame_length, frame_passes));
  endtask

  // A frame that fills while the core runs another
  task automatic send_waiting_frame();
    int starts;
    wait_gap();
    starts = frame_starts;
    start_stream(0, sample_count);
    wait (!streaming);
    if (frame_starts != starts + 1)
      fail($sformatf("frame_start pulsed %0d times for waiting frame %s, expected once", frame_starts - starts, sample_case));
    if (!busy)
      fail($sformatf("core idle after waiting frame %s; the running frame is too short for this run", sample_case));
    check_status(STATUS_BUSY, STATUS_BUSY, 2, {sample_case, " waiting"});
  endtask

  task automatic finish_frame(input string what, output int cycles);
    wait_busy_falls(busy_falls + 1, frame_timeout(frame_length, frame_passes), what);
    cycles = last_busy_cycles;
    frames_decoded++;
    check_cycles(cycles, what);
  endtask

  task automatic check_bytes(input string what);
    logic [7:0] data;
    int wrong;
    wrong = 0;
    for (int i = 0; i < 15; i++) begin
      spi_read(7'(ADDR_BYTE0 + i), data);
      if (data !== expect_bytes[i][7:0]) begin
        wrong++;
        fail($sformatf("%s: BYTE%0d reads %02h, model %02h", what, i, data, expect_bytes[i][7:0]));
      end
    end
    if (wrong == 0)
      $display("%s: 15 decoded bytes of %s match", what, expect_case);
  endtask

  task automatic check_taps(input string what);
    logic [7:0] re_hi;
    logic [7:0] re_lo;
    logic [7:0] im_hi;
    logic [7:0] im_lo;
    int wrong;
    wrong = 0;
    for (int t = 0; t < 32; t++) begin
      spi_write(ADDR_TAP_INDEX, 8'(t));
      spi_read(ADDR_TAP_RE_HI, re_hi);
      spi_read(ADDR_TAP_RE_LO, re_lo);
      spi_read(ADDR_TAP_IM_HI, im_hi);
      spi_read(ADDR_TAP_IM_LO, im_lo);
      if ({re_hi, re_lo, im_hi, im_lo} !== expect_taps[t][31:0]) begin
        wrong++;
        if (wrong <= 4)
          fail($sformatf("%s: tap %0d reads %h, model %h", what, t, {re_hi, re_lo, im_hi, im_lo}, expect_taps[t][31:0]));
      end
    end
    if (wrong > 4)
      fail($sformatf("%s: %0d of 32 taps differ from the model", what, wrong));
    if (wrong == 0)
      $display("%s: 32 taps of %s match", what, expect_case);
  endtask

  task automatic check_llrs(input string what);
    logic [7:0] data;
    logic [7:0] expected;
    int wrong;
    for (int memory = 0; memory < 2; memory++) begin
      wrong = 0;
      spi_write(ADDR_LLR_SEL, 8'(memory));
      for (int q = 0; q < coded_bits; q++) begin
        spi_write(ADDR_LLR_INDEX, 8'(q));
        spi_read(ADDR_LLR_DATA, data);
        expected = memory == 0 ? expect_llr0[q][7:0] : expect_llr1[q][7:0];
        if (data !== expected) begin
          wrong++;
          if (wrong <= 4)
            fail($sformatf("%s: LLR memory %0d position %0d reads %02h, model %02h", what, memory, q, data, expected));
        end
      end
      if (wrong > 4)
        fail($sformatf("%s: %0d of %0d LLRs of memory %0d differ from the model", what, wrong, coded_bits, memory));
      if (wrong == 0)
        $display("%s: %0d LLRs of memory %0d of %s match", what, coded_bits, memory, expect_case);
    end
  endtask

  // After a frame's last pass: irq, STATUS, FRAMES, then the compares. Bits in ignore are not
  // compared.
  task automatic check_frame(input bit memories, input logic [7:0] expected, input logic [7:0] ignore,
                             input int full_count, input string what);
    if (!irq)
      fail($sformatf("%s: irq low after the frame", what));
    check_status(expected, (STATUS_BUSY | STATUS_EVENTS) & ~ignore, full_count, what);
    check_read(ADDR_FRAMES, 8'(frames_decoded), what);
    check_bytes(what);
    if (memories) begin
      check_taps(what);
      check_llrs(what);
    end
  endtask

  task automatic clear_done(input string what);
    spi_write(ADDR_STATUS, STATUS_DONE);
    check_status(8'h00, STATUS_DONE, -1, what);
    if (irq)
      fail($sformatf("%s: irq still high after DONE was cleared", what));
  endtask

  // Tap and LLR reads return 0 while the core is busy.
  task automatic check_busy_reads(input string what);
    check_read(ADDR_TAP_RE_HI, 8'h00, {what, ", tap read while busy"});
    check_read(ADDR_TAP_IM_LO, 8'h00, {what, ", tap read while busy"});
    check_read(ADDR_LLR_DATA, 8'h00, {what, ", LLR read while busy"});
  endtask

  // One frame alone: configure, stream, decode and compare everything
  task automatic decode_alone(input string name, input bit print_figure, input bit probe_busy);
    int cycles;
    load_case(name);
    write_config();
    send_frame(sample_count);
    wait_busy_rises(busy_rises + 1, 5000, {"busy for ", name});
    if (probe_busy) begin
      check_status(STATUS_BUSY, STATUS_BUSY | STATUS_EVENTS, 1, {name, " while busy"});
      if (!busy)
        fail("busy pin low while processing");
      spi_write(ADDR_TAP_INDEX, 8'd3);
      spi_write(ADDR_LLR_INDEX, 8'd1);
      check_busy_reads(name);
    end
    finish_frame(name, cycles);
    if (print_figure)
      $display("FIGURE cycles_per_symbol %0d", (cycles + frame_length * frame_passes - 1) / (frame_length * frame_passes));
    check_frame(1'b1, STATUS_DONE, 8'h00, 0, name);
    clear_done(name);
  endtask

  // Runs

  task automatic run_workload();
    check_read(ADDR_ID, 8'h5A, "identifier");
    decode_alone("w24", 1'b1, 1'b0);
  endtask

  task automatic run_frame128();
    decode_alone("f128", 1'b0, 1'b1);
  endtask

  // The noisy frame follows another without a reset, so its last byte, which holds only tail
  // bits, must not keep bits of the frame before. The full-scale frame is the bench's own case:
  // its first symbol puts lambda + x^H u between 128 and 256, an exponent of the reciprocal
  // that no channel case reaches.
  task automatic run_cfo();
    decode_alone("cfo", 1'b0, 1'b0);
    decode_alone("noisy", 1'b0, 1'b0);
    case_root = "tb/cases/";
    decode_alone("full_scale", 1'b0, 1'b0);
    case_root = "tests/cases/";
  endtask

  task automatic run_spi();
    logic [31:0] received;
    logic [23:0] clamps [0:17];
    clamps = '{{1'b0, ADDR_FRAME_LEN, 8'd0, 8'd24}, {1'b0, ADDR_FRAME_LEN, 8'd23, 8'd24}, {1'b0, ADDR_FRAME_LEN, 8'd129, 8'd128},
               {1'b0, ADDR_FRAME_LEN, 8'd255, 8'd128}, {1'b0, ADDR_FRAME_LEN, 8'd24, 8'd24}, {1'b0, ADDR_PASSES, 8'd0, 8'd1},
               {1'b0, ADDR_PASSES, 8'd9, 8'd8}, {1'b0, ADDR_PASSES, 8'd8, 8'd8}, {1'b0, ADDR_LAMBDA, 8'd0, 8'd2},
               {1'b0, ADDR_LAMBDA, 8'd1, 8'd2}, {1'b0, ADDR_LAMBDA, 8'd17, 8'd16}, {1'b0, ADDR_LAMBDA, 8'd2, 8'd2},
               {1'b0, ADDR_PLL_K1, 8'd16, 8'd15}, {1'b0, ADDR_PLL_K2, 8'hF0, 8'd15}, {1'b0, ADDR_PLL_K2, 8'd0, 8'd0},
               {1'b0, ADDR_P_INIT, 8'd3, 8'd2}, {1'b0, ADDR_P_INIT, 8'hFF, 8'd2}, {1'b0, ADDR_LLR_SCALE, 8'd0, 8'd0}};
    check_reset_values("reset value");
    for (int address = 7'h09; address < 128; address += 7)
      if (!(address inside {ADDR_STATUS, ADDR_FRAMES, [ADDR_TAP_INDEX:ADDR_TAP_IM_LO], [ADDR_LLR_INDEX:ADDR_LLR_DATA],
                            [ADDR_BYTE0:ADDR_BYTE0 + 14]}))
        check_read(7'(address), 8'h00, "unused address");

    // Writes whose chip select rises right after the last edge, read back at once
    spi_write(ADDR_PASSES, 8'd7, 1'b1);
    check_read(ADDR_PASSES, 8'd7, "write with early chip select");
    spi_write(ADDR_LAMBDA, 8'd11, 1'b1);
    spi_write(ADDR_PLL_K1, 8'd2, 1'b1);
    spi_write(ADDR_PLL_K2, 8'd13, 1'b1);
    spi_write(ADDR_LLR_SCALE, 8'hA7, 1'b1);
    spi_write(ADDR_P_INIT, 8'd1, 1'b1);
    spi_write(ADDR_TAP_INDEX, 8'd29, 1'b1);
    spi_write(ADDR_LLR_INDEX, 8'hC3, 1'b1);
    spi_write(ADDR_LLR_SEL, 8'd1, 1'b1);
    spi_write(ADDR_FRAME_LEN, 8'd77, 1'b1);
    check_settings("write with early chip select");

    // Clamping: address, value written, value stored
    for (int i = 0; i < $size(clamps); i++) begin
      spi_write(clamps[i][22:16], clamps[i][15:8]);
      if (reg_image[clamps[i][22:16]] != clamps[i][7:0])
        fail($sformatf("bench clamp table and register image disagree at entry %0d", i));
      check_read(clamps[i][22:16], clamps[i][7:0], "clamped write");
    end

    // Read-only and unused addresses take no write
    spi_write(ADDR_ID, 8'h00);
    spi_write(ADDR_FRAMES, 8'h33);
    spi_write(7'(ADDR_BYTE0 + 3), 8'h44);
    spi_write(ADDR_TAP_RE_HI, 8'h55);
    spi_write(ADDR_LLR_DATA, 8'h66);
    spi_write(7'h0C, 8'h77);
    spi_write(7'h7F, 8'h88);
    spi_write(ADDR_STATUS, 8'hFF);
    check_read(ADDR_ID, 8'h5A, "ID after a write");
    check_read(ADDR_FRAMES, 8'h00, "FRAMES after a write");
    check_read(7'(ADDR_BYTE0 + 3), 8'h00, "BYTE3 after a write");
    check_read(7'h0C, 8'h00, "unused address after a write");
    check_read(7'h7F, 8'h00, "unused address after a write");
    check_read(ADDR_STATUS, 8'h00, "STATUS after writing ones");
    check_settings("after writes to read-only addresses");

    // Aborted transfers commit nothing
    spi_transfer(15, {17'h0, 1'b0, ADDR_PASSES, 7'b0000001}, received);
    spi_transfer(8, {24'h0, 1'b0, ADDR_LAMBDA}, received);
    spi_transfer(1, 32'h1, received);
    check_settings("after aborted transfers");

    // Bytes after the last one are ignored, with spi_miso low
    spi_transfer(32, {1'b0, ADDR_PASSES, 8'd3, 1'b0, ADDR_LAMBDA, 8'd9}, received);
    reg_image[ADDR_PASSES] = 8'd3;
    if (received[15:0] != 16'h0000)
      fail($sformatf("spi_miso not low after the bytes of a write (%04h)", received[15:0]));
    spi_transfer(32, {1'b1, ADDR_PASSES, 8'h5C, 8'hA3, 8'h00}, received);
    if (received[15:8] != 8'd3 || received[7:0] != 8'h00 || received[23:16] != 8'h00)
      fail($sformatf("read with a fourth byte returned %06h, expected 000300", received[23:0]));
    check_settings("after a transfer with extra bytes");

    // Core and ingress reset bits read back
    spi_write(ADDR_CTRL, 8'h03);
    check_read(ADDR_CTRL, 8'h03, "CTRL");
    spi_write(ADDR_CTRL, 8'h00);
    check_read(ADDR_CTRL, 8'h00, "CTRL");
    check_settings("after the software resets");

    // Back-to-back reads of every register with random settings in between
    for (int round = 0; round < 3; round++) begin
      spi_write(ADDR_FRAME_LEN, 8'($urandom));
      spi_write(ADDR_PASSES, 8'($urandom));
      spi_write(ADDR_LAMBDA, 8'($urandom));
      spi_write(ADDR_PLL_K1, 8'($urandom));
      spi_write(ADDR_PLL_K2, 8'($urandom));
      spi_write(ADDR_LLR_SCALE, 8'($urandom));
      spi_write(ADDR_P_INIT, 8'($urandom));
      spi_write(ADDR_TAP_INDEX, 8'($urandom_range(0, 31)));
      spi_write(ADDR_LLR_INDEX, 8'($urandom));
      spi_write(ADDR_LLR_SEL, 8'($urandom_range(0, 1)));
      check_read(ADDR_ID, 8'h5A, "back-to-back");
      check_settings("back-to-back");
      check_read(ADDR_STATUS, 8'h00, "back-to-back");
    end

    // A frame decoded with the clamped settings of its case
    decode_alone("clamp", 1'b0, 1'b0);
  endtask

  // rst_n released at every half period of a write transfer that began in reset: the write
  // must not commit, and the next transfer must.
  task automatic run_rst_spi();
    logic [6:0] targets [0:10];
    logic [7:0] values [0:10];
    logic [31:0] received;
    logic [6:0] address;
    logic [7:0] value;
    real release_at;
    targets = '{ADDR_PASSES, ADDR_LAMBDA, ADDR_PLL_K1, ADDR_PLL_K2, ADDR_LLR_SCALE, ADDR_P_INIT, ADDR_TAP_INDEX,
                ADDR_LLR_INDEX, ADDR_LLR_SEL, ADDR_FRAME_LEN, ADDR_CTRL};
    values = '{8'd6, 8'd13, 8'd9, 8'd1, 8'h5B, 8'd1, 8'd17, 8'h9D, 8'd1, 8'd40, 8'h02};
    for (int phase = 0; phase < 33; phase++) begin
      address = targets[phase % 11];
      value = values[phase % 11];
      release_at = phase == 0 ? SPI_LEAD / 2.0 : SPI_LEAD + (phase - 1) * SPI_HALF + 20.0;

      reset_window = 1'b1;
      rst_n = 1'b0;
      #(RESET_MIN);
      check_miso_low = 1'b1;
      fork
        spi_transfer(16, {16'h0000, 1'b0, address, value}, received);
        begin
          #(release_at);
          rst_n = 1'b1;
          check_miso_low = 1'b0;
          reset_rise_time = $realtime;
          reset_image();
          quiet_since = smp_cycles;
        end
      join
      reset_window = 1'b0;
      check_miso_low = 1'b0;
      check_read(address, reg_image[address], $sformatf("write across rst_n release at phase %0d", phase));
      check_settings($sformatf("after rst_n release at phase %0d", phase));
      spi_write(address, value);
      check_read(address, reg_image[address], $sformatf("first write after rst_n release at phase %0d", phase));
    end

    // A transfer that starts 100 ns after rst_n rises is taken.
    chip_reset(RESET_MIN);
    spi_write(ADDR_LLR_SCALE, 8'h3C);
    check_read(ADDR_LLR_SCALE, 8'h3C, "first write 100 ns after rst_n");
  endtask

  // Core reset during processing and in the middle of a fill, repeated at each clk phase of the
  // sample words, then a frame that must decode.
  task automatic run_reset_core();
    int cycles;
    int starts;
    logic [7:0] count;
    load_case("s32a");
    write_config();
    send_frame(sample_count);
    finish_frame("s32a", cycles);
    check_frame(1'b0, STATUS_DONE, 8'h00, 0, "s32a before the core reset");
    spi_write(ADDR_STATUS, STATUS_EVENTS);

    load_case("s32b");
    write_config();
    send_frame(sample_count);
    wait_busy_rises(busy_rises + 1, 5000, "busy for s32b");
    repeat (20000) @(negedge clk);

    // Third frame streaming while s32b is processed
    load_samples("s32a");
    wait_gap();
    start_stream(0, 2 * sample_count);
    wait_words(40);
    if (!busy)
      fail("core idle before the core reset");
    starts = frame_starts;
    for (int phase = 0; phase < 12; phase++) begin
      @(posedge smp_clk);
      #(phase * clk_period);
      soft_reset(8'h01);
      check_status(8'h00, STATUS_BUSY, 0, $sformatf("core reset %0d", phase));
      if (busy)
        fail("busy high after a core reset");
    end
    wait (!streaming);
    if (frame_starts != starts)
      fail("frame_start after a core reset in the middle of a frame");
    check_status(8'h00, STATUS_BUSY, 0, "after the core resets");
    for (int i = 0; i < 15; i++)
      check_read(7'(ADDR_BYTE0 + i), 8'h00, "decoded byte after a core reset");
    check_settings("settings after the core resets");

    // The interface leaves STATUS and FRAMES to the core reset, so FRAMES counts on from here.
    spi_read(ADDR_FRAMES, count);
    frames_decoded = count;

    // Frame after the core reset, with the settings kept
    load_case("s32b");
    send_frame(sample_count);
    finish_frame("s32b after the core reset", cycles);
    check_frame(1'b1, STATUS_DONE, 8'h00, 0, "s32b after the core reset");
  endtask

  // Ingress resets in the middle of fills, at clk phases that step through the FIFO crossing,
  // while the core processes the other buffer
  task automatic run_reset_ingress();
    int cycles;
    int starts;
    load_case("s32a");
    write_config();
    send_frame(sample_count);
    wait_busy_rises(busy_rises + 1, 5000, "busy for s32a");

    load_samples("s32b");
    for (int phase = 0; phase < 12; phase++) begin
      wait_gap();
      starts = frame_starts;
      start_stream(0, 120);
      wait_words(20 + phase);
      @(posedge smp_clk);
      #(phase * clk_period);
      soft_reset(8'h02);
      wait (!streaming);
      if (frame_starts != starts + 1)
        fail($sformatf("ingress reset %0d: frame_start pulsed %0d times, expected once", phase, frame_starts - starts));
      if (phase == 0 && !busy)
        fail("ingress reset stopped the core");
    end

    // The core went on with s32a.
    if (busy_falls == 0)
      finish_frame("s32a during the ingress resets", cycles);
    else begin
      frames_decoded++;
      check_cycles(last_busy_cycles, "s32a during the ingress resets");
    end
    check_frame(1'b1, STATUS_DONE, STATUS_SHORT_FRAME, 0, "s32a across the ingress resets");
    spi_write(ADDR_STATUS, STATUS_DONE | STATUS_SHORT_FRAME);

    // The frame after the ingress resets, which also reports the last one short
    load_case("s32b");
    write_config();
    send_frame(sample_count);
    finish_frame("s32b after the ingress resets", cycles);
    check_frame(1'b1, STATUS_DONE | STATUS_SHORT_FRAME, 8'h00, 0, "s32b after the ingress resets");
  endtask

  // rst_n alone during processing, a fill and an SPI read
  task automatic run_reset_chip();
    int cycles;
    int starts;
    logic [7:0] data;
    load_case("s32a");
    write_config();
    send_frame(sample_count);
    finish_frame("s32a before rst_n", cycles);
    check_frame(1'b0, STATUS_DONE, 8'h00, 0, "s32a before rst_n");

    load_case("s32b");
    write_config();
    send_frame(sample_count);
    wait_busy_rises(busy_rises + 1, 5000, "busy for s32b");
    repeat (15000) @(negedge clk);
    load_samples("s32a");
    wait_gap();
    start_stream(0, sample_count);
    wait_words(150);
    fork
      spi_read(ADDR_BYTE0, data);
      begin
        #(SPI_LEAD + 700.0);
        chip_reset(RESET_MIN);
      end
    join
    starts = frame_starts;
    frames_decoded = 0;
    check_reset_values("after rst_n");
    wait (!streaming);
    if (frame_starts != starts)
      fail("frame_start after rst_n in the middle of a frame");

    load_case("s32b");
    write_config();
    send_frame(sample_count);
    finish_frame("s32b after rst_n", cycles);
    check_frame(1'b1, STATUS_DONE, 8'h00, 0, "s32b after rst_n");
  endtask

  // Every reset at once from a random start: the bench's seed picks the moment, the phases and
  // the transfer in flight; +verilator+rand+reset+2 gives the design a random state at time zero.
  task automatic run_reset_all();
    int cycles;
    logic [7:0] data;
    real delay;
    load_case("s32a");
    write_config();
    send_frame(sample_count);
    wait_busy_rises(busy_rises + 1, 5000, "busy for s32a");
    repeat ($urandom_range(0, 40000)) @(negedge clk);

    load_samples("s32b");
    wait_gap();
    start_stream(0, sample_count);
    wait_words($urandom_range(1, sample_count - 1));
    reset_window = 1'b1;
    spi_write(ADDR_CTRL, 8'h03);
    #($urandom_range(0, 3000) * 1.0);
    delay = $urandom_range(0, 2500) * 1.0;
    fork
      begin
        #(delay);
        spi_read(ADDR_STATUS, data);
      end
      chip_reset(RESET_MIN);
    join
    frames_decoded = 0;
    check_reset_values("after all resets");
    wait (!streaming);
    if (busy)
      fail("busy after all resets");

    load_case("s32b");
    write_config();
    send_frame(sample_count);
    finish_frame("s32b after all resets", cycles);
    check_frame(1'b1, STATUS_DONE, 8'h00, 0, "s32b after all resets");
  endtask

  // Tag error, short frame, then a frame with the longest gaps inside it and extra words after it
  task automatic run_fifo();
    int cycles;
    int starts;
    load_case("s32a");
    write_config();

    // Tag out of order
    starts = frame_starts;
    tag_fault = 101;
    wait_gap();
    start_stream(0, sample_count);
    wait (!streaming);
    tag_fault = -1;
    if (frame_starts != starts + 1)
      fail("frame_start did not pulse for the frame with a tag error");
    check_status(STATUS_TAG_ERROR, STATUS_EVENTS | STATUS_BUSY, 0, "after a tag out of order");
    if (busy_rises != 0)
      fail("a frame with a tag error was processed");
    spi_write(ADDR_STATUS, STATUS_TAG_ERROR);
    check_status(8'h00, STATUS_EVENTS, 0, "TAG_ERROR cleared");

    // Short frame, seen when the next frame starts
    wait_gap();
    start_stream(0, 300);
    wait (!streaming);
    check_status(8'h00, STATUS_BUSY | STATUS_DONE | STATUS_OVERRUN | STATUS_TAG_ERROR, 0, "after a short frame");

    // Frame with long gaps: one at the longest a frame allows, others short and random
    for (int i = 0; i < sample_count; i++)
      word_gap[i] = $urandom_range(0, 3) == 0 ? $urandom_range(1, 12) : 0;
    word_gap[7] = LONGEST_INNER_GAP;
    word_gap[212] = LONGEST_INNER_GAP;
    word_gap[sample_count - 2] = LONGEST_INNER_GAP;
    word_gap[sample_count - 1] = 0;
    for (int i = sample_count; i < 2048; i++)
      word_gap[i] = 0;
    send_frame(sample_count + 40);
    clear_gaps();
    finish_frame("s32a with gaps", cycles);
    check_frame(1'b1, STATUS_DONE | STATUS_SHORT_FRAME, 8'h00, 0, "s32a with gaps");
    spi_write(ADDR_STATUS, STATUS_SHORT_FRAME);
    check_status(STATUS_DONE, STATUS_EVENTS, 0, "SHORT_FRAME cleared");
  endtask

  // Two frames back to back with a FRAME_LEN write during the second fill, a third frame that
  // finds both buffers busy, and a frame after it
  task automatic run_swap();
    int cycles;
    int first_cycles;
    int starts;
    int falls;
    load_case("s32a");
    write_config();
    send_frame(sample_count);
    wait_busy_rises(busy_rises + 1, 5000, "busy for s32a");
    falls = busy_falls;

    // Settings of the second frame, written while the first runs
    load_expect("s32b");
    write_config();
    load_expect("s32a");

    // Second frame fills while the first is processed
    load_samples("s32b");
    wait_gap();
    starts = frame_starts;
    start_stream(0, sample_count);
    wait_words(60);
    spi_write(ADDR_FRAME_LEN, 8'd24);
    wait (!streaming);
    if (frame_starts != starts + 1)
      fail("frame_start did not pulse for the second frame");
    check_status(STATUS_BUSY, STATUS_BUSY | STATUS_EVENTS, 2, "second frame waiting");

    // Third frame: no free buffer
    load_samples("w24");
    wait_gap();
    starts = frame_starts;
    start_stream(0, sample_count);
    wait (!streaming);
    if (frame_starts != starts)
      fail("frame_start pulsed for a frame that found no free buffer");
    check_status(STATUS_BUSY | STATUS_OVERRUN, STATUS_BUSY | STATUS_EVENTS, 2, "third frame");
    if (busy_falls != falls)
      fail("first frame ended before the overrun; the case is too short for this run");

    // First frame done, second taken at once
    finish_frame("s32a", first_cycles);
    wait_busy_rises(busy_rises + 1, 5000, "busy for s32b");
    load_expect("s32a");
    check_bytes("s32a, read while s32b runs");
    check_read(ADDR_FRAMES, 8'd1, "FRAMES after s32a");
    check_busy_reads("s32b");
    check_status(STATUS_BUSY | STATUS_DONE | STATUS_OVERRUN, STATUS_BUSY | STATUS_EVENTS, 1, "s32b running");
    spi_write(ADDR_STATUS, STATUS_DONE | STATUS_OVERRUN);

    // The frame after the overrun waits while s32b runs, with settings written during s32b,
    // PASSES among them, that it must take and s32b must not.
    load_case("w24");
    write_config();
    send_waiting_frame();

    // A fourth frame begins in the last decoder run of s32b, which still holds its buffer. s32b
    // takes as long as s32a, so we time the first word to reach the core about 30 cycles before
    // busy falls.
    falls = busy_falls;
    wait_gap();
    starts = frame_starts;
    while (busy && busy_run < first_cycles - 48)
      @(negedge clk);
    start_stream(0, sample_count);
    wait_words(2);
    if (busy_falls != falls)
      fail("s32b ended before the first word of the fourth frame");
    load_expect("s32b");
    wait_busy_falls(falls + 1, frame_timeout(frame_length, frame_passes), "s32b");
    frames_decoded++;
    check_cycles(last_busy_cycles, "s32b");
    wait_busy_rises(busy_rises + 1, 5000, "busy for w24");
    check_bytes("s32b, read while w24 runs");
    check_read(ADDR_FRAMES, 8'd2, "FRAMES after s32b");
    wait (!streaming);
    if (frame_starts != starts)
      fail("frame_start pulsed for a frame that began while both buffers were held");
    check_status(STATUS_BUSY | STATUS_OVERRUN, STATUS_BUSY | STATUS_EVENTS & ~STATUS_DONE, 1,
                 "frame in the last decoder run of s32b");

    load_expect("w24");
    finish_frame("w24 after the overruns", cycles);
    check_frame(1'b1, STATUS_DONE | STATUS_OVERRUN, 8'h00, 0, "w24 after the overruns");
  endtask

  // In test_mode the sample port runs on clk and rst_n reaches the ingress without its
  // synchronizer, so the frame gap counts from the first clk edge after rst_n rises. A first word
  // sampled at edge 1,025 follows 1,024 low samples and starts a frame, and one sampled at edge
  // 1,023 does not. The tester drives the port after the falling edge of clk.
  task automatic test_mode_frame(input int edge_count, input bit taken);
    int starts;
    @(negedge clk);
    reset_window = 1'b1;
    rst_n = 1'b0;
    #(RESET_MIN);
    @(negedge clk);
    rst_n = 1'b1;
    reset_rise_time = $realtime;
    reset_image();
    starts = frame_starts;
    repeat (4) @(negedge clk);
    reset_window = 1'b0;
    repeat (edge_count - 5) @(posedge clk);
    @(negedge clk);
    smp_valid = 1'b1;
    smp_tag = 3'd0;
    smp_data = 12'h5A5;
    @(negedge clk);
    idle_word();
    repeat (300) @(negedge clk);
    if (taken && frame_starts != starts + 1)
      fail($sformatf("test_mode: first word at clk edge %0d after rst_n did not start a frame", edge_count));
    if (!taken && frame_starts != starts)
      fail($sformatf("test_mode: first word at clk edge %0d after rst_n started a frame", edge_count));
  endtask

  // The SPI shift logic also runs on clk in test_mode, and spi_cs_n no longer resets it, so after
  // rst_n it takes bit 0 of a transfer at the first clk edge. spi_cs_n is high at the release and
  // falls after edge 3, for the register file to see the start of the transfer. The tester drives
  // 1 ns after the falling edge, once spi_miso has changed.
  task automatic test_mode_read(input logic [6:0] address, input logic [7:0] expected);
    logic [23:0] mosi_bits;
    logic [23:0] miso_bits;
    mosi_bits = {1'b1, address, 16'h0000};
    @(negedge clk);
    reset_window = 1'b1;
    spi_cs_n = 1'b1;
    rst_n = 1'b0;
    #(RESET_MIN);
    @(negedge clk);
    spi_mosi = mosi_bits[23];
    rst_n = 1'b1;
    reset_rise_time = $realtime;
    reset_image();
    for (int i = 23; i >= 0; i--) begin
      miso_bits[i] = spi_miso;
      @(posedge clk);
      @(negedge clk);
      #1.0;
      if (i == 21)
        spi_cs_n = 1'b0;
      spi_mosi = i > 0 ? mosi_bits[i - 1] : 1'b0;
    end
    spi_cs_n = 1'b1;
    cs_rise_time = $realtime;
    reset_window = 1'b0;
    if (miso_bits[23:8] != 16'h0000)
      fail($sformatf("test_mode: spi_miso not low before the data byte (%04h)", miso_bits[23:8]));
    if (miso_bits[7:0] != expected)
      fail($sformatf("test_mode: register %02h reads %02h on clk, expected %02h", address, miso_bits[7:0], expected));
  endtask

  task automatic run_test_mode();
    @(negedge clk);
    test_mode = 1'b1;
    test_mode_frame(FRAME_GAP + 1, 1'b1);
    test_mode_frame(FRAME_GAP - 1, 1'b0);
    test_mode_frame(FRAME_GAP + 1, 1'b1);
    test_mode_read(ADDR_ID, 8'h5A);
    test_mode_read(ADDR_FRAME_LEN, 8'd128);

    // Back in function, everything reset
    @(negedge clk);
    test_mode = 1'b0;
    chip_reset(RESET_MIN);
    frames_decoded = 0;
    check_reset_values("after test_mode");
  endtask

  // Main
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 8.695;
    void'($urandom(seed));
    if (test_name == "reset_all") begin
      clk_offset = $urandom_range(0, 8000) / 1000.0;
      smp_offset = $urandom_range(0, 99000) / 1000.0;
    end
    $display("run %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period);

    power_up();
    case (test_name)
      "workload": run_workload();
      "frame128": run_frame128();
      "cfo": run_cfo();
      "spi": run_spi();
      "rst_spi": run_rst_spi();
      "reset_core": run_reset_core();
      "reset_ingress": run_reset_ingress();
      "reset_chip": run_reset_chip();
      "reset_all": run_reset_all();
      "fifo": run_fifo();
      "swap": run_swap();
      "test_mode": run_test_mode();
      default: fail({"unknown run ", test_name});
    endcase
    finish_bench();
  end

  // Watchdog
  initial begin
    #50ms;
    fail("watchdog: the run did not end in 50 ms");
    finish_bench();
  end

endmodule
