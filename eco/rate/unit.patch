diff --git a/tests/model/classifier_rtl_tb.sv b/tests/model/classifier_rtl_tb.sv
index 7443fce..87a51e9 100644
--- a/tests/model/classifier_rtl_tb.sv
+++ b/tests/model/classifier_rtl_tb.sv
@@ -116,10 +116,13 @@ module classifier_rtl_tb;
     int failures;
     int checked;
     int classes_seen[7];
+    int none_with_bin;
+    bit carrier_wrong;
     kind_t kinds[9] = '{KIND_ASK, KIND_BFSK, KIND_BPSK, KIND_QPSK, KIND_PSK8, KIND_QAM16, KIND_NOISE, KIND_ABSENT, KIND_ASK};
 
     failures = 0;
     checked = 0;
+    none_with_bin = 0;
     writes_seen = 0;
     for (int c = 0; c < 7; c++) begin
       classes_seen[c] = 0;
@@ -167,6 +170,7 @@ module classifier_rtl_tb;
           end
         end else begin
           words[0] = random_line(1'b1) & 32'h00FF_FFFF;
+          words[0][31:24] = 8'(random32());
           words[1] = random_line(1'b1);
           words[2] = random32();
           words[3] = random_line(1'b1);
@@ -203,22 +207,39 @@ module classifier_rtl_tb;
         classify(words, model_shift, model_thresholds, class_code, rate_bin);
         classes_seen[class_code]++;
         checked++;
+        carrier_wrong = 1'b0;
         if (table_words[64 * slice + 8 * c + 7] != result_word7(class_code, rate_bin)) begin
           $error("round %0d slice %0d carrier %0d: word 7 %h, model %h", round, slice, c,
                  table_words[64 * slice + 8 * c + 7], result_word7(class_code, rate_bin));
+          carrier_wrong = 1'b1;
+        end
+
+        // the rate bin is word 0 [31:24] for every class, class none too
+        if (table_words[64 * slice + 8 * c + 7][15:8] != words[0][31:24]) begin
+          $error("round %0d slice %0d carrier %0d: class %0d rate bin %0d, word 0 [31:24] %0d", round, slice, c,
+                 table_words[64 * slice + 8 * c + 7][2:0], table_words[64 * slice + 8 * c + 7][15:8], words[0][31:24]);
+          carrier_wrong = 1'b1;
+        end
+        if (carrier_wrong) begin
           failures++;
         end
+        if (class_code == CLASS_NONE && words[0][31:24] != 8'd0) begin
+          none_with_bin++;
+        end
       end
     end
 
     $display("classes seen: none %0d ASK %0d BFSK %0d BPSK %0d QPSK %0d 8PSK %0d 16-QAM %0d", classes_seen[0],
              classes_seen[1], classes_seen[2], classes_seen[3], classes_seen[4], classes_seen[5], classes_seen[6]);
+    $display("rate bin checked against word 0 [31:24] for %0d carriers, %0d of them class none with a bin", checked,
+             none_with_bin);
     if (writes_seen != checked) begin
       $error("%0d table writes for %0d carriers", writes_seen, checked);
       failures++;
     end
     if (failures != 0) begin
-      $fatal(1, "classifier_rtl: %0d of %0d carriers differ from the model", failures, checked);
+      $fatal(1, "classifier_rtl: %0d of %0d carriers differ from the model or from word 0's rate bin", failures,
+             checked);
     end
     $display("classifier_rtl: %0d carriers match the model", checked);
     $finish;
diff --git a/tests/model/model_check_tb.sv b/tests/model/model_check_tb.sv
index 39d542c..cc2707c 100644
--- a/tests/model/model_check_tb.sv
+++ b/tests/model/model_check_tb.sv
@@ -180,9 +180,11 @@ module model_check_tb;
     sums[255] = 700;
     sums[254] = 50;
 
-    // |x|^2: bins 1..127 only; equal scores keep the lower bin first
+    // |x|^2: bins 2..127 only; equal scores keep the lower bin first. Lines 1 and 2
+    // both rank 400 - 20 = 380, and 2 x 380 >= 380 makes line 2 at 60 the
+    // symbol-rate line.
     peak_words(sums, MODE_ENV, words);
-    expect_equal("env bin-0 word", words[0], {8'd0, float24(5000)});
+    expect_equal("env bin-0 word", words[0], {8'd60, float24(5000)});
     expect_equal("env line 1", words[1], {8'd40, float24(400)});
     expect_equal("env line 2", words[2], {8'd60, float24(400)});
     expect_equal("env line 3", words[3], {8'd100, float24(210)});
@@ -190,6 +192,7 @@ module model_check_tb;
 
     // x^2: bin 0 and the wrap-around are candidates
     peak_words(sums, MODE_SQ, words);
+    expect_equal("square bin-0 word", words[0], {8'd0, float24(5000)});
     expect_equal("square line 1", words[1], {8'd0, float24(5700)});
     expect_equal("square line 2", words[2], {8'd130, float24(910)});
     expect_equal("square line 3", words[3], {8'd40, float24(400)});
@@ -202,6 +205,66 @@ module model_check_tb;
     peak_words(sums, MODE_QUAD, words);
     expect_equal("flat bin-0", words[0], {8'd0, float24(7)});
     expect_equal("flat line 1", words[1], 0);
+    peak_words(sums, MODE_ENV, words);
+    expect_equal("flat env bin-0", words[0], {8'd0, float24(7)});
+
+    // symbol-rate bin: line 1 at 43 ranks 90 - 49 - 45 = -4 and line 2 at 45
+    // ranks 85 - 50 - 0 = 35, so line 2 is the symbol-rate line
+    for (int k = 0; k < BINS; k++) begin
+      sums[k] = 0;
+    end
+    sums[41] = 49;
+    sums[42] = 10;
+    sums[43] = 50;
+    sums[44] = 40;
+    sums[45] = 45;
+    peak_words(sums, MODE_ENV, words);
+    expect_equal("rate line 1", words[1], {8'd43, float24(90)});
+    expect_equal("rate line 2", words[2], {8'd45, float24(85)});
+    expect_equal("rate bin-0 word", words[0], {8'd45, 24'd0});
+    peak_words(sums, 2'd3, words);
+    expect_equal("rate bin-0 word in mode 3", words[0], {8'd45, 24'd0});
+    peak_words(sums, MODE_QUAD, words);
+    expect_equal("rate bin-0 word in x^4", words[0], 0);
+    peak_words(sums, MODE_SQ, words);
+    expect_equal("rate bin-0 word in x^2", words[0], 0);
+
+    // 2 R2 = R1: spikes 200 at 30 and 100 at 80 rank as their height, and
+    // 2 x 100 = 200 makes line 2 at 80 the symbol-rate line. With 201 at 30,
+    // 200 < 201 leaves line 1.
+    for (int k = 0; k < BINS; k++) begin
+      sums[k] = 0;
+    end
+    sums[30] = 200;
+    sums[80] = 100;
+    peak_words(sums, MODE_ENV, words);
+    expect_equal("edge bin-0 word", words[0], {8'd80, 24'd0});
+    sums[30] = 201;
+    peak_words(sums, MODE_ENV, words);
+    expect_equal("edge less one bin-0 word", words[0], {8'd30, 24'd0});
+
+    // line 2 below line 1: spikes 200 at 80 (R1 = 200) and 100 at 30 (R2 =
+    // 100) meet 2 x 100 >= 200, but bin 30 lies below bin 80, so line 1
+    sums[30] = 100;
+    sums[80] = 200;
+    peak_words(sums, MODE_ENV, words);
+    expect_equal("below line 1", words[1], {8'd80, float24(200)});
+    expect_equal("below line 2", words[2], {8'd30, float24(100)});
+    expect_equal("below bin-0 word", words[0], {8'd80, 24'd0});
+
+    // both ranks negative: plateau 100 with 84, 110, 84 at 59 to 61. Bin 60
+    // has S = 194 and R = 194 - 200 = -6, bin 62 S = 200 and R = 200 - 110
+    // - 100 = -10. Line 1 is 62 and 2 x -6 = -12 < -10 keeps it.
+    for (int k = 0; k < BINS; k++) begin
+      sums[k] = 100;
+    end
+    sums[59] = 84;
+    sums[60] = 110;
+    sums[61] = 84;
+    peak_words(sums, MODE_ENV, words);
+    expect_equal("negative line 1", words[1], {8'd62, float24(200)});
+    expect_equal("negative line 2", words[2], {8'd60, float24(194)});
+    expect_equal("negative bin-0 word", words[0], {8'd62, float24(100)});
   endtask
 
   // ACCUMULATOR
diff --git a/tests/unit/acc_tb.sv b/tests/unit/acc_tb.sv
index e2ff804..c041cb1 100644
--- a/tests/unit/acc_tb.sv
+++ b/tests/unit/acc_tb.sv
@@ -92,6 +92,9 @@ module acc_tb;
   longint      last_frame_cycle;
   int          checks;
   bit          expect_line_127;
+  int          expected_rate_bin [8];         // bin in peak word 0 [31:24] by hand, -1 unchecked
+  int          expected_line_bin [8][2];      // bins of lines 1 and 2 by hand, 0 missing, -1 unchecked
+  logic [31:0] directed_power [8][256];
 
   task automatic fail(input string message);
     errors++;
@@ -153,6 +156,8 @@ module acc_tb;
     longint      rank [256];
     bit          candidate [256];
     int          best;
+    int          line_bin [4];
+    int          rate_bin;
     for (int index = 0; index < 6; index++) begin
       words[index] = 32'd0;
     end
@@ -188,11 +193,22 @@ module acc_tb;
           best = bin;
         end
       end
+      line_bin[line] = best;
       if (best >= 0) begin
         candidate[best] = 1'b0;
         words[line + 1] = {8'(best), float24(score[best])};
       end
     end
+    // SYMBOL-RATE BIN
+    // In MODE_ENV line 2 where its bin is above line 1's and 2 R2 >= R1 with signed ranks, else line 1
+    rate_bin = 0;
+    if (env && line_bin[0] >= 0) begin
+      rate_bin = line_bin[0];
+      if (line_bin[1] > line_bin[0] && 2 * rank[line_bin[1]] >= rank[line_bin[0]]) begin
+        rate_bin = line_bin[1];
+      end
+    end
+    words[0][31:24] = 8'(rate_bin);
   endfunction
 
   // BANK CONTENTS
@@ -318,7 +334,8 @@ module acc_tb;
   endtask
 
   // Power kinds: 0 wide random, 1 few strong lines, 2 small values with ties, 3 near full scale, 4 zero,
-  // 5 near full scale in the upper half of the bins only, 6 mirrored about bin 128 (set in send_frame).
+  // 5 near full scale in the upper half of the bins only, 6 mirrored about bin 128, 7 the carrier's
+  // directed_power (6 and 7 set in send_frame).
   function automatic logic [31:0] make_power(input int kind, input int bin, input int lines [4]);
     case (kind)
       0: return $urandom_range(0, 32'h00FF_FFFF);
@@ -372,6 +389,10 @@ module acc_tb;
         power[31:0] = mirror[order[index]];
         power[63:32] = mirror[128 - order[index]];
       end
+      if (power_kind == 7) begin
+        power[31:0] = directed_power[carrier][order[index]];
+        power[63:32] = directed_power[carrier][order[index] + 128];
+      end
       while (gap_percent > 0 && $urandom_range(0, 99) < gap_percent && !abort_lanes) begin
         fp_valid[lane] = 1'b0;
         @(negedge clk);
@@ -573,8 +594,27 @@ module acc_tb;
           for (int slot = 0; slot < 6; slot++) begin
             expected[carrier][slot] = words[slot];
           end
+          if (expected_rate_bin[carrier] >= 0) begin
+            checks++;
+            if (words[0][31:24] != 8'(expected_rate_bin[carrier])) begin
+              fail($sformatf("carrier %0d: the model's symbol-rate bin is %0d, by hand %0d", carrier, words[0][31:24],
+                             expected_rate_bin[carrier]));
+            end
+            if (pk_data[31:24] !== 8'(expected_rate_bin[carrier])) begin
+              fail($sformatf("carrier %0d: symbol-rate bin %0d, by hand %0d", carrier, pk_data[31:24],
+                             expected_rate_bin[carrier]));
+            end
+            $display("mode %0d carrier %0d: word 0 %h, model %h, bin by hand %0d", search_mode, carrier, pk_data,
+                     words[0], expected_rate_bin[carrier]);
+          end
           model_clear_carrier(carrier);
         end
+        if ((index == 1 || index == 2) && expected_line_bin[carrier][index - 1] >= 0) begin
+          if (pk_data[31:24] !== 8'(expected_line_bin[carrier][index - 1])) begin
+            fail($sformatf("carrier %0d: line %0d at bin %0d, by hand %0d", carrier, index, pk_data[31:24],
+                           expected_line_bin[carrier][index - 1]));
+          end
+        end
         if (pk_carrier !== 3'(carrier) || pk_index !== 3'(index)) begin
           fail($sformatf("word %0d has carrier %0d index %0d", received, pk_carrier, pk_index));
         end
@@ -710,6 +750,271 @@ module acc_tb;
     check_banks("late frame in the next dwell");
   endtask
 
+  // SYMBOL-RATE BIN CASES
+  // One frame of chosen sums per listed carrier, searched in modes 0, 3, 1 and 2. The hand bins hold in
+  // modes 0 and 3, and [31:24] is 0 in modes 1 and 2 and for a carrier without frames.
+  task automatic rate_cases(input string what, input bit [7:0] framed, input int hand_bins [8],
+                            input int hand_lines [8][2]);
+    logic [1:0] modes [4];
+    longint     search_cycles;
+    modes = '{MODE_ENV, 2'd3, MODE_SQ, MODE_QUAD};
+    foreach (modes[m]) begin
+      begin_dwell(0);
+      for (int carrier = 0; carrier < 8; carrier++) begin
+        if (framed[carrier]) begin
+          send_frame(0, carrier, 1, 7, 0);
+        end
+      end
+      end_traffic(what);
+      for (int carrier = 0; carrier < 8; carrier++) begin
+        expected_rate_bin[carrier] = (framed[carrier] && modes[m] != MODE_SQ && modes[m] != MODE_QUAD)
+                                     ? hand_bins[carrier] : 0;
+        for (int line = 0; line < 2; line++) begin
+          expected_line_bin[carrier][line] = (modes[m] != MODE_SQ && modes[m] != MODE_QUAD)
+                                             ? (framed[carrier] ? hand_lines[carrier][line] : 0) : -1;
+        end
+      end
+      run_peak_search(modes[m], 100, 1'b0, search_cycles);
+      for (int carrier = 0; carrier < 8; carrier++) begin
+        expected_rate_bin[carrier] = -1;
+        expected_line_bin[carrier] = '{-1, -1};
+      end
+      $display("rate cases %s, mode %0d: peak search %0d cycles", what, modes[m], search_cycles);
+    end
+  endtask
+
+  task automatic rate_lines();
+    int hand_bins [8];
+    int hand_lines [8][2];
+    int scale;
+    for (int carrier = 0; carrier < 8; carrier++) begin
+      for (int bin = 0; bin < 256; bin++) begin
+        directed_power[carrier][bin] = 32'd0;
+      end
+    end
+
+    // Hand values below take one frame at ACC_SHIFT 0, so P is the power.
+    // A lone spike h on zero has S = R = h. Line 2 is the rate line where
+    // its bin is above line 1's and 2 R2 >= R1.
+
+    // Carrier 0: line 1 of negative rank, line 2 positive. Line 1 at 43,
+    // S = 50 + 40 = 90, R = 90 - 49 - 45 = -4. Line 2 at 45, S = 45 + 40 =
+    // 85, R = 85 - 50 - 0 = 35. Bin 41 ranks 59 - 0 - 50 = 9 (line 3).
+    // 2 x 35 = 70 >= -4 gives line 2.
+    directed_power[0][41] = 49;
+    directed_power[0][42] = 10;
+    directed_power[0][43] = 50;
+    directed_power[0][44] = 40;
+    directed_power[0][45] = 45;
+    hand_bins[0] = 45;
+    hand_lines[0] = '{43, 45};
+
+    // Carrier 1: 2 R2 = R1 exactly. Spikes 200 at 30 (line 1, R1 = 200)
+    // and 100 at 80 (line 2, R2 = 100), 2 x 100 = 200 gives line 2 at the
+    // higher bin. Ranks compared alone would give line 1.
+    directed_power[1][30] = 200;
+    directed_power[1][80] = 100;
+    hand_bins[1] = 80;
+    hand_lines[1] = '{30, 80};
+
+    // Carrier 2: 2 R2 = R1 - 1. Spikes 201 at 80 (line 1, R1 = 201) and
+    // 100 at 30 (line 2, R2 = 100), 200 < 201 gives line 1.
+    directed_power[2][80] = 201;
+    directed_power[2][30] = 100;
+    hand_bins[2] = 80;
+    hand_lines[2] = '{80, 30};
+
+    // Carrier 3: line 2 missing. Line 1 alone at 120, S = 150 + 10 = 160,
+    // R = 160 - 100 - 100 = -40. The plateau below and the ramp above it
+    // hold no other candidate in MODE_ENV.
+    for (int bin = 0; bin < 256; bin++) begin
+      directed_power[3][bin] = (bin <= 118) ? 100 : (bin >= 122 && bin <= 200) ? 100 + bin - 122 : 0;
+    end
+    directed_power[3][119] = 10;
+    directed_power[3][120] = 150;
+    directed_power[3][121] = 10;
+    hand_bins[3] = 120;
+    hand_lines[3] = '{120, 0};
+
+    // Carrier 4: a frame of zero power, no candidate
+    hand_bins[4] = 0;
+    hand_lines[4] = '{0, 0};
+
+    // Carrier 5: no frame
+    hand_bins[5] = 0;
+    hand_lines[5] = '{0, 0};
+
+    // Carrier 6: both ranks negative. Plateau 100 with 84, 110, 84 at 59
+    // to 61. Bin 60 has S = 110 + 84 = 194, R = 194 - 100 - 100 = -6. Bin
+    // 62, the plateau's first bin above the dip, has S = 100 + 100 = 200,
+    // R = 200 - 110 - 100 = -10. Line 1 is 62 (R1 = -10), line 2 is 60
+    // (R2 = -6), and 2 x -6 = -12 < -10 gives line 1. Ranks compared alone,
+    // or scores in place of ranks, would give line 2.
+    for (int bin = 0; bin < 256; bin++) begin
+      directed_power[6][bin] = 100;
+    end
+    directed_power[6][59] = 84;
+    directed_power[6][60] = 110;
+    directed_power[6][61] = 84;
+    hand_bins[6] = 62;
+    hand_lines[6] = '{62, 60};
+
+    // Carrier 7: line 2 at bin 127 with 2 R2 = R1. Line 1 is a spike 400 at
+    // 60 (R1 = 400). Bin 127 has S = 200 + 20 = 220 and R = 220 - 2 x 10 =
+    // 200, so 2 x 200 = 400 gives bin 127. With P[129] in place of P[125]
+    // it would rank 220 - 10 - 190 = 20 and give line 1.
+    directed_power[7][60] = 400;
+    directed_power[7][125] = 10;
+    directed_power[7][126] = 20;
+    directed_power[7][127] = 200;
+    directed_power[7][128] = 20;
+    directed_power[7][129] = 190;
+    hand_bins[7] = 127;
+    hand_lines[7] = '{60, 127};
+
+    rate_cases("small sums", 8'hDF, hand_bins, hand_lines);
+
+    // LARGE SUMS
+    for (int carrier = 0; carrier < 8; carrier++) begin
+      for (int bin = 0; bin < 256; bin++) begin
+        directed_power[carrier][bin] = 32'd0;
+      end
+      hand_bins[carrier] = 0;
+      hand_lines[carrier] = '{0, 0};
+    end
+
+    // Carrier 0: small carrier 0 times 85899345, so that 50 times it is
+    // just below 2^32 and the scores need 33 bits. R1 = -4 x 85899345 and
+    // R2 = 35 x 85899345 give line 2.
+    scale = 85899345;
+    directed_power[0][41] = 32'(49 * longint'(scale));
+    directed_power[0][42] = 32'(10 * longint'(scale));
+    directed_power[0][43] = 32'(50 * longint'(scale));
+    directed_power[0][44] = 32'(40 * longint'(scale));
+    directed_power[0][45] = 32'(45 * longint'(scale));
+    hand_bins[0] = 45;
+    hand_lines[0] = '{43, 45};
+
+    // Carrier 1: a lone line 1 at 124 between sums near 2^32, S = 2 + 1 =
+    // 3, R = 3 - (2^32 - 1) - (2^32 - 3) = -(2^33 - 7). Bin 127 is below
+    // bin 128 and no candidate.
+    for (int bin = 0; bin < 256; bin++) begin
+      directed_power[1][bin] = (bin <= 122) ? 32'hFFFF_FFFF : 32'd0;
+    end
+    directed_power[1][126] = 32'hFFFF_FFFD;
+    directed_power[1][127] = 32'hFFFF_FFFE;
+    directed_power[1][128] = 32'hFFFF_FFFF;
+    directed_power[1][123] = 1;
+    directed_power[1][124] = 2;
+    directed_power[1][125] = 1;
+    hand_bins[1] = 124;
+    hand_lines[1] = '{124, 0};
+
+    // Carrier 2: 2 R2 = R1 in 33 bits. Line 1 at 40 with P = 2^32 - 1 and
+    // 2^32 - 3 at 41, S = R1 = 2^33 - 4. Line 2 a spike 2^32 - 2 at 90,
+    // 2 R2 = 2^33 - 4 gives line 2. Twice the offset rank R2 + 2^33 needs
+    // 35 bits.
+    directed_power[2][40] = 32'hFFFF_FFFF;
+    directed_power[2][41] = 32'hFFFF_FFFD;
+    directed_power[2][90] = 32'hFFFF_FFFE;
+    hand_bins[2] = 90;
+    hand_lines[2] = '{40, 90};
+
+    // Carrier 3: as carrier 2 with 2^32 - 2 at 41, R1 = 2^33 - 3 = 2 R2 + 1
+    // gives line 1.
+    directed_power[3][40] = 32'hFFFF_FFFF;
+    directed_power[3][41] = 32'hFFFF_FFFE;
+    directed_power[3][90] = 32'hFFFF_FFFE;
+    hand_bins[3] = 40;
+    hand_lines[3] = '{40, 90};
+
+    // Carrier 4: small carrier 6 times 39045157, so that 110 times it is
+    // just below 2^32. R1 = -10 x 39045157 = -390451570 and R2 = -6 x
+    // 39045157 = -234270942, 2 R2 = -468541884 < R1 gives line 1 at 62.
+    scale = 39045157;
+    for (int bin = 0; bin < 256; bin++) begin
+      directed_power[4][bin] = 32'(100 * longint'(scale));
+    end
+    directed_power[4][59] = 32'(84 * longint'(scale));
+    directed_power[4][60] = 32'(110 * longint'(scale));
+    directed_power[4][61] = 32'(84 * longint'(scale));
+    hand_bins[4] = 62;
+    hand_lines[4] = '{62, 60};
+
+    rate_cases("large sums", 8'h1F, hand_bins, hand_lines);
+
+    // BIN ORDER
+    // Line 2 is the rate line only above line 1. Two candidates are never
+    // one bin apart, since a candidate is above its lower neighbour and not
+    // below its upper one, so the nearest line 2 above line 1 is two bins up.
+    for (int carrier = 0; carrier < 8; carrier++) begin
+      for (int bin = 0; bin < 256; bin++) begin
+        directed_power[carrier][bin] = 32'd0;
+      end
+      hand_bins[carrier] = 0;
+      hand_lines[carrier] = '{0, 0};
+    end
+
+    // Carrier 0: line 2 below line 1 with 2 R2 > R1. Spikes 200 at 90
+    // (line 1, R1 = 200) and 120 at 30 (line 2, R2 = 120). 2 x 120 = 240
+    // >= 200, but bin 30 is below bin 90, so line 1 at 90.
+    directed_power[0][90] = 200;
+    directed_power[0][30] = 120;
+    hand_bins[0] = 90;
+    hand_lines[0] = '{90, 30};
+
+    // Carrier 1: line 2 below line 1 with R2 > R1, small carrier 0 turned
+    // about bin 43 (45, 40, 50, 10, 49 at 41 to 45). Bin 43 has S = 50 + 40
+    // = 90, R = 90 - 45 - 49 = -4 (line 1). Bin 41 has S = 45 + 40 = 85, R
+    // = 85 - 0 - 50 = 35 (line 2). Bin 45 has S = 49 + 10 = 59, R = 59 - 50
+    // - 0 = 9. R2 = 35 > R1 = -4, but bin 41 is below, so line 1 at 43.
+    directed_power[1][41] = 45;
+    directed_power[1][42] = 40;
+    directed_power[1][43] = 50;
+    directed_power[1][44] = 10;
+    directed_power[1][45] = 49;
+    hand_bins[1] = 43;
+    hand_lines[1] = '{43, 41};
+
+    // Carrier 2: line 2 two bins above line 1 with 2 R2 = R1. 50, 30, 40 at
+    // 50 to 52. Bin 50 has S = 50 + 30 = 80, R = 80 - 0 - 40 = 40 (line 1).
+    // Bin 52 has S = 40 + 30 = 70, R = 70 - 50 - 0 = 20 (line 2). 2 x 20 =
+    // 40 = R1 and bin 52 is above, so line 2 at 52.
+    directed_power[2][50] = 50;
+    directed_power[2][51] = 30;
+    directed_power[2][52] = 40;
+    hand_bins[2] = 52;
+    hand_lines[2] = '{50, 52};
+
+    // Carrier 3: small carrier 1 turned over, 2 R2 = R1 below line 1.
+    // Spikes 200 at 80 (line 1, R1 = 200) and 100 at 30 (line 2, R2 =
+    // 100). 2 x 100 = 200, but bin 30 is below, so line 1 at 80.
+    directed_power[3][80] = 200;
+    directed_power[3][30] = 100;
+    hand_bins[3] = 80;
+    hand_lines[3] = '{80, 30};
+
+    // Carrier 4: both ranks negative with line 2 above line 1, since small
+    // carrier 6 has its line 2 below. 110 at bins 0 to 18, 84 at 19, 100
+    // from 20 on, and 84, 110, 84 at 59 to 61. Bin 20 has S = 100 + 100 =
+    // 200, R = 200 - 110 - 100 = -10. Bin 60 has S = 110 + 84 = 194, R =
+    // 194 - 100 - 100 = -6. Bin 62 has S = 200, R = 200 - 110 - 100 = -10.
+    // Line 1 is 20 (the lower of the equal scores 200), line 2 is 60, and
+    // 2 x -6 = -12 < -10 gives line 1 at 20. Ranks compared alone would
+    // give line 2.
+    for (int bin = 0; bin < 256; bin++) begin
+      directed_power[4][bin] = (bin <= 18) ? 110 : 100;
+    end
+    directed_power[4][19] = 84;
+    directed_power[4][59] = 84;
+    directed_power[4][60] = 110;
+    directed_power[4][61] = 84;
+    hand_bins[4] = 20;
+    hand_lines[4] = '{20, 60};
+
+    rate_cases("bin order", 8'h1F, hand_bins, hand_lines);
+  endtask
+
   // MAIN SEQUENCE
   int unsigned seed;
 
@@ -722,6 +1027,10 @@ module acc_tb;
     errors = 0;
     checks = 0;
     expect_line_127 = 1'b0;
+    for (int carrier = 0; carrier < 8; carrier++) begin
+      expected_rate_bin[carrier] = -1;
+      expected_line_bin[carrier] = '{-1, -1};
+    end
     rst_n = 1'b0;
     fp_valid = '0;
     fp_carrier = '0;
@@ -745,6 +1054,9 @@ module acc_tb;
     apply_reset(4, 1'b0);
     apply_reset(4, 1'b1);
 
+    // chosen sums on cleared banks, where carrier 5 holds the word sent during the clear but no frame
+    rate_lines();
+
     solo_rate();
 
     dwell("offset 0, Gray order", 3, 0, 8'hFF, 0, -1, 0, 0, MODE_ENV, 100);
diff --git a/tests/unit/slice_tb.sv b/tests/unit/slice_tb.sv
index 3d78a59..3f2f90a 100644
--- a/tests/unit/slice_tb.sv
+++ b/tests/unit/slice_tb.sv
@@ -543,6 +543,61 @@ module slice_tb;
   cse_model_pkg::dwell_accumulator model_sums;
   int frame_count_expected;
 
+  // SYMBOL-RATE BIN
+  // Rank of a bin from the model's sums, as the peak search ranks in MODE_ENV
+  function automatic longint env_rank(input int carrier, input int bin);
+    longint score;
+    longint left;
+    longint right;
+    left = model_sums.sums[carrier][(bin + 255) % 256];
+    right = model_sums.sums[carrier][(bin + 1) % 256];
+    score = model_sums.sums[carrier][bin] + ((left > right) ? left : right);
+    return score - model_sums.sums[carrier][(bin + 254) % 256]
+           - model_sums.sums[carrier][(bin == 127) ? 125 : (bin + 2) % 256];
+  endfunction
+
+  // Index 0 [31:24] against lines 1 and 2 as sent: in MODE_ENV line 2 where its bin is above line 1's and
+  // twice its rank is at least line 1's (signed ranks), line 1 otherwise or without a line 2, 0 without a
+  // line; 0 in MODE_SQ and MODE_QUAD. The sums are the model's, the rule is applied here apart from the
+  // model's peak search.
+  function automatic void check_rate_bins(input logic [1:0] mode, input string name);
+    int line_one;
+    int line_two;
+    int rate_bin;
+    int from_line_two;
+    int at_edge;
+    int below;
+    from_line_two = 0;
+    at_edge = 0;
+    below = 0;
+    for (int c = 0; c < CARRIERS; c++) begin
+      rate_bin = 0;
+      if (mode != MODE_SQ && mode != MODE_QUAD && peak_data[6 * c + 1] != 32'd0) begin
+        line_one = int'(peak_data[6 * c + 1][31:24]);
+        rate_bin = line_one;
+        if (peak_data[6 * c + 2] != 32'd0) begin
+          line_two = int'(peak_data[6 * c + 2][31:24]);
+          if (2 * env_rank(c, line_two) >= env_rank(c, line_one)) begin
+            if (line_two > line_one) begin
+              rate_bin = line_two;
+              from_line_two++;
+            end else begin
+              below++;
+            end
+          end
+          if (2 * env_rank(c, line_two) == env_rank(c, line_one)) begin
+            at_edge++;
+          end
+        end
+      end
+      check(peak_data[6 * c][31:24] === 8'(rate_bin),
+            $sformatf("dwell %s carrier %0d: symbol-rate bin %0d, by the rule %0d", name, c, peak_data[6 * c][31:24],
+                      rate_bin));
+    end
+    $display("dwell %s: symbol-rate bins checked by the rule, line 2 for %0d carriers, %0d with 2 R2 = R1, %0d line 1 above a line 2 with 2 R2 >= R1",
+             name, from_line_two, at_edge, below);
+  endfunction
+
   task automatic run_dwell(input logic [1:0] mode, input int frames_target, input logic [31:0] cycle_limit,
                            input int acc_shift, input int absent, input int abort_after, input string name);
     logic [31:0]  data;
@@ -665,6 +720,9 @@ module slice_tb;
     end
     $display("dwell %s: %0d frames accumulated, %0d of %0d peak words differ", name, accumulated.size(), wrong,
              peak_data.size());
+    if (peak_data.size() == PEAK_WORDS) begin
+      check_rate_bins(mode, name);
+    end
     for (int c = 0; c < CARRIERS; c++) begin
       $display("  carrier %0d: frames %0d bin0 %h line1 %h line2 %h status %h", c, frames_of[c],
                expected[6 * c], expected[6 * c + 1], expected[6 * c + 2], expected[6 * c + 5]);
