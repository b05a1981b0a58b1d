// Device access order across the channels
module device_order #(
  parameter int SLOTS = 128
) (
  input  logic clk,
  input  logic rst_n,
  input  logic gate_rst_n,
  input  logic scan_en,

  // Device accesses allocated in the last cycle, and answered
  input  logic read_allocated,
  input  logic write_allocated,
  input  logic read_done,
  input  logic write_done,

  output logic device_read_ok,
  output logic device_write_ok
);

  localparam int COUNT_BITS = $clog2(SLOTS + 1);

  logic [COUNT_BITS-1:0] reads_outstanding;
  logic [COUNT_BITS-1:0] writes_outstanding;
  logic                  count_enable;
  logic                  count_clk;

  // Gate the counts on a device event or reset
  assign count_enable = read_allocated || write_allocated || read_done || write_done || !gate_rst_n;

  clock_gate u_gate_count (
    .clk         (clk),
    .enable      (count_enable),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  // Count device accesses from allocation to their response
  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      reads_outstanding  <= '0;
      writes_outstanding <= '0;
    end else begin
      reads_outstanding  <= reads_outstanding + COUNT_BITS'(read_allocated) - COUNT_BITS'(read_done);
      writes_outstanding <= writes_outstanding + COUNT_BITS'(write_allocated)
                          - COUNT_BITS'(write_done);
    end
  end

  // Let a device access through only while the other channel has none outstanding,
  // counting one allocated in the last cycle that the count does not hold yet
  assign device_read_ok  = (writes_outstanding == '0) && !write_allocated;
  assign device_write_ok = (reads_outstanding == '0) && !read_allocated;

endmodule
