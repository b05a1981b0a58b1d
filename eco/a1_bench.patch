--- a/tb/idmap_tb.sv
+++ b/tb/idmap_tb.sv
@@ -1863,6 +1863,7 @@
     check_counters("at the end");
     run_stuck_bit();
     run_core_clock_registers();
+    run_read_timeout();
   endtask
 
   // BIST with a stuck bit planted in one register file by +stuck_macro=NAME,WORD,BIT,VALUE. The
@@ -2049,6 +2050,151 @@
     check_counters("after the core clock cases");
   endtask
 
+  // Core-register reads that time out, revision A1. The master counts the ERROR response's first
+  // cycle as a wait too, so a read that times out shows READ_TIMEOUT_WAITS + 1 waits.
+  task automatic timed_read(input bit [11:0] address, output bit [31:0] value, output bit error,
+                            output int waits);
+    u_ahb.transfer(0, address, 0, 3'd2, 0, 2'b10, value, error, waits);
+  endtask
+
+  task automatic expect_timeout(input bit [11:0] address, input string name);
+    bit [31:0] value;
+    bit error;
+    int waits;
+    timed_read(address, value, error, waits);
+    if (!error) fail($sformatf("%s answered OKAY with %h after %0d waits, expected ERROR", name, value, waits));
+    else if (waits != READ_TIMEOUT_WAITS + 1) fail($sformatf("%s ended in ERROR after %0d waits, expected %0d", name, waits - 1, READ_TIMEOUT_WAITS));
+  endtask
+
+  task automatic run_read_timeout();
+    bit [31:0] value;
+    bit error;
+    int waits;
+    int okay_seen;
+    int error_seen;
+    int longest;
+    int span;
+
+    // Set READ_LINES, WRITE_LINES and DEVICE_READS apart, so that a read taking another's answer shows
+    while (model.read_lines == model.write_lines || model.read_lines == model.device_reads ||
+           model.write_lines == model.device_reads) begin
+      if (model.write_lines == model.device_reads) void'(u_l2.line_write(3'd0, random_line()));
+      else void'(u_l2.read(3'd0, random_line()));
+      drain(300, "traffic that sets the counters apart");
+    end
+
+    // A read with clk stopped times out, and the next read, once clk runs, is served with its own value
+    clk_halt(1'b0);
+    expect_timeout(REG_READ_LINES, "READ_LINES with clk stopped");
+    clk_resume();
+    expect_register(REG_WRITE_LINES, model.write_lines, "WRITE_LINES right after a timed-out READ_LINES read");
+
+    // The same with the late handshake ended before the next read
+    clk_halt(1'b1);
+    expect_timeout(REG_READ_LINES, "READ_LINES with clk stopped high");
+    clk_resume();
+    repeat (40) fab_edge();
+    expect_register(REG_DEVICE_READS, model.device_reads, "DEVICE_READS after a timed-out READ_LINES read had ended");
+
+    // With clk still stopped the next read times out too; once clk runs a read is served
+    clk_halt(1'b0);
+    expect_timeout(REG_READ_LINES, "READ_LINES with clk stopped");
+    expect_timeout(REG_DEVICE_READS, "DEVICE_READS with clk still stopped");
+    expect_timeout(REG_STATUS, "STATUS with clk still stopped");
+    clk_resume();
+    expect_register(REG_WRITE_LINES, model.write_lines, "WRITE_LINES once clk runs again");
+    check_counters("after reads that timed out");
+    note("core register reads with clk stopped ended in ERROR after the time-out, and late answers were dropped");
+
+    // Read A times out; clk restarts so that A's handshake ends near the end of read B's wait, and
+    // read C must get its own value. Each step restarts clk one fab_clk cycle later. In the last
+    // cycle of B's wait clk drops to 80 ns, so that a request started at B's time-out would still be
+    // in flight when C begins.
+    okay_seen = 0;
+    error_seen = 0;
+    for (int lead = 32; lead >= 1; lead--) begin
+      clk_halt(1'(lead % 2));
+      expect_timeout(REG_READ_LINES, "read A");
+      fork
+        timed_read(REG_DEVICE_READS, value, error, waits);
+        begin
+          @(posedge fab_clk iff (ahb_hsel && ahb_htrans[1] && ahb_hready));
+          repeat (READ_TIMEOUT_WAITS - lead) @(posedge fab_clk);
+          #(0.2ns);
+          clk_resume();
+          repeat (lead - 1) @(posedge fab_clk);
+          #(0.2ns);
+          clk_period = 80.0;
+        end
+      join
+      if (error) begin
+        error_seen++;
+        if (waits != READ_TIMEOUT_WAITS + 1) fail($sformatf("read B, clk restarted %0d cycles before its time-out, ended in ERROR after %0d waits", lead, waits - 1));
+      end else begin
+        if (error_seen > 0) fail($sformatf("read B served with clk restarted %0d cycles before its time-out, after a later restart timed out", lead));
+        if (value !== model.device_reads) fail($sformatf("read B of DEVICE_READS, clk restarted %0d cycles before its time-out, gave %h, expected %h", lead, value, model.device_reads));
+        okay_seen++;
+      end
+      timed_read(REG_WRITE_LINES, value, error, waits);
+      if (error || value !== model.write_lines) begin
+        fail($sformatf("read C of WRITE_LINES, clk restarted %0d cycles before read B's time-out, gave %h (READ_LINES %h, DEVICE_READS %h), error %b",
+                       lead, value, model.read_lines, model.device_reads, error));
+      end
+      clk_set_period(clk_normal_period);
+    end
+    if (okay_seen == 0 || error_seen == 0) fail($sformatf("read B was served %0d times and timed out %0d times; the sweep must reach both", okay_seen, error_seen));
+    note($sformatf("clk restarted at each of the last 32 cycles of a waiting read: %0d served, %0d timed out, every next read its own", okay_seen, error_seen));
+
+    // A fabric reset cuts a WRITE_LINES read with clk at the slowest period that is always served;
+    // the next read must be served, and the longest wait must reach the three half-handshakes
+    clk_set_period(READ_SERVED_CLK_NS);
+    span = int'(READ_SERVED_CLK_NS / FAB_PERIOD_NS) * 4 + 8;
+    longest = 0;
+    for (int offset = 0; offset < span; offset += (offset < 40) ? 1 : 16) begin
+      cycles(4);
+      fork
+        reg_read(REG_WRITE_LINES, value, error);
+        begin
+          repeat (offset) fab_edge();
+          fab_rst_n = 0;
+          fab_edge();
+          fab_rst_n = 1;
+        end
+      join
+      timed_read(REG_READ_LINES, value, error, waits);
+      if (error || value !== model.read_lines) begin
+        fail($sformatf("READ_LINES read after a fabric reset %0d fab_clk cycles into a WRITE_LINES read, clk at %0.0f ns, gave %h after %0d waits, error %b",
+                       offset, READ_SERVED_CLK_NS, value, waits, error));
+      end
+      if (waits > longest) longest = waits;
+    end
+    if (longest * FAB_PERIOD_NS < read_wait_bound_ns(READ_SERVED_CLK_NS) - 2.0 * READ_SERVED_CLK_NS) begin
+      fail($sformatf("longest wait after a fabric reset %0d fab_clk cycles, short of three half-handshakes", longest));
+    end
+    clk_set_period(clk_normal_period);
+    note($sformatf("fabric resets in reads with clk at %0.0f ns: every next read served, the longest after %0d fab_clk cycles",
+                   READ_SERVED_CLK_NS, longest));
+
+    // With clk stopped, the first read after such a reset times out, and once clk runs one is served
+    clk_halt(1'b0);
+    fork
+      reg_read(REG_WRITE_LINES, value, error);
+      begin
+        repeat (4) fab_edge();
+        fab_rst_n = 0;
+        fab_edge();
+        fab_rst_n = 1;
+      end
+    join
+    expect_timeout(REG_READ_LINES, "READ_LINES in the first cycle after a fabric reset, clk stopped");
+    clk_resume();
+    expect_register(REG_READ_LINES, model.read_lines, "READ_LINES after a fabric reset once clk runs");
+    expect_register(REG_SLOT_LIMIT, slots_reset, "SLOT_LIMIT after the time-out cases");
+    check_status(0);
+    check_counters("after the time-out cases");
+    note("a read after a fabric reset with clk stopped timed out, and the next one with clk running was served");
+  endtask
+
   // BIST through the TAP
   task automatic bist_select(input bit [3:0] instruction);
     bit [3:0] captured;
