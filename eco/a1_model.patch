--- a/model/idmap_ref.sv
+++ b/model/idmap_ref.sv
@@ -20,6 +20,19 @@
   localparam bit [11:0] REG_STRAYS        = 12'h024;
   localparam bit [31:0] ID_VALUE          = 32'h1D4A_0100;
 
+  // Core-register read time-out of revision A1, in fab_clk wait states before the ERROR response
+  localparam int  READ_TIMEOUT_WAITS = 1024;
+  localparam real FAB_PERIOD_NS      = 5.0;
+
+  // Slowest clk at which a core-register read is always served
+  localparam real READ_SERVED_CLK_NS = 500.0;
+
+  // Longest wait of a core-register read: after a fabric reset that met a request in flight it
+  // covers three half-handshakes, each up to three clk and three fab_clk cycles
+  function automatic real read_wait_bound_ns(real clk_ns);
+    return 9.0 * clk_ns + 9.0 * FAB_PERIOD_NS;
+  endfunction
+
   // TAP instructions
   localparam bit [3:0] IR_CAPTURE      = 4'b0001;
   localparam bit [3:0] IR_BYPASS       = 4'b1111;
