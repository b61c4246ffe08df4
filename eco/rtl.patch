diff -ruN a/rtl/fde_lane_equalizer.sv b/rtl/fde_lane_equalizer.sv
--- a/rtl/fde_lane_equalizer.sv
+++ b/rtl/fde_lane_equalizer.sv
@@ -1,4 +1,4 @@
-// MMSE equalization of a bin with the updated estimate, cycles 11 to 21.
+// MMSE equalization of a bin with the updated estimate, cycles 11 to 21, saturated at 14 bits.
 module fde_lane_equalizer #(
   parameter int EST_WIDTH = 16
 ) (
@@ -184,14 +184,33 @@
     shift_19 <= shift_18;
   end
 
-  // CYCLE 20: M R1 SCALED BY 2^(1 - S), S = P + 17 - W
+  // CYCLE 20: M R1 SCALED BY 2^(1 - S), S = P + 17 - W, AND CLAMPED
+  logic [19:0] scaled_r;
+  logic [19:0] scaled_i;
+  logic        over_r;  // a >= 16383, Z above 8191
+  logic        over_i;
+  logic        under_r; // a < -16384
+  logic        under_i;
   logic [14:0] scaled_r_20;
   logic [14:0] scaled_i_20;
 
-  // rnd(x, s) is floor((floor(x / 2^(s-1)) + 1) / 2), of which 14 bits are kept
+  // rnd(x, s) is floor((floor(x / 2^(s-1)) + 1) / 2). With the floor on den the scaled
+  // value a stays within 128 |Y|, so 20 bits hold it whole.
+  assign scaled_r = 20'(out_r_19 >>> shift_19);
+  assign scaled_i = 20'(out_i_19 >>> shift_19);
+
+  // The clamps act in this stage, which is kept light for them, and leave cycle 21 as it
+  // was. A clamped component loads 0x3FFE or 0x4000, which cycle 21 rounds to 0x1FFF or
+  // 0x2000. Under also takes a = -16385, whose rounding gives -8192 as well, to spare a
+  // test of the low bits.
+  assign over_r = !scaled_r[19] & ((scaled_r[18:14] != 5'd0) | (&scaled_r[13:0]));
+  assign over_i = !scaled_i[19] & ((scaled_i[18:14] != 5'd0) | (&scaled_i[13:0]));
+  assign under_r = scaled_r[19] & !(&scaled_r[18:14]);
+  assign under_i = scaled_i[19] & !(&scaled_i[18:14]);
+
   always_ff @(posedge clk_20) begin
-    scaled_r_20 <= 15'(out_r_19 >>> shift_19);
-    scaled_i_20 <= 15'(out_i_19 >>> shift_19);
+    scaled_r_20 <= over_r ? 15'h3FFE : under_r ? 15'h4000 : scaled_r[14:0];
+    scaled_i_20 <= over_i ? 15'h3FFE : under_i ? 15'h4000 : scaled_i[14:0];
   end
 
   // CYCLE 21: ROUNDING AND PORT REGISTERS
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
+  logic        below_floor; // den below 2^(DEN_WIDTH - 14)
   logic [14:0] mantissa_13; // m without its leading one
   logic [4:0]  leading_13;
 
@@ -58,9 +59,13 @@
   assign leading[0] = !aligned_4[31];
   assign aligned_5 = leading[0] ? (aligned_4 << 1) : aligned_4;
 
+  // A den with 14 or more leading zeros is replaced by the floor, whose m is 2^15 with
+  // 13 leading zeros. The test reads den itself, so it runs beside the normalizer.
+  assign below_floor = (aligned_0[31:18] == 14'd0);
+
   always_ff @(posedge clk_13) begin
-    mantissa_13 <= 15'(aligned_5 >> 16);
-    leading_13 <= leading;
+    mantissa_13 <= below_floor ? 15'd0 : 15'(aligned_5 >> 16);
+    leading_13 <= below_floor ? 5'd13 : leading;
   end
 
   // CYCLE 14: SEED TABLE
