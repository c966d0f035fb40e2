// QPSK soft mapper between the equalizer and the LLR memories. For every data
// symbol it scales the derotated output z into two LLRs and writes them, in-phase
// first, to LLR memory 0. In passes after the first it reads the decoder's two
// extrinsic LLRs of the symbol from LLR memory 1 during the u pass and maps each
// to a soft symbol part, ready before the phase loop takes its decision.
module soft_mapper (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [7:0]  llr_scale,
  input  logic [6:0]  sym_index,
  input  logic        z_valid,
  input  logic [13:0] z_re,
  input  logic [13:0] z_im,
  output logic        eq_wr_en,
  output logic [7:0]  eq_wr_llr,
  input  logic        soft_fetch,
  output logic        fb_rd_en,
  input  logic [7:0]  fb_rd_llr,
  output logic [11:0] soft_re,
  output logic [11:0] soft_im
);

  // 1448 tanh(L / 2) at the middle of each step of four
  function automatic logic [10:0] soft_level(input logic [4:0] step);
    case (step)
      5'd0:  return 11'd180;
      5'd1:  return 11'd519;
      5'd2:  return 11'd803;
      5'd3:  return 11'd1019;
      5'd4:  return 11'd1172;
      5'd5:  return 11'd1274;
      5'd6:  return 11'd1340;
      5'd7:  return 11'd1381;
      5'd8:  return 11'd1407;
      5'd9:  return 11'd1423;
      5'd10: return 11'd1433;
      5'd11: return 11'd1439;
      5'd12: return 11'd1442;
      5'd13: return 11'd1445;
      5'd14: return 11'd1446;
      5'd15: return 11'd1447;
      5'd16: return 11'd1447;
      default: return 11'd1448;
    endcase
  endfunction

  function automatic logic signed [11:0] soft_part(input logic signed [7:0] llr);
    logic [7:0] magnitude;
    logic [10:0] level;
    magnitude = llr[7] ? 8'(-llr) : 8'(llr);
    if (magnitude > 8'd127)
      magnitude = 8'd127;
    level = soft_level(magnitude[6:2]);
    if (llr == 8'sd0)
      return 12'sd0;
    if (llr[7])
      return -signed'({1'b0, level});
    return signed'({1'b0, level});
  endfunction

  // LLR = sat8(rnd(z_part LLR_SCALE, 8))
  function automatic logic [7:0] scale_llr(input logic signed [22:0] product);
    logic signed [22:0] biased;
    logic signed [14:0] rounded;
    biased = product + 23'sd127;
    if (!biased[22])
      biased = biased + 23'sd1;
    rounded = 15'(biased >>> 8);
    if (rounded > 15'sd127)
      return 8'sd127;
    if (rounded < -15'sd127)
      return -8'sd127;
    return rounded[7:0];
  endfunction

  // Equalizer LLRs, in-phase then quadrature
  logic               data_symbol;
  logic               scale_second;
  logic signed [13:0] held_im;
  logic signed [13:0] multiplicand;
  logic               product_valid;
  logic signed [21:0] product;

  assign data_symbol = sym_index >= 7'd8;
  assign multiplicand = scale_second ? held_im : signed'(z_re);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_second <= 1'b0;
      product_valid <= 1'b0;
      eq_wr_en <= 1'b0;
    end else if (clear) begin
      scale_second <= 1'b0;
      product_valid <= 1'b0;
      eq_wr_en <= 1'b0;
    end else begin
      scale_second <= z_valid && data_symbol;
      product_valid <= (z_valid && data_symbol) || scale_second;
      eq_wr_en <= product_valid;
    end
  end

  // A 14-bit part times a scale below 256 fits 22 bits
  always_ff @(posedge clk) begin
    if (z_valid)
      held_im <= z_im;
    if ((z_valid && data_symbol) || scale_second)
      product <= 22'(23'(multiplicand) * signed'({15'd0, llr_scale}));
    if (product_valid)
      eq_wr_llr <= scale_llr(23'(product));
  end

  // Soft symbols from the decoder's LLRs
  logic [3:0] fetch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch <= '0;
      fb_rd_en <= 1'b0;
    end else if (clear) begin
      fetch <= '0;
      fb_rd_en <= 1'b0;
    end else begin
      fetch <= {fetch[2:0], soft_fetch};
      fb_rd_en <= soft_fetch || fetch[0];
    end
  end

  always_ff @(posedge clk) begin
    if (fetch[2])
      soft_re <= soft_part(fb_rd_llr);
    if (fetch[3])
      soft_im <= soft_part(fb_rd_llr);
  end

endmodule
