diff -ruN a/model/cse_model_pkg.sv b/model/cse_model_pkg.sv
--- a/model/cse_model_pkg.sv
+++ b/model/cse_model_pkg.sv
@@ -260,7 +260,10 @@
   // candidates are k = 2..127 and the rank is S - P[k-2] - P[k+2], but at
   // k = 127 it is S - 2 P[125], since P[129] mirrors P[127] in |x|^2; in MODE_SQ
   // and MODE_QUAD every k is a candidate and the rank is S. Every line's word
-  // carries its score; words 1 to 4 of a missing line are 0.
+  // carries its score; words 1 to 4 of a missing line are 0. In MODE_ENV word
+  // 0 [31:24] is the bin of the symbol-rate line, line 2 where it lies above
+  // line 1 and twice its rank is at least line 1's rank, line 1 otherwise, and
+  // 0 without a line; in MODE_SQ and MODE_QUAD it is 0.
   function automatic bit ahead(input longint value, input int bin, input longint other_value, input int other_bin);
     return value > other_value || (value == other_value && bin < other_bin);
   endfunction
@@ -271,6 +274,7 @@
     longint rank[BINS];
     bit candidate[BINS];
     int chosen[4];
+    int rate;
     bit env;
     int first;
     int last;
@@ -304,7 +308,14 @@
         candidate[chosen[line]] = 1'b0;
       end
     end
-    words[0] = {8'd0, float24(sums[0])};
+    rate = 0;
+    if (env && chosen[0] >= 0) begin
+      rate = chosen[0];
+      if (chosen[1] > chosen[0] && 2 * rank[chosen[1]] >= rank[chosen[0]]) begin
+        rate = chosen[1];
+      end
+    end
+    words[0] = {8'(rate), float24(sums[0])};
     for (int line = 0; line < 4; line++) begin
       if (chosen[line] >= 0) begin
         words[line + 1] = {8'(chosen[line]), float24(score[chosen[line]])};
@@ -432,6 +443,7 @@
   // RESULT WORDS
   // Words 0..6 of a carrier in the result table after a census: bin-0 and
   // line 1 of each dwell, then fewest frames, saturation, early end, gain.
+  // Word 0 [31:24] carries the |x|^2 dwell's symbol-rate bin.
   typedef logic [31:0] result_words_t[7];
 
   function automatic result_words_t result_words(input carrier_words_t env, input carrier_words_t square,
@@ -595,7 +607,7 @@
     end else begin
       class_code = CLASS_PSK8;
     end
-    rate_bin = (class_code == CLASS_NONE) ? 8'd0 : words[1][31:24];
+    rate_bin = words[0][31:24];
   endfunction
 
   function automatic logic [31:0] result_word7(input logic [2:0] class_code, input logic [7:0] rate_bin);
diff -ruN a/tb/census_scoreboard_pkg.sv b/tb/census_scoreboard_pkg.sv
--- a/tb/census_scoreboard_pkg.sv
+++ b/tb/census_scoreboard_pkg.sv
@@ -15,6 +15,10 @@
     int            gain [4][8];
     power_frame_t  power [4][8][3];
     bit            power_valid [4][8][3];
+    bit            rate_edge;                   // twice line 2's rank equals line 1's
+    bit            rate_below;                  // line 2 below line 1 with 2 R2 >= R1, so line 1
+    int            rate_line_one;               // bins of lines 1 and 2 by the rule, 0 missing
+    int            rate_line_two;
 
     function new();
       for (int slice = 0; slice < 4; slice++) begin
@@ -74,6 +78,81 @@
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
diff -ruN a/tb/cse_harness.sv b/tb/cse_harness.sv
--- a/tb/cse_harness.sv
+++ b/tb/cse_harness.sv
@@ -50,6 +50,7 @@
   longint       clk_cycle;
   longint       core_release_cycle;
   random_source random;
+  int           rate_lines [5];                // rate lines: line 1, line 2, none, 2 R2 = R1, line 1 above line 2
 
   // STREAMS
   stream_driver u_stream0 (.clk(clk), .valid(ch_valid[0]), .tag(ch_tag[0]), .sample_i(ch_i[0]), .sample_q(ch_q[0]));
@@ -109,6 +110,8 @@
   task automatic finish_run();
     int total = errors + u_ahb.errors + u_records.errors;
 
+    $display("run %s: rate line at line 1 for %0d carriers, at line 2 for %0d, none for %0d, %0d with 2 R2 = R1, %0d at line 1 for a line 2 below it with 2 R2 >= R1",
+             test_name, rate_lines[0], rate_lines[1], rate_lines[2], rate_lines[3], rate_lines[4]);
     $display("run %s seed %0d: %0d bench errors, %0d bus faults, %0d record faults",
              test_name, seed, errors, u_ahb.errors, u_records.errors);
     if (total == 0) begin
@@ -269,6 +272,7 @@
   initial begin
     scoreboard = new();
     errors = 0;
+    rate_lines = '{0, 0, 0, 0, 0};
     clk_cycle = 0;
     watchdog_ns = 12_000_000;
     test_name = "classify";
@@ -319,6 +323,7 @@
   // REGISTER ACCESS
   localparam logic [31:0] ACC_SHIFT_RESET = 32'h000B_0606;
   localparam logic [31:0] REF_GAIN_RESET = 32'hE915_0A16;
+  localparam logic [31:0] REF_GAIN_FIELDS = 32'hFF1F_0F1F;   // [4:0], [11:8], [20:16], [27:24], [31:28]
   localparam int CORE_RESET_MIN = 4;           // clk cycles, interface document
   localparam int AHB_RESET_MIN = 2;            // hclk cycles, interface document
   localparam int READY_BOUND = 16;             // hclk cycles from core reset release to OKAY
@@ -378,6 +383,7 @@
 
   // RESET VALUES
   typedef struct {
+    string       name;
     logic [15:0] addr;
     logic [31:0] value;
     logic [31:0] mask;                         // bits that read back what was written
@@ -385,9 +391,10 @@
 
   register_t registers[$];
 
-  function automatic register_t make_register(input logic [15:0] addr, input logic [31:0] value,
+  function automatic register_t make_register(input string name, input logic [15:0] addr, input logic [31:0] value,
                                               input logic [31:0] mask);
     register_t entry;
+    entry.name = name;
     entry.addr = addr;
     entry.value = value;
     entry.mask = mask;
@@ -396,31 +403,37 @@
 
   function automatic void build_register_table();
     registers = {};
-    registers.push_back(make_register(ADDR_ID, ID_VALUE, 32'h0));
-    registers.push_back(make_register(ADDR_CTRL, 32'h0000_00F0, 32'h0000_00F0));
-    registers.push_back(make_register(ADDR_STATUS, 32'h0, 32'h0));
-    registers.push_back(make_register(ADDR_DWELL_FRAMES, 32'h0000_0040, 32'h0000_1FFF));
-    registers.push_back(make_register(ADDR_DWELL_CYCLES, 32'h0100_0000, 32'hFFFF_FFFF));
-    registers.push_back(make_register(ADDR_SILENCE, 32'h0000_0400, 32'h0000_FFFF));
-    registers.push_back(make_register(ADDR_LANE_OFFSET, 32'h0000_0226, 32'h0000_07FF));
-    registers.push_back(make_register(ADDR_ACC_SHIFT, ACC_SHIFT_RESET, 32'h001F_1F1F));
+    registers.push_back(make_register("ID", ADDR_ID, ID_VALUE, 32'h0));
+    registers.push_back(make_register("CTRL", ADDR_CTRL, 32'h0000_00F0, 32'h0000_00F0));
+    registers.push_back(make_register("STATUS", ADDR_STATUS, 32'h0, 32'h0));
+    registers.push_back(make_register("DWELL_FRAMES", ADDR_DWELL_FRAMES, 32'h0000_0040, 32'h0000_1FFF));
+    registers.push_back(make_register("DWELL_CYCLES", ADDR_DWELL_CYCLES, 32'h0100_0000, 32'hFFFF_FFFF));
+    registers.push_back(make_register("SILENCE", ADDR_SILENCE, 32'h0000_0400, 32'h0000_FFFF));
+    registers.push_back(make_register("LANE_OFFSET", ADDR_LANE_OFFSET, 32'h0000_0226, 32'h0000_07FF));
+    registers.push_back(make_register("ACC_SHIFT", ADDR_ACC_SHIFT, ACC_SHIFT_RESET, 32'h001F_1F1F));
     for (int k = 0; k < 8; k++) begin
-      registers.push_back(make_register(ADDR_THRESH + 16'(4 * k), THRESH_DEFAULT[k], 32'hFFFF_FFFF));
+      registers.push_back(make_register($sformatf("THRESH%0d", k), ADDR_THRESH + 16'(4 * k), THRESH_DEFAULT[k],
+                                        32'hFFFF_FFFF));
     end
     for (int r = 0; r < 2; r++) begin
-      registers.push_back(make_register(ADDR_REF0_CTRL + 16'(16 * r), 32'h0, 32'h0FFF_011F));
-      registers.push_back(make_register(ADDR_REF0_GAIN + 16'(16 * r), REF_GAIN_RESET, 32'hFFFF_FFFF));
-      registers.push_back(make_register(ADDR_REF0_FREQ + 16'(16 * r), 32'h0, 32'h0));
-      registers.push_back(make_register(ADDR_REF0_STATUS + 16'(16 * r), 32'h0, 32'h0));
-    end
-    registers.push_back(make_register(ADDR_OVERRUN, 32'h0, 32'h0));
-    registers.push_back(make_register(ADDR_PENDING, 32'h0, 32'h0));
-    for (int slice = 0; slice < 4; slice++) begin
-      registers.push_back(make_register(ADDR_FRAME_COUNT + 16'(4 * slice), 32'h0, 32'h0));
-      registers.push_back(make_register(ADDR_STALL_COUNT + 16'(4 * slice), 32'h0, 32'h0));
+      registers.push_back(make_register($sformatf("REF%0d_CTRL", r), ADDR_REF0_CTRL + 16'(16 * r), 32'h0,
+                                        32'h0FFF_011F));
+      registers.push_back(make_register($sformatf("REF%0d_GAIN", r), ADDR_REF0_GAIN + 16'(16 * r), REF_GAIN_RESET,
+                                        REF_GAIN_FIELDS));
+      registers.push_back(make_register($sformatf("REF%0d_FREQ", r), ADDR_REF0_FREQ + 16'(16 * r), 32'h0, 32'h0));
+      registers.push_back(make_register($sformatf("REF%0d_STATUS", r), ADDR_REF0_STATUS + 16'(16 * r), 32'h0,
+                                        32'h0));
+    end
+    registers.push_back(make_register("OVERRUN", ADDR_OVERRUN, 32'h0, 32'h0));
+    registers.push_back(make_register("PENDING", ADDR_PENDING, 32'h0, 32'h0));
+    for (int slice = 0; slice < 4; slice++) begin
+      registers.push_back(make_register($sformatf("FRAME_COUNT[%0d]", slice), ADDR_FRAME_COUNT + 16'(4 * slice),
+                                        32'h0, 32'h0));
+      registers.push_back(make_register($sformatf("STALL_COUNT[%0d]", slice), ADDR_STALL_COUNT + 16'(4 * slice),
+                                        32'h0, 32'h0));
     end
     for (int n = 0; n < 32; n++) begin
-      registers.push_back(make_register(ADDR_GAIN + 16'(4 * n), 32'h0, 32'h0000_000F));
+      registers.push_back(make_register($sformatf("GAIN[%0d]", n), ADDR_GAIN + 16'(4 * n), 32'h0, 32'h0000_000F));
     end
   endfunction
 
@@ -462,7 +475,37 @@
     end
   endtask
 
+  // UNLISTED BITS
+  // Each read-write register is written with all ones and then with ones in
+  // its unlisted bits alone, and must read back its fields only. CTRL keeps
+  // START at 0 and takes RUN only with SLICE_EN clear, so no census starts.
+  task automatic check_register_fields();
+    build_register_table();
+    foreach (registers[r]) begin
+      logic [31:0] writes[$];
+      logic [31:0] reads[$];
+
+      if (registers[r].mask == 32'h0) begin
+        continue;
+      end
+      if (registers[r].addr == ADDR_CTRL) begin
+        writes = {32'hFFFF_FF0D, 32'hFFFF_FFFC, 32'hFFFF_FF0C};
+        reads = {32'h0000_0001, 32'h0000_00F0, 32'h0000_0000};
+      end else begin
+        writes = {32'hFFFF_FFFF, ~registers[r].mask};
+        reads = {registers[r].mask, 32'h0};
+      end
+      foreach (writes[n]) begin
+        write_register(registers[r].addr, writes[n]);
+        expect_register(registers[r].addr, reads[n],
+                        $sformatf("%s after a write of %08h", registers[r].name, writes[n]));
+      end
+    end
+  endtask
+
   // CENSUS CONTROL
+  // The runs configure the dwells only while no census runs, so every dwell
+  // of the next census takes these shifts.
   task automatic configure_dwells(input int frames, input int cycles, input int silence,
                                   input int offset, input logic [31:0] shifts);
     write_register(ADDR_DWELL_FRAMES, 32'(frames));
@@ -470,6 +513,7 @@
     write_register(ADDR_SILENCE, 32'(silence));
     write_register(ADDR_LANE_OFFSET, 32'(offset));
     write_register(ADDR_ACC_SHIFT, shifts);
+    set_census_shifts(shifts);
   endtask
 
   task automatic start_census(input logic [3:0] slices);
@@ -516,6 +560,9 @@
     power_up();
     check_reset_values("after power-up");
 
+    // fields of every writable register, unlisted bits included
+    check_register_fields();
+
     // read-back of every writable field
     write_random_registers();
     check_written_registers("read-back");
@@ -644,9 +691,14 @@
   logic [31:0] thresholds [8];
   int          census_count [4];               // censuses completed per slice since reset
   int          dwell_frames;
-  logic [31:0] acc_shifts;
+  logic [31:0] acc_shifts;                     // ACC_SHIFT as last written
+  logic [31:0] census_shifts [4];              // ACC_SHIFT fields that each dwell of the slice's census took
   int          expected_frames [4][8][3];
   logic        expected_short [4][3];
+  logic [2:0]  model_class [32];               // class of carrier n by the model
+  logic [7:0]  model_rate_bin [32];            // record's coarse symbol-rate bin by the model
+  logic [7:0]  model_start_bin [32];           // result word 8n + 0 [31:24] by the model
+  logic [7:0]  model_line1_bin [32];           // result word 8n + 1 [31:24] by the model
 
   function automatic void clear_expectations();
     for (int slice = 0; slice < 4; slice++) begin
@@ -657,20 +709,35 @@
       thresholds[k] = THRESH_DEFAULT[k];
     end
     acc_shifts = ACC_SHIFT_RESET;
+    for (int slice = 0; slice < 4; slice++) begin
+      census_shifts[slice] = ACC_SHIFT_RESET;
+    end
   endfunction
 
   function automatic logic carrier_present(input int slice, input int carrier);
     return carrier_play[slice][carrier] != PLAY_OFF;
   endfunction
 
-  function automatic int shift_of(input int mode);
-    return int'((acc_shifts >> (8 * mode)) & 32'h1F);
+  function automatic void set_census_shifts(input logic [31:0] shifts);
+    acc_shifts = shifts & 32'h001F_1F1F;
+    for (int slice = 0; slice < 4; slice++) begin
+      census_shifts[slice] = acc_shifts;
+    end
+  endfunction
+
+  function automatic int shift_of(input int slice, input int mode);
+    return int'((census_shifts[slice] >> (8 * mode)) & 32'h1F);
+  endfunction
+
+  // The classifier's shifts in the register's layout: those of the dwells.
+  function automatic logic [20:0] classifier_shifts(input int slice);
+    return census_shifts[slice][20:0] & 21'h1F_1F1F;
   endfunction
 
   // Peak words of one carrier after a given number of frames of its burst.
   function automatic void dwell_expectation(input int slice, input int carrier, input int mode, input int frames,
                                             input logic ended, output carrier_words_t words);
-    scoreboard.dwell_words(slice, carrier, mode, frames, shift_of(mode), ended, words);
+    scoreboard.dwell_words(slice, carrier, mode, frames, shift_of(slice, mode), ended, words);
   endfunction
 
   task automatic read_tables(input int slice);
@@ -744,6 +811,7 @@
       result_words_t expected;
       logic [2:0] class_code;
       logic [7:0] rate_bin;
+      int rule_bin;
 
       for (int mode = 0; mode < 3; mode++) begin
         dwell_expectation(slice, carrier, mode, expected_frames[slice][carrier][mode], short_dwell[mode],
@@ -751,6 +819,42 @@
       end
       expected = result_words(dwell_words[0], dwell_words[1], dwell_words[2], scoreboard.gain[slice][carrier]);
 
+      // symbol-rate line: the model's |x|^2 index 0 [31:24] held to the rule
+      // on lines 1 and 2 (line 2 where its bin is above line 1's and
+      // 2 R2 >= R1), formed here from the same sums
+      rule_bin = scoreboard.rate_line_bin(slice, carrier, 0, expected_frames[slice][carrier][0],
+                                           shift_of(slice, 0));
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
@@ -771,11 +875,20 @@
       end
 
       // word 7: the model's class of the model's words
-      classify(expected, {acc_shifts[20:16], 3'b0, acc_shifts[12:8], 3'b0, acc_shifts[4:0]}, thresholds,
-               class_code, rate_bin);
+      classify(expected, classifier_shifts(slice), thresholds, class_code, rate_bin);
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
@@ -804,7 +917,7 @@
           logic [63:0] beat0;
 
           copies++;
-          beat0 = {8'hA5, 5'(n), result_table[8 * n + 7][2:0], result_table[8 * n + 7][15:8],
+          beat0 = {8'hA5, 5'(n), model_class[n], model_rate_bin[n],
                    result_table[8 * n + 6][19:16], result_table[8 * n + 6][13], result_table[8 * n + 6][14],
                    1'b0, 4'h0, result_table[8 * n + 6][12:0], 16'(census_count[slice])};
           check(record.beat0 == beat0, $sformatf("%s: record of carrier %0d is %016h, expected %016h", text, n,
@@ -859,8 +972,8 @@
 
   // REFINERS
   // Each refiner runs on one burst carrier: refiner 0 from a start bin drawn
-  // here, refiner 1 from the bin of its carrier's |x|^2 line 1 in the result
-  // table. Variant 1 puts both on slice 0, so that both of its taps run;
+  // here, refiner 1 from the default start bin, result word 8n + 0 [31:24].
+  // Variant 1 puts both on slice 0, so that both of its taps run;
   // other variants draw two different slices. The first REFk_CTRL write selects the tap, whose running mean then
   // settles. A second write of the same value restarts the loop alone. The
   // bench forms the taps as the slice does and runs the loop model from each
@@ -962,6 +1075,22 @@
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
@@ -975,8 +1104,13 @@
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
@@ -1528,8 +1662,8 @@
   // negative rank follows (bins 16 and 18 of carrier 2, 17 and 19 of
   // carrier 5). The peak list holds the |x|^2 dwell's words until the x^2
   // dwell ends and the x^2 dwell's until the x^4 dwell ends, so the first
-  // census checks words 3 to 5 of both there. The first census gets every
-  // census check; the later two, for their frame counts, result words 6
+  // census checks words 0 to 5 of both there. The first census gets every
+  // census check; the later two, for their frame counts, result words 0, 6
   // and 7 and the records.
   localparam int LAST_CENSUSES = 3;
 
@@ -1625,7 +1759,7 @@
     end
   endtask
 
-  // Words 3 to 5 (lines 3 and 4, status) of a dwell still in the peak list.
+  // Words 0 to 5 of a dwell still in the peak list.
   task automatic check_dwell_peaks(input int mode, input string text);
     for (int slice = 0; slice < 4; slice++) begin
       for (int carrier = 0; carrier < 8; carrier++) begin
@@ -1633,7 +1767,7 @@
         carrier_words_t words;
 
         dwell_expectation(slice, carrier, mode, dwell_frames, 1'b0, words);
-        for (int index = 3; index < 6; index++) begin
+        for (int index = 0; index < 6; index++) begin
           logic [31:0] value;
 
           read_register(ADDR_PEAKS + 16'(4 * (8 * n + index)), value);
@@ -1644,22 +1778,36 @@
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
+      classify(expected, classifier_shifts(slice), thresholds, class_code, rate_bin);
+      check(result_table[8 * n + 7] == result_word7(class_code, rate_bin),
+            $sformatf("%s: carrier %0d result word 7 is %08h, model %08h", text, n, result_table[8 * n + 7],
+                      result_word7(class_code, rate_bin)));
+      model_class[n] = class_code;
+      model_rate_bin[n] = rate_bin;
+      model_start_bin[n] = expected[0][31:24];
+      model_line1_bin[n] = expected[1][31:24];
     end
   endtask
 
@@ -1726,6 +1874,182 @@
     end
   endtask
 
+  // SHIFTS OF THE DWELLS
+  // An ACC_SHIFT write in a census reaches only the dwells configured after
+  // it, and the classifier takes back the shifts that the dwells used. One
+  // slice runs two censuses of one frame a dwell. In the first the write
+  // follows a carrier's x^4 words in the result table, which the sequencer
+  // writes only after it has configured that dwell, and comes before the
+  // last such words of the slice, so before the classifier starts. In the
+  // second it follows carrier 0's |x|^2 words in the peak list and comes
+  // before carrier 7's, so before the x^2 dwell is configured. The |x|^2
+  // dwell then keeps the shift it had, and the x^2 and x^4 dwells take the
+  // new ones.
+  localparam logic [31:0] SHIFT_AFTER_QUAD = 32'h000B_1006;
+  localparam logic [31:0] SHIFT_IN_ENVELOPE = 32'h000A_0802;
+  localparam int CLEAR_CYCLES = 300;           // past the clearing of the tables after the reset
+
+  // Restarts the slice's bursts together, so that their gaps coincide. With
+  // gaps apart, six captures for eight carriers can each be given in mid
+  // burst, released in the gap and given again in mid burst, and a dwell can
+  // then go on without a frame.
+  task automatic align_bursts(input int slice, input int start);
+    for (int carrier = 0; carrier < 8; carrier++) begin
+      case (slice)
+        0: u_stream0.play_burst(carrier, burst_gap, start);
+        1: u_stream1.play_burst(carrier, burst_gap, start);
+        2: u_stream2.play_burst(carrier, burst_gap, start);
+        default: u_stream3.play_burst(carrier, burst_gap, start);
+      endcase
+    end
+  endtask
+
+  // Polls a word of the result table or the peak list until it is no longer old.
+  task automatic wait_word_change(input logic [15:0] addr, input logic [31:0] old, input longint cycle_limit,
+                                  input string text);
+    logic [31:0] value;
+    longint first = clk_cycle;
+
+    forever begin
+      read_register(addr, value);
+      if (value != old) begin
+        break;
+      end
+      if (clk_cycle - first > cycle_limit) begin
+        check(1'b0, $sformatf("%s: 0x%04h still %08h after %0d cycles", text, addr, value, clk_cycle - first));
+        break;
+      end
+    end
+  endtask
+
+  // Result words of a carrier by the model, every dwell of dwell_frames frames.
+  function automatic result_words_t model_result_words(input int slice, input int carrier);
+    carrier_words_t dwell_words [3];
+
+    for (int mode = 0; mode < 3; mode++) begin
+      dwell_expectation(slice, carrier, mode, dwell_frames, 1'b0, dwell_words[mode]);
+    end
+    return result_words(dwell_words[0], dwell_words[1], dwell_words[2], scoreboard.gain[slice][carrier]);
+  endfunction
+
+  // Result word 4 or 5 of the carrier that the x^4 dwell leaves nonzero, -1 for neither.
+  function automatic int quad_word(input int slice, input int carrier);
+    result_words_t expected = model_result_words(slice, carrier);
+
+    if (expected[4] != 32'h0) begin
+      return 4;
+    end
+    return (expected[5] != 32'h0) ? 5 : -1;
+  endfunction
+
+  // Carriers of the slice to which the model gives another class under the
+  // given classifier shifts, with the dwells' words unchanged.
+  function automatic int class_changes(input int slice, input logic [20:0] shifts);
+    int changes = 0;
+
+    for (int carrier = 0; carrier < 8; carrier++) begin
+      logic [2:0] class_code;
+      logic [7:0] rate_bin;
+
+      classify(model_result_words(slice, carrier), shifts & 21'h1F_1F1F, thresholds, class_code, rate_bin);
+      if (class_code != model_class[8 * slice + carrier]) begin
+        changes++;
+      end
+    end
+    return changes;
+  endfunction
+
+  task automatic run_dwell_shifts();
+    int slice = seed % 4;
+    logic [3:0] slices = 4'(1 << slice);
+    logic [31:0] status;
+    logic [31:0] value;
+    logic [31:0] earlier;
+    logic [31:0] first_old;
+    logic [31:0] last_old;
+    carrier_words_t words;
+    int first_carrier = -1;
+    int last_carrier = -1;
+    int first_index;
+    int last_index;
+    int changes;
+
+    clear_expectations();
+    power_up();
+    burst_gap = BURST_GAP;
+    for (int carrier = 0; carrier < 8; carrier++) begin
+      load_carrier(slice, carrier, census_carrier(slice, carrier, seed), PLAY_BURST, -1);
+    end
+    align_bursts(slice, random.below(BINS));
+    dwell_frames = 1;
+    configure_dwells(dwell_frames, 32'h0100_0000, BURST_SILENCE, 550, ACC_SHIFT_RESET);
+
+    // FIRST CENSUS, WRITE AFTER THE X^4 DWELL IS CONFIGURED
+    // The table is clear after the reset, so the first nonzero x^4 word of
+    // a carrier is this census's.
+    expect_estimate(slice);
+    for (int carrier = 0; carrier < 8; carrier++) begin
+      if (quad_word(slice, carrier) >= 0) begin
+        if (first_carrier < 0) begin
+          first_carrier = carrier;
+        end
+        last_carrier = carrier;
+      end
+    end
+    check(first_carrier >= 0 && last_carrier > first_carrier,
+          $sformatf("stimulus: x^4 words at carriers %0d to %0d of slice %0d, two needed", first_carrier,
+                    last_carrier, slice));
+    first_index = quad_word(slice, first_carrier);
+    last_index = quad_word(slice, last_carrier);
+    start_census(slices);
+    wait_clk(CLEAR_CYCLES);
+    wait_word_change(ADDR_RESULT + 16'(4 * (64 * slice + 8 * first_carrier + first_index)), 32'h0, 400000,
+                     $sformatf("x^4 words of carrier %0d", 8 * slice + first_carrier));
+    write_register(ADDR_ACC_SHIFT, SHIFT_AFTER_QUAD);
+    acc_shifts = SHIFT_AFTER_QUAD;
+    read_register(ADDR_RESULT + 16'(4 * (64 * slice + 8 * last_carrier + last_index)), value);
+    check(value == 32'h0, $sformatf("bench timing: ACC_SHIFT written after the x^4 words of carrier %0d",
+                                    8 * slice + last_carrier));
+    wait_censuses(1, 400000, status);
+    expect_register(ADDR_ACC_SHIFT, SHIFT_AFTER_QUAD, "ACC_SHIFT written in the census");
+    expect_estimate(slice);
+    census_count[slice]++;
+    check_census_tables(slice, 1'b1, "ACC_SHIFT written once the x^4 dwell is configured");
+    check_census_records(slice, "ACC_SHIFT written once the x^4 dwell is configured");
+    changes = class_changes(slice, acc_shifts[20:0]);
+    $display("slice %0d: dwells at shifts %08h, %08h written once the x^4 dwell is configured; %0d classes differ under the written value",
+             slice, census_shifts[slice], acc_shifts, changes);
+    check(changes > 0, "stimulus: the written ACC_SHIFT would change no class");
+
+    // SECOND CENSUS, WRITE IN THE |X|^2 DWELL
+    earlier = acc_shifts;
+    first_old = peak_list[64 * slice];
+    last_old = peak_list[64 * slice + 56];
+    census_shifts[slice] = (SHIFT_IN_ENVELOPE & 32'h001F_1F00) | (earlier & 32'h0000_001F);
+    dwell_expectation(slice, 0, 0, dwell_frames, 1'b0, words);
+    check(words[0] != first_old, "stimulus: carrier 0's |x|^2 word 0 equals its x^4 word 0");
+    dwell_expectation(slice, 7, 0, dwell_frames, 1'b0, words);
+    check(words[0] != last_old, "stimulus: carrier 7's |x|^2 word 0 equals its x^4 word 0");
+    start_census(slices);
+    wait_word_change(ADDR_PEAKS + 16'(4 * 64 * slice), first_old, 400000,
+                     $sformatf("|x|^2 words of carrier %0d", 8 * slice));
+    write_register(ADDR_ACC_SHIFT, SHIFT_IN_ENVELOPE);
+    acc_shifts = SHIFT_IN_ENVELOPE;
+    read_register(ADDR_PEAKS + 16'(4 * (64 * slice + 56)), value);
+    check(value == last_old, $sformatf("bench timing: ACC_SHIFT written after the |x|^2 words of carrier %0d",
+                                       8 * slice + 7));
+    wait_censuses(2, 400000, status);
+    expect_estimate(slice);
+    census_count[slice]++;
+    check_census_tables(slice, 1'b1, "ACC_SHIFT written in the |x|^2 dwell");
+    check_census_records(slice, "ACC_SHIFT written in the |x|^2 dwell");
+    changes = class_changes(slice, acc_shifts[20:0]);
+    $display("slice %0d: dwells at shifts %08h, %08h written in the |x|^2 dwell; %0d classes differ under the written value, %0d under the census's first",
+             slice, census_shifts[slice], acc_shifts, changes, class_changes(slice, earlier[20:0]));
+    check(changes > 0 && class_changes(slice, earlier[20:0]) > 0,
+          "stimulus: the written ACC_SHIFT or the census's first changes no class");
+  endtask
+
   // SILENT CARRIERS
   // After a first census, carrier 5 of every slice goes silent between
   // censuses and carrier 2 stops in the middle of a burst during the second
diff -ruN a/tb/uvira_cse_tb.sv b/tb/uvira_cse_tb.sv
--- a/tb/uvira_cse_tb.sv
+++ b/tb/uvira_cse_tb.sv
@@ -122,6 +122,7 @@
       "reset_frame": u_harness.run_reset_frame();
       "ahb_errors": u_harness.run_ahb_errors();
       "resets": u_harness.run_resets();
+      "dwell_shifts": u_harness.run_dwell_shifts();
       default: u_harness.check(1'b0, $sformatf("no run named %s in this bench", test_name));
     endcase
 
