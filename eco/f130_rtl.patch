The 130 MHz speed grade: revision 3's function with ID's revision byte 4.
diff -ruN a/rtl/cmt_pkg.sv b/rtl/cmt_pkg.sv
--- a/rtl/cmt_pkg.sv
+++ b/rtl/cmt_pkg.sv
@@ -34,7 +34,7 @@
   localparam logic [7:0] RESET_TRIM = 8'd32;
   localparam logic [8:0] RESET_MIN_HITS = 9'd16;
   localparam logic [13:0] RESET_SPAN_MIN = 14'd4096;
-  localparam logic [7:0] REVISION = 8'd3;
+  localparam logic [7:0] REVISION = 8'd4;
 
   // fitter schedule
   localparam int FIT_WINDOW = 256;
