diff -ru a/rtl/reciprocal.sv c/rtl/reciprocal.sv
--- a/rtl/reciprocal.sv
+++ c/rtl/reciprocal.sv
@@ -2,7 +2,8 @@
 // frame start. The lanes' partial sums are registered at the input and summed
 // with lambda, then a five-stage exact integer pipeline normalizes the sum, looks
 // up the seed, forms one Newton step and rounds the result back to scale. Both
-// results leave through output registers placed next to the lane ports.
+// results leave through output registers placed next to the lane ports. With each
+// denominator the unit also decides whether the lanes restart P at the next symbol.
 module reciprocal (
   input  logic             clk,
   input  logic             rst_n,
@@ -11,9 +12,11 @@
   input  logic             inv_start,
   input  logic [1:0]       part_valid,
   input  logic [1:0][33:0] part_xhu,
+  input  logic [1:0]       p_large,
   output logic             r_valid,
   output logic [15:0]      gain_r,
-  output logic [15:0]      gain_inv_lambda
+  output logic [15:0]      gain_inv_lambda,
+  output logic             p_restart
 );
 
   // Newton step tables
@@ -145,10 +148,16 @@
   // Stage 1: normalization
   logic [34:0] clamped;
   logic [4:0]  exponent;
+  logic        denominator_low;
 
+  assign denominator_low = signed'({denominator, 7'd0}) < 36'sd4194304;
+
+  // A denominator below the clamp means that P is no longer positive definite. It is
+  // taken as 2^34, so that r is 16 (2^-11) and the symbol moves w and P very little
+  // before the restart that it also triggers.
   always_comb begin
-    if (signed'({denominator, 7'd0}) < 36'sd4194304)
-      clamped = 35'd4194304;
+    if (denominator_low)
+      clamped = 35'h4_0000_0000;
     else
       clamped = {denominator[34:7], 7'd0};
     exponent = 5'd7;
@@ -310,6 +319,19 @@
     if (step_valid)
       result <= rounded[16:1];
 
+  // Restart decision
+  // A lane's range flag, still that of the last update pass, or a denominator below the
+  // clamp, which only a P that is no longer positive definite gives, restarts P at the next
+  // symbol. Both lanes take the decision from one register.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      p_restart <= 1'b0;
+    else if (clear || inv_start)
+      p_restart <= 1'b0;
+    else if (sum_valid && !sum_inverse)
+      p_restart <= |p_large || denominator_low;
+  end
+
   // Output registers
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff -ru a/rtl/sequencer.sv c/rtl/sequencer.sv
--- a/rtl/sequencer.sv
+++ c/rtl/sequencer.sv
@@ -39,11 +39,13 @@
   output logic             bc_u_start,
   output logic             inv_start,
   input  logic             r_valid,
+  input  logic             p_restart,
   input  logic             phase_valid,
   output logic             soft_fetch,
   output logic             seq_clear,
   output logic             seq_start,
   output logic             seq_init,
+  output logic             seq_restart,
   output logic [2:0]       seq_p_init,
   output logic             seq_update,
   output logic             seq_tap_read,
@@ -233,6 +235,7 @@
       seq_clear <= 1'b0;
       seq_start <= 1'b0;
       seq_init <= 1'b0;
+      seq_restart <= 1'b0;
       seq_update <= 1'b0;
       gain_valid <= 1'b0;
       hold <= '0;
@@ -240,6 +243,7 @@
       seq_clear <= clear;
       seq_start <= bc_x_start && !clear;
       seq_init <= bc_x_start && pass_first && sym_index == 7'd0 && !clear;
+      seq_restart <= bc_x_start && p_restart && !clear;
       gain_valid <= r_valid && !clear;
       seq_update <= gain_valid && !clear;
       if (clear)
diff -ru a/rtl/uruk_chip.sv c/rtl/uruk_chip.sv
--- a/rtl/uruk_chip.sv
+++ c/rtl/uruk_chip.sv
@@ -127,6 +127,9 @@
   logic        seq_clear;
   logic        seq_start;
   logic        seq_init;
+  logic        seq_restart;
+  logic        p_restart;
+  logic [LANES-1:0] p_large;
   logic [2:0]  seq_p_init;
   logic        seq_update;
   logic        seq_tap_read;
@@ -342,11 +345,13 @@
     .bc_u_start    (bc_u_start),
     .inv_start     (inv_start),
     .r_valid       (r_valid),
+    .p_restart     (p_restart),
     .phase_valid   (phase_valid),
     .soft_fetch    (soft_fetch),
     .seq_clear     (seq_clear),
     .seq_start     (seq_start),
     .seq_init      (seq_init),
+    .seq_restart   (seq_restart),
     .seq_p_init    (seq_p_init),
     .seq_update    (seq_update),
     .seq_tap_read  (seq_tap_read),
@@ -410,9 +415,11 @@
     .inv_start       (inv_start),
     .part_valid      (part_valid),
     .part_xhu        (part_xhu),
+    .p_large         (p_large),
     .r_valid         (r_valid),
     .gain_r          (gain_r),
-    .gain_inv_lambda (gain_inv_lambda)
+    .gain_inv_lambda (gain_inv_lambda),
+    .p_restart       (p_restart)
   );
 
   phase_loop u_phase_loop (
@@ -517,6 +524,7 @@
       .seq_clear       (seq_clear),
       .seq_start       (seq_start),
       .seq_init        (seq_init),
+      .seq_restart     (seq_restart),
       .seq_p_init      (seq_p_init),
       .seq_update      (seq_update),
       .seq_row_base    (5'(16 * lane)),
@@ -537,7 +545,8 @@
       .uo_valid        (uo_valid[lane]),
       .uo_tap          (uo_tap[lane]),
       .uo_re           (uo_re[lane]),
-      .uo_im           (uo_im[lane])
+      .uo_im           (uo_im[lane]),
+      .p_large         (p_large[lane])
     );
   end
 
diff -ru a/rtl/uruk_lane.sv c/rtl/uruk_lane.sv
--- a/rtl/uruk_lane.sv
+++ c/rtl/uruk_lane.sv
@@ -3,7 +3,9 @@
 // The u pass reads one word per cycle and accumulates u_i = sum of P_ij x_j, while the scaler
 // forms the partial filter output and x^H u in its free cycles. The update pass reads and
 // writes on alternate cycles, P_ij = (P_ij - r u_i conj(u_j)) / lambda, and the CMAC's write
-// cycles compute the gains and the weight updates.
+// cycles compute the gains and the weight updates. A restart runs a symbol as the first of a
+// frame, with P = 2^P_INIT I, but keeps w, and the range flag tells the top when a written word
+// of P grows large.
 module uruk_lane (
   input  logic        clk,
   input  logic        rst_n,
@@ -14,6 +16,7 @@
   input  logic        seq_clear,
   input  logic        seq_start,
   input  logic        seq_init,
+  input  logic        seq_restart,
   input  logic [2:0]  seq_p_init,
   input  logic        seq_update,
   input  logic [4:0]  seq_row_base,
@@ -34,7 +37,8 @@
   output logic        uo_valid,
   output logic        uo_tap,
   output logic [15:0] uo_re,
-  output logic [15:0] uo_im
+  output logic [15:0] uo_im,
+  output logic        p_large
 );
 
   typedef enum logic [2:0] {
@@ -96,6 +100,7 @@
   logic              clear;
   logic              start;
   logic              start_init;
+  logic              start_restart;
   logic [2:0]        start_p_init;
   logic              update;
   logic [4:0]        row_base;
@@ -111,6 +116,7 @@
       clear <= 1'b0;
       start <= 1'b0;
       start_init <= 1'b0;
+      start_restart <= 1'b0;
       start_p_init <= '0;
       update <= 1'b0;
       row_base <= '0;
@@ -121,6 +127,7 @@
       clear <= seq_clear;
       start <= seq_start;
       start_init <= seq_init;
+      start_restart <= seq_restart;
       start_p_init <= seq_p_init;
       update <= seq_update;
       row_base <= seq_row_base;
@@ -193,7 +200,7 @@
 
   assign u_front = (start | u_busy) & ~clear;
   assign u_word = start ? 9'd0 : u_next;
-  assign u_init = start ? start_init : pass_init;
+  assign u_init = start ? start_init || start_restart : pass_init;
   assign u_diagonal = row_base + 5'(u_word[8:5]);
   assign u_on_diagonal = u_word[4:0] == u_diagonal;
 
@@ -209,7 +216,7 @@
     end else if (start) begin
       u_busy <= 1'b1;
       u_next <= 9'd1;
-      pass_init <= start_init;
+      pass_init <= start_init || start_restart;
       pass_p_init <= start_p_init;
     end else if (u_busy) begin
       u_next <= u_next + 9'd1;
@@ -815,6 +822,21 @@
     end
   end
 
+  // Range flag: some P word written in this update pass lies outside +-3 2^17
+  logic p_word_large;
+
+  assign p_word_large = (bank_wdata[19] != bank_wdata[18] && bank_wdata[18] == bank_wdata[17])
+                     || (bank_wdata[39] != bank_wdata[38] && bank_wdata[38] == bank_wdata[37]);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      p_large <= 1'b0;
+    else if (clear || update || start_init || start_restart)
+      p_large <= 1'b0;
+    else if (bank_write && p_word_large)
+      p_large <= 1'b1;
+  end
+
   sram_512x64 u_bank (
     .clk   (clk),
     .en    (bank_enable),
