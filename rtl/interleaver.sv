// LLR memories 0 and 1 behind the fixed interleaver pi(q) = 127 q mod M.
// The soft mapper writes memory 0 and reads memory 1 in channel-bit order, each
// through its own pi stream, while the decoder and the debug port address the
// memories by trellis word. Word k holds coded bit 2k in bits 7:0 and 2k + 1 in
// bits 15:8, so a mapper access selects one byte by bit 0 of pi(q).
module interleaver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  input  logic        pass_start,
  input  logic [7:0]  coded_bits,

  input  logic        eq_wr_en,
  input  logic [7:0]  eq_wr_llr,
  input  logic        fb_rd_en,
  output logic [7:0]  fb_rd_llr,

  input  logic        dec_rd_en,
  input  logic [6:0]  dec_rd_addr,
  output logic [15:0] dec_rd_data,
  input  logic        dec_wr_en,
  input  logic [6:0]  dec_wr_addr,
  input  logic [15:0] dec_wr_data,

  input  logic        dbg_rd_en,
  input  logic        dbg_sel,
  input  logic [7:0]  dbg_index,
  output logic [7:0]  dbg_llr
);

  logic [8:0]  double_bits;
  logic [7:0]  half_remainder;
  logic [7:0]  remainder;
  logic [7:1]  increment;
  logic [7:0]  wrap;
  logic [7:0]  write_position;
  logic [7:0]  read_position;

  logic        memory0_en;
  logic        memory0_we;
  logic [8:0]  memory0_addr;
  logic [15:0] memory0_wdata;
  logic [15:0] memory0_wmask;
  logic [15:0] memory0_rdata;

  logic        memory1_en;
  logic        memory1_we;
  logic [8:0]  memory1_addr;
  logic [15:0] memory1_rdata;

  logic [1:0]  fb_high;
  logic [1:0]  dbg_high;
  logic [1:0]  dbg_memory1;

  // Step a = 127 mod M, for M from 32 to 240
  assign double_bits = {coded_bits, 1'b0};
  assign half_remainder = (double_bits <= 9'd127) ? 8'd127 - double_bits[7:0] : 8'd127;
  assign remainder = (half_remainder >= coded_bits) ? half_remainder - coded_bits : half_remainder;

  // M is even and a odd, so M - a is odd too, and bit 0 of the step is taken
  // from the wrap, which is 0 in reset as the step is.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      increment <= '0;
      wrap <= '0;
    end else if (clear) begin
      increment <= '0;
      wrap <= '0;
    end else if (pass_start) begin
      increment <= remainder[7:1];
      wrap <= coded_bits - remainder;
    end
  end

  // Position streams
  interleaver_stream u_write_stream (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear),
    .restart   (pass_start),
    .advance   (eq_wr_en),
    .increment ({increment, wrap[0]}),
    .wrap      (wrap),
    .position  (write_position)
  );

  interleaver_stream u_read_stream (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear),
    .restart   (pass_start),
    .advance   (fb_rd_en),
    .increment ({increment, wrap[0]}),
    .wrap      (wrap),
    .position  (read_position)
  );

  // Memory 0 takes byte writes from the mapper and word reads. Neither memory
  // takes an access while the unit is in reset.
  assign memory0_en = (eq_wr_en || dec_rd_en || (dbg_rd_en && !dbg_sel)) && rst_n && !clear;
  assign memory0_we = eq_wr_en;
  assign memory0_addr = eq_wr_en ? {2'b00, write_position[7:1]} : dec_rd_en ? {2'b00, dec_rd_addr} : {2'b00, dbg_index[7:1]};
  assign memory0_wdata = {eq_wr_llr, eq_wr_llr};
  assign memory0_wmask = write_position[0] ? 16'hff00 : 16'h00ff;

  sram_512x16 u_memory0 (
    .clk   (clk),
    .en    (memory0_en),
    .we    (memory0_we),
    .addr  (memory0_addr),
    .wdata (memory0_wdata),
    .wmask (memory0_wmask),
    .rdata (memory0_rdata)
  );

  // Memory 1 takes word writes from the decoder and byte reads
  assign memory1_en = (dec_wr_en || fb_rd_en || (dbg_rd_en && dbg_sel)) && rst_n && !clear;
  assign memory1_we = dec_wr_en;
  assign memory1_addr = dec_wr_en ? {2'b00, dec_wr_addr} : fb_rd_en ? {2'b00, read_position[7:1]} : {2'b00, dbg_index[7:1]};

  sram_512x16 u_memory1 (
    .clk   (clk),
    .en    (memory1_en),
    .we    (memory1_we),
    .addr  (memory1_addr),
    .wdata (dec_wr_data),
    .wmask (16'hffff),
    .rdata (memory1_rdata)
  );

  // Byte selects, aligned with the read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fb_high <= '0;
      dbg_high <= '0;
      dbg_memory1 <= '0;
    end else begin
      fb_high <= {fb_high[0], read_position[0]};
      dbg_high <= {dbg_high[0], dbg_index[0]};
      dbg_memory1 <= {dbg_memory1[0], dbg_sel};
    end
  end

  assign dec_rd_data = memory0_rdata;
  assign fb_rd_llr = fb_high[1] ? memory1_rdata[15:8] : memory1_rdata[7:0];

  always_comb begin
    case ({dbg_memory1[1], dbg_high[1]})
      2'b00:   dbg_llr = memory0_rdata[7:0];
      2'b01:   dbg_llr = memory0_rdata[15:8];
      2'b10:   dbg_llr = memory1_rdata[7:0];
      default: dbg_llr = memory1_rdata[15:8];
    endcase
  end

endmodule
