--- a/rtl/aoa_pilot_loop.sv
+++ b/rtl/aoa_pilot_loop.sv
@@ -76,7 +76,12 @@
 
   assign a_men = ram_enable;
   assign a_wen = ram_enable;
-  assign b_men = ram_enable;
+  // Release 2.2: the read port is disabled as soon as the reset asserts. The
+  // reset moves the read address at once, while the write port's address and
+  // enable change only at the next edge, which would otherwise put both ports
+  // on one row. The write enable keeps its register, so a reset never cuts a
+  // write short.
+  assign b_men = ram_enable && rst_n;
   assign b_ren = ram_enable;
   assign b_addr = write_address - cfg_delay;
 
