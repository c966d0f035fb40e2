// Scan shift of the chip netlist through both chains, test_mode and scan_en high
`timescale 1ns/1ps

`ifndef SCAN_TOP
`define SCAN_TOP uruk_chip
`endif

module scan_shift_tb;

  localparam real PERIOD = 40.0;
  localparam int PATTERN = 512;
  localparam int MAX_LENGTH = 16384;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [1:0] scan_in = 2'b00;
  wire [1:0] scan_out;
  wire spi_miso;
  wire irq;
  wire busy;
  wire frame_start;

  // Functional inputs stay quiet; the test clock muxes put smp_clk and
  // spi_sclk on clk.
  `SCAN_TOP dut (
    .clk (clk),
    .rst_n (rst_n),
    .smp_clk (1'b0),
    .smp_valid (1'b0),
    .smp_tag (3'b000),
    .smp_data (12'h000),
    .spi_sclk (1'b0),
    .spi_cs_n (1'b1),
    .spi_mosi (1'b0),
    .spi_miso (spi_miso),
    .irq (irq),
    .busy (busy),
    .frame_start (frame_start),
    .test_mode (test_mode),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out (scan_out)
  );

  int length [2];
  int inverted [2];
  bit sent [2][MAX_LENGTH + PATTERN];
  bit seen [2][MAX_LENGTH + PATTERN];
  logic [15:0] lfsr [2];
  int cycles;
  int errors = 0;

  // Delays at which the pattern comes out whole
  function automatic string latencies(input int chain);
    string found = "";
    for (int delay = 1; delay + PATTERN <= cycles; delay++) begin
      bit whole = 1'b1;
      for (int i = 0; i < PATTERN && whole; i++) begin
        whole = seen[chain][i + delay] == (sent[chain][i] ^ inverted[chain][0]);
      end
      if (whole) begin
        found = {found, $sformatf(" %0d", delay)};
      end
    end
    return found;
  endfunction

  initial begin
    for (int chain = 0; chain < 2; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("chain%0d_inverted=%%d", chain), inverted[chain])) begin
        $display("BENCH FAIL: no length or polarity given for chain %0d", chain);
        $finish;
      end
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("BENCH FAIL: chain %0d length %0d out of range", chain, length[chain]);
        $finish;
      end
    end
    cycles = (length[0] > length[1] ? length[0] : length[1]) + PATTERN + 2;
    lfsr[0] = 16'hace1;
    lfsr[1] = 16'h5a3c;

    // Shift
    // scan_in changes and scan_out is read 30 ns into each cycle, after the
    // falling edge, so that a falling-edge flop at the head of a chain and
    // the rising-edge flops behind it each take one cycle.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      #(PERIOD / 4);
      for (int chain = 0; chain < 2; chain++) begin
        if ($isunknown(scan_out[chain])) begin
          errors++;
        end
        seen[chain][cycle] = scan_out[chain];
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5], lfsr[chain][15:1]};
      end
      #(PERIOD / 4);
    end

    // Check
    for (int chain = 0; chain < 2; chain++) begin
      automatic string found = latencies(chain);
      $display("Chain %0d: %0d flops traced, the %0d-bit pattern comes out after%s cycles",
               chain, length[chain], PATTERN, found == "" ? " no number of" : found);
      $display("FIGURE scan_chain%0d_cycles %s", chain, found == "" ? "none" : found.substr(1, found.len() - 1));
      if (found != $sformatf(" %0d", length[chain])) begin
        errors++;
      end
    end
    if (errors) begin
      $display("BENCH FAIL: %0d errors in %0d shift cycles", errors, cycles);
    end else begin
      $display("BENCH PASS: both chains shift their length in %0d cycles at %0.0f ns", cycles, PERIOD);
    end
    $finish;
  end

endmodule
