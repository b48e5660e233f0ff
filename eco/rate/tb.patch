diff --git a/tb/census_scoreboard_pkg.sv b/tb/census_scoreboard_pkg.sv
index 97a341f..b2e09a2 100644
--- a/tb/census_scoreboard_pkg.sv
+++ b/tb/census_scoreboard_pkg.sv
@@ -15,6 +15,10 @@ package census_scoreboard_pkg;
     int            gain [4][8];
     power_frame_t  power [4][8][3];
     bit            power_valid [4][8][3];
+    bit            rate_edge;                   // twice line 2's rank equals line 1's
+    bit            rate_below;                  // line 2 below line 1 with 2 R2 >= R1, so line 1
+    int            rate_line_one;               // bins of lines 1 and 2 by the rule, 0 missing
+    int            rate_line_two;
 
     function new();
       for (int slice = 0; slice < 4; slice++) begin
@@ -74,6 +78,81 @@ package census_scoreboard_pkg;
       end
       accumulator.carrier_words(carrier, ended, words);
     endfunction
+
+    // Bin of the symbol-rate line that peak word index 0 carries at [31:24],
+    // found from the dwell's sums by the specification's rule rather than by
+    // the model's peak search. Line 1 is the candidate of highest score and
+    // line 2 the other candidate of highest rank, the lower bin first on
+    // equal values. In MODE_ENV (and mode 3) line 2 is the rate line where
+    // its bin is above line 1's and 2 R2 >= R1 with signed ranks, line 1
+    // otherwise or without a line 2.
+    // It is 0 without a candidate, without frames and in MODE_SQ and
+    // MODE_QUAD.
+    function int rate_line_bin(input int slice, input int carrier, input int mode, input int frames,
+                               input int shift);
+      dwell_accumulator accumulator = new();
+      longint sums[BINS];
+      longint score [BINS];
+      longint rank [BINS];
+      bit candidate [BINS];
+
+      rate_edge = 1'b0;
+      rate_below = 1'b0;
+      rate_line_one = 0;
+      rate_line_two = 0;
+      if (frames == 0 || mode == MODE_SQ || mode == MODE_QUAD) begin
+        return 0;
+      end
+      accumulator.start(2'(mode), shift);
+      if (!power_valid[slice][carrier][mode]) begin
+        power[slice][carrier][mode] = frame_power(burst_i[slice][carrier], burst_q[slice][carrier], 2'(mode),
+                                                  gain[slice][carrier]);
+        power_valid[slice][carrier][mode] = 1'b1;
+      end
+      for (int frame = 0; frame < frames; frame++) begin
+        accumulator.add_power(carrier, power[slice][carrier][mode]);
+      end
+      sums = accumulator.sums[carrier];
+
+      // CANDIDATES
+      for (int k = 0; k < BINS; k++) begin
+        candidate[k] = 1'b0;
+      end
+      for (int k = 2; k <= 127; k++) begin
+        longint above;
+
+        if (!(sums[k] > sums[k - 1] && sums[k] >= sums[k + 1])) begin
+          continue;
+        end
+        candidate[k] = 1'b1;
+        score[k] = sums[k] + ((sums[k - 1] > sums[k + 1]) ? sums[k - 1] : sums[k + 1]);
+        above = (k == 127) ? sums[125] : sums[k + 2];
+        rank[k] = score[k] - sums[k - 2] - above;
+      end
+
+      // LINES 1 AND 2
+      for (int k = 2; k <= 127; k++) begin
+        if (candidate[k] && (rate_line_one == 0 || score[k] > score[rate_line_one])) begin
+          rate_line_one = k;
+        end
+      end
+      for (int k = 2; k <= 127; k++) begin
+        if (candidate[k] && k != rate_line_one && (rate_line_two == 0 || rank[k] > rank[rate_line_two])) begin
+          rate_line_two = k;
+        end
+      end
+
+      if (rate_line_one == 0) begin
+        return 0;
+      end
+      if (rate_line_two == 0) begin
+        return rate_line_one;
+      end
+      rate_edge = (2 * rank[rate_line_two] == rank[rate_line_one]);
+      rate_below = (rate_line_two < rate_line_one && 2 * rank[rate_line_two] >= rank[rate_line_one]);
+      return (rate_line_two > rate_line_one && 2 * rank[rate_line_two] >= rank[rate_line_one]) ? rate_line_two
+                                                                                               : rate_line_one;
+    endfunction
   endclass
 
 endpackage
diff --git a/tb/cse_harness.sv b/tb/cse_harness.sv
index e4cbf03..bae5b50 100644
--- a/tb/cse_harness.sv
+++ b/tb/cse_harness.sv
@@ -50,6 +50,7 @@ module cse_harness (
   longint       clk_cycle;
   longint       core_release_cycle;
   random_source random;
+  int           rate_lines [5];                // rate lines: line 1, line 2, none, 2 R2 = R1, line 1 above line 2
 
   // STREAMS
   stream_driver u_stream0 (.clk(clk), .valid(ch_valid[0]), .tag(ch_tag[0]), .sample_i(ch_i[0]), .sample_q(ch_q[0]));
@@ -109,6 +110,8 @@ module cse_harness (
   task automatic finish_run();
     int total = errors + u_ahb.errors + u_records.errors;
 
+    $display("run %s: rate line at line 1 for %0d carriers, at line 2 for %0d, none for %0d, %0d with 2 R2 = R1, %0d at line 1 for a line 2 below it with 2 R2 >= R1",
+             test_name, rate_lines[0], rate_lines[1], rate_lines[2], rate_lines[3], rate_lines[4]);
     $display("run %s seed %0d: %0d bench errors, %0d bus faults, %0d record faults",
              test_name, seed, errors, u_ahb.errors, u_records.errors);
     if (total == 0) begin
@@ -269,6 +272,7 @@ module cse_harness (
   initial begin
     scoreboard = new();
     errors = 0;
+    rate_lines = '{0, 0, 0, 0, 0};
     clk_cycle = 0;
     watchdog_ns = 12_000_000;
     test_name = "classify";
@@ -647,6 +651,10 @@ module cse_harness (
   logic [31:0] acc_shifts;
   int          expected_frames [4][8][3];
   logic        expected_short [4][3];
+  logic [2:0]  model_class [32];               // class of carrier n by the model
+  logic [7:0]  model_rate_bin [32];            // record's coarse symbol-rate bin by the model
+  logic [7:0]  model_start_bin [32];           // result word 8n + 0 [31:24] by the model
+  logic [7:0]  model_line1_bin [32];           // result word 8n + 1 [31:24] by the model
 
   function automatic void clear_expectations();
     for (int slice = 0; slice < 4; slice++) begin
@@ -744,6 +752,7 @@ module cse_harness (
       result_words_t expected;
       logic [2:0] class_code;
       logic [7:0] rate_bin;
+      int rule_bin;
 
       for (int mode = 0; mode < 3; mode++) begin
         dwell_expectation(slice, carrier, mode, expected_frames[slice][carrier][mode], short_dwell[mode],
@@ -751,6 +760,41 @@ module cse_harness (
       end
       expected = result_words(dwell_words[0], dwell_words[1], dwell_words[2], scoreboard.gain[slice][carrier]);
 
+      // symbol-rate line: the model's |x|^2 index 0 [31:24] held to the rule
+      // on lines 1 and 2 (line 2 where its bin is above line 1's and
+      // 2 R2 >= R1), formed here from the same sums
+      rule_bin = scoreboard.rate_line_bin(slice, carrier, 0, expected_frames[slice][carrier][0], shift_of(0));
+      check(expected[0][31:24] == 8'(rule_bin),
+            $sformatf("%s: carrier %0d model result word 0 bin %0d, the rule gives bin %0d (lines at %0d and %0d)",
+                      text, n, expected[0][31:24], rule_bin, scoreboard.rate_line_one, scoreboard.rate_line_two));
+      check(8'(scoreboard.rate_line_one) == dwell_words[0][1][31:24]
+            && 8'(scoreboard.rate_line_two) == dwell_words[0][2][31:24],
+            $sformatf("%s: carrier %0d lines 1 and 2 by the rule at bins %0d and %0d, model %0d and %0d", text, n,
+                      scoreboard.rate_line_one, scoreboard.rate_line_two, dwell_words[0][1][31:24],
+                      dwell_words[0][2][31:24]));
+      check(result_table[8 * n][31:24] == expected[0][31:24],
+            $sformatf("%s: carrier %0d result word 0 holds rate bin %0d, model %0d (line 1 bin %0d, line 2 bin %0d)",
+                      text, n, result_table[8 * n][31:24], expected[0][31:24], dwell_words[0][1][31:24],
+                      dwell_words[0][2][31:24]));
+      check(dwell_words[1][0][31:24] == 8'd0 && dwell_words[2][0][31:24] == 8'd0,
+            $sformatf("%s: carrier %0d model x^2 and x^4 index 0 words %08h %08h carry a bin", text, n,
+                      dwell_words[1][0], dwell_words[2][0]));
+      model_start_bin[n] = expected[0][31:24];
+      model_line1_bin[n] = expected[1][31:24];
+      if (rule_bin == 0) begin
+        rate_lines[2]++;
+      end else if (8'(rule_bin) == dwell_words[0][1][31:24]) begin
+        rate_lines[0]++;
+      end else begin
+        rate_lines[1]++;
+      end
+      if (scoreboard.rate_edge) begin
+        rate_lines[3]++;
+      end
+      if (scoreboard.rate_below) begin
+        rate_lines[4]++;
+      end
+
       // x^4 dwell: all six words from the peak list
       for (int index = 0; index < 6; index++) begin
         check(peak_list[8 * n + index] == dwell_words[2][index],
@@ -776,6 +820,16 @@ module cse_harness (
       check(result_table[8 * n + 7] == result_word7(class_code, rate_bin),
             $sformatf("%s: carrier %0d result word 7 is %08h, model %08h", text, n, result_table[8 * n + 7],
                       result_word7(class_code, rate_bin)));
+
+      // the record's rate bin is result word 8n + 0 [31:24], class none too
+      check(rate_bin == expected[0][31:24],
+            $sformatf("%s: carrier %0d model class %0d rate bin %0d, result word 0 bin %0d", text, n, class_code,
+                      rate_bin, expected[0][31:24]));
+      check(result_table[8 * n + 7][15:8] == rate_bin,
+            $sformatf("%s: carrier %0d result word 7 rate bin %0d, model %0d (line 1 bin %0d)", text, n,
+                      result_table[8 * n + 7][15:8], rate_bin, expected[1][31:24]));
+      model_class[n] = class_code;
+      model_rate_bin[n] = rate_bin;
       if (verbose) begin
         $display("%s: carrier %0d %s class %0d (generated as %0d), rate bin %0d, gain %0d, frames %0d %0d %0d",
                  text, n, kind_name(carrier_config[slice][carrier].kind, carrier_config[slice][carrier].levels),
@@ -804,7 +858,7 @@ module cse_harness (
           logic [63:0] beat0;
 
           copies++;
-          beat0 = {8'hA5, 5'(n), result_table[8 * n + 7][2:0], result_table[8 * n + 7][15:8],
+          beat0 = {8'hA5, 5'(n), model_class[n], model_rate_bin[n],
                    result_table[8 * n + 6][19:16], result_table[8 * n + 6][13], result_table[8 * n + 6][14],
                    1'b0, 4'h0, result_table[8 * n + 6][12:0], 16'(census_count[slice])};
           check(record.beat0 == beat0, $sformatf("%s: record of carrier %0d is %016h, expected %016h", text, n,
@@ -859,8 +913,8 @@ module cse_harness (
 
   // REFINERS
   // Each refiner runs on one burst carrier: refiner 0 from a start bin drawn
-  // here, refiner 1 from the bin of its carrier's |x|^2 line 1 in the result
-  // table. Variant 1 puts both on slice 0, so that both of its taps run;
+  // here, refiner 1 from the default start bin, result word 8n + 0 [31:24].
+  // Variant 1 puts both on slice 0, so that both of its taps run;
   // other variants draw two different slices. The first REFk_CTRL write selects the tap, whose running mean then
   // settles. A second write of the same value restarts the loop alone. The
   // bench forms the taps as the slice does and runs the loop model from each
@@ -962,6 +1016,22 @@ module cse_harness (
       for (int step = 0; step < 8 && carrier_play[slice[k]][carrier[k]] != PLAY_BURST; step++) begin
         carrier[k] = (carrier[k] + 1) % 8;
       end
+
+      // Refiner 1 starts from the default bin. A carrier whose rate line is
+      // not line 1 is taken where the slice has one, so that the start word
+      // tells result word 8n + 0 from 8n + 1.
+      if (k == 1) begin
+        for (int step = 0; step < 8; step++) begin
+          int other = (carrier[1] + step) % 8;
+          int m = 8 * slice[1] + other;
+
+          if (carrier_play[slice[1]][other] == PLAY_BURST && !(slice[1] == slice[0] && other == carrier[0])
+              && model_start_bin[m] != model_line1_bin[m]) begin
+            carrier[1] = other;
+            break;
+          end
+        end
+      end
       check(carrier_play[slice[k]][carrier[k]] == PLAY_BURST, $sformatf("%s: no burst carrier for refiner %0d", text, k));
       n = 8 * slice[k] + carrier[k];
       base[k] = ADDR_REF0_CTRL + 16'(16 * k);
@@ -975,8 +1045,13 @@ module cse_harness (
         start_bin[k] = start_field;
       end else begin
         start_field = 8'd0;
-        read_register(ADDR_RESULT + 16'(4 * (8 * n + 1)), value);
-        start_bin[k] = value[31:24];
+        start_bin[k] = model_start_bin[n];
+        read_register(ADDR_RESULT + 16'(4 * (8 * n)), value);
+        check(value[31:24] == model_start_bin[n],
+              $sformatf("%s: refiner %0d default start: result word 0 of carrier %0d holds bin %0d, model %0d", text,
+                        k, n, value[31:24], model_start_bin[n]));
+        $display("%s: refiner %0d on carrier %0d starts from result word 8n + 0 bin %0d (line 1 bin %0d)", text, k,
+                 n, model_start_bin[n], model_line1_bin[n]);
       end
       ctrl[k] = {4'd0, 4'(shift[k]), start_field, 7'd0, 1'b1, 3'd0, 5'(n)};
       if (verbose) begin
@@ -1528,8 +1603,8 @@ module cse_harness (
   // negative rank follows (bins 16 and 18 of carrier 2, 17 and 19 of
   // carrier 5). The peak list holds the |x|^2 dwell's words until the x^2
   // dwell ends and the x^2 dwell's until the x^4 dwell ends, so the first
-  // census checks words 3 to 5 of both there. The first census gets every
-  // census check; the later two, for their frame counts, result words 6
+  // census checks words 0 to 5 of both there. The first census gets every
+  // census check; the later two, for their frame counts, result words 0, 6
   // and 7 and the records.
   localparam int LAST_CENSUSES = 3;
 
@@ -1625,7 +1700,7 @@ module cse_harness (
     end
   endtask
 
-  // Words 3 to 5 (lines 3 and 4, status) of a dwell still in the peak list.
+  // Words 0 to 5 of a dwell still in the peak list.
   task automatic check_dwell_peaks(input int mode, input string text);
     for (int slice = 0; slice < 4; slice++) begin
       for (int carrier = 0; carrier < 8; carrier++) begin
@@ -1633,7 +1708,7 @@ module cse_harness (
         carrier_words_t words;
 
         dwell_expectation(slice, carrier, mode, dwell_frames, 1'b0, words);
-        for (int index = 3; index < 6; index++) begin
+        for (int index = 0; index < 6; index++) begin
           logic [31:0] value;
 
           read_register(ADDR_PEAKS + 16'(4 * (8 * n + index)), value);
@@ -1644,22 +1719,37 @@ module cse_harness (
     end
   endtask
 
-  // Result words 6 and 7 only: word 6 holds the fewest frames of the three
-  // dwells, which must all reach DWELL_FRAMES.
+  // Result words 0, 6 and 7 only: word 6 holds the fewest frames of the
+  // three dwells, which must all reach DWELL_FRAMES, and words 0 and 7 the
+  // rate bin.
   task automatic check_frame_words(input int slice, input string text);
     for (int carrier = 0; carrier < 8; carrier++) begin
       int n = 8 * slice + carrier;
       carrier_words_t dwell_words [3];
       result_words_t expected;
+      logic [2:0] class_code;
+      logic [7:0] rate_bin;
 
       for (int mode = 0; mode < 3; mode++) begin
         dwell_expectation(slice, carrier, mode, dwell_frames, 1'b0, dwell_words[mode]);
       end
       expected = result_words(dwell_words[0], dwell_words[1], dwell_words[2], scoreboard.gain[slice][carrier]);
+      read_register(ADDR_RESULT + 16'(4 * (8 * n)), result_table[8 * n]);
       read_register(ADDR_RESULT + 16'(4 * (8 * n + 6)), result_table[8 * n + 6]);
       read_register(ADDR_RESULT + 16'(4 * (8 * n + 7)), result_table[8 * n + 7]);
+      check(result_table[8 * n] == expected[0],
+            $sformatf("%s: carrier %0d result word 0 is %08h, model %08h", text, n, result_table[8 * n], expected[0]));
       check(result_table[8 * n + 6] == expected[6],
             $sformatf("%s: carrier %0d result word 6 is %08h, model %08h", text, n, result_table[8 * n + 6], expected[6]));
+      classify(expected, {acc_shifts[20:16], 3'b0, acc_shifts[12:8], 3'b0, acc_shifts[4:0]}, thresholds,
+               class_code, rate_bin);
+      check(result_table[8 * n + 7] == result_word7(class_code, rate_bin),
+            $sformatf("%s: carrier %0d result word 7 is %08h, model %08h", text, n, result_table[8 * n + 7],
+                      result_word7(class_code, rate_bin)));
+      model_class[n] = class_code;
+      model_rate_bin[n] = rate_bin;
+      model_start_bin[n] = expected[0][31:24];
+      model_line1_bin[n] = expected[1][31:24];
     end
   endtask
 
diff --git a/tests/unit/rate_word_tb.sv b/tests/unit/rate_word_tb.sv
index 73d6d5e..1ab3ced 100644
--- a/tests/unit/rate_word_tb.sv
+++ b/tests/unit/rate_word_tb.sv
@@ -1,4 +1,4 @@
-// Census of roll-off 0.2 carriers on the top, checking that peak list word 8n + 6 keeps the symbol-rate line.
+// Census of roll-off 0.2 carriers on the top, checking that the symbol-rate line reaches peak list word 8n + 6, result word 8n + 0, the record and the default start bin.
 `timescale 1ns/1ps
 
 module rate_word_tb;
@@ -33,6 +33,7 @@ module rate_word_tb;
   localparam int FRAME_WAIT = 6_000;         // cycles after a burst for its frame to be counted
   localparam int GAIN_MARK = 7;              // written before the census, never the estimate's
   localparam longint CYCLE_LIMIT = 12_000_000;
+  localparam int REF_START_WAIT = 64;        // clk cycles from a REFk_CTRL write to the FREQ read
 
   // CLOCKS AND RESETS
   logic clk = 1'b0;
@@ -198,6 +199,25 @@ module rate_word_tb;
     play[slice] = mode;
   endtask
 
+  // RECORDS
+  // rec_ready is held high, so every beat moves in the cycle it is offered.
+  logic [63:0] record_beat0 [32];
+  int          record_count [32];
+
+  initial begin
+    for (int n = 0; n < 32; n++) begin
+      record_beat0[n] = '0;
+      record_count[n] = 0;
+    end
+  end
+
+  always @(posedge clk) begin
+    if (rst_n && rec_valid === 1'b1 && rec_last === 1'b0 && rec_data[63:56] == 8'hA5) begin
+      record_beat0[rec_data[55:51]] <= rec_data;
+      record_count[rec_data[55:51]] <= record_count[rec_data[55:51]] + 1;
+    end
+  end
+
   // CHECKS
   int errors = 0;
 
@@ -254,6 +274,7 @@ module rate_word_tb;
     logic        sent [CASES];
     logic        pending;
     longint      burst_end;
+    string       bins_text;
 
     // word that must hold the symbol-rate line, 6 unless a bad input asks
     word_index = 6;
@@ -407,6 +428,8 @@ module rate_word_tb;
       logic [31:0] peaks [8];
       logic [2:0] class_code;
       logic [7:0] rate_bin;
+      logic [31:0] rule_word;
+      logic [15:0] reference;
       int gain_model;
       int n;
 
@@ -462,17 +485,49 @@ module rate_word_tb;
         check(int'(result[1][31:24]) == case_hump[c],
               $sformatf("carrier %0d: line 1 at bin %0d, expected bin %0d", n, result[1][31:24], case_hump[c]));
       end
-      $display("FIGURE rate_word carrier %0d %s seed %0d line %0.0f: word 8n+6 bin %0d score %0d tap_shift %0d, line 1 bin %0d score %0d tap_shift %0d, record rate bin %0d class %0d, %0d bursts for 64 frames",
+      // RATE BIN AND DEFAULT START BIN
+      // Result word 8n + 0 [31:24] carries the line, and the classifier
+      // passes it to word 7 and the record. A REFk_CTRL write with start bin
+      // 0 loads it as the start word; the streams are silent by now, so no
+      // tap moves the word before it is read. TAP_SHIFT follows the score of
+      // the line that word 0 names.
+      check(int'(result[0][31:24]) == int'(case_line[c]),
+            $sformatf("carrier %0d: result word 8n + 0 holds rate bin %0d, expected %0.0f", n, result[0][31:24],
+                      case_line[c]));
+      check(rate_bin == expected_result[0][31:24] && class_code != CLASS_NONE,
+            $sformatf("carrier %0d: model class %0d rate bin %0d, result word 0 bin %0d", n, class_code, rate_bin,
+                      expected_result[0][31:24]));
+      check(int'(result[7][15:8]) == int'(case_line[c]),
+            $sformatf("carrier %0d: result word 7 rate bin %0d, expected %0.0f", n, result[7][15:8], case_line[c]));
+      check(record_count[n] == 1, $sformatf("carrier %0d: %0d records", n, record_count[n]));
+      check(int'(record_beat0[n][47:40]) == int'(case_line[c]) && record_beat0[n][47:40] == rate_bin
+            && record_beat0[n][50:48] == class_code,
+            $sformatf("carrier %0d: record rate bin %0d class %0d, expected bin %0.0f, model bin %0d class %0d", n,
+                      record_beat0[n][47:40], record_beat0[n][50:48], case_line[c], rate_bin, class_code));
+
+      rule_word = (result[1][31:24] == result[0][31:24]) ? result[1] : peaks[6];
+      reference = ADDR_REF0_CTRL + 16'(16 * (c % 2));
+      u_ahb.write(reference, {4'd0, 4'(tap_shift(rule_word, DWELL, 6)), 8'd0, 7'd0, 1'b1, 3'd0, 5'(n)});
+      wait_clk(REF_START_WAIT);
+      u_ahb.read(reference + 16'h8, value);
+      check(value == {8'(int'(case_line[c])), 24'd0} && value == {expected_result[0][31:24], 24'd0},
+            $sformatf("carrier %0d: REF%0d_FREQ %08h after a start with start bin 0, expected bin %0.0f, model bin %0d",
+                      n, c % 2, value, case_line[c], expected_result[0][31:24]));
+
+      $display("FIGURE rate_word carrier %0d %s seed %0d line %0.0f: word 8n+6 bin %0d score %0d tap_shift %0d, line 1 bin %0d score %0d tap_shift %0d, word 8n+0 bin %0d, record rate bin %0d class %0d, default start word %08h tap_shift %0d, %0d bursts for 64 frames",
                n, kind_name(case_kind[c], 4), case_seed[c], case_line[c], peaks[6][31:24], peaks[6][23:0],
                tap_shift(peaks[6], DWELL, 6), result[1][31:24], result[1][23:0], tap_shift(result[1], DWELL, 6),
-               result[7][15:8], result[7][2:0], tries[c] - early_tries[c]);
+               result[0][31:24], record_beat0[n][47:40], record_beat0[n][50:48], value,
+               tap_shift(rule_word, DWELL, 6), tries[c] - early_tries[c]);
+      bins_text = {bins_text, (c == 0) ? "" : (c == CASES - 1) ? " and " : ", ", $sformatf("%0.0f", case_line[c])};
     end
 
     $display("rate_word: longest wait for a paced frame %0d cycles, paced dwell done at cycle %0d, run ended at cycle %0d",
              longest_wait, last_paced_cycle, cycle);
     errors += u_ahb.errors;
     if (errors == 0) begin
-      $display("rate_word: %0d carriers, word 6 holds the symbol-rate line and matches the model", CASES);
+      $display("rate_word: %0d carriers, peak list word 6, result word 0, the record's rate bin and the default start bin hold the symbol-rate line (bins %s) and match the model",
+               CASES, bins_text);
       $display("BENCH PASS");
     end else begin
       $display("BENCH FAIL (%0d errors)", errors);
