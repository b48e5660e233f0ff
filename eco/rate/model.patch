diff --git a/model/cse_model_pkg.sv b/model/cse_model_pkg.sv
index db5ee95..8e1f0b5 100644
--- a/model/cse_model_pkg.sv
+++ b/model/cse_model_pkg.sv
@@ -260,7 +260,10 @@ package cse_model_pkg;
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
@@ -271,6 +274,7 @@ package cse_model_pkg;
     longint rank[BINS];
     bit candidate[BINS];
     int chosen[4];
+    int rate;
     bit env;
     int first;
     int last;
@@ -304,7 +308,14 @@ package cse_model_pkg;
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
@@ -432,6 +443,7 @@ package cse_model_pkg;
   // RESULT WORDS
   // Words 0..6 of a carrier in the result table after a census: bin-0 and
   // line 1 of each dwell, then fewest frames, saturation, early end, gain.
+  // Word 0 [31:24] carries the |x|^2 dwell's symbol-rate bin.
   typedef logic [31:0] result_words_t[7];
 
   function automatic result_words_t result_words(input carrier_words_t env, input carrier_words_t square,
@@ -595,7 +607,7 @@ package cse_model_pkg;
     end else begin
       class_code = CLASS_PSK8;
     end
-    rate_bin = (class_code == CLASS_NONE) ? 8'd0 : words[1][31:24];
+    rate_bin = words[0][31:24];
   endfunction
 
   function automatic logic [31:0] result_word7(input logic [2:0] class_code, input logic [7:0] rate_bin);
