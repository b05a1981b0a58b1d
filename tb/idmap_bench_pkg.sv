// Testbench stimulus types
package idmap_bench_pkg;

  // One L2 command; a line write brings its four beats
  class l2_command;
    bit         write;
    bit         device;
    bit [39:0]  addr;
    bit [2:0]   core;
    bit [4:0]   tag;
    bit [127:0] wdata [4];
    bit [15:0]  wstrb [4];
    bit         pause_after;
  endclass

  // Windows in which the register-file monitors check their ports. The bench opens and closes
  // them; each monitor counts itself in when it has checked a window that closed.
  bit march_window;
  bit clock_window;
  int clock_window_cycles;
  int march_checked;
  int clock_checked;
  int monitor_failures;

endpackage
