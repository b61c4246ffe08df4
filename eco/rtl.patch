diff -ruN a/rtl/fde_lane_equalizer.sv b/rtl/fde_lane_equalizer.sv
--- a/rtl/fde_lane_equalizer.sv
+++ b/rtl/fde_lane_equalizer.sv
@@ -1,4 +1,4 @@
-// MMSE equalization of a bin with the updated estimate, cycles 11 to 21.
+// MMSE equalization of a bin with the updated estimate, cycles 11 to 21, saturated at 14 bits.
 module fde_lane_equalizer #(
   parameter int EST_WIDTH = 16
 ) (
@@ -185,16 +185,28 @@
   end
 
   // CYCLE 20: M R1 SCALED BY 2^(1 - S), S = P + 17 - W
-  logic [14:0] scaled_r_20;
-  logic [14:0] scaled_i_20;
+  logic [16:0] scaled_r_20;
+  logic [16:0] scaled_i_20;
 
-  // rnd(x, s) is floor((floor(x / 2^(s-1)) + 1) / 2), of which 14 bits are kept
+  // rnd(x, s) is floor((floor(x / 2^(s-1)) + 1) / 2). With the floor on den the scaled
+  // value stays within 16 |Y|, so 17 bits hold it whole for the saturation.
   always_ff @(posedge clk_20) begin
-    scaled_r_20 <= 15'(out_r_19 >>> shift_19);
-    scaled_i_20 <= 15'(out_i_19 >>> shift_19);
+    scaled_r_20 <= 17'(out_r_19 >>> shift_19);
+    scaled_i_20 <= 17'(out_i_19 >>> shift_19);
   end
 
-  // CYCLE 21: ROUNDING AND PORT REGISTERS
+  // CYCLE 21: ROUNDING, SATURATION AND PORT REGISTERS
+  logic [16:0] rounded_r;
+  logic [16:0] rounded_i;
+  logic        over_r;
+  logic        over_i;
+
+  // Z is rounded[16:1], and fits 14 bits when rounded[16:14] agree
+  assign rounded_r = scaled_r_20 + 17'd1;
+  assign rounded_i = scaled_i_20 + 17'd1;
+  assign over_r = (rounded_r[16:14] != 3'b000) & (rounded_r[16:14] != 3'b111);
+  assign over_i = (rounded_i[16:14] != 3'b000) & (rounded_i[16:14] != 3'b111);
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       eq_valid <= 1'b0;
@@ -206,8 +218,8 @@
   end
 
   always_ff @(posedge clk_21) begin
-    eq_data[13:0] <= 14'((scaled_r_20 + 15'd1) >> 1);
-    eq_data[27:14] <= 14'((scaled_i_20 + 15'd1) >> 1);
+    eq_data[13:0] <= over_r ? {rounded_r[16], {13{!rounded_r[16]}}} : rounded_r[14:1];
+    eq_data[27:14] <= over_i ? {rounded_i[16], {13{!rounded_i[16]}}} : rounded_i[14:1];
   end
 
 endmodule
diff -ruN a/rtl/fde_lane_reciprocal.sv b/rtl/fde_lane_reciprocal.sv
--- a/rtl/fde_lane_reciprocal.sv
+++ b/rtl/fde_lane_reciprocal.sv
@@ -1,4 +1,4 @@
-// Reciprocal of the MMSE denominator: normalize, seed table, one Newton step.
+// Reciprocal of the floored MMSE denominator: normalize, seed table, one Newton step.
 module fde_lane_reciprocal #(
   parameter int DEN_WIDTH = 28
 ) (
@@ -35,7 +35,7 @@
   fde_clock_gate u_gate_16 (.clk(clk), .enable(out_valid[15] | !rst_n), .scan_en(scan_en), .gated_clk(clk_16));
   fde_clock_gate u_gate_17 (.clk(clk), .enable(out_valid[16] | !rst_n), .scan_en(scan_en), .gated_clk(clk_17));
 
-  // CYCLE 13: NORMALIZE
+  // CYCLE 13: NORMALIZE, WITH THE FLOOR
   logic [31:0] aligned_0;
   logic [31:0] aligned_1;
   logic [31:0] aligned_2;
@@ -43,6 +43,7 @@
   logic [31:0] aligned_4;
   logic [31:0] aligned_5;
   logic [4:0]  leading;
+  logic        below_floor; // den below 2^(DEN_WIDTH - 8)
   logic [14:0] mantissa_13; // m without its leading one
   logic [4:0]  leading_13;
 
@@ -58,9 +59,13 @@
   assign leading[0] = !aligned_4[31];
   assign aligned_5 = leading[0] ? (aligned_4 << 1) : aligned_4;
 
+  // A den with eight or more leading zeros is replaced by the floor, whose m is 2^15 with
+  // seven leading zeros. Taking it after the count keeps it off the adder of cycle 12.
+  assign below_floor = leading[4] | leading[3];
+
   always_ff @(posedge clk_13) begin
-    mantissa_13 <= 15'(aligned_5 >> 16);
-    leading_13 <= leading;
+    mantissa_13 <= below_floor ? 15'd0 : 15'(aligned_5 >> 16);
+    leading_13 <= below_floor ? 5'd7 : leading;
   end
 
   // CYCLE 14: SEED TABLE
