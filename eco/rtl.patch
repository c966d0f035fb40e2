diff -ru a/rtl/phase_loop.sv b/rtl/phase_loop.sv
--- a/rtl/phase_loop.sv
+++ b/rtl/phase_loop.sv
@@ -13,6 +13,7 @@
   input  logic [3:0]       pll_k1,
   input  logic [3:0]       pll_k2,
   input  logic [6:0]       sym_index,
+  input  logic             train_long,
   input  logic             pass_first,
   input  logic [1:0]       part_valid,
   input  logic [1:0][32:0] part_y_re,
@@ -184,9 +185,9 @@
     return value[15:0];
   endfunction
 
-  // Training symbols, in-phase and quadrature bits for n = 0 to 7
-  localparam logic [7:0] TrainingI = 8'b0101_1010;
-  localparam logic [7:0] TrainingQ = 8'b1001_0110;
+  // Training symbols, in-phase and quadrature bits for n = 0 to 15
+  localparam logic [15:0] TrainingI = 16'b1100_1001_0101_1010;
+  localparam logic [15:0] TrainingQ = 16'b1010_0011_1001_0110;
 
   // Input registers
   logic [1:0]              arrived;
@@ -361,9 +362,9 @@
 
   // Decision
   always_comb begin
-    if (sym_index < 7'd8) begin
-      decision_re = TrainingI[sym_index[2:0]] ? -Amplitude : Amplitude;
-      decision_im = TrainingQ[sym_index[2:0]] ? -Amplitude : Amplitude;
+    if (sym_index < (train_long ? 7'd16 : 7'd8)) begin
+      decision_re = TrainingI[sym_index[3:0]] ? -Amplitude : Amplitude;
+      decision_im = TrainingQ[sym_index[3:0]] ? -Amplitude : Amplitude;
     end else if (pass_first) begin
       decision_re = z_re[13] ? -Amplitude : Amplitude;
       decision_im = z_im[13] ? -Amplitude : Amplitude;
diff -ru a/rtl/sample_buffer.sv b/rtl/sample_buffer.sv
--- a/rtl/sample_buffer.sv
+++ b/rtl/sample_buffer.sv
@@ -14,9 +14,11 @@
   input  logic [2:0]  word_tag,
   input  logic [11:0] word_data,
   input  logic [7:0]  frame_len,
+  input  logic        train_long,
   output logic        frame_ready,
   input  logic        frame_take,
   output logic [7:0]  frame_length,
+  output logic        frame_train_long,
   input  logic        frame_release,
   input  logic        rd_en,
   input  logic [8:0]  rd_addr,
@@ -35,6 +37,8 @@
   logic        fill_buffer;
   logic [10:0] fill_count;
   logic [7:0]  length [2];
+  logic [1:0]  length_train_long;
+  logic [7:0]  latch_length;
   logic [7:0]  start_count;
 
   logic [1:0]  waiting;
@@ -70,6 +74,7 @@
   assign waiting[1] = full[1] & ~(taken_valid & taken);
   assign frame_ready = |waiting;
   assign frame_length = length[taken];
+  assign frame_train_long = length_train_long[taken];
   assign any_free = ~&full;
   assign free_buffer = full[0];
 
@@ -115,12 +120,18 @@
     end
   end
 
+  // With 16 training symbols a frame has at least 32 symbols, so that M stays
+  // within the interleaver step's range of 32 and up.
+  assign latch_length = (train_long && frame_len < 8'd32) ? 8'd32 : frame_len;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       length[0] <= 8'd128;
       length[1] <= 8'd128;
+      length_train_long <= 2'b00;
     end else if (accept_first) begin
-      length[free_buffer] <= frame_len;
+      length[free_buffer] <= latch_length;
+      length_train_long[free_buffer] <= train_long;
     end
   end
 
diff -ru a/rtl/sequencer.sv b/rtl/sequencer.sv
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -18,6 +18,7 @@
   input  logic [7:0]       cfg_llr_index,
   input  logic             cfg_llr_sel,
   output logic [7:0]       frame_len,
+  output logic             train_long,
   output logic [4:0]       set_lambda,
   output logic [3:0]       set_pll_k1,
   output logic [3:0]       set_pll_k2,
@@ -25,6 +26,7 @@
   input  logic             frame_ready,
   output logic             frame_take,
   input  logic [7:0]       frame_length,
+  input  logic             frame_train_long,
   output logic             frame_release,
   output logic             frame_begin,
   output logic             pass_start,
@@ -92,12 +94,14 @@
   logic [10:0] hold;
   logic        read_active;
   logic        last_symbol;
+  logic [6:0]  train_symbols;
 
   assign last_symbol = 8'(sym_index) == frame_len - 8'd1;
   assign pass_first = pass == 3'd0;
-  assign coded_bits = {frame_len[6:0], 1'b0} - 8'd16;
-  assign dec_steps = frame_len[6:0] - 7'd8;
-  assign dec_info_bits = frame_len[6:0] - 7'd12;
+  assign train_symbols = train_long ? 7'd16 : 7'd8;
+  assign coded_bits = {frame_len[6:0] - train_symbols, 1'b0};
+  assign dec_steps = frame_len[6:0] - train_symbols;
+  assign dec_info_bits = frame_len[6:0] - train_symbols - 7'd4;
 
   // The buffer is taken in the Take state and released with the done event,
   // and the reciprocal of lambda is started with the frame
@@ -114,6 +118,7 @@
       last_pass <= '0;
       sym_index <= '0;
       frame_len <= 8'd128;
+      train_long <= 1'b0;
       frame_begin <= 1'b0;
       pass_start <= 1'b0;
       x_build <= 1'b0;
@@ -167,6 +172,7 @@
         Length: begin
           state <= Start;
           frame_len <= frame_length;
+          train_long <= frame_train_long;
           frame_begin <= 1'b1;
           pass_start <= 1'b1;
           x_build <= 1'b1;
@@ -176,7 +182,7 @@
           if (x_ready && !x_build && hold == '0) begin
             state <= Run;
             bc_x_start <= 1'b1;
-            soft_fetch <= !pass_first && sym_index >= 7'd8;
+            soft_fetch <= !pass_first && sym_index >= train_symbols;
           end
         Run:
           if (phase_valid) begin
diff -ru a/rtl/soft_mapper.sv b/rtl/soft_mapper.sv
--- a/rtl/soft_mapper.sv
+++ b/rtl/soft_mapper.sv
@@ -9,6 +9,7 @@
   input  logic        clear,
   input  logic [7:0]  llr_scale,
   input  logic [6:0]  sym_index,
+  input  logic        train_long,
   input  logic        z_valid,
   input  logic [13:0] z_re,
   input  logic [13:0] z_im,
@@ -82,7 +83,7 @@
   logic               product_valid;
   logic signed [21:0] product;
 
-  assign data_symbol = sym_index >= 7'd8;
+  assign data_symbol = sym_index >= (train_long ? 7'd16 : 7'd8);
   assign multiplicand = scale_second ? held_im : signed'(z_re);
 
   always_ff @(posedge clk or negedge rst_n) begin
diff -ru a/rtl/spi_port.sv b/rtl/spi_port.sv
--- a/rtl/spi_port.sv
+++ b/rtl/spi_port.sv
@@ -19,6 +19,7 @@
   output logic       cfg_core_reset,
   output logic       cfg_ingress_reset,
   output logic [7:0] cfg_frame_len,
+  output logic       cfg_train_long,
   output logic [3:0] cfg_passes,
   output logic [4:0] cfg_lambda,
   output logic [3:0] cfg_pll_k1,
@@ -137,6 +138,7 @@
     .cfg_core_reset    (cfg_core_reset),
     .cfg_ingress_reset (cfg_ingress_reset),
     .cfg_frame_len     (cfg_frame_len),
+    .cfg_train_long    (cfg_train_long),
     .cfg_passes        (cfg_passes),
     .cfg_lambda        (cfg_lambda),
     .cfg_pll_k1        (cfg_pll_k1),
diff -ru a/rtl/spi_registers.sv b/rtl/spi_registers.sv
--- a/rtl/spi_registers.sv
+++ b/rtl/spi_registers.sv
@@ -20,6 +20,7 @@
   output logic       cfg_core_reset,
   output logic       cfg_ingress_reset,
   output logic [7:0] cfg_frame_len,
+  output logic       cfg_train_long,
   output logic [3:0] cfg_passes,
   output logic [4:0] cfg_lambda,
   output logic [3:0] cfg_pll_k1,
@@ -51,6 +52,7 @@
   localparam logic [6:0] AddrPllK2     = 7'h06;
   localparam logic [6:0] AddrLlrScale  = 7'h07;
   localparam logic [6:0] AddrPInit     = 7'h08;
+  localparam logic [6:0] AddrTrainLen  = 7'h0A;
   localparam logic [6:0] AddrStatus    = 7'h10;
   localparam logic [6:0] AddrFrames    = 7'h11;
   localparam logic [6:0] AddrTapIndex  = 7'h20;
@@ -85,6 +87,7 @@
   logic       config_clk;
   logic [1:0] ctrl;
   logic [7:0] frame_len;
+  logic       train_long;
   logic [3:0] passes;
   logic [4:0] lambda;
   logic [3:0] pll_k1;
@@ -219,6 +222,7 @@
     if (!rst_n) begin
       ctrl      <= 2'd0;
       frame_len <= 8'd128;
+      train_long <= 1'b0;
       passes    <= 4'd4;
       lambda    <= 5'd4;
       pll_k1    <= 4'd4;
@@ -232,6 +236,7 @@
       case (request_address)
         AddrCtrl:     ctrl      <= request_data[1:0];
         AddrFrameLen: frame_len <= frame_len_clamped;
+        AddrTrainLen: train_long <= request_data >= 8'd16;
         AddrPasses:   passes    <= passes_clamped;
         AddrLambda:   lambda    <= lambda_clamped;
         AddrPllK1:    pll_k1    <= pll_k1_clamped;
@@ -249,6 +254,7 @@
   assign cfg_core_reset = ctrl[0];
   assign cfg_ingress_reset = ctrl[1];
   assign cfg_frame_len = frame_len;
+  assign cfg_train_long = train_long;
   assign cfg_passes = passes;
   assign cfg_lambda = lambda;
   assign cfg_pll_k1 = pll_k1;
@@ -305,6 +311,7 @@
       AddrPllK2:    local_data = {4'd0, pll_k2};
       AddrLlrScale: local_data = llr_scale;
       AddrPInit:    local_data = {5'd0, p_init};
+      AddrTrainLen: local_data = train_long ? 8'd16 : 8'd8;
       AddrStatus:   local_data = status;
       AddrFrames:   local_data = frames;
       AddrTapIndex: local_data = {3'd0, tap_index};
diff -ru a/rtl/uruk_chip.sv b/rtl/uruk_chip.sv
--- a/rtl/uruk_chip.sv
+++ b/rtl/uruk_chip.sv
@@ -56,6 +56,7 @@
   logic        cfg_core_reset;
   logic        cfg_ingress_reset;
   logic [7:0]  cfg_frame_len;
+  logic        cfg_train_long;
   logic [3:0]  cfg_passes;
   logic [4:0]  cfg_lambda;
   logic [3:0]  cfg_pll_k1;
@@ -78,6 +79,7 @@
   logic        frame_ready;
   logic        frame_take;
   logic [7:0]  frame_length;
+  logic        frame_train_long;
   logic        frame_release;
   logic        sample_rd_en;
   logic [8:0]  sample_rd_addr;
@@ -89,6 +91,7 @@
 
   // Sequencer controls
   logic [7:0]  frame_len;
+  logic        train_long;
   logic [4:0]  set_lambda;
   logic [3:0]  set_pll_k1;
   logic [3:0]  set_pll_k2;
@@ -238,6 +241,7 @@
     .cfg_core_reset    (cfg_core_reset),
     .cfg_ingress_reset (cfg_ingress_reset),
     .cfg_frame_len     (cfg_frame_len),
+    .cfg_train_long    (cfg_train_long),
     .cfg_passes        (cfg_passes),
     .cfg_lambda        (cfg_lambda),
     .cfg_pll_k1        (cfg_pll_k1),
@@ -287,9 +291,11 @@
     .word_tag         (word_tag),
     .word_data        (word_data),
     .frame_len        (cfg_frame_len),
+    .train_long       (cfg_train_long),
     .frame_ready      (frame_ready),
     .frame_take       (frame_take),
     .frame_length     (frame_length),
+    .frame_train_long (frame_train_long),
     .frame_release    (frame_release),
     .rd_en            (sample_rd_en),
     .rd_addr          (sample_rd_addr),
@@ -315,6 +321,7 @@
     .cfg_llr_index (cfg_llr_index),
     .cfg_llr_sel   (cfg_llr_sel),
     .frame_len     (frame_len),
+    .train_long    (train_long),
     .set_lambda    (set_lambda),
     .set_pll_k1    (set_pll_k1),
     .set_pll_k2    (set_pll_k2),
@@ -322,6 +329,7 @@
     .frame_ready   (frame_ready),
     .frame_take    (frame_take),
     .frame_length  (frame_length),
+    .frame_train_long (frame_train_long),
     .frame_release (frame_release),
     .frame_begin   (frame_begin),
     .pass_start    (pass_start),
@@ -416,6 +424,7 @@
     .pll_k1      (set_pll_k1),
     .pll_k2      (set_pll_k2),
     .sym_index   (sym_index),
+    .train_long  (train_long),
     .pass_first  (pass_first),
     .part_valid  (part_valid),
     .part_y_re   (part_y_re),
@@ -441,6 +450,7 @@
     .clear      (core_clear),
     .llr_scale  (set_llr_scale),
     .sym_index  (sym_index),
+    .train_long (train_long),
     .z_valid    (z_valid),
     .z_re       (z_re),
     .z_im       (z_im),
