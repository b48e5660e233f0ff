diff --git a/rtl/slice/peak_search.sv b/rtl/slice/peak_search.sv
index 7080087..f55e781 100644
--- a/rtl/slice/peak_search.sv
+++ b/rtl/slice/peak_search.sv
@@ -372,6 +372,28 @@ module peak_search (
     .word(select_float)
   );
 
+  // SYMBOL-RATE LINE
+  // In MODE_ENV index 0 carries the bin of whichever of lines 1 and 2 has the
+  // higher rank, the lower bin on equal ranks as the list orders them. The
+  // rule is this one comparison of the list's entries 0 and 1. It adds no
+  // register, so that the change reaches the layout as logic alone.
+  logic       rate_second;
+  logic       rate_present;
+  logic [7:0] rate_bin;
+
+  assign rate_second = {entry[1][74:41], entry[1][7:0]} > {entry[0][74:41], entry[0][7:0]};
+
+  assign rate_present = env_mode && (entry[0][40:8] != 33'd0);
+
+  always_comb begin
+    rate_bin = 8'd0;
+    if (rate_present && rate_second) begin
+      rate_bin = ~entry[1][7:0];
+    end else if (rate_present) begin
+      rate_bin = ~entry[0][7:0];
+    end
+  end
+
   // An empty line holds key 0, and its word is 0.
   always_comb begin
     out_data = 32'd0;
@@ -379,7 +401,7 @@ module peak_search (
       out_data = {17'd0, dwell_short, sat[out_carrier], frames_carrier};
     end else if (out_index == 3'd0) begin
       if (has_frames) begin
-        out_data = {8'd0, select_float};
+        out_data = {rate_bin, select_float};
       end
     end else if (has_frames && line != 41'd0) begin
       out_data = {~line[7:0], select_float};
diff --git a/rtl/top/classifier.sv b/rtl/top/classifier.sv
index 279997d..46b9479 100644
--- a/rtl/top/classifier.sv
+++ b/rtl/top/classifier.sv
@@ -27,7 +27,7 @@ module classifier (
   localparam logic [2:0] CLASS_QAM16 = 3'd6;
 
   // RESULT WORDS READ
-  localparam logic [2:0] WORD_DC = 3'd0;        // |x|^2 bin-0 power
+  localparam logic [2:0] WORD_DC = 3'd0;        // |x|^2 bin-0 power and rate bin
   localparam logic [2:0] WORD_ENVELOPE = 3'd1;  // |x|^2 line 1
   localparam logic [2:0] WORD_SQUARE = 3'd3;    // x^2 line 1
   localparam logic [2:0] WORD_QUAD = 3'd5;      // x^4 line 1
@@ -225,11 +225,11 @@ module classifier (
         WORD_DC: begin
           dc_log <= log_value;
           dc_zero <= word_data[23:0] == 24'd0;
+          rate_bin <= word_data[31:24];
         end
         WORD_ENVELOPE: begin
           envelope_log <= log_value;
           has_envelope <= word_data != 32'd0;
-          rate_bin <= word_data[31:24];
         end
         WORD_SQUARE: begin
           square_log <= log_value;
diff --git a/rtl/top/top_regs.sv b/rtl/top/top_regs.sv
index b42dc7a..9e917db 100644
--- a/rtl/top/top_regs.sv
+++ b/rtl/top/top_regs.sv
@@ -290,7 +290,7 @@ module top_regs #(
         end
 
         // REFINER SET-UP
-        // start bin 0 takes the bin of the carrier's |x|^2 line 1
+        // start bin 0 takes the carrier's rate bin from result word 0
         A_REF_TABLE: begin
           if (ref_ctrl[ref_index][23:16] != 8'd0) begin
             if (ref_index) begin
@@ -302,7 +302,7 @@ module top_regs #(
           end else if (!tbl_req) begin
             tbl_req <= 1'b1;
             tbl_mem <= 1'b0;
-            tbl_addr <= {ref_ctrl[ref_index][4:0], 3'd1};
+            tbl_addr <= {ref_ctrl[ref_index][4:0], 3'd0};
           end else if (tbl_gnt) begin
             tbl_req <= 1'b0;
             access <= A_REF_TABLE_WAIT;
