// Free outputs for the datapath blocks, whose values never reach the decoder's control
module dec_branch (input logic clk, input logic scan_en, input logic load, input logic backward,
                   input logic [15:0] word, output logic signed [7:0] llr_0, output logic signed [7:0] llr_1,
                   output logic signed [3:0][9:0] gamma, output logic signed [3:0][9:0] gamma_turned,
                   output logic [8:0] magnitude_00, output logic [8:0] magnitude_01);
  (* anyseq *) logic [33:0] free;
  assign {llr_0, llr_1, magnitude_00, magnitude_01} = free;
  (* anyseq *) logic [79:0] free_gamma;
  assign {gamma, gamma_turned} = free_gamma;
endmodule

module dec_recursion (input logic clk, input logic scan_en, input logic init, input logic step,
                      input logic signed [3:0][9:0] gamma, input logic signed [3:0][9:0] gamma_turned,
                      input logic [8:0] magnitude_00, input logic [8:0] magnitude_01,
                      output logic [15:0][7:0] metric);
  (* anyseq *) logic [127:0] free;
  assign metric = free;
endmodule

module sram_256x64 (input logic clk, input logic en, input logic we, input logic [7:0] addr,
                    input logic [63:0] wdata, input logic [63:0] wmask, output logic [63:0] rdata);
  (* anyseq *) logic [63:0] free;
  assign rdata = free;
endmodule

module dec_byte_buffer (input logic clk, input logic rst_n, input logic clear, input logic scan_en,
                        input logic start, input logic enable, input logic [6:0] info_bits,
                        input logic [3:0] top_byte, input logic bit_valid, input logic [6:0] bit_index,
                        input logic bit_value, input logic [3:0] byte_index, output logic [7:0] byte_data);
  assign byte_data = '0;
endmodule
