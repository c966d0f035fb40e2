diff -ru a/rtl/reciprocal.sv b/rtl/reciprocal.sv
--- a/rtl/reciprocal.sv
+++ b/rtl/reciprocal.sv
@@ -2,7 +2,8 @@
 // frame start. The lanes' partial sums are registered at the input and summed
 // with lambda, then a five-stage exact integer pipeline normalizes the sum, looks
 // up the seed, forms one Newton step and rounds the result back to scale. Both
-// results leave through output registers placed next to the lane ports.
+// results leave through output registers placed next to the lane ports, and 1 / lambda
+// is forced to 1 for an update pass that follows a lane's range flag.
 module reciprocal (
   input  logic             clk,
   input  logic             rst_n,
@@ -11,9 +12,10 @@
   input  logic             inv_start,
   input  logic [1:0]       part_valid,
   input  logic [1:0][33:0] part_xhu,
+  input  logic [1:0]       p_large,
   output logic             r_valid,
   output logic [15:0]      gain_r,
-  output logic [15:0]      gain_inv_lambda
+  output logic [15:0]      update_scale
 );
 
   // Newton step tables
@@ -311,6 +313,8 @@
       result <= rounded[16:1];
 
   // Output registers
+  logic [15:0] gain_inv_lambda;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       gain_r <= '0;
@@ -323,4 +327,20 @@
     end
   end
 
+  // Range hold: when a lane flagged a large P word in the last update pass, the next one
+  // runs with 1 / lambda = 1. The decision is taken with r, ahead of the update pass, so
+  // that both lanes see one value over the whole pass.
+  logic lambda_hold;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      lambda_hold <= 1'b0;
+    else if (clear || inv_start)
+      lambda_hold <= 1'b0;
+    else if (r_valid)
+      lambda_hold <= |p_large;
+  end
+
+  assign update_scale = lambda_hold ? 16'h8000 : gain_inv_lambda;
+
 endmodule
diff -ru a/rtl/uruk_chip.sv b/rtl/uruk_chip.sv
--- a/rtl/uruk_chip.sv
+++ b/rtl/uruk_chip.sv
@@ -137,6 +137,7 @@
   logic        gain_valid;
   logic [15:0] gain_r;
   logic [15:0] gain_inv_lambda;
+  logic [LANES-1:0] p_large;
   logic [13:0] err_re;
   logic [13:0] err_im;
   logic [LANES-1:0]        part_valid;
@@ -410,9 +411,10 @@
     .inv_start       (inv_start),
     .part_valid      (part_valid),
     .part_xhu        (part_xhu),
+    .p_large         (p_large),
     .r_valid         (r_valid),
     .gain_r          (gain_r),
-    .gain_inv_lambda (gain_inv_lambda)
+    .update_scale    (gain_inv_lambda)
   );
 
   phase_loop u_phase_loop (
@@ -537,7 +539,8 @@
       .uo_valid        (uo_valid[lane]),
       .uo_tap          (uo_tap[lane]),
       .uo_re           (uo_re[lane]),
-      .uo_im           (uo_im[lane])
+      .uo_im           (uo_im[lane]),
+      .p_large         (p_large[lane])
     );
   end
 
diff -ru a/rtl/uruk_lane.sv b/rtl/uruk_lane.sv
--- a/rtl/uruk_lane.sv
+++ b/rtl/uruk_lane.sv
@@ -34,7 +34,8 @@
   output logic        uo_valid,
   output logic        uo_tap,
   output logic [15:0] uo_re,
-  output logic [15:0] uo_im
+  output logic [15:0] uo_im,
+  output logic        p_large
 );
 
   typedef enum logic [2:0] {
@@ -815,6 +816,22 @@
     end
   end
 
+  // Range flag: some P word written in this update pass lies outside +-3 2^17. The top
+  // holds 1 / lambda at 1 for the next update pass when a lane's flag is set.
+  logic p_word_large;
+
+  assign p_word_large = (bank_wdata[19] != bank_wdata[18] && bank_wdata[18] == bank_wdata[17])
+                     || (bank_wdata[39] != bank_wdata[38] && bank_wdata[38] == bank_wdata[37]);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      p_large <= 1'b0;
+    else if (clear || update || start_init)
+      p_large <= 1'b0;
+    else if (bank_write && p_word_large)
+      p_large <= 1'b1;
+  end
+
   sram_512x64 u_bank (
     .clk   (clk),
     .en    (bank_enable),
