// Known control outputs with TCK parked
`timescale 1ns / 1ps
module reset_x_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         fab_clk = 1'b0;
  logic         fab_rst_n = 1'b0;
  logic         l2_req_valid = 1'b0;
  logic         l2_req_ready;
  logic         l2_req_cmd = 1'b0;
  logic         l2_req_write = 1'b0;
  logic         l2_req_device = 1'b0;
  logic [39:0]  l2_req_addr = '0;
  logic [2:0]   l2_req_core = '0;
  logic [4:0]   l2_req_tag = '0;
  logic         l2_req_data = 1'b0;
  logic [127:0] l2_req_wdata = '0;
  logic [15:0]  l2_req_wstrb = '0;
  logic         l2_ret_valid;
  logic [2:0]   l2_ret_core;
  logic [4:0]   l2_ret_tag;
  logic [127:0] l2_ret_data;
  logic         l2_ret_last;
  logic         l2_ret_error;
  logic         l2_wack_valid;
  logic [2:0]   l2_wack_core;
  logic [4:0]   l2_wack_tag;
  logic         l2_wack_error;
  logic         axi_awvalid;
  logic         axi_awready = 1'b0;
  logic [5:0]   axi_awid;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic [3:0]   axi_awcache;
  logic [2:0]   axi_awprot;
  logic         axi_wvalid;
  logic         axi_wready = 1'b0;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid = 1'b0;
  logic         axi_bready;
  logic [5:0]   axi_bid = '0;
  logic [1:0]   axi_bresp = '0;
  logic         axi_arvalid;
  logic         axi_arready = 1'b0;
  logic [5:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic         axi_rvalid = 1'b0;
  logic         axi_rready;
  logic [5:0]   axi_rid = '0;
  logic [127:0] axi_rdata = '0;
  logic [1:0]   axi_rresp = '0;
  logic         axi_rlast = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = '0;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         tap_tck = 1'b0;
  logic         tap_tms = 1'b0;
  logic         tap_tdi = 1'b0;
  logic         tap_tdo;
  logic         tap_trst_n;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  idmap dut (.*);

  // Clocks; TCK stays at 0 and TRST low for the whole run
  // The core period is the speed grade's, from +period_ns
  real period_ns = 0.0;
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
      $error("reset_x: FAIL no core clock period given (+period_ns)");
      $finish;
    end
    $display("reset_x: core clock period %0.3f ns", period_ns);
  end
  always begin
    wait (period_ns > 0.0);
    #(period_ns / 2.0) clk = ~clk;
  end
  always #2.5 fab_clk = ~fab_clk;

  int errors = 0;
  int cycle = 0;

  // Check the control outputs after each rising clk edge, once the reset has had time to act
  always @(posedge clk) begin
    cycle <= cycle + 1;
    #0.3;
    if (cycle >= 8) begin
      if ($isunknown(l2_req_ready) || $isunknown(axi_rready) || $isunknown(tap_tdo)) begin
        errors++;
        if (errors <= 10) begin
          $display("reset_x: cycle %0d rst_n %b: l2_req_ready %b axi_rready %b tap_tdo %b",
                   cycle, rst_n, l2_req_ready, axi_rready, tap_tdo);
        end
      end
    end
  end

  // Pull TRST low just after power-up, as a board pull-down does; a variable that starts at 0
  // would give the asynchronous resets no edge to act on
  initial begin
    #0.1;
    tap_trst_n = 1'b0;
  end

  initial begin
    $display("reset_x: TCK at 0, TRST low, core and fabric resets low");
    repeat (20) @(posedge clk);
    fab_rst_n = 1'b1;
    $display("reset_x: fab_rst_n released at cycle %0d", cycle);
    repeat (10) @(posedge clk);
    rst_n = 1'b1;
    $display("reset_x: rst_n released at cycle %0d", cycle);
    repeat (60) @(posedge clk);
    #0.3;
    $display("reset_x: after release l2_req_ready %b axi_rready %b tap_tdo %b", l2_req_ready, axi_rready, tap_tdo);
    if (errors != 0) begin
      $error("reset_x: FAIL %0d checked cycles with an unknown control output", errors);
    end else begin
      $display("reset_x: PASS no unknown value on l2_req_ready, axi_rready or tap_tdo from cycle 8 to %0d", cycle);
    end
    $finish;
  end

endmodule
