diff -ru a/tb/unit/datapath_decision_tb.sv b/tb/unit/datapath_decision_tb.sv
--- a/tb/unit/datapath_decision_tb.sv
+++ b/tb/unit/datapath_decision_tb.sv
@@ -43,6 +43,7 @@
     .clk         (clk),
     .rst_n       (rst_n),
     .clear       (clear),
+    .scan_en     (1'b0),
     .frame_begin (frame_begin),
     .pass_start  (pass_start),
     .pll_k1      (pll_k1),
@@ -72,6 +73,7 @@
     .clk        (clk),
     .rst_n      (rst_n),
     .clear      (clear),
+    .scan_en    (1'b0),
     .llr_scale  (llr_scale),
     .sym_index  (sym_index),
     .train_long (train_long),
diff -ru a/tb/unit/datapath_reciprocal_tb.sv b/tb/unit/datapath_reciprocal_tb.sv
--- a/tb/unit/datapath_reciprocal_tb.sv
+++ b/tb/unit/datapath_reciprocal_tb.sv
@@ -23,6 +23,7 @@
     .clk             (clk),
     .rst_n           (rst_n),
     .clear           (clear),
+    .scan_en         (1'b0),
     .lambda          (lambda),
     .inv_start       (inv_start),
     .part_valid      (part_valid),
diff -ru a/tb/unit/datapath_run.sh b/tb/unit/datapath_run.sh
--- a/tb/unit/datapath_run.sh
+++ b/tb/unit/datapath_run.sh
@@ -83,11 +83,12 @@
 for bench in $benches; do
   case $bench in
     reciprocal)
-      build datapath_reciprocal_tb rtl/reciprocal.sv tb/unit/datapath_reciprocal_tb.sv
+      build datapath_reciprocal_tb rtl/reciprocal.sv rtl/clock_gate.sv tb/unit/models/sg13g2_slgcp_1.v tb/unit/datapath_reciprocal_tb.sv
       for name in w24 hot high_snr range_low range_pass; do run datapath_reciprocal_tb +case=$name || status=1; done
       ;;
     decision)
-      build datapath_decision_tb rtl/phase_loop.sv rtl/soft_mapper.sv tb/unit/datapath_decision_tb.sv
+      build datapath_decision_tb rtl/phase_loop.sv rtl/soft_mapper.sv rtl/clock_gate.sv tb/unit/models/sg13g2_slgcp_1.v \
+        tb/unit/datapath_decision_tb.sv
       for name in w24 s32b cfo loop0 hot stress t16_l32 t16_l24 t16_cfo; do run datapath_decision_tb +case=$name || status=1; done
       ;;
     regressor)
@@ -96,7 +97,7 @@
       for name in w24 s32b hot; do run datapath_regressor_tb +case=$name || status=1; done
       ;;
     sequencer)
-      build datapath_sequencer_tb rtl/sequencer.sv tb/unit/datapath_sequencer_tb.sv
+      build datapath_sequencer_tb rtl/sequencer.sv rtl/clock_gate.sv tb/unit/models/sg13g2_slgcp_1.v tb/unit/datapath_sequencer_tb.sv
       run datapath_sequencer_tb || status=1
       ;;
     latency)
@@ -153,11 +154,12 @@
         echo "Icarus: $(grep ": PASS" "$log")"
       }
       rm -f "$out"/icarus/*.vvp
-      icarus datapath_reciprocal_tb rtl/reciprocal.sv tb/unit/datapath_reciprocal_tb.sv || status=1
-      icarus datapath_decision_tb rtl/phase_loop.sv rtl/soft_mapper.sv tb/unit/datapath_decision_tb.sv || status=1
+      icarus datapath_reciprocal_tb rtl/reciprocal.sv rtl/clock_gate.sv tb/unit/models/sg13g2_slgcp_1.v tb/unit/datapath_reciprocal_tb.sv || status=1
+      icarus datapath_decision_tb rtl/phase_loop.sv rtl/soft_mapper.sv rtl/clock_gate.sv tb/unit/models/sg13g2_slgcp_1.v \
+        tb/unit/datapath_decision_tb.sv || status=1
       icarus datapath_regressor_tb rtl/regressor.sv rtl/clock_gate.sv tb/unit/models/sg13g2_slgcp_1.v \
         tb/unit/datapath_regressor_tb.sv || status=1
-      icarus datapath_sequencer_tb rtl/sequencer.sv tb/unit/datapath_sequencer_tb.sv || status=1
+      icarus datapath_sequencer_tb rtl/sequencer.sv rtl/clock_gate.sv tb/unit/models/sg13g2_slgcp_1.v tb/unit/datapath_sequencer_tb.sv || status=1
       icarus_run datapath_reciprocal_tb +case=w24 || status=1
       icarus_run datapath_decision_tb +case=stress || status=1
       icarus_run datapath_decision_tb +case=cfo || status=1
@@ -191,7 +193,7 @@
       mkdir -p "$out/mutants"
       sed "s/UpdateHold = 11'd1046/UpdateHold = 11'd1047/" rtl/sequencer.sv > "$out/mutants/sequencer.sv"
       build datapath_sequencer_bad --top-module datapath_sequencer_tb "$out/mutants/sequencer.sv" \
-        tb/unit/datapath_sequencer_tb.sv
+        rtl/clock_gate.sv tb/unit/models/sg13g2_slgcp_1.v tb/unit/datapath_sequencer_tb.sv
       "$out/obj_datapath_sequencer_bad/datapath_sequencer_bad" > "$out/datapath_sequencer_bad.log" 2>&1 || true
       if grep -q ": PASS" "$out/datapath_sequencer_bad.log"; then
         echo "datapath_sequencer_tb: FAIL, passes with a longer update hold"
diff -ru a/tb/unit/datapath_sequencer_tb.sv b/tb/unit/datapath_sequencer_tb.sv
--- a/tb/unit/datapath_sequencer_tb.sv
+++ b/tb/unit/datapath_sequencer_tb.sv
@@ -80,6 +80,7 @@
     .clk            (clk),
     .rst_n          (rst_n),
     .clear          (clear),
+    .scan_en        (1'b0),
     .cfg_passes     (cfg_passes),
     .cfg_lambda     (cfg_lambda),
     .cfg_pll_k1     (cfg_pll_k1),
diff -ru a/tb/unit/decoder_run.sh b/tb/unit/decoder_run.sh
--- a/tb/unit/decoder_run.sh
+++ b/tb/unit/decoder_run.sh
@@ -10,20 +10,20 @@
 cells="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
 options="--binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL"
 decoder="tb/unit/decoder_tb.sv rtl/map_decoder.sv rtl/dec_*.sv rtl/sram_256x64.sv rtl/clock_gate.sv"
-interleaver="tb/unit/interleaver_tb.sv rtl/interleaver.sv rtl/interleaver_stream.sv rtl/sram_512x16.sv"
+interleaver="tb/unit/interleaver_tb.sv rtl/interleaver.sv rtl/interleaver_stream.sv rtl/sram_512x16.sv rtl/clock_gate.sv"
 
 python3 tb/unit/decoder_vectors.py $build/vectors
 
 verilator $options --top-module decoder_tb -Mdir $build/decoder_tb -o decoder_tb \
   $decoder $memories $cells > $build/decoder_tb.build.log 2>&1
 verilator $options --top-module interleaver_tb -Mdir $build/interleaver_tb -o interleaver_tb \
-  $interleaver $memories > $build/interleaver_tb.build.log 2>&1
+  $interleaver $memories $cells > $build/interleaver_tb.build.log 2>&1
 
 # The kit's clock gate model needs its timing checks, which Icarus skips
 iverilog -g2012 -DFUNCTIONAL -s decoder_tb -o $build/decoder_tb.vvp \
   $decoder $memories tb/unit/models/sg13g2_slgcp_1.v > $build/decoder_tb.icarus.log 2>&1
 iverilog -g2012 -DFUNCTIONAL -s interleaver_tb -o $build/interleaver_tb.vvp \
-  $interleaver $memories > $build/interleaver_tb.icarus.log 2>&1
+  $interleaver $memories tb/unit/models/sg13g2_slgcp_1.v > $build/interleaver_tb.icarus.log 2>&1
 
 status=0
 for run in "decoder_tb:$build/decoder_tb/decoder_tb" "interleaver_tb:$build/interleaver_tb/interleaver_tb" \
diff -ru a/tb/unit/interleaver_tb.sv b/tb/unit/interleaver_tb.sv
--- a/tb/unit/interleaver_tb.sv
+++ b/tb/unit/interleaver_tb.sv
@@ -49,6 +49,7 @@
     .clk         (clk),
     .rst_n       (rst_n),
     .clear       (clear),
+    .scan_en     (1'b0),
     .pass_start  (pass_start),
     .coded_bits  (coded_bits),
     .eq_wr_en    (eq_wr_en),
diff -ru a/tb/unit/latency_tb.sv b/tb/unit/latency_tb.sv
--- a/tb/unit/latency_tb.sv
+++ b/tb/unit/latency_tb.sv
@@ -122,6 +122,7 @@
     .clk            (clk),
     .rst_n          (rst_n),
     .clear          (clear),
+    .scan_en        (1'b0),
     .cfg_passes     (cfg_passes),
     .cfg_lambda     (cfg_lambda),
     .cfg_pll_k1     (cfg_pll_k1),
@@ -219,6 +220,7 @@
     .clk             (clk),
     .rst_n           (rst_n),
     .clear           (clear),
+    .scan_en         (1'b0),
     .lambda          (set_lambda),
     .inv_start       (inv_start),
     .part_valid      (part_valid),
@@ -234,6 +236,7 @@
     .clk         (clk),
     .rst_n       (rst_n),
     .clear       (clear),
+    .scan_en     (1'b0),
     .frame_begin (frame_begin),
     .pass_start  (pass_start),
     .pll_k1      (set_pll_k1),
@@ -263,6 +266,7 @@
     .clk        (clk),
     .rst_n      (rst_n),
     .clear      (clear),
+    .scan_en    (1'b0),
     .llr_scale  (set_llr_scale),
     .sym_index  (sym_index),
     .train_long (train_long),
