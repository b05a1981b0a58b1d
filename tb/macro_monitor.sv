// Register-file port monitor, bound into every register file of the design by its model's
// module name, so that it watches the same ports in the RTL and in a netlist.
//
// In a March window it checks each write and read against March C- as the specification gives
// it (Test, Memory BIST): up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0, with solid
// backgrounds, every word in order, the reads of one element after the last write of the one
// before, each write after the read of its own word, and no other access. In a clock window,
// with scan mode holding the clock gates open, both port clocks must rise on every core clock
// edge that the bench counts.
module macro_monitor #(
  parameter int WORDS = 128,
  parameter int ADDRESS_BITS = 7
) (
  input wire                    rclk,
  input wire                    ren,
  input wire [ADDRESS_BITS-1:0] raddr,
  input wire                    wclk,
  input wire                    wen,
  input wire [ADDRESS_BITS-1:0] waddr,
  input wire [63:0]             wdata,
  input wire [63:0]             wmask
);

  import idmap_bench_pkg::*;

  localparam int ELEMENTS = 6;
  localparam int OPERATIONS = 5 * WORDS;

  int reads;
  int writes;
  int read_edges;
  int write_edges;
  int errors;

  function automatic bit element_down(int element);
    return element == 3 || element == 4;
  endfunction

  function automatic int element_address(int element, int position);
    return element_down(element) ? WORDS - 1 - position : position;
  endfunction

  function automatic void complain(string text);
    errors++;
    monitor_failures++;
    if (errors <= 4) $display("BENCH FAIL: %0t %m: %s", $realtime, text);
  endfunction

  // Reads: elements 1 to 5
  always @(posedge rclk) begin
    int element;
    int position;
    if (march_window && ren) begin
      if (reads >= OPERATIONS) begin
        complain($sformatf("read of word %0d after the last element", raddr));
      end else begin
        element = reads / WORDS + 1;
        position = reads % WORDS;
        if (int'(raddr) != element_address(element, position)) begin
          complain($sformatf("element %0d read word %0d, expected %0d", element, raddr,
                             element_address(element, position)));
        end
        if (writes < element * WORDS) begin
          complain($sformatf("element %0d read word %0d before element %0d wrote every word", element,
                             raddr, element - 1));
        end
      end
      reads++;
    end
  end

  // Writes: elements 0 to 4, each word after its read in elements 1 to 4
  always @(posedge wclk) begin
    int element;
    int position;
    bit value;
    if (march_window && wen) begin
      if (writes >= OPERATIONS) begin
        complain($sformatf("write of word %0d in the last element, which only reads", waddr));
      end else begin
        element = writes / WORDS;
        position = writes % WORDS;
        value = element == 1 || element == 3;
        if (int'(waddr) != element_address(element, position)) begin
          complain($sformatf("element %0d wrote word %0d, expected %0d", element, waddr,
                             element_address(element, position)));
        end
        if (wdata !== {64{value}} || wmask !== {64{1'b1}}) begin
          complain($sformatf("element %0d wrote data %h mask %h, expected a solid %b", element, wdata,
                             wmask, value));
        end
        if (element > 0 && reads < (element - 1) * WORDS + position + 1) begin
          complain($sformatf("element %0d wrote word %0d before reading it", element, waddr));
        end
      end
      writes++;
    end
  end

  always @(posedge rclk) if (clock_window) read_edges++;
  always @(posedge wclk) if (clock_window) write_edges++;

  // Start counting when a window opens, and check the totals when it closes
  initial begin
    forever begin
      @(posedge march_window);
      reads = 0;
      writes = 0;
      @(negedge march_window);
      if (reads != OPERATIONS || writes != OPERATIONS) begin
        complain($sformatf("March window closed after %0d reads and %0d writes, expected %0d each",
                           reads, writes, OPERATIONS));
      end
      march_checked++;
    end
  end

  initial begin
    forever begin
      @(posedge clock_window);
      read_edges = 0;
      write_edges = 0;
      @(negedge clock_window);
      if (read_edges != clock_window_cycles || write_edges != clock_window_cycles) begin
        complain($sformatf("in scan mode the read clock rose %0d and the write clock %0d times in %0d cycles",
                           read_edges, write_edges, clock_window_cycles));
      end
      clock_checked++;
    end
  end

endmodule

bind fakeregfile_128x64 macro_monitor #(.WORDS(128), .ADDRESS_BITS(7)) u_macro_monitor (
  .rclk(rclk), .ren(ren_in), .raddr(raddr_in), .wclk(wclk), .wen(wen_in), .waddr(waddr_in),
  .wdata(wdata_in), .wmask(wmask_in)
);

bind fakeregfile_64x64 macro_monitor #(.WORDS(64), .ADDRESS_BITS(6)) u_macro_monitor (
  .rclk(rclk), .ren(ren_in), .raddr(raddr_in), .wclk(wclk), .wen(wen_in), .waddr(waddr_in),
  .wdata(wdata_in), .wmask(wmask_in)
);
