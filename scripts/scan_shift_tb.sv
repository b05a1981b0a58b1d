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
  int clock_gates;
  int gates_running = 0;
  int gate_errors = 0;
  bit unloaded_gate [string];

  // Tell whether a watch sits in a gate whose output drives nothing
  function automatic bit unloaded(string path);
    string name = path.substr(0, path.len() - 20);
    for (int index = name.len() - 1; index >= 0; index--) begin
      if (name[index] == ".") begin
        return unloaded_gate.exists(name.substr(index + 1, name.len() - 1));
      end
    end
    return 1'b0;
  endfunction

  // Report a clock gate that a shift edge found closed
  function automatic void gate_closed(string path, logic test_enable, logic gated_clock);
    gate_errors++;
    if (gate_errors <= 10) begin
      $display("scan_shift: %s closed at a shift edge: test enable %b, gated clock %b", path, test_enable, gated_clock);
    end
  endfunction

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
    if (!$value$plusargs("clock_gates=%d", clock_gates)) begin
      $error("scan_shift: FAIL no +clock_gates given");
      $finish;
    end
    begin
      string list;
      int start = 0;
      if ($value$plusargs("unloaded_gates=%s", list)) begin
        for (int index = 0; index <= list.len(); index++) begin
          if (index == list.len() || list[index] == ",") begin
            unloaded_gate[list.substr(start, index - 1)] = 1'b1;
            start = index + 1;
          end
        end
      end
      $display("scan_shift: %0d clock gates with no load left out", unloaded_gate.size());
    end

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

    $display("scan_shift: %0d of %0d clock gates ran, %0d closed edges", gates_running, clock_gates, gate_errors);
    if (errors != 0 || compared == 0) begin
      $error("scan_shift: FAIL %0d of %0d shifted bits wrong", errors, compared);
    end else if (gate_errors != 0 || gates_running != clock_gates) begin
      $error("scan_shift: FAIL %0d closed gate edges, %0d of the netlist's %0d running clock gates watched",
             gate_errors, gates_running, clock_gates);
    end else begin
      $display("scan_shift: PASS %0d bits through %0d chains, %0d clock gates held open by their test enable",
               compared, CHAINS, clock_gates);
    end
    $finish;
  end

endmodule

// Clock gate watch, bound into every clock gate. The gate's own enable is held low for the whole
// run, so that the gate passes the shift clock only while its test enable holds it open, whatever
// the shifted data would make of the enable. A gate closed in shift leaves its flops at X, which
// every compare through them then shows. The scan length script counts the gates of the netlist,
// so a gate of a cell that is not bound here fails the run too.
module shift_gate_watch;
  bit running = 1'b0;

  // Force the cell model's own copy of the enable rather than the ENA pin, because a forced pin
  // can take the net outside with it, and that net may also be a chain link
  initial force ICGx1_ASAP7_75t_R.delayed_ENA = 1'b0;

  // Check every shift edge after time 0, when a tied clock settles, in every gate with a load
  always @(posedge ICGx1_ASAP7_75t_R.CLK) begin
    if ($time > 0 && !scan_shift_tb.unloaded($sformatf("%m"))) begin
      #1;
      if (!running) begin
        running = 1'b1;
        scan_shift_tb.gates_running++;
      end
      if (ICGx1_ASAP7_75t_R.SE !== 1'b1 || ICGx1_ASAP7_75t_R.GCLK !== 1'b1) begin
        scan_shift_tb.gate_closed($sformatf("%m"), ICGx1_ASAP7_75t_R.SE, ICGx1_ASAP7_75t_R.GCLK);
      end
    end
  end
endmodule

bind ICGx1_ASAP7_75t_R shift_gate_watch u_shift_gate_watch ();
