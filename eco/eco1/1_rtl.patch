diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -12,6 +12,7 @@
     "rtl/aoa_pilot_loop.sv",
     "rtl/aoa_lane.sv",
     "rtl/aoa_dwell_sums.sv",
+    "rtl/aoa_group_count.sv",
     "rtl/aoa_fit_engine.sv",
     "rtl/aoa_mbist_bus.sv",
     "rtl/nembus_aoa.sv"
diff -ruN a/rtl/aoa_fit_engine.sv b/rtl/aoa_fit_engine.sv
--- a/rtl/aoa_fit_engine.sv
+++ b/rtl/aoa_fit_engine.sv
@@ -331,11 +331,20 @@
   logic [39:0] result_sum;
   logic [31:0] result;
   logic [31:0] header;
+  logic [5:0]  group_count;
   logic [31:0] word;
   logic        result_up;
 
   assign word_select = 2'(3'd4 - words_left);
-  assign header = {sequence_number, header_lock, 7'd0, header_overrun, header_drop};
+
+  // The written flags hold from the bank swap until the next fit starts, which waits
+  // for the fourth word, so their count needs no register of its own.
+  aoa_group_count u_group_count (
+    .written (fit_written),
+    .count   (group_count)
+  );
+
+  assign header = {sequence_number, header_lock, 1'b0, group_count, header_overrun, header_drop};
 
   always_comb begin
     case (word_select)
diff -ruN a/rtl/aoa_group_count.sv b/rtl/aoa_group_count.sv
--- a/rtl/aoa_group_count.sv
+++ b/rtl/aoa_group_count.sv
@@ -0,0 +1,32 @@
+// Number of written row groups, as an adder tree over the 32 written flags
+module aoa_group_count (
+  input  logic [31:0] written,
+  output logic [5:0]  count
+);
+
+  logic [1:0] pairs [16];
+  logic [2:0] quads [8];
+  logic [3:0] octets [4];
+  logic [4:0] halves [2];
+
+  always_comb begin
+    for (int i = 0; i < 16; i++) begin
+      pairs[i] = {1'b0, written[2 * i]} + {1'b0, written[2 * i + 1]};
+    end
+
+    for (int i = 0; i < 8; i++) begin
+      quads[i] = {1'b0, pairs[2 * i]} + {1'b0, pairs[2 * i + 1]};
+    end
+
+    for (int i = 0; i < 4; i++) begin
+      octets[i] = {1'b0, quads[2 * i]} + {1'b0, quads[2 * i + 1]};
+    end
+
+    for (int i = 0; i < 2; i++) begin
+      halves[i] = {1'b0, octets[2 * i]} + {1'b0, octets[2 * i + 1]};
+    end
+
+    count = {1'b0, halves[0]} + {1'b0, halves[1]};
+  end
+
+endmodule
