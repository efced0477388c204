diff -ruN a/rtl/cmt_fitter.sv b/rtl/cmt_fitter.sv
--- a/rtl/cmt_fitter.sv
+++ b/rtl/cmt_fitter.sv
@@ -570,7 +570,10 @@
       if (head_take && !start_ok && fit_drops != 16'hFFFF) begin
         fit_drops <= fit_drops + 16'd1;
       end
-      if (state == WAIT && timer == 11'(FIT_CYCLES - 1) && !accept && fit_rejects != 16'hFFFF) begin
+      // Revision 3: a candidate that the veto drops (DROP = 1, spread exceeded,
+      // span met) counts in VETOES alone. Without DROP a vetoed fit is
+      // accepted, so 'vetoed' is clear on every other fit that is not accepted.
+      if (state == WAIT && timer == 11'(FIT_CYCLES - 1) && !accept && !vetoed && fit_rejects != 16'hFFFF) begin
         fit_rejects <= fit_rejects + 16'd1;
       end
       if (rec_valid && rec_ready && records != 16'hFFFF) begin
diff -ruN a/rtl/cmt_pkg.sv b/rtl/cmt_pkg.sv
--- a/rtl/cmt_pkg.sv
+++ b/rtl/cmt_pkg.sv
@@ -34,7 +34,7 @@
   localparam logic [7:0] RESET_TRIM = 8'd32;
   localparam logic [8:0] RESET_MIN_HITS = 9'd16;
   localparam logic [13:0] RESET_SPAN_MIN = 14'd4096;
-  localparam logic [7:0] REVISION = 8'd2;
+  localparam logic [7:0] REVISION = 8'd3;
 
   // fitter schedule
   localparam int FIT_WINDOW = 256;
