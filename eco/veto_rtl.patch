diff -ruN a/rtl/alewife_cmt.sv b/rtl/alewife_cmt.sv
--- a/rtl/alewife_cmt.sv
+++ b/rtl/alewife_cmt.sv
@@ -73,6 +73,8 @@
   logic [7:0] head_trim;
   logic [8:0] head_min_hits;
   logic [13:0] head_span_min;
+  logic [8:0] head_veto_ratio;
+  logic head_veto_drop;
   logic head_take;
 
   logic fitter_clk;
@@ -88,6 +90,7 @@
   logic [15:0] fit_drops;
   logic [15:0] fit_rejects;
   logic [15:0] records;
+  logic [15:0] vetoes;
 
   // resets
   cmt_reset_sync u_core_reset (
@@ -132,6 +135,7 @@
     .fit_drops(fit_drops),
     .fit_rejects(fit_rejects),
     .records(records),
+    .vetoes(vetoes),
     .ans_valid(ans_valid),
     .ans_data(ans_data),
     .ans_ready(ans_ready)
@@ -240,6 +244,8 @@
     .head_trim(head_trim),
     .head_min_hits(head_min_hits),
     .head_span_min(head_span_min),
+    .head_veto_ratio(head_veto_ratio),
+    .head_veto_drop(head_veto_drop),
     .head_take(head_take),
     .queue_drops(queue_drops)
   );
@@ -269,6 +275,8 @@
     .head_trim(head_trim),
     .head_min_hits(head_min_hits),
     .head_span_min(head_span_min),
+    .head_veto_ratio(head_veto_ratio),
+    .head_veto_drop(head_veto_drop),
     .head_take(head_take),
     .rd_req(store_rd_req),
     .rd_word(store_rd_word),
@@ -280,7 +288,8 @@
     .rec_ready(rec_ready),
     .fit_drops(fit_drops),
     .fit_rejects(fit_rejects),
-    .records(records)
+    .records(records),
+    .vetoes(vetoes)
   );
 
   // output link
diff -ruN a/rtl/cmt_fit_pass.sv b/rtl/cmt_fit_pass.sv
--- a/rtl/cmt_fit_pass.sv
+++ b/rtl/cmt_fit_pass.sv
@@ -9,6 +9,7 @@
   input  logic slot_keep,
   input  logic [8:0] hit_wire,
   input  logic [13:0] hit_tick,
+  input  logic [8:0] hit_charge,
   input  logic signed [15:0] coef_cos,
   input  logic signed [15:0] coef_sin,
   input  logic [6:0] rho,
@@ -16,6 +17,8 @@
   input  logic [7:0] trim,
   input  logic signed [23:0] slope,
   input  logic signed [31:0] intercept,
+  input  logic [13:0] segment_origin,
+  input  logic [19:0] segment_scale,
   output logic done,
   output logic [13:0] tref,
   output logic [8:0] count,
@@ -25,7 +28,10 @@
   output logic signed [30:0] sum_uw,
   output logic signed [13:0] u_min,
   output logic signed [13:0] u_max,
-  output logic [45:0] sum_e
+  output logic [45:0] sum_e,
+  output logic charge_add,
+  output logic [15:0] charge_segment,
+  output logic [8:0] charge_value
 );
 
   // slot flags down the pipeline: valid, last, hit, keep
@@ -40,6 +46,7 @@
   logic [20:0] distance;
   logic [8:0] wire2;
   logic [13:0] tick2;
+  logic [8:0] charge2;
 
   // stage 3: band test and coordinate
   logic [20:0] band_limit;
@@ -48,15 +55,23 @@
   logic [13:0] tref_sub;
   logic [8:0] wire3;
   logic signed [13:0] u3;
+  logic [13:0] offset3;
+  logic [8:0] charge3;
 
-  // stages 4 and 5: slope x u
+  // stages 4 and 5: slope x u, segment of the hit
   logic signed [30:0] slope_low;
   logic signed [30:0] slope_high;
   logic [8:0] wire4;
   logic signed [13:0] u4;
+  logic [19:0] position_low;
+  logic [14:0] position_middle;
+  logic [9:0] position_high;
+  logic [8:0] charge4;
   logic signed [37:0] slope_u;
   logic [8:0] wire5;
   logic signed [13:0] u5;
+  logic [3:0] segment5;
+  logic [8:0] charge5;
 
   // stage 6: residual and products
   logic signed [38:0] residual;
@@ -64,6 +79,8 @@
   logic signed [22:0] wire_u;
   logic [8:0] wire6;
   logic signed [13:0] u6;
+  logic [15:0] segment6;
+  logic [8:0] charge6;
 
   // stage 7: selection and sums
   logic [38:0] trim_limit;
@@ -80,11 +97,13 @@
       distance <= '0;
       wire2 <= '0;
       tick2 <= '0;
+      charge2 <= '0;
     end else begin
       flags2 <= {slot_valid, slot_last, slot_hit, slot_keep};
       distance <= 21'(hit_wire) * 21'(coef_cos) + 21'(hit_tick) * 21'(coef_sin) - center;
       wire2 <= hit_wire;
       tick2 <= hit_tick;
+      charge2 <= hit_charge;
     end
   end
 
@@ -97,12 +116,16 @@
       flags3 <= '0;
       wire3 <= '0;
       u3 <= '0;
+      offset3 <= '0;
+      charge3 <= '0;
       tref <= '0;
       tref_valid <= 1'b0;
     end else begin
       flags3 <= {flags2[3:2], in_band, flags2[0]};
       wire3 <= wire2;
       u3 <= tick2 - tref_sub;
+      offset3 <= tick2 - segment_origin;
+      charge3 <= charge2;
 
       // the newest in-band hit of the first pass fixes tref
       if (start && pass == 2'd1) begin
@@ -115,6 +138,10 @@
   end
 
   // stages 4 and 5
+  // The offset is a kept hit's u - u_min, taken as its tick less t0. It is at
+  // most the span and the scale is 2^20 / (span + 1), so offset x scale stays
+  // below 2^20 and the partial products need no bits above it. A span of 0
+  // gives a scale of 2^20, held here as 0, with an offset of 0 either way.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       flags4 <= '0;
@@ -122,25 +149,40 @@
       slope_high <= '0;
       wire4 <= '0;
       u4 <= '0;
+      position_low <= '0;
+      position_middle <= '0;
+      position_high <= '0;
+      charge4 <= '0;
       flags5 <= '0;
       slope_u <= '0;
       wire5 <= '0;
       u5 <= '0;
+      segment5 <= '0;
+      charge5 <= '0;
     end else begin
       flags4 <= flags3;
       slope_low <= slope * $signed({1'b0, u3[6:0]});
       slope_high <= slope * $signed(u3[13:7]);
       wire4 <= wire3;
       u4 <= u3;
+      position_low <= 20'(offset3[4:0] * segment_scale);
+      position_middle <= 15'(offset3[9:5] * segment_scale[14:0]);
+      position_high <= 10'(offset3[13:10] * segment_scale[9:0]);
+      charge4 <= charge3;
 
       flags5 <= flags4;
       slope_u <= 38'(slope_low) + (38'(slope_high) <<< 7);
       wire5 <= wire4;
       u5 <= u4;
+      segment5 <= 4'((position_low + {position_middle, 5'd0} + {position_high, 10'd0}) >> 16);
+      charge5 <= charge4;
     end
   end
 
   // stage 6
+  // The segment leaves as a one-hot line, zero outside the slots of pass 3,
+  // so the segment sums need no decoder and no select mux of their own.
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       flags6 <= '0;
@@ -149,6 +191,8 @@
       wire_u <= '0;
       wire6 <= '0;
       u6 <= '0;
+      segment6 <= '0;
+      charge6 <= '0;
     end else begin
       flags6 <= flags5;
       residual <= $signed({18'd0, wire5, 12'd0}) - 39'(intercept) - 39'(slope_u);
@@ -156,6 +200,8 @@
       wire_u <= u5 * $signed({1'b0, wire5});
       wire6 <= wire5;
       u6 <= u5;
+      segment6 <= (flags5[3] && pass == 2'd3) ? 16'd1 << segment5 : 16'd0;
+      charge6 <= charge5;
     end
   end
 
@@ -172,6 +218,11 @@
     endcase
   end
 
+  // pass 3 hands each kept hit's charge to the segment sums
+  assign charge_add = pass == 2'd3 && selected;
+  assign charge_segment = segment6;
+  assign charge_value = charge6;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       done <= 1'b0;
diff -ruN a/rtl/cmt_fit_reader.sv b/rtl/cmt_fit_reader.sv
--- a/rtl/cmt_fit_reader.sv
+++ b/rtl/cmt_fit_reader.sv
@@ -18,7 +18,8 @@
   output logic slot_hit,
   output logic slot_keep,
   output logic [8:0] hit_wire,
-  output logic [13:0] hit_tick
+  output logic [13:0] hit_tick,
+  output logic [8:0] hit_charge
 );
 
   import cmt_pkg::*;
@@ -40,13 +41,12 @@
   logic [HELD-1:0] reserved_next;
   logic [7:0] words_left_next;
 
-  // prefetch buffer, wire and tick of both halves
-  logic [45:0] buffer [DEPTH];
+  // prefetch buffer, both hits of a word
+  logic [63:0] buffer [DEPTH];
   logic [POINTER-1:0] write_pointer;
   logic [POINTER-1:0] read_pointer;
-  logic [45:0] head;
-  logic [22:0] half;
-  logic [17:0] unused_charge;
+  logic [63:0] head;
+  logic [31:0] half;
 
   // slot sequence
   logic waiting;
@@ -96,7 +96,7 @@
       read_pointer <= '0;
     end else begin
       if (rd_valid) begin
-        buffer[write_pointer[POINTER-2:0]] <= {rd_data[63:41], rd_data[31:9]};
+        buffer[write_pointer[POINTER-2:0]] <= rd_data;
         write_pointer <= write_pointer + POINTER'(1);
       end
       if (pop) begin
@@ -105,10 +105,8 @@
     end
   end
 
-  // the fit does not use the charge
-  assign unused_charge = {rd_data[40:32], rd_data[8:0]};
   assign head = buffer[read_pointer[POINTER-2:0]];
-  assign half = slot[0] ? head[22:0] : head[45:23];
+  assign half = slot[0] ? head[31:0] : head[63:32];
 
   // index is the slot's offset below E plus one
   assign in_window = (index != 9'd0) && (index <= window);
@@ -153,13 +151,15 @@
       slot_keep <= 1'b0;
       hit_wire <= '0;
       hit_tick <= '0;
+      hit_charge <= '0;
     end else begin
       slot_valid <= running;
       slot_last <= running && (slot == 9'(SLOTS - 1));
       slot_hit <= running && in_window;
       slot_keep <= running && in_keep;
-      hit_wire <= (running && in_window) ? half[22:14] : 9'd0;
-      hit_tick <= (running && in_window) ? half[13:0] : 14'd0;
+      hit_wire <= (running && in_window) ? half[31:23] : 9'd0;
+      hit_tick <= (running && in_window) ? half[22:9] : 14'd0;
+      hit_charge <= (running && in_window) ? half[8:0] : 9'd0;
     end
   end
 
diff -ruN a/rtl/cmt_fit_segments.sv b/rtl/cmt_fit_segments.sv
--- a/rtl/cmt_fit_segments.sv
+++ b/rtl/cmt_fit_segments.sv
@@ -0,0 +1,73 @@
+module cmt_fit_segments (
+  input  logic clk,
+  input  logic rst_n,
+  input  logic clear,
+  input  logic add,
+  input  logic [15:0] segment,
+  input  logic [8:0] charge,
+  input  logic scan,
+  output logic done,
+  output logic [16:0] total,
+  output logic [16:0] largest
+);
+
+  import cmt_pkg::*;
+
+  // 256 hits of at most 511 stay below 2^17, so no sum saturates or wraps
+  logic [16:0] sums [SEGMENTS];
+  logic [SEGMENTS-1:0] scan_line;
+  logic [SEGMENTS-1:0] line;
+  logic [16:0] selected;
+
+  // The adder and the scan share one read port. The segment line is zero
+  // outside pass 3 and the scan line is zero during it, so they are ORed.
+  assign line = segment | scan_line;
+
+  always_comb begin
+    selected = '0;
+    for (int i = 0; i < SEGMENTS; i++) begin
+      selected = selected | (sums[i] & {17{line[i]}});
+    end
+  end
+
+  for (genvar i = 0; i < SEGMENTS; i++) begin : g_sum
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        sums[i] <= '0;
+      end else if (clear) begin
+        sums[i] <= '0;
+      end else if (add && segment[i]) begin
+        sums[i] <= selected + 17'(charge);
+      end
+    end
+  end
+
+  // total of the charges, then the largest sum, one sum a cycle
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      scan_line <= '0;
+      done <= 1'b0;
+      total <= '0;
+      largest <= '0;
+    end else begin
+      add_outside_scan : assert (!(add && (scan_line != '0 || scan)));
+      done <= 1'b0;
+      if (clear) begin
+        total <= '0;
+      end else if (add) begin
+        total <= total + 17'(charge);
+      end
+      if (scan) begin
+        scan_line <= SEGMENTS'(1);
+        largest <= '0;
+      end else if (scan_line != '0) begin
+        if (selected > largest) begin
+          largest <= selected;
+        end
+        scan_line <= scan_line << 1;
+        done <= scan_line[SEGMENTS-1];
+      end
+    end
+  end
+
+endmodule
diff -ruN a/rtl/cmt_fitter.sv b/rtl/cmt_fitter.sv
--- a/rtl/cmt_fitter.sv
+++ b/rtl/cmt_fitter.sv
@@ -15,6 +15,8 @@
   input  logic [7:0] head_trim,
   input  logic [8:0] head_min_hits,
   input  logic [13:0] head_span_min,
+  input  logic [8:0] head_veto_ratio,
+  input  logic head_veto_drop,
   output logic head_take,
   output logic rd_req,
   output logic [8:0] rd_word,
@@ -26,7 +28,8 @@
   input  logic rec_ready,
   output logic [15:0] fit_drops,
   output logic [15:0] fit_rejects,
-  output logic [15:0] records
+  output logic [15:0] records,
+  output logic [15:0] vetoes
 );
 
   import cmt_pkg::*;
@@ -36,6 +39,7 @@
   typedef enum logic [3:0] {
     IDLE,
     PASS,
+    DIV_SCALE,
     MUL_N_SUU,
     MUL_SU_SU,
     MUL_N_SUW,
@@ -43,6 +47,8 @@
     DIV_SLOPE,
     MUL_SLOPE_SU,
     DIV_INTERCEPT,
+    SCAN_SEGMENTS,
+    MUL_VETO,
     DIV_RESIDUAL,
     WAIT,
     HOLD
@@ -54,6 +60,7 @@
   logic pass_go;
   logic multiply_go;
   logic divide_go;
+  logic scan_go;
   logic accept;
 
   // entry
@@ -75,6 +82,9 @@
   logic [7:0] trim;
   logic [8:0] min_hits;
   logic [13:0] span_min;
+  logic [8:0] veto_ratio;
+  logic veto_drop;
+  logic veto_enabled;
 
   // reader to pass
   logic slot_valid;
@@ -83,6 +93,7 @@
   logic slot_keep;
   logic [8:0] hit_wire;
   logic [13:0] hit_tick;
+  logic [8:0] hit_charge;
 
   // pass results
   logic pass_done;
@@ -95,6 +106,18 @@
   logic signed [13:0] u_min;
   logic signed [13:0] u_max;
   logic [45:0] sum_e;
+  logic charge_add;
+  logic [15:0] charge_segment;
+  logic [8:0] charge_value;
+
+  // segment sums
+  logic [14:0] scale_divisor;
+  logic [19:0] segment_scale;
+  logic segments_done;
+  logic [16:0] segments_total;
+  logic [16:0] segments_largest;
+  logic exceeded;
+  logic vetoed;
 
   // line
   logic signed [23:0] slope;
@@ -148,6 +171,8 @@
       trim <= '0;
       min_hits <= '0;
       span_min <= '0;
+      veto_ratio <= '0;
+      veto_drop <= 1'b0;
     end else if (take) begin
       angle <= head_angle;
       rho <= head_rho;
@@ -161,9 +186,13 @@
       trim <= head_trim;
       min_hits <= head_min_hits;
       span_min <= head_span_min;
+      veto_ratio <= head_veto_ratio;
+      veto_drop <= head_veto_drop;
     end
   end
 
+  assign veto_enabled = veto_ratio != 9'd0;
+
   // replay and sums
   cmt_fit_reader u_reader (
     .clk(clk),
@@ -182,7 +211,8 @@
     .slot_hit(slot_hit),
     .slot_keep(slot_keep),
     .hit_wire(hit_wire),
-    .hit_tick(hit_tick)
+    .hit_tick(hit_tick),
+    .hit_charge(hit_charge)
   );
 
   cmt_fit_pass u_pass (
@@ -196,6 +226,7 @@
     .slot_keep(slot_keep),
     .hit_wire(hit_wire),
     .hit_tick(hit_tick),
+    .hit_charge(hit_charge),
     .coef_cos(coef_cos),
     .coef_sin(coef_sin),
     .rho(rho),
@@ -203,6 +234,8 @@
     .trim(trim),
     .slope(slope),
     .intercept(intercept),
+    .segment_origin(t0),
+    .segment_scale(segment_scale),
     .done(pass_done),
     .tref(tref),
     .count(count),
@@ -212,7 +245,23 @@
     .sum_uw(sum_uw),
     .u_min(u_min),
     .u_max(u_max),
-    .sum_e(sum_e)
+    .sum_e(sum_e),
+    .charge_add(charge_add),
+    .charge_segment(charge_segment),
+    .charge_value(charge_value)
+  );
+
+  cmt_fit_segments u_segments (
+    .clk(clk),
+    .rst_n(rst_n),
+    .clear(pass_go && pass == 2'd3),
+    .add(charge_add),
+    .segment(charge_segment),
+    .charge(charge_value),
+    .scan(scan_go),
+    .done(segments_done),
+    .total(segments_total),
+    .largest(segments_largest)
   );
 
   // once-per-line products, D and both numerators build up in the product
@@ -245,6 +294,13 @@
         multiply_b = $signed({7'd0, sum_w});
         multiply_steps = 4'd9;
       end
+      MUL_VETO: begin
+        multiply_subtract = 1'b1;
+        multiply_base = $signed({21'd0, segments_largest, 8'd0});
+        multiply_a = $signed({19'd0, segments_total});
+        multiply_b = $signed({15'd0, veto_ratio});
+        multiply_steps = 4'd5;
+      end
       default: begin
         multiply_subtract = 1'b1;
         multiply_base = $signed({17'd0, sum_w, 12'd0});
@@ -269,12 +325,18 @@
     .product(product)
   );
 
-  // divisions, with quotient limits of 2^23, 2^31 and 2^10
+  // divisions, with quotient limits of 2^21, 2^23, 2^31 and 2^10
   assign magnitude = product[45] ? 46'(-product) : 46'(product);
   assign negative = product[45];
 
   always_comb begin
     case (state)
+      DIV_SCALE: begin
+        divide_high = '0;
+        divide_low = {1'b1, 30'd0};
+        divide_steps = 6'd21;
+        divisor = {28'd0, scale_divisor};
+      end
       DIV_SLOPE: begin
         divide_high = {1'b0, magnitude[45:11]};
         divide_low = {magnitude[10:0], 20'd0};
@@ -318,7 +380,12 @@
       pass_go <= 1'b0;
       multiply_go <= 1'b0;
       divide_go <= 1'b0;
+      scan_go <= 1'b0;
       accept <= 1'b0;
+      scale_divisor <= '0;
+      segment_scale <= '0;
+      exceeded <= 1'b0;
+      vetoed <= 1'b0;
       determinant <= '0;
       slope <= '0;
       intercept <= '0;
@@ -330,6 +397,7 @@
       pass_go <= 1'b0;
       multiply_go <= 1'b0;
       divide_go <= 1'b0;
+      scan_go <= 1'b0;
       if (state != IDLE && state != HOLD) begin
         timer <= timer + 11'd1;
         work_in_time : assert (timer != 11'(FIT_CYCLES - 1) || state == WAIT);
@@ -343,16 +411,22 @@
             pass_go <= 1'b1;
             timer <= '0;
             accept <= 1'b0;
+            exceeded <= 1'b0;
+            vetoed <= 1'b0;
           end
         end
 
         PASS: begin
           if (pass_done) begin
             if (pass == 2'd3) begin
+              scan_go <= 1'b1;
+              state <= SCAN_SEGMENTS;
+            end else if (pass == 2'd2) begin
               span <= 14'(u_max - u_min);
               t0 <= tref + 14'(u_min);
+              scale_divisor <= {1'b0, 14'(u_max - u_min)} + 15'd1;
               divide_go <= 1'b1;
-              state <= DIV_RESIDUAL;
+              state <= DIV_SCALE;
             end else begin
               multiply_go <= 1'b1;
               state <= MUL_N_SUU;
@@ -360,6 +434,14 @@
           end
         end
 
+        DIV_SCALE: begin
+          if (divide_done) begin
+            segment_scale <= quotient[19:0];
+            multiply_go <= 1'b1;
+            state <= MUL_N_SUU;
+          end
+        end
+
         MUL_N_SUU: begin
           if (multiply_done) begin
             multiply_go <= 1'b1;
@@ -425,10 +507,27 @@
           end
         end
 
+        SCAN_SEGMENTS: begin
+          if (segments_done) begin
+            multiply_go <= 1'b1;
+            state <= MUL_VETO;
+          end
+        end
+
+        // the product is 256 x largest - ratio x total
+        MUL_VETO: begin
+          if (multiply_done) begin
+            exceeded <= veto_enabled && !product[45] && product != 46'sd0;
+            divide_go <= 1'b1;
+            state <= DIV_RESIDUAL;
+          end
+        end
+
         DIV_RESIDUAL: begin
           if (divide_done) begin
             residual <= overflow ? 10'd1023 : quotient[9:0];
-            accept <= span >= span_min;
+            accept <= span >= span_min && !(veto_drop && exceeded);
+            vetoed <= span >= span_min && exceeded;
             state <= WAIT;
           end
         end
@@ -458,7 +557,7 @@
     end
   end
 
-  assign rec_data = {t0, span, angle, rho, votes, residual, 2'b00};
+  assign rec_data = {t0, span, angle, rho, votes, residual, exceeded, veto_enabled};
 
   // status counters
   always_ff @(posedge clk or negedge rst_n) begin
@@ -466,6 +565,7 @@
       fit_drops <= '0;
       fit_rejects <= '0;
       records <= '0;
+      vetoes <= '0;
     end else begin
       if (head_take && !start_ok && fit_drops != 16'hFFFF) begin
         fit_drops <= fit_drops + 16'd1;
@@ -476,6 +576,9 @@
       if (rec_valid && rec_ready && records != 16'hFFFF) begin
         records <= records + 16'd1;
       end
+      if (state == WAIT && timer == 11'(FIT_CYCLES - 1) && vetoed && vetoes != 16'hFFFF) begin
+        vetoes <= vetoes + 16'd1;
+      end
     end
   end
 
diff -ruN a/rtl/cmt_ingress.sv b/rtl/cmt_ingress.sv
--- a/rtl/cmt_ingress.sv
+++ b/rtl/cmt_ingress.sv
@@ -18,6 +18,7 @@
   input  logic [15:0] fit_drops,
   input  logic [15:0] fit_rejects,
   input  logic [15:0] records,
+  input  logic [15:0] vetoes,
   output logic ans_valid,
   output logic [63:0] ans_data,
   input  logic ans_ready
@@ -40,8 +41,11 @@
   logic [7:0] trim;
   logic [8:0] min_hits;
   logic [13:0] span_min;
+  logic [8:0] veto_ratio;
+  logic veto_drop;
   logic [7:0] slice;
   logic [23:0] hits;
+  logic [7:0] revision;
   logic read_edge1;
   logic read_edge2;
   logic [23:0] local_value;
@@ -138,6 +142,8 @@
       trim <= RESET_TRIM;
       min_hits <= RESET_MIN_HITS;
       span_min <= RESET_SPAN_MIN;
+      veto_ratio <= '0;
+      veto_drop <= 1'b0;
     end else begin
       case (word_addr)
         ADDR_THRESHOLD: threshold <= word_data[11:0];
@@ -147,6 +153,10 @@
         ADDR_TRIM: trim <= word_data[7:0];
         ADDR_MIN_HITS: min_hits <= word_data[8:0];
         ADDR_SPAN_MIN: span_min <= word_data[13:0];
+        ADDR_VETO_RATIO: begin
+          veto_ratio <= word_data[8:0];
+          veto_drop <= word_data[15];
+        end
         default: ;
       endcase
     end
@@ -167,6 +177,13 @@
     end
   end
 
+  // revision byte, from tie cells
+  cmt_revision #(
+    .VALUE(REVISION)
+  ) u_revision (
+    .value(revision)
+  );
+
   // register reads
   always_comb begin
     case (word_addr)
@@ -177,14 +194,15 @@
       ADDR_TRIM: local_value = 24'(trim);
       ADDR_MIN_HITS: local_value = 24'(min_hits);
       ADDR_SPAN_MIN: local_value = 24'(span_min);
-      ADDR_VETO_RATIO: local_value = 24'd0;
+      ADDR_VETO_RATIO: local_value = 24'({veto_drop, 6'd0, veto_ratio});
       ADDR_SLICE: local_value = 24'(slice);
       ADDR_HITS: local_value = hits;
       ADDR_QUEUE_DROPS: local_value = 24'(queue_drops);
       ADDR_FIT_DROPS: local_value = 24'(fit_drops);
       ADDR_FIT_REJECTS: local_value = 24'(fit_rejects);
       ADDR_RECORDS: local_value = 24'(records);
-      ADDR_ID: local_value = 24'({REVISION, 8'(LANES)});
+      ADDR_VETOES: local_value = 24'(vetoes);
+      ADDR_ID: local_value = 24'({revision, 8'(LANES)});
       default: local_value = 24'd0;
     endcase
   end
diff -ruN a/rtl/cmt_peak_queue.sv b/rtl/cmt_peak_queue.sv
--- a/rtl/cmt_peak_queue.sv
+++ b/rtl/cmt_peak_queue.sv
@@ -31,6 +31,8 @@
   output logic [7:0] head_trim,
   output logic [8:0] head_min_hits,
   output logic [13:0] head_span_min,
+  output logic [8:0] head_veto_ratio,
+  output logic head_veto_drop,
   input  logic head_take,
   output logic [15:0] queue_drops
 );
@@ -51,7 +53,7 @@
   logic capture;
 
   assign is_marker = bc_valid && bc_type == TYPE_MARKER;
-  assign is_setting = bc_valid && bc_type == TYPE_WRITE && bc_data[31:26] == ADDR_BAND[7:2];
+  assign is_setting = bc_valid && bc_type == TYPE_WRITE && (bc_data[31:26] == ADDR_BAND[7:2] || bc_data[31:24] == ADDR_VETO_RATIO);
   assign capture = is_marker || is_setting;
 
   // no setting here is wider than 16 bits
@@ -63,7 +65,7 @@
   // Markers and setting writes wait here from edge 2 until edge 12. A slot lasts
   // at least 4 cycles, so at most three of them are ever in flight.
   logic pending_marker [PENDING];
-  logic [1:0] pending_select [PENDING];
+  logic [2:0] pending_select [PENDING];
   logic [20:0] pending_payload [PENDING];
   logic [1:0] pending_age [PENDING];
   logic [1:0] write_index;
@@ -72,7 +74,7 @@
   logic due;
   logic snapshot;
   logic due_marker;
-  logic [1:0] due_select;
+  logic [2:0] due_select;
   logic [20:0] due_payload;
   logic [1:0] due_age;
 
@@ -128,7 +130,7 @@
         pending_age[i] <= '0;
       end else if (capture && write_index == 2'(i)) begin
         pending_marker[i] <= is_marker;
-        pending_select[i] <= bc_data[25:24];
+        pending_select[i] <= bc_data[26:24];
         pending_payload[i] <= is_marker ? {ring_fill, ring_addr} : {5'd0, bc_data[15:0]};
         pending_age[i] <= '0;
       end else if (hit_written && pending_age[i] != 2'd3) begin
@@ -142,6 +144,8 @@
   logic [7:0] trim;
   logic [8:0] min_hits;
   logic [13:0] span_min;
+  logic [8:0] veto_ratio;
+  logic veto_drop;
   logic settings_clk;
 
   cmt_clock_gate u_settings_gate (
@@ -157,12 +161,18 @@
       trim <= RESET_TRIM;
       min_hits <= RESET_MIN_HITS;
       span_min <= RESET_SPAN_MIN;
+      veto_ratio <= '0;
+      veto_drop <= 1'b0;
     end else begin
       case (due_select)
-        2'd0: band <= due_payload[15:0];
-        2'd1: trim <= due_payload[7:0];
-        2'd2: min_hits <= due_payload[8:0];
-        default: span_min <= due_payload[13:0];
+        3'd0: band <= due_payload[15:0];
+        3'd1: trim <= due_payload[7:0];
+        3'd2: min_hits <= due_payload[8:0];
+        3'd3: span_min <= due_payload[13:0];
+        default: begin
+          veto_ratio <= due_payload[8:0];
+          veto_drop <= due_payload[15];
+        end
       endcase
     end
   end
@@ -238,6 +248,8 @@
   logic [7:0] release_trim;
   logic [8:0] release_min_hits;
   logic [13:0] release_span_min;
+  logic [8:0] release_veto_ratio;
+  logic release_veto_drop;
   logic [LANES-1:0] insert_step;
 
   assign batch_valid = snapshot && |list_valid;
@@ -256,6 +268,8 @@
       release_trim <= RESET_TRIM;
       release_min_hits <= RESET_MIN_HITS;
       release_span_min <= RESET_SPAN_MIN;
+      release_veto_ratio <= '0;
+      release_veto_drop <= 1'b0;
       insert_step <= '0;
     end else begin
       assert (!batch_valid || insert_step[LANES-2:0] == '0);
@@ -269,6 +283,8 @@
         release_trim <= trim;
         release_min_hits <= min_hits;
         release_span_min <= span_min;
+        release_veto_ratio <= veto_ratio;
+        release_veto_drop <= veto_drop;
       end else begin
         release_age <= age_step(release_age, hit_written);
       end
@@ -348,6 +364,8 @@
   logic [7:0] queue_trim [DEPTH];
   logic [8:0] queue_min_hits [DEPTH];
   logic [13:0] queue_span_min [DEPTH];
+  logic [8:0] queue_veto_ratio [DEPTH];
+  logic [DEPTH-1:0] queue_veto_drop;  // packed, so that every reader numbers the entries alike
 
   // a take at the same edge frees a place for the insertion
   assign pop = head_take && head_valid;
@@ -403,6 +421,8 @@
         queue_trim[i] <= '0;
         queue_min_hits[i] <= '0;
         queue_span_min[i] <= '0;
+        queue_veto_ratio[i] <= '0;
+        queue_veto_drop[i] <= 1'b0;
       end else if (accept && tail == 4'(i)) begin
         queue_angle[i] <= new_angle;
         queue_rho[i] <= new_rho;
@@ -415,6 +435,8 @@
         queue_trim[i] <= release_trim;
         queue_min_hits[i] <= release_min_hits;
         queue_span_min[i] <= release_span_min;
+        queue_veto_ratio[i] <= release_veto_ratio;
+        queue_veto_drop[i] <= release_veto_drop;
       end else begin
         queue_angle[i] <= queue_angle[NEXT];
         queue_rho[i] <= queue_rho[NEXT];
@@ -427,6 +449,8 @@
         queue_trim[i] <= queue_trim[NEXT];
         queue_min_hits[i] <= queue_min_hits[NEXT];
         queue_span_min[i] <= queue_span_min[NEXT];
+        queue_veto_ratio[i] <= queue_veto_ratio[NEXT];
+        queue_veto_drop[i] <= queue_veto_drop[NEXT];
       end
     end
   end
@@ -444,5 +468,7 @@
   assign head_trim = queue_trim[0];
   assign head_min_hits = queue_min_hits[0];
   assign head_span_min = queue_span_min[0];
+  assign head_veto_ratio = queue_veto_ratio[0];
+  assign head_veto_drop = queue_veto_drop[0];
 
 endmodule
diff -ruN a/rtl/cmt_pkg.sv b/rtl/cmt_pkg.sv
--- a/rtl/cmt_pkg.sv
+++ b/rtl/cmt_pkg.sv
@@ -23,6 +23,7 @@
   localparam logic [7:0] ADDR_FIT_DROPS = 8'h73;
   localparam logic [7:0] ADDR_FIT_REJECTS = 8'h74;
   localparam logic [7:0] ADDR_RECORDS = 8'h75;
+  localparam logic [7:0] ADDR_VETOES = 8'h76;
   localparam logic [7:0] ADDR_ID = 8'h7F;
 
   // reset values
@@ -33,11 +34,12 @@
   localparam logic [7:0] RESET_TRIM = 8'd32;
   localparam logic [8:0] RESET_MIN_HITS = 9'd16;
   localparam logic [13:0] RESET_SPAN_MIN = 14'd4096;
-  localparam logic [7:0] REVISION = 8'd1;
+  localparam logic [7:0] REVISION = 8'd2;
 
   // fitter schedule
   localparam int FIT_WINDOW = 256;
   localparam int FIT_CYCLES = 1280;
   localparam int FIT_GUARD = 321;
+  localparam int SEGMENTS = 16;
 
 endpackage
diff -ruN a/rtl/cmt_revision.sv b/rtl/cmt_revision.sv
--- a/rtl/cmt_revision.sv
+++ b/rtl/cmt_revision.sv
@@ -0,0 +1,21 @@
+module cmt_revision #(
+  parameter logic [7:0] VALUE = 8'd0
+) (
+  output logic [7:0] value
+);
+
+  // One tie cell a bit, kept through synthesis and layout, so that a change
+  // of the metal layers alone can set any bit to the other level.
+  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
+    if (VALUE[bit_index]) begin : g_high
+      sg13g2_tiehi u_tie (
+        .L_HI(value[bit_index])
+      );
+    end else begin : g_low
+      sg13g2_tielo u_tie (
+        .L_LO(value[bit_index])
+      );
+    end
+  end
+
+endmodule
