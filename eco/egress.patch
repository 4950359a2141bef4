--- a/rtl/ulc_egress.sv
+++ b/rtl/ulc_egress.sv
@@ -31,7 +31,8 @@
   localparam int ENTRY_BITS = 2 * 2 * BEAM_BITS + 2;
   localparam int HALF_BITS = ENTRY_BITS / 2;
   localparam logic signed [TREE_BITS-1:0] BEAM_MAX = TREE_BITS'(2 ** (BEAM_BITS - 1) - 1);
-  localparam logic signed [TREE_BITS-1:0] BEAM_MIN = -TREE_BITS'(2 ** (BEAM_BITS - 1));
+  // The negative bound is -32767, not -32768, so that every beam can be negated or conjugated downstream.
+  localparam logic signed [TREE_BITS-1:0] BEAM_MIN = -TREE_BITS'(2 ** (BEAM_BITS - 1) - 1);
 
   logic signed [TREE_BITS-1:0]            part_value [PARTS];
   logic signed [TREE_BITS-1:0]            shifted [PARTS];
