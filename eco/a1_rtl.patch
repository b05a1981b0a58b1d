--- a/rtl/control_regs.sv
+++ b/rtl/control_regs.sv
@@ -35,6 +35,9 @@
   localparam logic [31:0] ID_VALUE = 32'h1D4A_0100;
   localparam logic [7:0]  LIMIT_RESET = 8'(SLOTS);
 
+  // Wait states of a core-register read before its ERROR response
+  localparam int READ_TIMEOUT = 1024;
+
   // Word offsets
   localparam logic [9:0] WORD_ID = 10'd0;
   localparam logic [9:0] WORD_STATUS = 10'd1;
@@ -54,6 +57,8 @@
   logic        settled;
   logic        error_first;
   logic        read_wait;
+  logic [9:0]  read_wait_count;
+  logic        read_timeout;
   logic [3:0]  read_index;
   logic        limit_write;
   logic [7:0]  limit_register;
@@ -141,6 +146,9 @@
         read_wait <= 1'b0;
         ahb_hreadyout <= !read_error;
         ahb_hresp <= read_error;
+      end else if (read_timeout) begin
+        read_wait <= 1'b0;
+        ahb_hresp <= 1'b1;
       end
     end else if (error_first) begin
       ahb_hreadyout <= 1'b1;
@@ -160,6 +168,17 @@
     end
   end
 
+  // Count the wait states of a core-register read
+  always_ff @(posedge fab_clk) begin
+    if (!fab_rst_n || !read_wait) begin
+      read_wait_count <= 10'd0;
+    end else begin
+      read_wait_count <= read_wait_count + 10'd1;
+    end
+  end
+
+  assign read_timeout = read_wait && read_wait_count == 10'(READ_TIMEOUT - 1);
+
   // Keep the register of the core read for the crossing
   always_ff @(posedge fab_clk) begin
     if (transfer) begin
@@ -206,12 +225,13 @@
     .sync_out (read_acknowledge_fabric)
   );
 
-  assign read_start = fab_rst_n && read_wait && !read_request && !read_acknowledge_fabric && settled;
+  // Start no request in a time-out cycle, since the read that it would serve ends there
+  assign read_start = fab_rst_n && read_wait && !read_request && !read_acknowledge_fabric && settled && !read_timeout;
   assign read_done = read_request && read_acknowledge_fabric;
   assign read_answered = read_done && read_owned;
 
-  // Let a request that a fabric reset meets run to its end, because a slow or stopped core
-  // clock may still take it later. Only both resets together clear it, as at power-up.
+  // Let a request that a fabric reset or a time-out meets run to its end, because a slow or
+  // stopped core clock may still take it later. Only both resets together clear it, as at power-up.
   always_ff @(posedge fab_clk) begin
     if (!fab_rst_n && core_in_reset) begin
       read_request <= 1'b0;
@@ -222,13 +242,13 @@
     end
   end
 
-  // Drop the answer to a request that a fabric reset left behind
+  // Drop the answer to a request that a fabric reset or a time-out left behind
   always_ff @(posedge fab_clk) begin
     if (!fab_rst_n) begin
       read_owned <= 1'b0;
     end else if (read_start) begin
       read_owned <= 1'b1;
-    end else if (read_done) begin
+    end else if (read_done || read_timeout) begin
       read_owned <= 1'b0;
     end
   end
