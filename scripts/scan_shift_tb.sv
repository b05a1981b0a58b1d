// Scan shift through every chain
`timescale 1ns / 1ps
module scan_shift_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         fab_clk;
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
  logic         scan_en = 1'b1;
  logic         scan_mode = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  idmap dut (.*);

  // Shift clock: the tester drives clk and fab_clk together at 100 MHz; TCK stays parked
  always #5 clk = ~clk;
  assign fab_clk = clk;

  localparam int CHAINS = 16;

  int length [CHAINS];
  int longest = 0;
  logic [CHAINS-1:0] shifted_in [$];
  int errors = 0;
  int compared = 0;
  int source;
  logic expected;

  // TRST goes low just after power-up and stays low: the TAP is off the chains
  initial begin
    #0.1;
    tap_trst_n = 1'b0;
  end

  initial begin
    $display("scan_shift: shift clock period 10.000 ns on clk and fab_clk");
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $error("scan_shift: FAIL no +length%0d given", chain);
        $finish;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    $display("scan_shift: %0d chains, the longest %0d flops", CHAINS, longest);

    // Fill every chain, then shift as much again while comparing
    for (int cycle = 0; cycle < 2 * longest + 32; cycle++) begin
      @(negedge clk);
      scan_in = $urandom;
      shifted_in.push_back(scan_in);
      @(posedge clk);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        // After cycle n the chain shows the bit shifted in at cycle n - length + 1, inverted by
        // every scan flop on the way
        source = cycle - length[chain] + 1;
        if (source >= 0) begin
          expected = shifted_in[source][chain] ^ length[chain][0];
          compared++;
          if (scan_out[chain] !== expected) begin
            errors++;
            if (errors <= 10) begin
              $display("scan_shift: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
          end
        end
      end
      if (cycle % 500 == 0) begin
        $display("scan_shift: cycle %0d, %0d bits compared, %0d wrong", cycle, compared, errors);
      end
    end

    if (errors != 0 || compared == 0) begin
      $error("scan_shift: FAIL %0d of %0d shifted bits wrong", errors, compared);
    end else begin
      $display("scan_shift: PASS %0d bits through %0d chains", compared, CHAINS);
    end
    $finish;
  end

endmodule
