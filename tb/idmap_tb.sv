// Testbench of the ID mapper
module idmap_tb;

  import idmap_ref::*;
  import idmap_bench_pkg::*;

  // Clocks
  real  clk_period;
  real  clk_normal_period;
  logic clk;
  logic fab_clk;
  logic tap_tck;

  // The core clock can be stopped at either level or slowed down, as clock gating or a PLL
  // bypass does while a tester drives the TAP
  bit   clk_stop;
  logic clk_stop_level;

  initial begin
    clk_period = 1.25;
    void'($value$plusargs("period_ns=%f", clk_period));
    clk_normal_period = clk_period;
    clk_stop = 0;
    clk_stop_level = 0;
    clk = 0;
    #(0.3ns);
    forever begin
      #(clk_period * 0.5ns);
      if (clk_stop && clk == clk_stop_level) wait (!clk_stop);
      clk = ~clk;
    end
  end

  initial begin
    fab_clk = 0;
    #(1.1ns);
    forever #(2.5ns) fab_clk = ~fab_clk;
  end

  // TCK can be parked low between edges, as a tester or a debugger does
  localparam real TCK_PERIOD_NS = 20.0;
  bit tck_park;

  initial begin
    tap_tck = 0;
    tck_park = 0;
    #(3.7ns);
    forever begin
      #(TCK_PERIOD_NS * 0.5ns);
      if (tap_tck == 1'b0 && tck_park) wait (!tck_park);
      tap_tck = ~tap_tck;
    end
  end

  // Resets; the L2 and the interconnect are reset with the core
  logic rst_n;
  logic fab_rst_n;
  logic tap_trst_n;
  logic bench_rst_n;

  // West channel
  logic         l2_req_valid;
  logic         l2_req_ready;
  logic         l2_req_cmd;
  logic         l2_req_write;
  logic         l2_req_device;
  logic [39:0]  l2_req_addr;
  logic [2:0]   l2_req_core;
  logic [4:0]   l2_req_tag;
  logic         l2_req_data;
  logic [127:0] l2_req_wdata;
  logic [15:0]  l2_req_wstrb;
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

  // East channel
  logic         axi_awvalid;
  logic         axi_awready;
  logic [5:0]   axi_awid;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic [3:0]   axi_awcache;
  logic [2:0]   axi_awprot;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [5:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [5:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [5:0]   axi_rid;
  logic [127:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;

  // Control and test ports
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         tap_tms;
  logic         tap_tdi;
  logic         tap_tdo;
  logic         scan_en;
  logic         scan_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  assign scan_en = 1'b0;

  // Design outputs as they stood just before each edge. They are taken at the falling edge,
  // so gate-level cell models that update in the edge's own time step cannot race the bench.
  logic         pin_l2_req_ready;
  logic         pin_l2_ret_valid;
  logic [2:0]   pin_l2_ret_core;
  logic [4:0]   pin_l2_ret_tag;
  logic [127:0] pin_l2_ret_data;
  logic         pin_l2_ret_last;
  logic         pin_l2_ret_error;
  logic         pin_l2_wack_valid;
  logic [2:0]   pin_l2_wack_core;
  logic [4:0]   pin_l2_wack_tag;
  logic         pin_l2_wack_error;
  logic         pin_axi_awvalid;
  logic [5:0]   pin_axi_awid;
  logic [39:0]  pin_axi_awaddr;
  logic [7:0]   pin_axi_awlen;
  logic [2:0]   pin_axi_awsize;
  logic [1:0]   pin_axi_awburst;
  logic [3:0]   pin_axi_awcache;
  logic [2:0]   pin_axi_awprot;
  logic         pin_axi_wvalid;
  logic [127:0] pin_axi_wdata;
  logic [15:0]  pin_axi_wstrb;
  logic         pin_axi_wlast;
  logic         pin_axi_bready;
  logic         pin_axi_arvalid;
  logic [5:0]   pin_axi_arid;
  logic [39:0]  pin_axi_araddr;
  logic [7:0]   pin_axi_arlen;
  logic [2:0]   pin_axi_arsize;
  logic [1:0]   pin_axi_arburst;
  logic [3:0]   pin_axi_arcache;
  logic [2:0]   pin_axi_arprot;
  logic         pin_axi_rready;

  always @(negedge clk) begin
    l2_req_ready = pin_l2_req_ready;
    l2_ret_valid = pin_l2_ret_valid;
    l2_ret_core = pin_l2_ret_core;
    l2_ret_tag = pin_l2_ret_tag;
    l2_ret_data = pin_l2_ret_data;
    l2_ret_last = pin_l2_ret_last;
    l2_ret_error = pin_l2_ret_error;
    l2_wack_valid = pin_l2_wack_valid;
    l2_wack_core = pin_l2_wack_core;
    l2_wack_tag = pin_l2_wack_tag;
    l2_wack_error = pin_l2_wack_error;
    axi_awvalid = pin_axi_awvalid;
    axi_awid = pin_axi_awid;
    axi_awaddr = pin_axi_awaddr;
    axi_awlen = pin_axi_awlen;
    axi_awsize = pin_axi_awsize;
    axi_awburst = pin_axi_awburst;
    axi_awcache = pin_axi_awcache;
    axi_awprot = pin_axi_awprot;
    axi_wvalid = pin_axi_wvalid;
    axi_wdata = pin_axi_wdata;
    axi_wstrb = pin_axi_wstrb;
    axi_wlast = pin_axi_wlast;
    axi_bready = pin_axi_bready;
    axi_arvalid = pin_axi_arvalid;
    axi_arid = pin_axi_arid;
    axi_araddr = pin_axi_araddr;
    axi_arlen = pin_axi_arlen;
    axi_arsize = pin_axi_arsize;
    axi_arburst = pin_axi_arburst;
    axi_arcache = pin_axi_arcache;
    axi_arprot = pin_axi_arprot;
    axi_rready = pin_axi_rready;
  end
  assign scan_in = 16'd0;

  idmap dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .l2_req_valid  (l2_req_valid),
    .l2_req_ready  (pin_l2_req_ready),
    .l2_req_cmd    (l2_req_cmd),
    .l2_req_write  (l2_req_write),
    .l2_req_device (l2_req_device),
    .l2_req_addr   (l2_req_addr),
    .l2_req_core   (l2_req_core),
    .l2_req_tag    (l2_req_tag),
    .l2_req_data   (l2_req_data),
    .l2_req_wdata  (l2_req_wdata),
    .l2_req_wstrb  (l2_req_wstrb),
    .l2_ret_valid  (pin_l2_ret_valid),
    .l2_ret_core   (pin_l2_ret_core),
    .l2_ret_tag    (pin_l2_ret_tag),
    .l2_ret_data   (pin_l2_ret_data),
    .l2_ret_last   (pin_l2_ret_last),
    .l2_ret_error  (pin_l2_ret_error),
    .l2_wack_valid (pin_l2_wack_valid),
    .l2_wack_core  (pin_l2_wack_core),
    .l2_wack_tag   (pin_l2_wack_tag),
    .l2_wack_error (pin_l2_wack_error),
    .axi_awvalid   (pin_axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awid      (pin_axi_awid),
    .axi_awaddr    (pin_axi_awaddr),
    .axi_awlen     (pin_axi_awlen),
    .axi_awsize    (pin_axi_awsize),
    .axi_awburst   (pin_axi_awburst),
    .axi_awcache   (pin_axi_awcache),
    .axi_awprot    (pin_axi_awprot),
    .axi_wvalid    (pin_axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (pin_axi_wdata),
    .axi_wstrb     (pin_axi_wstrb),
    .axi_wlast     (pin_axi_wlast),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (pin_axi_bready),
    .axi_bid       (axi_bid),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (pin_axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_arid      (pin_axi_arid),
    .axi_araddr    (pin_axi_araddr),
    .axi_arlen     (pin_axi_arlen),
    .axi_arsize    (pin_axi_arsize),
    .axi_arburst   (pin_axi_arburst),
    .axi_arcache   (pin_axi_arcache),
    .axi_arprot    (pin_axi_arprot),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (pin_axi_rready),
    .axi_rid       (axi_rid),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .tap_tck       (tap_tck),
    .tap_tms       (tap_tms),
    .tap_tdi       (tap_tdi),
    .tap_tdo       (tap_tdo),
    .tap_trst_n    (tap_trst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  l2_driver u_l2 (
    .clk    (clk),
    .rst_n  (bench_rst_n),
    .valid  (l2_req_valid),
    .ready  (l2_req_ready),
    .cmd    (l2_req_cmd),
    .write  (l2_req_write),
    .device (l2_req_device),
    .addr   (l2_req_addr),
    .core   (l2_req_core),
    .tag    (l2_req_tag),
    .data   (l2_req_data),
    .wdata  (l2_req_wdata),
    .wstrb  (l2_req_wstrb)
  );

  axi_slave u_slave (
    .clk     (clk),
    .rst_n   (bench_rst_n),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .awid    (axi_awid),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .bid     (axi_bid),
    .bresp   (axi_bresp),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .arid    (axi_arid),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rid     (axi_rid),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast)
  );

  ahb_master u_ahb (
    .fab_clk   (fab_clk),
    .fab_rst_n (fab_rst_n),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  tap_driver u_tap (
    .tck    (tap_tck),
    .trst_n (tap_trst_n),
    .tms    (tap_tms),
    .tdi    (tap_tdi),
    .tdo    (tap_tdo)
  );

  // Run state
  idmap_model model;
  string      test_name;
  int         failures;
  longint     cycle;
  longint     watchdog_cycles;
  int         slots_reset;

  // Check controls
  bit         core_live;
  bit         bist_window;
  bit         measure_latency;
  bit         count_window;
  bit         status_watch;
  int         limit_value;
  bit         limit_armed;
  longint     limit_since;
  realtime    limit_time;

  // Monitor state
  int         low_edges;
  int         high_edges;
  bit         ar_waiting;
  bit         aw_waiting;
  bit         w_waiting;
  longint     ar_accept_cycle [$];
  longint     aw_accept_cycle [$];
  longint     last_return_cycle;
  int         return_beats;
  bit         last_return_single;
  int         idle_for;
  int         b_quiet_for;
  bit         b_quiet_failed;
  bit         ack_late_failed;
  int         bready_low_run;
  int         bready_low_longest;
  int         bready_low_release;
  longint     cycles_any_ready_high;
  int         strays_at_handshake;
  bit [4:0]   payload_seen;
  logic [144:0] payload_held [5];
  int         rready_low_run;
  int         last_run_cycles;
  int         bist_runs_seen;
  bit         hold_watch;
  bit         hold_run_seen;
  int         hold_cycles;
  longint     hold_start_cycle;
  longint     cycles_ready_low;

  // Figures
  int         request_latency_max;
  int         return_latency_max;
  int         latency_samples;
  longint     window_cycles;
  longint     window_read_beats;
  longint     window_write_beats;
  int         max_reads_at_slave;
  int         max_writes_at_slave;
  int         status_read_low;
  int         status_read_high;
  int         status_write_low;
  int         status_write_high;
  bit [127:0] return_data [8][4];

  initial begin
    failures = 0;
    cycle = 0;
    watchdog_cycles = 200000;
    slots_reset = 128;
    core_live = 0;
    bist_window = 0;
    measure_latency = 0;
    count_window = 0;
    status_watch = 0;
    limit_value = 0;
    limit_armed = 0;
    limit_since = 0;
    limit_time = 0;
    low_edges = 0;
    high_edges = 0;
    ar_waiting = 0;
    aw_waiting = 0;
    w_waiting = 0;
    last_return_cycle = -100;
    return_beats = 0;
    last_return_single = 1'b0;
    idle_for = 0;
    b_quiet_for = 0;
    b_quiet_failed = 0;
    ack_late_failed = 0;
    bready_low_run = 0;
    bready_low_longest = 0;
    bready_low_release = 0;
    cycles_any_ready_high = 0;
    strays_at_handshake = 0;
    payload_seen = 0;
    for (int i = 0; i < 5; i++) payload_held[i] = '0;
    rready_low_run = 0;
    last_run_cycles = 0;
    bist_runs_seen = 0;
    hold_watch = 0;
    hold_run_seen = 0;
    hold_cycles = 0;
    cycles_ready_low = 0;
    request_latency_max = 0;
    return_latency_max = 0;
    latency_samples = 0;
    window_cycles = 0;
    window_read_beats = 0;
    window_write_beats = 0;
    max_reads_at_slave = 0;
    max_writes_at_slave = 0;
    status_read_low = 0;
    status_read_high = 0;
    status_write_low = 0;
    status_write_high = 0;
    for (int core = 0; core < 8; core++) begin
      for (int beat = 0; beat < 4; beat++) return_data[core][beat] = 0;
    end
    scan_mode = 0;
    rst_n = 0;
    fab_rst_n = 0;
    tap_trst_n = 1;
    bench_rst_n = 0;
    model = new();

    // Give TRST a falling edge, since the TAP's flops reset on it
    #(1ns);
    tap_trst_n = 0;
  end


  // Reporting
  function automatic void fail(string text);
    failures++;
    $display("BENCH FAIL: %0t cycle %0d: %s", $realtime, cycle, text);
    if (failures >= 20) finish_run();
  endfunction

  function automatic void finish_run();
    int total;
    total = failures + u_slave.failures + u_ahb.failures + u_tap.failures + monitor_failures;
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures in %s", total, test_name);
    end
    $finish;
  endfunction

  // Bound the run in time as well, since a stopped clk never reaches the cycle watchdog
  initial begin
    #(3ms);
    fail("watchdog after 3 ms");
    finish_run();
  end

  function automatic void note(string text);
    $display("[%0t] %s: %s", $realtime, test_name, text);
  endfunction

  // Monitor: every output in every cycle against the model
  always @(posedge clk) begin
    transfer_t transfer;
    request_t  request;
    write_beat_t beat;
    string     complaint;
    bit        quiet;
    int        returning_core;

    cycle++;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog after %0d cycles: %s", cycle, model.outstanding_text()));
      finish_run();
    end

    // Track the core reset as the two-stage synchronizer sees it
    if (!rst_n) begin
      low_edges++;
      high_edges = 0;
      idle_for = 0;
    end else begin
      high_edges++;
      if (high_edges > 2) low_edges = 0;
    end
    if (scan_mode) quiet = low_edges >= 2 && high_edges == 0;
    else quiet = low_edges >= 4 && high_edges <= 2;

    // Reset values while the core is in reset
    if (quiet) begin
      if ({l2_req_ready, axi_rready, axi_bready} !== 3'b000) begin
        fail($sformatf("core reset: ready %b rready %b bready %b", l2_req_ready, axi_rready, axi_bready));
      end
      if ({l2_ret_valid, l2_wack_valid, axi_arvalid, axi_awvalid, axi_wvalid} !== 5'b00000) begin
        fail($sformatf("core reset: valids ret %b wack %b ar %b aw %b w %b", l2_ret_valid, l2_wack_valid,
                       axi_arvalid, axi_awvalid, axi_wvalid));
      end
    end

    // Measure stretches of axi_bready low outside a core reset and BIST
    if (core_live && !bist_window && high_edges > 4 && axi_bready !== 1'b1) bready_low_run++;
    else close_bready_stretch();

    if (core_live && !quiet) begin
      if ($isunknown({l2_req_ready, l2_ret_valid, l2_wack_valid, axi_arvalid, axi_awvalid, axi_wvalid,
                      axi_rready, axi_bready})) begin
        fail($sformatf("control output unknown: ready %b ret %b wack %b ar %b aw %b w %b rready %b bready %b",
                       l2_req_ready, l2_ret_valid, l2_wack_valid, axi_arvalid, axi_awvalid, axi_wvalid,
                       axi_rready, axi_bready));
      end

      // West transfer
      if (l2_req_valid && l2_req_ready) begin
        transfer.cmd = l2_req_cmd;
        transfer.write = l2_req_write;
        transfer.device = l2_req_device;
        transfer.addr = l2_req_addr;
        transfer.core = l2_req_core;
        transfer.tag = l2_req_tag;
        transfer.data = l2_req_data;
        transfer.wdata = l2_req_wdata;
        transfer.wstrb = l2_req_wstrb;
        complaint = model.accept(transfer);
        if (complaint != "") fail({"L2 rule broken by the driver: ", complaint});
        if (transfer.cmd && transfer.write) aw_accept_cycle.push_back(cycle);
        if (transfer.cmd && !transfer.write) ar_accept_cycle.push_back(cycle);
      end else if (l2_req_valid && model.open_write_beats > 0) begin
        fail("a beat of an accepted line write was refused");
      end

      // BIST hold ahead of a run: request channel closed while R is still taken
      if (hold_watch && !hold_run_seen) begin
        if (axi_rready !== 1'b1) hold_run_seen = 1;
        else if (l2_req_ready !== 1'b1) begin
          if (hold_cycles == 0) hold_start_cycle = cycle;
          hold_cycles++;
        end
      end

      // Ready with nothing in flight
      if (l2_req_ready || axi_rready || axi_bready) cycles_any_ready_high++;
      if (l2_req_ready !== 1'b1) cycles_ready_low++;
      if (model.idle() && !l2_req_valid && high_edges > 0) idle_for++;
      else idle_for = 0;
      if (idle_for > 8 && !bist_window && l2_req_ready !== 1'b1) fail("l2_req_ready low with nothing in flight");
      if (!bist_window && high_edges > 4 && axi_rready !== 1'b1) fail("axi_rready low outside reset and BIST");
      if (axi_bvalid && axi_bready) b_quiet_for = 0;
      else b_quiet_for++;
      // Report once for each stretch of axi_bready low
      if (axi_bready === 1'b1) b_quiet_failed = 0;
      if (!bist_window && b_quiet_for > 16 && high_edges > 4 && axi_bready !== 1'b1 && !b_quiet_failed) begin
        fail("axi_bready low with the B intake empty");
        b_quiet_failed = 1;
      end

      // R and B ahead of AR and AW: a slot counts as issued only from the edge after its handshake
      if (axi_rvalid && axi_rready && axi_arvalid && axi_arready && axi_rid == axi_arid &&
          model.read_would_stray(axi_rid)) begin
        strays_at_handshake++;
      end
      if (axi_bvalid && axi_bready && axi_awvalid && axi_awready && axi_bid == axi_awid) strays_at_handshake++;
      if (axi_rvalid && axi_rready) begin
        complaint = model.r_beat(axi_rid, axi_rdata, axi_rresp, axi_rlast, cycle);
        if (complaint != "") fail(complaint);
      end
      if (axi_bvalid && axi_bready) model.b_response(axi_bid, axi_bresp, cycle);

      // AR
      if (ar_waiting && !axi_arvalid) fail("ARVALID dropped before ARREADY");
      if (axi_arvalid) begin
        request.id = axi_arid;
        request.addr = axi_araddr;
        request.len = axi_arlen;
        request.size = axi_arsize;
        request.burst = axi_arburst;
        request.cache = axi_arcache;
        request.prot = axi_arprot;
        complaint = model.check_ar(request);
        if (complaint != "") fail(complaint);
        if (!ar_waiting && ar_accept_cycle.size() > 0 && measure_latency) begin
          latency_samples++;
          if (int'(cycle - ar_accept_cycle[0]) > request_latency_max) begin
            request_latency_max = int'(cycle - ar_accept_cycle[0]);
          end
        end
        if (axi_arready && complaint == "") begin
          model.ar_accepted();
          if (ar_accept_cycle.size() > 0) void'(ar_accept_cycle.pop_front());
        end
      end
      ar_waiting = axi_arvalid && !axi_arready;

      // AW
      if (aw_waiting && !axi_awvalid) fail("AWVALID dropped before AWREADY");
      if (axi_awvalid) begin
        request.id = axi_awid;
        request.addr = axi_awaddr;
        request.len = axi_awlen;
        request.size = axi_awsize;
        request.burst = axi_awburst;
        request.cache = axi_awcache;
        request.prot = axi_awprot;
        complaint = model.check_aw(request);
        if (complaint != "") fail(complaint);
        if (!aw_waiting && aw_accept_cycle.size() > 0 && measure_latency) begin
          latency_samples++;
          if (int'(cycle - aw_accept_cycle[0]) > request_latency_max) begin
            request_latency_max = int'(cycle - aw_accept_cycle[0]);
          end
        end
        if (axi_awready && complaint == "") begin
          model.aw_accepted();
          if (aw_accept_cycle.size() > 0) void'(aw_accept_cycle.pop_front());
        end
      end
      aw_waiting = axi_awvalid && !axi_awready;

      // W
      if (w_waiting && !axi_wvalid) fail("WVALID dropped before WREADY");
      if (axi_wvalid) begin
        beat.data = axi_wdata;
        beat.strb = axi_wstrb;
        beat.last = axi_wlast;
        complaint = model.check_w(beat);
        if (complaint != "") fail(complaint);
        if (axi_wready && complaint == "") begin
          model.w_accepted();
          if (count_window) window_write_beats++;
        end
      end
      w_waiting = axi_wvalid && !axi_wready;

      // West return
      if (l2_ret_valid) begin
        if (!model.return_open()) begin
          if (model.core_list[l2_ret_core].size() > 0) begin
            if (measure_latency && model.core_list[l2_ret_core][0].complete) begin
              if (int'(cycle - model.core_list[l2_ret_core][0].complete_cycle) > return_latency_max) begin
                return_latency_max = int'(cycle - model.core_list[l2_ret_core][0].complete_cycle);
              end
            end
          end
        end
        if (model.return_open() || model.core_list[l2_ret_core].size() > 0) begin
          int beat_number;
          beat_number = model.return_open() ? model.return_beat : 0;
          return_data[l2_ret_core][beat_number] = l2_ret_data;
        end
        complaint = model.check_return(l2_ret_core, l2_ret_tag, l2_ret_data, l2_ret_last, l2_ret_error, cycle);
        if (complaint != "") fail(complaint);
        if (count_window) window_read_beats++;
        return_beats++;
        if (l2_ret_last) begin
          last_return_cycle = cycle;
          last_return_single = (return_beats == 1);
          return_beats = 0;
        end
      end else begin
        if (model.return_open()) fail("gap inside a returned line");
        // A device read may leave one idle cycle behind it, while the drain gives the slot store's
        // read port to a full queue of write acknowledgements
        if (last_return_cycle == cycle - 1 && !last_return_single) begin
          for (int core = 0; core < 8; core++) begin
            if (model.due_since(core) >= 0 && model.due_since(core) <= cycle - 9) begin
              fail($sformatf("drain left a bubble with core %0d due since cycle %0d", core,
                             model.due_since(core)));
            end
          end
        end
      end
      returning_core = -1;
      if (model.return_open()) returning_core = int'(model.return_record.core);
      for (int core = 0; core < 8; core++) begin
        if (model.due_since(core) >= 0 && cycle - model.due_since(core) > 48 && core != returning_core) begin
          fail($sformatf("core %0d line due since cycle %0d not returned", core, model.due_since(core)));
        end
      end

      // Payloads hold their last value while their valid is low
      check_held(0, l2_ret_valid, 145'({l2_ret_core, l2_ret_tag, l2_ret_data, l2_ret_last, l2_ret_error}),
                 "l2_ret");
      check_held(1, l2_wack_valid, 145'({l2_wack_core, l2_wack_tag, l2_wack_error}), "l2_wack");
      check_held(2, axi_arvalid, 145'({axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_arcache,
                                       axi_arprot}), "AR");
      check_held(3, axi_awvalid, 145'({axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst, axi_awcache,
                                       axi_awprot}), "AW");
      check_held(4, axi_wvalid, 145'({axi_wdata, axi_wstrb, axi_wlast}), "W");

      // BIST run length from the R channel's closed stretch
      if (axi_rready !== 1'b1 && high_edges > 4) begin
        rready_low_run++;
      end else if (rready_low_run > 0) begin
        last_run_cycles = rready_low_run;
        if (rready_low_run >= 6 * 128) bist_runs_seen++;
        rready_low_run = 0;
      end

      // Write acknowledgement
      if (l2_wack_valid) begin
        complaint = model.check_ack(l2_wack_core, l2_wack_tag, l2_wack_error);
        if (complaint != "") fail(complaint);
      end
      // Report once until the acknowledgements catch up
      if (model.ack_expected.size() > 0 && cycle - model.ack_expected[0].due_cycle > 64) begin
        if (!ack_late_failed) fail("acknowledgement not sent within 64 cycles of its B");
        ack_late_failed = 1;
      end else begin
        ack_late_failed = 0;
      end

      // Slot limit, once the value has crossed and the pools have come under it
      if (limit_value > 0) begin
        if (!limit_armed && limit_crossed() && model.reads_held_high() <= limit_value &&
            model.writes_held_high() <= limit_value) begin
          limit_armed = 1;
        end
        if (limit_armed) begin
          if (model.reads_at_slave() > limit_value) begin
            fail($sformatf("%0d reads outstanding under a slot limit of %0d", model.reads_at_slave(), limit_value));
          end
          if (model.writes_at_slave() > limit_value) begin
            fail($sformatf("%0d writes outstanding under a slot limit of %0d", model.writes_at_slave(),
                           limit_value));
          end
        end
      end
      if (model.reads_at_slave() > max_reads_at_slave) max_reads_at_slave = model.reads_at_slave();
      if (model.writes_at_slave() > max_writes_at_slave) max_writes_at_slave = model.writes_at_slave();

      // Bounds on STATUS while it is being read
      if (status_watch) begin
        if (model.reads_held_low() < status_read_low) status_read_low = model.reads_held_low();
        if (model.reads_held_high() > status_read_high) status_read_high = model.reads_held_high();
        if (model.writes_held_low() < status_write_low) status_write_low = model.writes_held_low();
        if (model.writes_held_high() > status_write_high) status_write_high = model.writes_held_high();
      end

      if (count_window) window_cycles++;
    end
  end

  // Judge a stretch of axi_bready low that has just ended
  function automatic void close_bready_stretch();
    if (bready_low_run > bready_low_longest) bready_low_longest = bready_low_run;
    if (bready_low_run > bready_low_release) bready_low_release = bready_low_run;
    if (bready_low_run > BREADY_LOW_MAX) begin
      fail($sformatf("axi_bready low for %0d cycles in a row outside a core reset and BIST, over %0d", bready_low_run,
                     BREADY_LOW_MAX));
    end
    bready_low_run = 0;
  endfunction

  // A payload held while its valid is low, from its first valid after a reset
  function automatic void check_held(input int index, input logic valid, input logic [144:0] value,
                                     input string name);
    if (valid) begin
      payload_seen[index] = 1;
      payload_held[index] = value;
    end else if (payload_seen[index] && value !== payload_held[index]) begin
      fail($sformatf("%s fields changed while the valid was low: %h, held %h", name, value, payload_held[index]));
    end
  endfunction

  // Waiting
  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic drain(input int limit, input string what);
    int quiet_cycles;
    int spent;
    quiet_cycles = 0;
    spent = 0;
    while (quiet_cycles < 8) begin
      @(posedge clk);
      spent++;
      if (model.idle() && u_l2.idle() && u_slave.idle()) quiet_cycles++;
      else quiet_cycles = 0;
      if (spent > limit) begin
        fail($sformatf("%s did not drain in %0d cycles: %s", what, limit, model.outstanding_text()));
        return;
      end
    end
  endtask

  task automatic wait_for_accept(input int limit);
    int spent;
    spent = 0;
    while (!u_l2.idle() && spent < limit) begin
      @(posedge clk);
      spent++;
    end
    if (spent >= limit) fail("the request channel did not take the queued commands");
  endtask

  // Reads that the slave takes on AR and parks unanswered, so that they hold their slots for as
  // long as a test needs, at any clk period
  task automatic park_reads(input int count);
    int spent;
    u_slave.hold_r = 1;
    for (int i = 0; i < count; i++) void'(u_l2.read(3'(i), random_line()));
    spent = 0;
    while (model.reads_at_slave() < count && spent < 200) begin
      @(posedge clk);
      spent++;
    end
    if (spent >= 200) fail($sformatf("%0d of %0d reads reached the slave to be parked", model.reads_at_slave(), count));
  endtask

  function automatic void expect_parked(input int count, input longint returned, input string when);
    if (model.reads_at_slave() != count || u_slave.reads_parked() != count || model.reads_returned != returned) begin
      fail($sformatf("%s: %0d reads outstanding at the slave, %0d parked there, %0d returned, where %0d must be parked and none returned",
                     when, model.reads_at_slave(), u_slave.reads_parked(), model.reads_returned - returned, count));
    end
  endfunction

  task automatic release_reads(input int count, input longint returned, input string what);
    u_slave.hold_r = 0;
    drain(3000, what);
    if (model.reads_returned != returned + count) begin
      fail($sformatf("%0d of %0d parked reads returned after their release", model.reads_returned - returned, count));
    end
  endtask

  // Registers
  task automatic reg_read(input bit [11:0] address, output bit [31:0] value, output bit error);
    u_ahb.read(address, value, error);
  endtask

  task automatic reg_write(input bit [11:0] address, input bit [31:0] value);
    bit error;
    u_ahb.write(address, value, error);
    if (error) fail($sformatf("ERROR response to a write of %h", address));
  endtask

  task automatic expect_register(input bit [11:0] address, input bit [31:0] expected, input string name);
    bit [31:0] value;
    bit error;
    reg_read(address, value, error);
    if (error) fail($sformatf("%s read answered ERROR", name));
    else if (value !== expected) fail($sformatf("%s reads %h, expected %h", name, value, expected));
  endtask

  task automatic expect_error(input bit [11:0] address, input bit write, input string name);
    bit [31:0] value;
    bit error;
    if (write) u_ahb.write(address, $urandom(), error);
    else reg_read(address, value, error);
    if (!error) fail($sformatf("%s %s during core reset answered OKAY", name, write ? "write" : "read"));
  endtask

  task automatic check_counters(input string when);
    expect_register(REG_READ_LINES, model.read_lines, "READ_LINES");
    expect_register(REG_WRITE_LINES, model.write_lines, "WRITE_LINES");
    expect_register(REG_DEVICE_READS, model.device_reads, "DEVICE_READS");
    expect_register(REG_DEVICE_WRITES, model.device_writes, "DEVICE_WRITES");
    expect_register(REG_ERRORS, model.errors, "ERRORS");
    expect_register(REG_STRAYS, model.strays, "STRAYS");
    note($sformatf("counters checked %s: %0d read lines, %0d write lines, %0d device reads, %0d device writes, %0d errors, %0d strays",
                   when, model.read_lines, model.write_lines, model.device_reads, model.device_writes,
                   model.errors, model.strays));
  endtask

  // STATUS against the slots held over the read
  task automatic check_status(input bit bist_running);
    bit [31:0] value;
    bit error;
    status_read_low = model.reads_held_low();
    status_read_high = model.reads_held_high();
    status_write_low = model.writes_held_low();
    status_write_high = model.writes_held_high();
    status_watch = 1;
    cycles(4);
    reg_read(REG_STATUS, value, error);
    cycles(4);
    status_watch = 0;
    if (limit_armed && limit_value > 0) begin
      if (status_read_high > limit_value) status_read_high = limit_value;
      if (status_write_high > limit_value) status_write_high = limit_value;
    end
    if (error) begin
      fail("STATUS read answered ERROR");
    end else begin
      if (int'(value[7:0]) < status_read_low || int'(value[7:0]) > status_read_high) begin
        fail($sformatf("STATUS read slots %0d outside %0d..%0d", value[7:0], status_read_low, status_read_high));
      end
      if (int'(value[15:8]) < status_write_low || int'(value[15:8]) > status_write_high) begin
        fail($sformatf("STATUS write slots %0d outside %0d..%0d", value[15:8], status_write_low,
                       status_write_high));
      end
      if (value[16] !== bist_running || value[31:17] !== 0) begin
        fail($sformatf("STATUS upper bits %h, BIST running expected %0d", value[31:16], bist_running));
      end
    end
  endtask

  // Slot limit, with the monitor's bound following it. A written limit reaches the core through a
  // four-phase handshake with a two-stage synchronizer each way, so its crossing is counted in both
  // clocks, as 40 clk cycles and 80 ns (16 fab_clk cycles). That covers a handshake still in flight.
  function automatic bit limit_crossed();
    return cycle - limit_since > 40 && $realtime - limit_time > 80ns;
  endfunction

  task automatic limit_settle();
    while (!limit_crossed()) @(posedge clk);
  endtask

  function automatic int effective_limit(bit [7:0] value);
    if (value == 0) return 1;
    if (int'(value) > slots_reset) return slots_reset;
    return int'(value);
  endfunction

  task automatic set_slot_limit(input bit [7:0] value);
    int limit;
    limit = effective_limit(value);
    if (limit_value == 0 || limit < limit_value) begin
      limit_armed = 0;
    end
    limit_value = limit;
    limit_since = cycle;
    limit_time = $realtime;
    reg_write(REG_SLOT_LIMIT, {$urandom_range(0, 1) ? 24'hFFFFFF : 24'h0, value});
    limit_settle();
  endtask

  // Addresses
  function automatic bit [39:0] random_line();
    return {8'($urandom()), 32'($urandom())};
  endfunction

  function automatic bit [39:0] line_for_id(bit [5:0] id);
    bit [39:0] address;
    bit [5:0] rest;
    address = random_line();
    rest = address[17:12] ^ address[23:18] ^ address[29:24] ^ address[35:30] ^ {2'b00, address[39:36]};
    address[11:6] = rest ^ id;
    return address;
  endfunction

  function automatic bit [39:0] device_address();
    return {4'hF, 4'h0, 16'h0, 12'($urandom()), 4'($urandom())};
  endfunction

  // Core reset with the L2 and the interconnect; a transfer may wait for the first cycle after it
  task automatic core_reset_begin();
    core_live = 0;
    clk_edge();
    rst_n = 0;
    bench_rst_n = 0;
    model.reset();
    ar_accept_cycle.delete();
    aw_accept_cycle.delete();
    ar_waiting = 0;
    aw_waiting = 0;
    w_waiting = 0;
    payload_seen = 0;
    limit_armed = 0;
    limit_since = cycle;
    limit_time = $realtime;
  endtask

  // The fabric side takes the core reset through a two-stage synchronizer on fab_clk
  task automatic fabric_sees_reset();
    repeat (3) fab_edge();
  endtask

  task automatic core_reset_end(input bit queue_first);
    if (queue_first) void'(u_l2.read(3'($urandom()), random_line()));
    clk_edge();
    bench_rst_n = 1;
    clk_edge();
    rst_n = 1;
    core_live = 1;
  endtask

  // Resets and other inputs change just after an edge, never on it
  task automatic clk_edge();
    @(posedge clk);
    #(0.2ns);
  endtask

  // Stop clk at a level, start it again, or run it at another period
  task automatic clk_halt(input logic level);
    clk_stop_level = level;
    clk_stop = 1;
    #(clk_period * 1ns);
  endtask

  task automatic clk_resume();
    clk_stop = 0;
  endtask

  task automatic clk_set_period(input real period);
    clk_period = period;
    #(period * 1ns);
  endtask

  task automatic fab_edge();
    @(posedge fab_clk);
    #(0.2ns);
  endtask

  // Fabric reset; returns in the cycle in which the reset has just risen
  task automatic fabric_reset(input int length);
    fab_edge();
    fab_rst_n = 0;
    repeat (length) fab_edge();
    fab_rst_n = 1;
  endtask

  // TAP reset; with a scan, TRST rises just after the falling edge that sets up its first TMS
  task automatic tap_reset_and_scan(input bit [3:0] instruction, output bit [3:0] captured);
    #(3ns);
    tap_trst_n = 0;
    #(30ns);
    fork
      begin
        @(negedge tap_tck);
        #(2ns);
        tap_trst_n = 1;
      end
      u_tap.ir_scan(instruction, captured);
    join
  endtask

  // Start-up: every reset applied together, then released one by one
  task automatic start_up();
    cycles(12);
    fabric_reset(1);
    tap_trst_n = 1;
    clk_edge();
    bench_rst_n = 1;
    clk_edge();
    rst_n = 1;
    core_live = 1;
    u_ahb.checks_on = 1;
    cycles(8);
    begin
      bit [31:0] value;
      bit error;
      reg_read(REG_SLOT_LIMIT, value, error);
      if (error || value[31:8] != 0 || value[7:0] < 8'd96 || value[7:0] > 8'd128) begin
        fail($sformatf("SLOT_LIMIT reset value %h outside 96..128", value));
      end else begin
        slots_reset = int'(value[7:0]);
      end
    end
    u_tap.reset_by_tms();
    note($sformatf("out of reset, SLOT_LIMIT reads %0d", slots_reset));
  endtask

  // Random traffic
  task automatic random_commands(input int count, input int read_pct, input int device_pct,
                                 input int pool_size, ref bit [39:0] pool []);
    for (int i = 0; i < count; i++) begin
      int choice;
      bit [2:0] core;
      bit [39:0] address;
      choice = $urandom_range(0, 99);
      core = 3'($urandom());
      address = (pool_size > 0) ? pool[$urandom_range(0, pool_size - 1)] | 40'($urandom_range(0, 63))
                                : random_line();
      if (choice < device_pct) begin
        if ($urandom_range(0, 1)) void'(u_l2.device_read(core, device_address(), u_l2.random_strobes()));
        else void'(u_l2.device_write(core, device_address(), u_l2.random_strobes(), u_l2.random_beat()));
      end else if (choice < device_pct + read_pct) begin
        void'(u_l2.read(core, address));
      end else begin
        void'(u_l2.line_write(core, address));
      end
    end
  endtask

  function automatic void make_pool(ref bit [39:0] pool [], input int size);
    pool = new[size];
    foreach (pool[i]) pool[i] = random_line() & ~40'h3F;
  endfunction

  // Sustained full-rate line reads and writes with a memory latency near 500 cycles
  task automatic run_workload();
    real start_ns;
    real end_ns;
    int  lines;

    u_slave.read_latency = 480;
    u_slave.write_latency = 480;
    lines = 1500;
    for (int i = 0; i < lines; i++) begin
      void'(u_l2.line_write(3'(i), random_line()));
      void'(u_l2.read(3'(i * 5 + 3), random_line()));
    end
    note($sformatf("%0d line writes and %0d line reads queued", lines, lines));

    // Measure over a window in the steady state
    cycles(1600);
    note($sformatf("steady window opens with %0d reads and %0d writes at the slave", model.reads_at_slave(),
                   model.writes_at_slave()));
    start_ns = $realtime / 1ns;
    count_window = 1;
    cycles(1800);
    check_status(0);
    cycles(1800);
    count_window = 0;
    end_ns = $realtime / 1ns;
    note($sformatf("window of %0d cycles: %0d read beats, %0d write beats", window_cycles, window_read_beats,
                   window_write_beats));
    $display("FIGURE read_beats_per_cycle %0.4f", real'(window_read_beats) / real'(window_cycles));
    $display("FIGURE write_beats_per_cycle %0.4f", real'(window_write_beats) / real'(window_cycles));
    $display("FIGURE steady_start_ns %0.1f", start_ns);
    $display("FIGURE steady_end_ns %0.1f", end_ns);

    drain(4000, "workload");
    check_counters("after the workload");
  endtask

  // Request and return latency without contention
  task automatic run_latency();
    u_slave.read_latency = 2;
    u_slave.write_latency = 2;
    cycles(10);
    measure_latency = 1;
    for (int i = 0; i < 16; i++) begin
      void'(u_l2.read(3'(i), random_line()));
      drain(300, "lone read");
      void'(u_l2.line_write(3'(i), random_line()));
      drain(300, "lone write");
      if (i % 4 == 0) begin
        void'(u_l2.device_read(3'(i), device_address(), u_l2.random_strobes()));
        drain(300, "lone device read");
        void'(u_l2.device_write(3'(i), device_address(), u_l2.random_strobes(), u_l2.random_beat()));
        drain(300, "lone device write");
      end
    end
    measure_latency = 0;
    note($sformatf("%0d request samples", latency_samples));
    $display("FIGURE request_latency_cycles %0d", request_latency_max);
    $display("FIGURE return_latency_cycles %0d", return_latency_max);
    if (latency_samples < 40) fail("too few latency samples");
    if (request_latency_max > REQUEST_LATENCY_MAX) begin
      fail($sformatf("request latency %0d over %0d", request_latency_max, REQUEST_LATENCY_MAX));
    end
    if (return_latency_max > RETURN_LATENCY_MAX) begin
      fail($sformatf("return latency %0d over %0d", return_latency_max, RETURN_LATENCY_MAX));
    end
    check_counters("after the latency samples");
  endtask

  // Interleaved and reordered responses, per-core order, same-line order, stalls
  task automatic run_ordering();
    bit [39:0] pool [];

    // Reordered and interleaved R beats across IDs
    make_pool(pool, 24);
    u_slave.reorder = 1;
    u_slave.interleave = 1;
    u_slave.read_latency = 4;
    u_slave.read_jitter = 120;
    u_slave.write_latency = 4;
    u_slave.write_jitter = 120;
    u_slave.ar_stall_pct = 25;
    u_slave.aw_stall_pct = 25;
    u_slave.w_stall_pct = 25;
    u_l2.gap_pct = 10;
    random_commands(800, 60, 0, 24, pool);
    drain(30000, "reordered traffic");
    note($sformatf("reordered traffic done, %0d reads returned", model.reads_returned));

    // Full rate into random ready stalls, so a lost or repeated request shows
    u_l2.gap_pct = 0;
    u_slave.interleave = 0;
    u_slave.read_latency = 40;
    u_slave.read_jitter = 40;
    u_slave.write_latency = 40;
    u_slave.write_jitter = 40;
    u_slave.ar_stall_pct = 30;
    u_slave.aw_stall_pct = 30;
    u_slave.w_stall_pct = 30;
    for (int i = 0; i < 500; i++) begin
      void'(u_l2.line_write(3'($urandom()), random_line()));
      void'(u_l2.read(3'($urandom()), random_line()));
    end
    drain(30000, "full rate with stalls");
    note($sformatf("full rate with stalls done: %0d transfers taken, %0d refused", u_l2.accepted, u_l2.refused));

    // Both pools used up: a memory slower than the slots cover, with reordering and stalls
    u_slave.interleave = 1;
    u_slave.read_latency = 650;
    u_slave.read_jitter = 100;
    u_slave.write_latency = 650;
    u_slave.write_jitter = 100;
    u_slave.ar_stall_pct = 10;
    u_slave.aw_stall_pct = 10;
    u_slave.w_stall_pct = 10;
    for (int i = 0; i < 320; i++) begin
      void'(u_l2.line_write(3'($urandom()), random_line()));
      void'(u_l2.read(3'($urandom()), random_line()));
      if (i % 16 == 0) void'(u_l2.device_read(3'($urandom()), device_address(), u_l2.random_strobes()));
    end
    cycles(1000);
    note($sformatf("pools under load: %0d reads and %0d writes at the slave", model.reads_at_slave(),
                   model.writes_at_slave()));
    check_status(0);
    drain(30000, "traffic with the pools used up");
    u_slave.read_latency = 4;
    u_slave.read_jitter = 120;
    u_slave.write_latency = 4;
    u_slave.write_jitter = 120;

    // One line from every core, so its reads share an ID
    u_slave.interleave = 1;
    for (int round = 0; round < 8; round++) begin
      bit [39:0] line;
      line = random_line();
      for (int core = 0; core < 8; core++) void'(u_l2.read(3'(core), line ^ 40'($urandom_range(0, 63))));
      void'(u_l2.line_write(3'(round), line));
      void'(u_l2.line_write(3'(round + 1), line));
      drain(3000, "same-line requests");
    end
    note("same-line order checked");

    // Write a line, then read it back through the memory
    u_slave.memory_data = 1;
    u_slave.reorder = 0;
    u_slave.interleave = 0;
    u_slave.ar_stall_pct = 0;
    u_slave.aw_stall_pct = 0;
    u_slave.w_stall_pct = 0;
    for (int round = 0; round < 8; round++) begin
      bit [39:0] line;
      bit [2:0] core;
      l2_command command;
      line = random_line();
      core = 3'(round);
      command = u_l2.line_write(core, line);
      for (int k = 0; k < 4; k++) command.wstrb[k] = 16'hFFFF;
      drain(2000, "write before read-back");
      void'(u_l2.read(core, line));
      drain(2000, "read-back");
      for (int k = 0; k < 4; k++) begin
        if (return_data[core][k] !== command.wdata[k]) begin
          fail($sformatf("read-back beat %0d %h, written %h", k, return_data[core][k], command.wdata[k]));
        end
      end
    end
    u_slave.memory_data = 0;
    note("read-back through the memory checked");
    check_counters("after the ordering traffic");
  endtask

  // Device order, byte selection and device waits
  task automatic run_device();
    bit [39:0] pool [];
    bit [39:0] base;
    bit [127:0] value;
    int seen;

    // Device write then read with AWREADY low, and the roles swapped with ARREADY low
    for (int swap = 0; swap < 2; swap++) begin
      int waited;
      if (swap == 0) begin
        u_slave.hold_aw = 1;
        void'(u_l2.device_write(3'd0, device_address(), u_l2.random_strobes(), u_l2.random_beat()));
        void'(u_l2.device_read(3'd1, device_address(), u_l2.random_strobes()));
      end else begin
        u_slave.hold_ar = 1;
        void'(u_l2.device_read(3'd2, device_address(), u_l2.random_strobes()));
        void'(u_l2.device_write(3'd3, device_address(), u_l2.random_strobes(), u_l2.random_beat()));
      end
      waited = 0;
      while ((swap == 0 ? axi_awvalid : axi_arvalid) !== 1'b1 && waited < 50) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= 50) fail("first device access never reached the east edge");
      seen = 0;
      repeat (20) begin
        @(posedge clk);
        if ((swap == 0) ? axi_arvalid : axi_awvalid) seen++;
      end
      if (seen > 0) fail("second device access issued while the first lacked its response");
      u_slave.hold_aw = 0;
      u_slave.hold_ar = 0;
      drain(500, "device pair");
    end
    note("device order held both ways with the ready held low for 20 cycles");

    // A waiting device read holds the request channel, and everything behind it
    u_slave.hold_aw = 1;
    void'(u_l2.device_write(3'd4, device_address(), 16'hFFFF, u_l2.random_beat()));
    void'(u_l2.device_read(3'd5, device_address(), 16'h000F));
    for (int i = 0; i < 4; i++) void'(u_l2.read(3'(i), random_line()));
    void'(u_l2.line_write(3'd6, random_line()));
    cycles(10);
    seen = 0;
    repeat (30) begin
      @(posedge clk);
      if (axi_arvalid) seen++;
    end
    if (seen > 0) fail("a read behind a waiting device read was issued");
    u_slave.hold_aw = 0;
    drain(1000, "waiting device read");
    note("a waiting device read held the channel");

    // Four bytes at offset 4 leave the read-to-clear register at offset 8 alone
    base = device_address() & ~40'hF;
    u_slave.clear_addr = base;
    value = u_l2.random_beat();
    value[95:64] = 32'hDEAD_BEEF;
    void'(u_l2.device_write(3'd1, base, 16'hFFFF, value));
    drain(500, "device register write");
    void'(u_l2.device_read(3'd2, base | 40'h4, 16'h00F0));
    drain(500, "device read at offset 4");
    if (u_slave.memory_read(base[39:4]) [95:64] !== 32'hDEAD_BEEF) begin
      fail("the read at offset 4 cleared the register at offset 8");
    end
    void'(u_l2.device_read(3'd3, base, 16'h0F00));
    drain(500, "device read at offset 8");
    if (return_data[3][0][95:64] !== 32'hDEAD_BEEF) begin
      fail($sformatf("register at offset 8 read %h", return_data[3][0][95:64]));
    end
    void'(u_l2.device_read(3'd3, base, 16'h0F00));
    drain(500, "second device read at offset 8");
    if (return_data[3][0][95:64] !== 32'h0) fail("register at offset 8 not cleared by its read");
    note("byte selection kept the read-to-clear register intact");

    // Every aligned strobe group, both ways
    for (int size_log2 = 0; size_log2 <= 4; size_log2++) begin
      for (int offset = 0; offset < 16; offset += (1 << size_log2)) begin
        bit [15:0] strobes;
        bit [39:0] address;
        strobes = 16'(((32'd1 << (1 << size_log2)) - 1) << offset);
        address = device_address();
        void'(u_l2.device_write(3'(offset), address, strobes, u_l2.random_beat()));
        void'(u_l2.device_read(3'(offset + 1), address, strobes));
      end
    end
    drain(3000, "strobe groups");
    note("every strobe group checked");

    // Device accesses among line traffic, with stalls
    u_slave.reorder = 1;
    u_slave.read_jitter = 40;
    u_slave.write_jitter = 40;
    u_slave.ar_stall_pct = 20;
    u_slave.aw_stall_pct = 20;
    u_slave.w_stall_pct = 20;
    random_commands(400, 45, 25, 0, pool);
    drain(20000, "mixed device traffic");
    check_counters("after the device traffic");
  endtask

  // Error responses, strays around an allocation, counters
  task automatic run_errors();
    bit [39:0] pool [];

    // Errors on reads and writes, with EXOKAY mixed in as a good response
    u_slave.read_error_pct = 40;
    u_slave.write_error_pct = 40;
    u_slave.exokay = 1;
    u_slave.reorder = 1;
    u_slave.read_jitter = 30;
    u_slave.write_jitter = 30;
    random_commands(300, 55, 15, 0, pool);
    drain(10000, "error responses");
    u_slave.read_error_pct = 0;
    u_slave.write_error_pct = 0;
    check_counters("after error responses");

    // A stray burst from before to after the allocation of a read on its ID, with up to four
    // reads of other IDs waiting for AR ahead of it
    for (int ahead = 0; ahead <= 4; ahead++) begin
      for (int offset = -4; offset <= 4; offset++) begin
        bit [5:0] id;
        int strays_before;
        id = 6'($urandom_range(0, 62));
        strays_before = model.strays;
        u_slave.hold_ar = 1;
        @(posedge clk);
        for (int k = 0; k < ahead; k++) void'(u_l2.read(3'(k), line_for_id(6'(id + k + 1) % 6'd63)));
        void'(u_l2.read(3'($urandom()), line_for_id(id)));
        u_slave.inject_read(id, 4, u_slave.cycle + 3 + ahead + offset);
        cycles(20 + ahead);
        if (model.strays != strays_before + 1) begin
          fail($sformatf("injected burst at offset %0d was not a stray in the model", offset));
        end
        u_slave.hold_ar = 0;
        drain(500, "read after a stray burst");
      end
    end

    // A stray B while the write on its ID waits for AW behind others
    for (int ahead = 0; ahead <= 4; ahead++) begin
      bit [5:0] id;
      int strays_before;
      id = 6'($urandom_range(0, 62));
      strays_before = model.strays;
      u_slave.hold_aw = 1;
      for (int k = 0; k < ahead; k++) void'(u_l2.line_write(3'(k), line_for_id(6'(id + k + 1) % 6'd63)));
      void'(u_l2.line_write(3'(ahead), line_for_id(id)));
      cycles(8 + 4 * ahead);
      u_slave.inject_write_response(id, u_slave.cycle);
      cycles(10);
      if (model.strays != strays_before + 1) fail("injected B was not a stray in the model");
      u_slave.hold_aw = 0;
      drain(800, "writes after a stray B");
    end
    note("stray bursts around an allocation dropped whole");

    // A stray meeting the AR or AW handshake of a request on its ID at one edge
    begin
      bit [5:0] id;
      int strays_before;
      int met_before;
      int waited;
      id = 6'($urandom_range(0, 62));
      strays_before = model.strays;
      met_before = strays_at_handshake;
      u_slave.hold_ar = 1;
      u_slave.ar_with_stray = 1;
      void'(u_l2.read(3'd4, line_for_id(id)));
      waited = 0;
      while (axi_arvalid !== 1'b1 && waited < 50) begin
        @(posedge clk);
        waited++;
      end
      u_slave.inject_read(id, 4, u_slave.cycle);
      cycles(12);
      u_slave.ar_with_stray = 0;
      u_slave.hold_ar = 0;
      drain(500, "read after a stray at its AR handshake");

      u_slave.hold_aw = 1;
      u_slave.aw_with_stray = 1;
      void'(u_l2.line_write(3'd5, line_for_id(id)));
      waited = 0;
      while (axi_awvalid !== 1'b1 && waited < 50) begin
        @(posedge clk);
        waited++;
      end
      u_slave.inject_write_response(id, u_slave.cycle);
      cycles(12);
      u_slave.aw_with_stray = 0;
      u_slave.hold_aw = 0;
      drain(500, "write after a stray at its AW handshake");
      if (strays_at_handshake != met_before + 2) fail("the strays did not meet the handshakes at one edge");
      if (model.strays != strays_before + 2) fail("strays at a handshake edge were not strays in the model");
    end
    note("strays at the edge of an AR or AW handshake dropped");

    // Stray B on an idle ID, and on an ID whose write has not gone out on AW
    begin
      bit [5:0] id;
      int strays_before;
      id = 6'($urandom_range(0, 62));
      strays_before = model.strays;
      u_slave.inject_write_response(id, u_slave.cycle);
      cycles(10);
      u_slave.hold_aw = 1;
      void'(u_l2.line_write(3'd2, line_for_id(id)));
      cycles(8);
      u_slave.inject_write_response(id, u_slave.cycle);
      cycles(10);
      u_slave.hold_aw = 0;
      drain(500, "write after stray responses");
      if (model.strays != strays_before + 2) fail("injected B responses were not strays in the model");
    end

    // Stray single beat on the device ID, and a stray read while the ID's read is held
    begin
      int strays_before;
      strays_before = model.strays;
      u_slave.inject_read(DEVICE_ID, 1, u_slave.cycle);
      cycles(10);
      u_slave.hold_ar = 1;
      void'(u_l2.device_read(3'd6, device_address(), 16'h00FF));
      cycles(8);
      u_slave.inject_read(DEVICE_ID, 1, u_slave.cycle);
      cycles(10);
      u_slave.hold_ar = 0;
      drain(500, "device read after strays");
      if (model.strays != strays_before + 2) fail("injected device beats were not strays in the model");
    end
    note("stray responses counted");
    check_counters("after strays");

    // Fill every read slot with a line read parked at the slave, then answer each burst with one
    // SLVERR beat, so that every slot returns a line with l2_ret_error
    begin
      longint returned;
      returned = model.reads_returned;
      u_slave.read_error_pct = 100;
      u_slave.slverr_only = 1;
      u_slave.hold_r = 1;
      for (int i = 0; i < slots_reset; i++) void'(u_l2.read(3'(i), random_line()));
      wait_at_slave(slots_reset, 0, "line reads in every read slot");
      expect_parked(slots_reset, returned, "with every read slot in use");
      release_reads(slots_reset, returned, "line reads with SLVERR in every read slot");
      u_slave.read_error_pct = 0;
      u_slave.slverr_only = 0;
    end
    note($sformatf("%0d line reads held in every read slot at once returned with an error", slots_reset));
    check_counters("after an error in every read slot");
  endtask

  // DR-01 serial slave, DR-05 slot limit dropped inside a line write
  task automatic run_deadlock();
    u_slave.serial = 1;
    u_slave.read_latency = 3;
    u_slave.write_latency = 3;
    for (int i = 0; i < 48; i++) begin
      void'(u_l2.line_write(3'(i), random_line()));
      for (int k = 0; k < 3; k++) void'(u_l2.read(3'(i + k), random_line()));
    end
    drain(30000, "serial slave");
    note("serial slave with reads on every write beat finished");

    set_slot_limit(8'd1);
    for (int i = 0; i < 12; i++) begin
      void'(u_l2.line_write(3'(i), random_line()));
      for (int k = 0; k < 3; k++) void'(u_l2.read(3'(i + k), random_line()));
    end
    drain(30000, "serial slave at a slot limit of 1");
    u_slave.serial = 0;
    set_slot_limit(8'(slots_reset));
    note("serial slave at a slot limit of 1 finished");

    for (int round = 0; round < 4; round++) begin
      l2_command command;
      int waited;
      command = u_l2.line_write(3'(round), random_line());
      command.pause_after = 1;
      for (int k = 0; k < 3; k++) void'(u_l2.read(3'(k), random_line()));
      waited = 0;
      while (!u_l2.paused && waited < 200) begin
        @(posedge clk);
        waited++;
      end
      if (!u_l2.paused) fail("line write command never taken");
      set_slot_limit(round[0] ? 8'd0 : 8'd1);
      u_l2.paused = 0;
      drain(5000, "line write across a slot limit change");
      check_status(0);
      set_slot_limit(8'(slots_reset));
    end
    note("slot limit dropped to 1 inside a line write finished");

    // Riders reserved behind a stalled command: a device read waits for a device write's B while
    // a line write and its three riders come in
    u_slave.read_latency = 3;
    u_slave.write_latency = 150;
    for (int round = 0; round < 3; round++) begin
      void'(u_l2.device_write(3'd0, device_address(), u_l2.random_strobes(), u_l2.random_beat()));
      void'(u_l2.device_read(3'd1, device_address(), u_l2.random_strobes()));
      for (int i = 0; i < 3; i++) begin
        void'(u_l2.line_write(3'(i), random_line()));
        for (int k = 0; k < 3; k++) void'(u_l2.read(3'(k), random_line()));
      end
      drain(3000, "riders behind a waiting device read");
    end
    u_slave.write_latency = 3;
    note("riders behind a waiting device read finished");
    check_counters("after the deadlock cases");
  endtask

  // Each reset alone in mid-traffic, and an access in the first cycle after it
  task automatic run_resets();
    bit [39:0] pool [];
    bit [3:0] captured;
    bit [31:0] out;

    // Core reset in mid-traffic; a read waits for the first cycle after it
    u_slave.reorder = 1;
    u_slave.read_latency = 20;
    u_slave.read_jitter = 60;
    u_slave.write_latency = 20;
    u_slave.write_jitter = 60;
    u_slave.ar_stall_pct = 10;
    random_commands(400, 50, 10, 0, pool);
    cycles(700);
    note($sformatf("core reset with %s", model.outstanding_text()));
    core_reset_begin();
    cycles(16);
    fabric_sees_reset();
    expect_error(REG_STATUS, 0, "STATUS");
    expect_error(REG_READ_LINES, 1, "READ_LINES");
    expect_register(REG_ID, ID_VALUE, "ID during core reset");
    reg_write(REG_SLOT_LIMIT, 32'd2);
    expect_register(REG_SLOT_LIMIT, 32'd2, "SLOT_LIMIT during core reset");
    core_reset_end(1);
    drain(1000, "first read after the core reset");
    check_counters("after the core reset");

    // The limit written during the reset reaches the core once the reset ends
    limit_value = 2;
    limit_armed = 0;
    limit_since = cycle;
    limit_time = $realtime;
    max_reads_at_slave = 0;
    u_slave.read_latency = 100;
    for (int i = 0; i < 12; i++) void'(u_l2.read(3'(i), random_line()));
    drain(5000, "reads under the re-sent limit");
    if (max_reads_at_slave != 2) fail($sformatf("%0d reads outstanding under the re-sent limit of 2", max_reads_at_slave));
    note("core reset in mid-traffic passed");

    // Fabric reset in mid-traffic returns the limit to its reset value, traffic goes on
    set_slot_limit(8'd4);
    u_slave.read_latency = 80;
    for (int i = 0; i < 40; i++) void'(u_l2.read(3'(i), random_line()));
    cycles(150);
    fabric_reset(3);
    limit_value = 0;
    cycles(4);
    expect_register(REG_SLOT_LIMIT, slots_reset, "SLOT_LIMIT after a fabric reset");
    max_reads_at_slave = 0;
    cycles(300);
    if (max_reads_at_slave <= 4) fail("the reset value of SLOT_LIMIT did not reach the core");
    drain(5000, "reads across a fabric reset");
    note("fabric reset in mid-traffic passed");

    // A write during a fabric reset is not taken
    fork
      fabric_reset(6);
      begin
        bit error;
        repeat (2) fab_edge();
        u_ahb.keep_through_reset = 1;
        u_ahb.write(REG_SLOT_LIMIT, 32'h11, error);
        u_ahb.keep_through_reset = 0;
      end
    join
    cycles(4);
    expect_register(REG_SLOT_LIMIT, slots_reset, "SLOT_LIMIT after a write during a fabric reset");

    // An access in the first fabric cycle after the reset
    fabric_reset(2);
    reg_write(REG_SLOT_LIMIT, 32'd3);
    expect_register(REG_SLOT_LIMIT, 32'd3, "SLOT_LIMIT written in the first cycle");
    check_limit_reached(3);

    // One-cycle fabric reset while a SLOT_LIMIT write is crossing
    begin
      bit error;
      fab_edge();
      u_ahb.write(REG_SLOT_LIMIT, 32'd9, error);
      fab_rst_n = 0;
      fab_edge();
      fab_rst_n = 1;
      reg_write(REG_SLOT_LIMIT, 32'd5);
      expect_register(REG_SLOT_LIMIT, 32'd5, "SLOT_LIMIT after a short fabric reset");
      expect_register(REG_READ_LINES, model.read_lines, "READ_LINES after a short fabric reset");
    end
    check_limit_reached(5);
    set_slot_limit(8'(slots_reset));
    note("accesses after fabric resets passed");

    // TAP reset in mid-traffic, then an IR scan from the first edge
    u_slave.read_latency = 30;
    random_commands(200, 50, 10, 0, pool);
    cycles(300);
    tap_reset_and_scan(IR_BYPASS, captured);
    if (captured !== IR_CAPTURE) fail($sformatf("IR captured %b after TRST", captured));
    u_tap.dr_scan(9, 32'h1A5, out);
    if (out[8:0] !== 9'h14A) fail($sformatf("BYPASS shifted %h", out[8:0]));
    drain(10000, "traffic across a TAP reset");
    note("TAP reset in mid-traffic passed");

    // With scan_mode high the reset bypasses its synchronizer and traffic runs with the gates open
    // The clock gates must stay open all along, which each register file's port clocks show
    clk_edge();
    scan_mode = 1;
    cycles(2);
    clock_open();
    u_slave.read_latency = 6;
    u_slave.write_latency = 6;
    random_commands(80, 50, 10, 0, pool);
    drain(5000, "traffic in scan mode");
    core_reset_begin();
    cycles(6);
    core_reset_end(1);
    random_commands(40, 50, 10, 0, pool);
    drain(5000, "traffic after a reset in scan mode");
    clock_close("in scan mode");
    clk_edge();
    scan_mode = 0;
    note("reset and traffic in scan mode passed");
    check_counters("after the resets");
  endtask

  // With the limit in place, twelve slow reads and writes reach it and go no further
  task automatic check_limit_reached(input int expected);
    limit_value = expected;
    limit_armed = 0;
    limit_since = cycle;
    limit_time = $realtime;
    limit_settle();
    max_reads_at_slave = 0;
    max_writes_at_slave = 0;
    u_slave.read_latency = 150;
    u_slave.write_latency = 150;
    for (int i = 0; i < 12; i++) begin
      void'(u_l2.line_write(3'(i), random_line()));
      void'(u_l2.read(3'(i), random_line()));
    end
    cycles(200);
    check_status(0);
    drain(10000, "traffic at a slot limit");
    if (max_reads_at_slave != ((expected < 12) ? expected : 12)) begin
      fail($sformatf("%0d reads outstanding at a limit of %0d", max_reads_at_slave, expected));
    end
    if (max_writes_at_slave != ((expected < 12) ? expected : 12)) begin
      fail($sformatf("%0d writes outstanding at a limit of %0d", max_writes_at_slave, expected));
    end
    u_slave.read_latency = 8;
    u_slave.write_latency = 8;
  endtask

  // Every register, ERROR during a core reset, the slot-limit crossing
  task automatic run_registers();
    bit [11:0] unmapped [8];
    bit [11:0] read_only [8];
    bit [7:0]  limit_values [5];
    bit [39:0] pool [];

    // Reset values
    expect_register(REG_ID, ID_VALUE, "ID");
    check_status(0);
    expect_register(REG_SLOT_LIMIT, slots_reset, "SLOT_LIMIT");
    check_counters("after reset");

    // Only the low byte of SLOT_LIMIT is kept
    reg_write(REG_SLOT_LIMIT, 32'hFFFF_FF5A);
    expect_register(REG_SLOT_LIMIT, 32'h5A, "SLOT_LIMIT low byte");
    reg_write(REG_SLOT_LIMIT, 32'h0000_0000);
    expect_register(REG_SLOT_LIMIT, 32'h0, "SLOT_LIMIT zero");
    reg_write(REG_SLOT_LIMIT, 32'(slots_reset));

    // Narrow sizes act as 32-bit, other-slave waits are ignored, back-to-back transfers
    begin
      bit [31:0] value;
      bit error;
      int waits;
      u_ahb.transfer(0, REG_ID, 0, 3'd0, 0, 2'b10, value, error, waits);
      if (error || value !== ID_VALUE) fail($sformatf("byte read of ID gave %h", value));
      u_ahb.transfer(0, REG_ID, 0, 3'd1, 3, 2'b11, value, error, waits);
      if (error || value !== ID_VALUE) fail($sformatf("SEQ read of ID behind other-slave waits gave %h", value));
      u_ahb.transfer(1, REG_SLOT_LIMIT, 32'h23, 3'd0, 2, 2'b10, value, error, waits);
      expect_register(REG_SLOT_LIMIT, 32'h23, "SLOT_LIMIT after a byte write behind other-slave waits");

      // BUSY takes a zero-wait OKAY and acts on nothing
      u_ahb.transfer(1, REG_SLOT_LIMIT, 32'h77, 3'd2, 0, 2'b01, value, error, waits);
      if (error || waits != 0) fail("BUSY write to SLOT_LIMIT not answered with a zero-wait OKAY");
      u_ahb.transfer(0, REG_STATUS, 0, 3'd2, 0, 2'b01, value, error, waits);
      if (error || waits != 0) fail("BUSY read of STATUS not answered with a zero-wait OKAY");
      expect_register(REG_SLOT_LIMIT, 32'h23, "SLOT_LIMIT after a BUSY write");
      u_ahb.transfer(0, REG_READ_LINES, 0, 3'd2, 2, 2'b10, value, error, waits);
      if (error || value !== model.read_lines) fail($sformatf("READ_LINES behind other-slave waits gave %h", value));
      u_ahb.write_then_read(REG_SLOT_LIMIT, 32'h44, REG_SLOT_LIMIT, value, error);
      if (error || value !== 32'h44) fail($sformatf("SLOT_LIMIT read right after its write gave %h", value));
      u_ahb.write_then_read(REG_SLOT_LIMIT, 32'h45, REG_STATUS, value, error);
      if (error || value !== 32'h0) fail($sformatf("STATUS read right after a write gave %h", value));
      expect_register(REG_SLOT_LIMIT, 32'h45, "SLOT_LIMIT after back-to-back transfers");
      reg_write(REG_SLOT_LIMIT, 32'(slots_reset));
    end

    // Unmapped offsets read 0; writes there or to read-only registers change nothing
    unmapped = '{12'h00C, 12'h028, 12'h02C, 12'h040, 12'h100, 12'h400, 12'h800, 12'hFFC};
    read_only = '{REG_ID, REG_STATUS, REG_READ_LINES, REG_WRITE_LINES, REG_DEVICE_READS, REG_DEVICE_WRITES,
                  REG_ERRORS, REG_STRAYS};
    random_commands(40, 50, 20, 0, pool);
    drain(3000, "traffic before register writes");
    foreach (unmapped[i]) begin
      expect_register(unmapped[i], 32'h0, $sformatf("offset %h", unmapped[i]));
      reg_write(unmapped[i], $urandom());
    end
    foreach (read_only[i]) reg_write(read_only[i], $urandom());
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    expect_register(REG_SLOT_LIMIT, slots_reset, "SLOT_LIMIT after other writes");
    check_status(0);
    check_counters("after writes to read-only offsets");
    note("register map checked");

    // The limit, clamped to 1..SLOTS, caps each pool exactly
    limit_values = '{8'd1, 8'd2, 8'd5, 8'd0, 8'd200};
    foreach (limit_values[i]) begin
      reg_write(REG_SLOT_LIMIT, 32'(limit_values[i]));
      check_limit_reached(effective_limit(limit_values[i]));
      note($sformatf("SLOT_LIMIT %0d held both pools at %0d", limit_values[i], effective_limit(limit_values[i])));
    end
    set_slot_limit(8'(slots_reset));

    // ERROR for core-domain registers during a core reset, others served
    core_reset_begin();
    cycles(16);
    fabric_sees_reset();
    for (int i = 1; i < 8; i++) begin
      expect_error(read_only[i], 0, $sformatf("offset %h", read_only[i]));
      expect_error(read_only[i], 1, $sformatf("offset %h", read_only[i]));
    end
    expect_register(REG_ID, ID_VALUE, "ID during core reset");
    reg_write(REG_SLOT_LIMIT, 32'd7);
    expect_register(REG_SLOT_LIMIT, 32'd7, "SLOT_LIMIT during core reset");
    core_reset_end(0);
    cycles(20);
    check_status(0);
    check_counters("after a core reset");
    check_limit_reached(7);
    note("ERROR during a core reset and the re-sent limit checked");

    // Fabric reset while a SLOT_LIMIT write is crossing
    begin
      bit error;
      fab_edge();
      u_ahb.write(REG_SLOT_LIMIT, 32'd9, error);
      fab_rst_n = 0;
      fab_edge();
      fab_rst_n = 1;
      reg_write(REG_SLOT_LIMIT, 32'd3);
      expect_register(REG_SLOT_LIMIT, 32'd3, "SLOT_LIMIT written after a short fabric reset");
      expect_register(REG_WRITE_LINES, model.write_lines, "WRITE_LINES after a short fabric reset");
    end
    check_limit_reached(3);
    set_slot_limit(8'(slots_reset));

    // A core reset while a STATUS read crosses: the read ends, with ERROR or the idle value
    begin
      bit [31:0] value;
      bit error;
      fork
        reg_read(REG_STATUS, value, error);
        begin
          cycles(6);
          core_reset_begin();
          cycles(30);
          core_reset_end(0);
        end
      join
      if (!error && value !== 32'h0) fail($sformatf("STATUS read across a core reset gave %h", value));
      cycles(20);
      check_status(0);
    end

    // A fabric reset abandons a counter read in its wait states; the next read is served
    begin
      bit [31:0] value;
      bit error;
      random_commands(30, 50, 20, 0, pool);
      drain(3000, "traffic before a fabric reset in a read");
      fork
        reg_read(REG_READ_LINES, value, error);
        begin
          repeat (2) fab_edge();
          fab_rst_n = 0;
          fab_edge();
          fab_rst_n = 1;
        end
      join
      expect_register(REG_READ_LINES, model.read_lines, "READ_LINES after a read cut by a fabric reset");
      expect_register(REG_SLOT_LIMIT, slots_reset, "SLOT_LIMIT after a fabric reset in a read");
    end
    check_counters("at the end");
    run_stuck_bit();
    run_core_clock_registers();
    run_read_timeout();
  endtask

  // BIST with a stuck bit planted in one register file by +stuck_macro=NAME,WORD,BIT,VALUE. The
  // run's traffic must never reach that word, so it is placed in a reorder-buffer word above the
  // read slots the run holds at once.
  string      stuck_name;
  bit         stuck_planted;

  initial begin
    string text;
    stuck_planted = $value$plusargs("stuck_macro=%s", text);
    stuck_name = "";
    for (int i = 0; i < text.len() && text.getc(i) != ","; i++) stuck_name = {stuck_name, string'(text.getc(i))};
  end

  always @(posedge clk) begin
    if (stuck_planted && core_live && model.reads_held_high() >= 100) begin
      fail("read traffic is near the reorder-buffer word with the stuck bit");
    end
  end

  function automatic int fail_bit(input string name);
    if (name.len() == 7 && name.substr(0, 5) == "u_rob_") return 4 + name.getc(6) - "0";
    if (name == "u_slot_store") return 12;
    if (name == "u_wstage_0") return 13;
    if (name == "u_wstage_1") return 14;
    return -1;
  endfunction

  // Expect done with exactly the planted macro failed, at several status reads
  task automatic expect_stuck_result(input int bit_index, input string when);
    bit [15:0] status;
    bit [15:0] expected;
    expected = 16'b0100;
    expected[bit_index] = 1'b1;
    for (int scan = 0; scan < 3; scan++) begin
      bist_status(status);
      if (status !== expected) fail($sformatf("MBIST_STATUS %h %s, expected %h", status, when, expected));
    end
  endtask

  task automatic run_stuck_bit();
    bit [15:0] status;
    bit ran;
    int bit_index;
    int runs_before;
    longint returned;
    longint mark;

    if (!stuck_planted) return;
    bit_index = fail_bit(stuck_name);
    if (bit_index < 0) begin
      fail({"no register file named ", stuck_name});
      return;
    end
    bist_window = 1;

    // A run finds the stuck bit in its macro alone
    runs_before = bist_runs_seen;
    bist_request();
    cycles(300);
    bist_status(status);
    if (status[3:0] !== 4'b0010 || (status[14:4] & ~(11'd1 << (bit_index - 4))) !== 11'd0) begin
      fail($sformatf("MBIST_STATUS %h during a run with a stuck bit in %s", status, stuck_name));
    end
    bist_wait(ran, 30000);
    expect_stuck_result(bit_index, {"after a run with a stuck bit in ", stuck_name});
    if (bist_runs_seen - runs_before != 1) fail($sformatf("%0d runs for one start", bist_runs_seen - runs_before));

    // A start refused as busy clears the results and leaves ready alone
    returned = model.reads_returned;
    park_reads(4);
    mark = cycles_ready_low;
    bist_request();
    bist_status(status);
    expect_parked(4, returned, "start refused as busy");
    if (status !== 16'h0001) fail($sformatf("MBIST_STATUS %h after a start refused as busy, expected 0001", status));
    if (cycles_ready_low != mark) fail("l2_req_ready dropped for a start refused as busy");
    release_reads(4, returned, "reads over a refused start");

    // The next run finds it again
    bist_request();
    bist_wait(ran, 30000);
    expect_stuck_result(bit_index, {"after a second run with a stuck bit in ", stuck_name});
    bist_window = 0;
    note($sformatf("BIST reported the stuck bit in %s alone, in fail bit %0d", stuck_name, bit_index));
  endtask

  // Core-register reads with clk slower than fab_clk or stopped, and a fabric reset in a read
  task automatic run_core_clock_registers();
    bit [39:0] pool [];
    bit [31:0] value;
    bit [31:0] expected;
    bit error;
    bit done;
    real periods [2];
    periods = '{80.0, 320.0};

    // Traffic, so that the counters differ
    random_commands(60, 45, 20, 0, pool);
    drain(3000, "traffic before the core clock cases");
    if (model.read_lines == model.write_lines) begin
      void'(u_l2.read(3'd0, random_line()));
      drain(300, "one more read");
    end

    // Every core register with clk slow
    foreach (periods[i]) begin
      clk_set_period(periods[i]);
      check_status(0);
      check_counters($sformatf("with clk at %0.0f ns", periods[i]));
    end
    clk_set_period(clk_normal_period);

    // A read with clk stopped holds wait states until clk runs again
    for (int level = 0; level < 2; level++) begin
      done = 0;
      clk_halt(1'(level));
      fork
        begin
          reg_read(REG_READ_LINES, value, error);
          done = 1;
        end
        begin
          repeat (60) fab_edge();
          if (done || ahb_hreadyout !== 1'b0) fail("a core register read ended with clk stopped");
          clk_resume();
        end
      join
      if (error || value !== model.read_lines) begin
        fail($sformatf("READ_LINES read across a stopped clk gave %h, error %b", value, error));
      end
    end

    // Stop clk at each of its edges over the first three fab_clk cycles of a read, then run it again
    for (int delay = 0; delay * clk_normal_period < 15.0; delay++) begin
      fork
        reg_read(REG_WRITE_LINES, value, error);
        begin
          #(delay * clk_normal_period * 1ns);
          clk_halt(1'(delay % 2));
          repeat (20) fab_edge();
          clk_resume();
        end
      join
      if (error || value !== model.write_lines) begin
        fail($sformatf("WRITE_LINES read with clk stopped %0.2f ns into it gave %h, error %b",
                       delay * clk_normal_period, value, error));
      end
    end
    note("core register reads held wait states while clk stopped and were served when it ran");

    // Cut a WRITE_LINES read at each point by a fabric reset, then read READ_LINES at once
    foreach (periods[i]) begin
      int span;
      span = int'(periods[i] / 5.0) * 4 + 8;
      clk_set_period(periods[i]);
      for (int offset = 0; offset < span; offset += 1) begin
        cycles(4);
        fork
          reg_read(REG_WRITE_LINES, value, error);
          begin
            repeat (offset) fab_edge();
            fab_rst_n = 0;
            fab_edge();
            fab_rst_n = 1;
          end
        join
        expected = model.read_lines;
        reg_read(REG_READ_LINES, value, error);
        if (error || value !== expected) begin
          fail($sformatf("READ_LINES read after a fabric reset %0d fab_clk cycles into a WRITE_LINES read, clk at %0.0f ns, gave %h (WRITE_LINES %h), error %b",
                         offset, periods[i], value, model.write_lines, error));
        end
      end
    end
    clk_set_period(clk_normal_period);
    limit_value = 0;
    note("fabric resets in core register reads with clk slow checked");

    // Every register with clk at its own period again
    expect_register(REG_SLOT_LIMIT, slots_reset, "SLOT_LIMIT after the core clock cases");
    check_status(0);
    check_counters("after the core clock cases");
  endtask

  // Core-register reads that time out, revision A1. The master counts the ERROR response's first
  // cycle as a wait too, so a read that times out shows READ_TIMEOUT_WAITS + 1 waits.
  task automatic timed_read(input bit [11:0] address, output bit [31:0] value, output bit error,
                            output int waits);
    u_ahb.transfer(0, address, 0, 3'd2, 0, 2'b10, value, error, waits);
  endtask

  task automatic expect_timeout(input bit [11:0] address, input string name);
    bit [31:0] value;
    bit error;
    int waits;
    timed_read(address, value, error, waits);
    if (!error) fail($sformatf("%s answered OKAY with %h after %0d waits, expected ERROR", name, value, waits));
    else if (waits != READ_TIMEOUT_WAITS + 1) fail($sformatf("%s ended in ERROR after %0d waits, expected %0d", name, waits - 1, READ_TIMEOUT_WAITS));
  endtask

  task automatic run_read_timeout();
    bit [31:0] value;
    bit error;
    int waits;
    int okay_seen;
    int error_seen;
    int longest;
    int span;

    // Set READ_LINES, WRITE_LINES and DEVICE_READS apart, so that a read taking another's answer shows
    while (model.read_lines == model.write_lines || model.read_lines == model.device_reads ||
           model.write_lines == model.device_reads) begin
      if (model.write_lines == model.device_reads) void'(u_l2.line_write(3'd0, random_line()));
      else void'(u_l2.read(3'd0, random_line()));
      drain(300, "traffic that sets the counters apart");
    end

    // A read with clk stopped times out, and the next read, once clk runs, is served with its own value
    clk_halt(1'b0);
    expect_timeout(REG_READ_LINES, "READ_LINES with clk stopped");
    clk_resume();
    expect_register(REG_WRITE_LINES, model.write_lines, "WRITE_LINES right after a timed-out READ_LINES read");

    // The same with the late handshake ended before the next read
    clk_halt(1'b1);
    expect_timeout(REG_READ_LINES, "READ_LINES with clk stopped high");
    clk_resume();
    repeat (40) fab_edge();
    expect_register(REG_DEVICE_READS, model.device_reads, "DEVICE_READS after a timed-out READ_LINES read had ended");

    // With clk still stopped the next read times out too; once clk runs a read is served
    clk_halt(1'b0);
    expect_timeout(REG_READ_LINES, "READ_LINES with clk stopped");
    expect_timeout(REG_DEVICE_READS, "DEVICE_READS with clk still stopped");
    expect_timeout(REG_STATUS, "STATUS with clk still stopped");
    clk_resume();
    expect_register(REG_WRITE_LINES, model.write_lines, "WRITE_LINES once clk runs again");
    check_counters("after reads that timed out");
    note("core register reads with clk stopped ended in ERROR after the time-out, and late answers were dropped");

    // Read A times out; clk restarts so that A's handshake ends near the end of read B's wait, and
    // read C must get its own value. Each step restarts clk one fab_clk cycle later. In the last
    // cycle of B's wait clk drops to 80 ns, so that a request started at B's time-out would still be
    // in flight when C begins.
    okay_seen = 0;
    error_seen = 0;
    for (int lead = 32; lead >= 1; lead--) begin
      clk_halt(1'(lead % 2));
      expect_timeout(REG_READ_LINES, "read A");
      fork
        timed_read(REG_DEVICE_READS, value, error, waits);
        begin
          @(posedge fab_clk iff (ahb_hsel && ahb_htrans[1] && ahb_hready));
          repeat (READ_TIMEOUT_WAITS - lead) @(posedge fab_clk);
          #(0.2ns);
          clk_resume();
          repeat (lead - 1) @(posedge fab_clk);
          #(0.2ns);
          clk_period = 80.0;
        end
      join
      if (error) begin
        error_seen++;
        if (waits != READ_TIMEOUT_WAITS + 1) fail($sformatf("read B, clk restarted %0d cycles before its time-out, ended in ERROR after %0d waits", lead, waits - 1));
      end else begin
        if (error_seen > 0) fail($sformatf("read B served with clk restarted %0d cycles before its time-out, after a later restart timed out", lead));
        if (value !== model.device_reads) fail($sformatf("read B of DEVICE_READS, clk restarted %0d cycles before its time-out, gave %h, expected %h", lead, value, model.device_reads));
        okay_seen++;
      end
      timed_read(REG_WRITE_LINES, value, error, waits);
      if (error || value !== model.write_lines) begin
        fail($sformatf("read C of WRITE_LINES, clk restarted %0d cycles before read B's time-out, gave %h (READ_LINES %h, DEVICE_READS %h), error %b",
                       lead, value, model.read_lines, model.device_reads, error));
      end
      clk_set_period(clk_normal_period);
    end
    if (okay_seen == 0 || error_seen == 0) fail($sformatf("read B was served %0d times and timed out %0d times; the sweep must reach both", okay_seen, error_seen));
    note($sformatf("clk restarted at each of the last 32 cycles of a waiting read: %0d served, %0d timed out, every next read its own", okay_seen, error_seen));

    // A fabric reset cuts a WRITE_LINES read with clk at the slowest period that is always served;
    // the next read must be served, and the longest wait must reach the three half-handshakes
    clk_set_period(READ_SERVED_CLK_NS);
    span = int'(READ_SERVED_CLK_NS / FAB_PERIOD_NS) * 4 + 8;
    longest = 0;
    for (int offset = 0; offset < span; offset += (offset < 40) ? 1 : 16) begin
      cycles(4);
      fork
        reg_read(REG_WRITE_LINES, value, error);
        begin
          repeat (offset) fab_edge();
          fab_rst_n = 0;
          fab_edge();
          fab_rst_n = 1;
        end
      join
      timed_read(REG_READ_LINES, value, error, waits);
      if (error || value !== model.read_lines) begin
        fail($sformatf("READ_LINES read after a fabric reset %0d fab_clk cycles into a WRITE_LINES read, clk at %0.0f ns, gave %h after %0d waits, error %b",
                       offset, READ_SERVED_CLK_NS, value, waits, error));
      end
      if (waits > longest) longest = waits;
    end
    if (longest * FAB_PERIOD_NS < read_wait_bound_ns(READ_SERVED_CLK_NS) - 2.0 * READ_SERVED_CLK_NS) begin
      fail($sformatf("longest wait after a fabric reset %0d fab_clk cycles, short of three half-handshakes", longest));
    end
    clk_set_period(clk_normal_period);
    note($sformatf("fabric resets in reads with clk at %0.0f ns: every next read served, the longest after %0d fab_clk cycles",
                   READ_SERVED_CLK_NS, longest));

    // With clk stopped, the first read after such a reset times out, and once clk runs one is served
    clk_halt(1'b0);
    fork
      reg_read(REG_WRITE_LINES, value, error);
      begin
        repeat (4) fab_edge();
        fab_rst_n = 0;
        fab_edge();
        fab_rst_n = 1;
      end
    join
    expect_timeout(REG_READ_LINES, "READ_LINES in the first cycle after a fabric reset, clk stopped");
    clk_resume();
    expect_register(REG_READ_LINES, model.read_lines, "READ_LINES after a fabric reset once clk runs");
    expect_register(REG_SLOT_LIMIT, slots_reset, "SLOT_LIMIT after the time-out cases");
    check_status(0);
    check_counters("after the time-out cases");
    note("a read after a fabric reset with clk stopped timed out, and the next one with clk running was served");
  endtask

  // BIST through the TAP
  task automatic bist_select(input bit [3:0] instruction);
    bit [3:0] captured;
    u_tap.ir_scan(instruction, captured);
    if (captured !== IR_CAPTURE) fail($sformatf("IR captured %b", captured));
  endtask

  task automatic bist_status(output bit [15:0] status);
    bit [31:0] out;
    bist_select(IR_MBIST_STATUS);
    u_tap.dr_scan(16, $urandom(), out);
    status = out[15:0];
    if (status[15] !== 1'b0) fail("MBIST_STATUS bit 15 set");
  endtask

  task automatic bist_request();
    bit [31:0] out;
    bist_select(IR_MBIST_CTRL);
    u_tap.dr_scan(1, 32'd1, out);
    if (out[0] !== 1'b0) fail("MBIST_CTRL captured 1");
  endtask

  // Wait for the march to close R, with a bound in TCK time since the start crosses from the TAP
  task automatic wait_for_run(input string when);
    realtime since;
    since = $realtime;
    while (axi_rready === 1'b1) begin
      @(posedge clk);
      if ($realtime - since > 100 * TCK_PERIOD_NS * 1ns) begin
        fail({"no run closed R ", when});
        return;
      end
    end
  endtask

  // Follow a run through STATUS; between two polls that both see it running, every ready stays low
  task automatic bist_wait(output bit ran, input int limit);
    bit [31:0] value;
    bit error;
    longint start;
    longint mark;
    longint mark_before;
    ran = 0;
    start = cycle;
    mark = 0;
    forever begin
      mark_before = cycles_any_ready_high;
      reg_read(REG_STATUS, value, error);
      if (error) fail("STATUS answered ERROR during BIST");
      if (value[16]) begin
        if (ran && mark_before != mark) fail("a ready output was high while BIST ran");
        ran = 1;
        mark = cycles_any_ready_high;
      end else if (ran || cycle - start > 400) begin
        break;
      end
      if (cycle - start > limit) begin
        fail("BIST did not finish");
        break;
      end
      cycles(30);
    end
  endtask

  // A passed run, which closed R for at least one pass over 128 words in each of March C-'s six
  // elements and for under a thousand cycles
  // Register-file monitor windows. The bench itself never reaches inside the design; the
  // project's own monitor check (tb/macro_monitor.sv) binds a monitor to each of the 11
  // register files and runs with +monitors, and then each must report every window checked,
  // so that a monitor that is missing fails too. Without +monitors the windows are inert.
  localparam int REGISTER_FILES = 11;
  bit monitors_bound;
  initial monitors_bound = $test$plusargs("monitors");

  task automatic march_open();
    @(negedge clk);
    march_window = 1;
  endtask

  task automatic march_close(input string when);
    int checked_before;
    checked_before = march_checked;
    @(negedge clk);
    march_window = 0;
    #(1ns);
    if (monitors_bound && march_checked - checked_before != REGISTER_FILES) begin
      fail($sformatf("%0d of %0d register files checked March C- %s", march_checked - checked_before, REGISTER_FILES,
                     when));
    end
  endtask

  always @(posedge clk) begin
    if (clock_window) clock_window_cycles++;
  end

  task automatic clock_open();
    @(negedge clk);
    clock_window_cycles = 0;
    clock_window = 1;
  endtask

  task automatic clock_close(input string when);
    int checked_before;
    checked_before = clock_checked;
    @(negedge clk);
    clock_window = 0;
    #(1ns);
    if (monitors_bound && clock_checked - checked_before != REGISTER_FILES) begin
      fail($sformatf("%0d of %0d register files checked their clocks %s", clock_checked - checked_before,
                     REGISTER_FILES, when));
    end
  endtask

  task automatic expect_pass(input bit [15:0] status, input string when);
    if (status[3:0] !== 4'b1100 || status[14:4] !== 11'd0) begin
      fail($sformatf("BIST %s: busy %b running %b done %b pass %b fail %b", when, status[0], status[1], status[2],
                     status[3], status[14:4]));
    end
    if (last_run_cycles < 6 * 128 || last_run_cycles >= 1000) begin
      fail($sformatf("BIST %s ran %0d cycles", when, last_run_cycles));
    end
  endtask

  // l2_req_ready and the transfers taken at each clk edge of a start, counted from the second
  // TCK edge after Update-DR, at which the TAP launches the start
  bit  start_ready [START_TRACE];
  bit  start_command [START_TRACE];
  bit  start_line_write [START_TRACE];
  bit  start_data [START_TRACE];
  int  start_owed;
  int  start_held;
  int  start_length;

  task automatic record_start();
    int updates;
    bit fallen;
    updates = u_tap.dr_updates;
    wait (u_tap.dr_updates != updates);
    repeat (2) @(posedge tap_tck);
    start_owed = model.open_write_beats;
    start_held = model.reads_held_high() + model.writes_held_high();
    fallen = 0;
    start_length = START_TRACE;
    for (int k = 1; k < START_TRACE; k++) begin
      @(posedge clk);
      start_ready[k] = l2_req_ready;
      start_command[k] = l2_req_valid && l2_req_ready && l2_req_cmd;
      start_line_write[k] = l2_req_valid && l2_req_ready && l2_req_cmd && l2_req_write && !l2_req_device;
      start_data[k] = l2_req_valid && l2_req_ready && l2_req_data;
      if (k >= START_READY_LOW && l2_req_ready !== 1'b1) fallen = 1;
      if ((fallen && l2_req_ready === 1'b1) || (!fallen && k >= 40)) begin
        start_length = k + 1;
        break;
      end
    end
  endtask

  // A start that the core held for must match the model at every edge. Only a start refused at
  // once, while a request already held a slot, leaves ready alone.
  task automatic check_start_ready(input bit [15:0] status, input string when);
    int fall;
    int back;
    int seen_fall;
    int seen_back;
    start_ready_edges(start_owed, start_command, start_line_write, start_data, !status[0], fall, back);
    seen_fall = 0;
    seen_back = 0;
    for (int k = 1; k < start_length && seen_back == 0; k++) begin
      if (seen_fall == 0 && start_ready[k] !== 1'b1) seen_fall = k;
      else if (seen_fall != 0 && start_ready[k] === 1'b1) seen_back = k;
    end
    if ((seen_fall != fall || seen_back != back) && !(status[0] && start_held > 0)) begin
      fail($sformatf("l2_req_ready at the start of %s: low from edge %0d to %0d, expected %0d to %0d", when,
                     seen_fall, seen_back - 1, fall, back - 1));
    end
  endtask

  task automatic run_mbist();
    bit [3:0] captured;
    bit [31:0] out;
    bit [15:0] status;
    bit ran;
    bit [39:0] pool [];
    int passes;
    int refusals;
    int runs_before;
    int resets_before;
    int selects;
    int hold_delay;
    real launch_cycles;
    longint select_cycle;
    longint mark;
    longint returned;
    bit [3:0] unused_codes [6];
    unused_codes = '{4'b0000, 4'b0101, 4'b1010, 4'b0111, 4'b1110, IR_BYPASS};

    // IR scan from the first TCK edge after TRST, read back through the status register
    tap_reset_and_scan(IR_MBIST_STATUS, captured);
    if (captured !== IR_CAPTURE) fail($sformatf("IR captured %b after TRST", captured));
    u_tap.dr_scan(20, 32'hF_FFFF, out);
    if (out[15:0] !== 16'h0) fail($sformatf("MBIST_STATUS %h before any run", out[15:0]));
    if (out[19:16] !== 4'hF) fail("MBIST_STATUS did not shift as a 16-bit register");
    note("IR scan from the first edge after TRST selected MBIST_STATUS");

    // Pause states, unused codes as BYPASS, and a way out through Select-IR
    u_tap.ir_scan_paused(IR_MBIST_STATUS, captured);
    if (captured !== IR_CAPTURE) fail($sformatf("IR captured %b in a paused scan", captured));
    u_tap.dr_scan_paused(20, 32'hF_FFFF, out);
    if (out[19:0] !== 20'hF_0000) fail($sformatf("paused MBIST_STATUS scan gave %h", out[19:0]));
    foreach (unused_codes[i]) begin
      bist_select(unused_codes[i]);
      u_tap.dr_scan(9, 32'h1A5, out);
      if (out[8:0] !== 9'h14A) fail($sformatf("code %b is not BYPASS: shifted %h", unused_codes[i], out[8:0]));
    end
    u_tap.pass_through();

    // An IR scan longer than the register keeps the last four bits shifted in
    u_tap.ir_scan_long(7, {25'd0, IR_MBIST_STATUS, 3'b101}, out);
    if (out[6:0] !== {3'b101, IR_CAPTURE}) fail($sformatf("a 7-bit IR scan shifted out %b", out[6:0]));
    u_tap.dr_scan(18, 32'h3_FFFF, out);
    if (out[17:0] !== 18'h3_0000) fail($sformatf("a 7-bit IR scan did not select MBIST_STATUS: %h", out[17:0]));

    // MBIST_CTRL updated with a 0, shifted or captured, starts nothing
    bist_select(IR_MBIST_CTRL);
    u_tap.dr_scan(1, 32'd0, out);
    if (out[0] !== 1'b0) fail("MBIST_CTRL captured 1");
    bist_select(IR_MBIST_CTRL);
    u_tap.pass_through();
    cycles(40);
    expect_running(0, "after MBIST_CTRL updates with 0");
    bist_status(status);
    if (status !== 16'h0) fail($sformatf("MBIST_CTRL updates with 0 changed MBIST_STATUS to %h", status));
    note("pause states, unused instructions and MBIST_CTRL updates with 0 checked");

    // A full run on all 11 macros, with the request channel held before it. The delay from
    // Select-DR to the hold places the sweep below around the start's arrival.
    bist_window = 1;
    hold_run_seen = 0;
    hold_cycles = 0;
    hold_watch = 1;
    march_open();
    bist_select(IR_MBIST_CTRL);
    selects = u_tap.dr_selects;
    fork
      u_tap.dr_scan(1, 32'd1, out);
      begin
        wait (u_tap.dr_selects != selects);
        select_cycle = cycle;
      end
    join
    if (out[0] !== 1'b0) fail("MBIST_CTRL captured 1");
    bist_wait(ran, 30000);
    hold_watch = 0;
    bist_status(status);
    march_close("in the first run");
    if (!ran) fail("BIST never seen running");
    if (!hold_run_seen || hold_cycles == 0) fail("no hold of the request channel ahead of the run");
    hold_delay = int'(hold_start_cycle - select_cycle);
    note($sformatf("the request channel closed %0d cycles after Select-DR", hold_delay));
    launch_cycles = 6.0 * TCK_PERIOD_NS / clk_normal_period;
    if (hold_delay < launch_cycles + 2 || hold_delay > launch_cycles + 8 || hold_delay < 32) begin
      fail($sformatf("hold %0d cycles after Select-DR, where the start launches %0.1f cycles after it", hold_delay,
                     launch_cycles));
      hold_delay = int'(launch_cycles) + 4;
    end
    expect_pass(status, "first run");
    note($sformatf("the run kept R closed for %0d cycles", last_run_cycles));
    bist_window = 0;
    random_commands(60, 50, 10, 0, pool);
    drain(5000, "traffic after BIST");
    note("BIST passed on all macros, traffic after it checked");

    // A start with slots in use is refused at once, clears the results and leaves ready alone
    returned = model.reads_returned;
    park_reads(4);
    mark = cycles_ready_low;
    bist_request();
    bist_status(status);
    expect_parked(4, returned, "start with slots in use");
    if (status !== 16'h0001) fail($sformatf("start with slots in use gave status %h, expected 0001", status));
    if (cycles_ready_low != mark) fail("l2_req_ready dropped for a start refused as busy");
    release_reads(4, returned, "reads held over a refused start");
    note("start with slots in use refused as busy");

    // Start swept across a read, a line write with a read on each later beat, and a line write
    // alone, with l2_req_ready checked at every edge of each start
    u_slave.write_latency = 8;
    passes = 0;
    refusals = 0;
    for (int kind = 0; kind < 3; kind++) begin
      for (int step = 0; step < ((kind == 0) ? 40 : 24); step++) begin
        bist_select(IR_MBIST_CTRL);
        bist_window = 1;
        selects = u_tap.dr_selects;
        fork
          u_tap.dr_scan(1, 32'd1, out);
          begin
            wait (u_tap.dr_selects != selects);
            if (kind == 0) begin
              cycles(hold_delay - 32 + step);
              void'(u_l2.read(3'(step), random_line()));
            end else begin
              cycles(hold_delay - 16 + step);
              void'(u_l2.line_write(3'(step), random_line()));
              if (kind == 1) for (int k = 1; k <= 3; k++) void'(u_l2.read(3'(step + k), random_line()));
            end
          end
          record_start();
        join
        bist_wait(ran, 30000);
        bist_status(status);
        if (status[0]) begin
          refusals++;
        end else begin
          expect_pass(status, $sformatf("sweep step %0d", step));
          passes++;
        end
        check_start_ready(status, $sformatf("sweep %0d step %0d", kind, step));
        bist_window = 0;
        drain(3000, "request around a BIST start");
      end
    end
    note($sformatf("start sweep: %0d runs passed, %0d refused as busy", passes, refusals));
    if (passes == 0) fail("no run of the sweep passed");

    // A TAP reset aborts a run
    bist_window = 1;
    bist_request();
    cycles(200);
    expect_running(1, "before the TAP reset");
    #(3ns);
    tap_trst_n = 0;
    #(30ns);
    tap_trst_n = 1;
    cycles(100);
    expect_running(0, "after the TAP reset");
    bist_window = 0;
    random_commands(60, 50, 10, 0, pool);
    drain(5000, "traffic after a TAP reset abort");
    note("TAP reset aborted the run");

    // A status scan during a run leaves it going, and the run passes
    bist_window = 1;
    runs_before = bist_runs_seen;
    bist_request();
    cycles(100);
    bist_status(status);
    if (status[3:0] !== 4'b0010) fail($sformatf("MBIST_STATUS during a run reads %h", status));
    bist_wait(ran, 30000);
    bist_status(status);
    expect_pass(status, "after a status scan during the run");
    if (bist_runs_seen - runs_before != 1) fail($sformatf("%0d runs for a start with a status scan during the run",
                                                            bist_runs_seen - runs_before));

    // Five TMS-high edges reach Test-Logic-Reset and abort a run. The reset follows the start at
    // once, because a status scan and a register read ahead of it outlast a run at 1 GHz.
    runs_before = bist_runs_seen;
    bist_request();
    wait_for_run("before the TMS reset");
    resets_before = u_tap.logic_resets;
    fork
      u_tap.reset_by_tms();
      begin
        wait (u_tap.logic_resets != resets_before);
        if (axi_rready === 1'b1) fail("the run had ended when TMS reached Test-Logic-Reset, so no abort was tried");
      end
    join
    cycles(60);
    expect_running(0, "after Test-Logic-Reset by TMS");
    bist_status(status);
    if (status !== 16'h0) fail($sformatf("MBIST_STATUS %h after a run aborted by Test-Logic-Reset by TMS", status));
    if (bist_runs_seen != runs_before) fail("the run aborted by Test-Logic-Reset by TMS went on to a full run");
    bist_window = 0;
    random_commands(40, 50, 10, 0, pool);
    drain(5000, "traffic after a TMS reset abort");
    note("status scan during a run and a TMS reset abort checked");

    // A core reset aborts a run
    bist_window = 1;
    bist_request();
    cycles(200);
    expect_running(1, "before the core reset");
    core_reset_begin();
    cycles(20);
    core_reset_end(1);
    cycles(40);
    expect_running(0, "after the core reset");
    bist_window = 0;
    random_commands(60, 50, 10, 0, pool);
    drain(5000, "traffic after a core reset abort");
    note("core reset aborted the run");

    // A clean run after both aborts
    bist_window = 1;
    march_open();
    bist_request();
    bist_wait(ran, 30000);
    bist_status(status);
    march_close("in the run after the aborts");
    expect_pass(status, "run after the aborts");
    bist_window = 0;
    check_counters("after BIST");
  endtask

  // Park TCK low after the given number of rising edges, for the given number of core cycles
  task automatic park_tck(input int edges, input int core_cycles);
    repeat (edges) @(posedge tap_tck);
    tck_park = 1;
    @(negedge tap_tck);
    cycles(core_cycles);
    tck_park = 0;
  endtask

  // A start with TCK parked at each edge from Update-DR of MBIST_CTRL to the acknowledge's return,
  // for longer than a run; with TRST while it is parked; and status scans with TCK parked
  // mid-handshake while a run ends. Counted from Select-DR, the fifth edge enters Update-DR.
  task automatic run_parked_tck();
    bit [31:0] out;
    bit [15:0] status;
    bit ran;
    int selects;
    bit done_seen;

    for (int k = 0; k < 5; k++) begin
      int runs_before;
      runs_before = bist_runs_seen;
      bist_window = 1;
      march_open();
      bist_select(IR_MBIST_CTRL);
      selects = u_tap.dr_selects;
      fork
        u_tap.dr_scan(1, 32'd1, out);
        begin
          wait (u_tap.dr_selects != selects);
          park_tck(4 + k, 1500);
        end
      join
      bist_wait(ran, 30000);
      bist_status(status);
      march_close($sformatf("with TCK parked %0d edges after Update-DR", k));
      expect_pass(status, $sformatf("with TCK parked %0d edges after Update-DR", k));
      cycles(1200);
      expect_running(0, $sformatf("1,200 cycles after a run with TCK parked %0d edges after Update-DR", k));
      if (bist_runs_seen - runs_before != 1) begin
        fail($sformatf("%0d runs closed R for a start with TCK parked %0d edges after Update-DR",
                       bist_runs_seen - runs_before, k));
      end
      bist_window = 0;
    end
    note("starts with TCK parked around Update-DR each ran once and passed");

    // TRST while TCK is parked with the start request out aborts the run, and none follows
    for (int k = 2; k < 4; k++) begin
      int runs_before;
      runs_before = bist_runs_seen;
      bist_window = 1;
      bist_select(IR_MBIST_CTRL);
      selects = u_tap.dr_selects;
      fork
        u_tap.dr_scan(1, 32'd1, out);
        begin
          wait (u_tap.dr_selects != selects);
          repeat (4 + k) @(posedge tap_tck);
          tck_park = 1;
          @(negedge tap_tck);
          cycles(200);
          expect_running(1, "with TCK parked after a start");
          tap_trst_n = 0;
          cycles(10);
          tap_trst_n = 1;
          cycles(1500);
          tck_park = 0;
        end
      join
      expect_running(0, "after TRST with TCK parked");
      bist_status(status);
      if (status !== 16'h0) fail($sformatf("MBIST_STATUS %h after a run aborted by TRST with TCK parked", status));
      cycles(1500);
      expect_running(0, "well after TRST with TCK parked");
      if (bist_runs_seen != runs_before) fail("a full run closed R after TRST with TCK parked");
      bist_window = 0;
    end
    note("TRST with TCK parked aborted the run, and no run followed");

    // Status scans with TCK parked at each edge of a scan while a run ends. The interface
    // specification asks a driver to poll: within three scans after TCK runs again, done and
    // pass must show, and each scan reads either running or done with pass. From the third
    // edge on, Capture-DR has passed before TCK stops, about 300 cycles into the run, so that
    // scan must read running.
    for (int k = 0; k < 8; k++) begin
      bist_window = 1;
      bist_request();
      cycles(100);
      bist_select(IR_MBIST_STATUS);
      fork
        u_tap.dr_scan(16, $urandom(), out);
        park_tck(1 + k, 1500);
      join
      done_seen = 0;
      for (int scan = 0; scan < 4 && !done_seen; scan++) begin
        status = (scan == 0) ? out[15:0] : 16'h0;
        if (scan > 0) begin
          u_tap.dr_scan(16, $urandom(), out);
          status = out[15:0];
        end
        if (scan == 0 && k >= 2 && status !== 16'b0010) begin
          fail($sformatf("status captured before TCK parked %0d edges in read %h, not running", k, status));
          done_seen = 1;
        end else if (status === 16'b1100) begin
          done_seen = 1;
        end else if (status !== 16'b0010 || scan == 3) begin
          fail($sformatf("status scan %0d with TCK parked %0d edges in read %h", scan, k, status));
          done_seen = 1;
        end
      end
      bist_window = 0;
    end
    note("status scans with TCK parked while a run ended showed done and pass within three scans");
  endtask

  // Core clock for a case: stopped low or high, or slow at four or sixteen TCK periods
  task automatic core_clock_set(input int mode);
    case (mode)
      0:       clk_halt(1'b0);
      1:       clk_halt(1'b1);
      2:       clk_set_period(80.0);
      default: clk_set_period(320.0);
    endcase
  endtask

  // Give a slow clk a dozen of its cycles, then run it at its own period again
  task automatic core_clock_restore(input int mode);
    if (mode >= 2) cycles(12);
    clk_resume();
    clk_period = clk_normal_period;
    cycles(4);
  endtask

  function automatic string core_clock_text(input int mode);
    case (mode)
      0:       return "stopped low";
      1:       return "stopped high";
      2:       return "at 80 ns";
      default: return "at 320 ns";
    endcase
  endfunction

  // Test-Logic-Reset by a short TRST or by TMS held high, after which the TAP leaves it at once
  task automatic tap_reset_and_leave(input bit by_trst);
    if (by_trst) begin
      #(3ns);
      tap_trst_n = 0;
      #(30ns);
      tap_trst_n = 1;
    end else begin
      u_tap.reset_by_tms();
    end
    u_tap.to_idle();
  endtask

  // Cut a status scan in Shift-DR by a TAP reset
  task automatic cut_status_scan(input bit by_trst, input int shifts);
    bit unused;
    bist_select(IR_MBIST_STATUS);
    u_tap.to_idle();
    u_tap.step(1, 1'b0, unused);
    u_tap.step(0, 1'b0, unused);
    u_tap.step(0, 1'b0, unused);
    repeat (shifts) u_tap.step(0, 1'($urandom()), unused);
    tap_reset_and_leave(by_trst);
  endtask

  // The TAP against a core clock that is stopped or slower than TCK and fab_clk. A start waits
  // for clk, a TAP reset cancels a start that the core has not taken and aborts a run that it
  // has, and the next start runs exactly once.
  task automatic run_core_clock_tap();
    bit [15:0] status;
    bit [15:0] last_result;
    bit ran;
    int runs_before;
    bit by_trst;

    // Results of a clean run, which a TAP reset while BIST is idle keeps
    bist_window = 1;
    bist_request();
    bist_wait(ran, 30000);
    bist_status(last_result);
    expect_pass(last_result, "before the core clock cases");

    // Start with clk stopped, then run clk
    for (int level = 0; level < 2; level++) begin
      runs_before = bist_runs_seen;
      core_clock_set(level);
      bist_request();
      repeat (40) @(posedge tap_tck);
      core_clock_restore(level);
      bist_wait(ran, 30000);
      bist_status(status);
      expect_pass(status, $sformatf("started with clk %s", core_clock_text(level)));
      if (bist_runs_seen - runs_before != 1) begin
        fail($sformatf("%0d runs for a start with clk %s", bist_runs_seen - runs_before, core_clock_text(level)));
      end
    end
    note("starts with clk stopped waited for it and ran once");

    // TAP reset in the start handshake
    for (int mode = 0; mode < 4; mode++) begin
      by_trst = mode[0];
      runs_before = bist_runs_seen;
      core_clock_set(mode);
      bist_request();
      repeat (3) @(posedge tap_tck);
      tap_reset_and_leave(by_trst);
      core_clock_restore(mode);
      cycles(1500);
      expect_running(0, $sformatf("after a start cut by %s with clk %s", by_trst ? "TRST" : "TMS",
                                  core_clock_text(mode)));
      if (bist_runs_seen != runs_before) begin
        fail($sformatf("a full run followed a start cut by %s with clk %s", by_trst ? "TRST" : "TMS",
                       core_clock_text(mode)));
      end
      bist_status(status);
      if (status !== last_result && (mode < 2 || status !== 16'h0)) begin
        fail($sformatf("MBIST_STATUS %h after a start cut by %s with clk %s", status, by_trst ? "TRST" : "TMS",
                       core_clock_text(mode)));
      end
    end
    note("TAP resets in the start handshake with clk stopped or slow started no run");

    // TAP reset during a run with clk stopped or slow, alone or in a status scan
    for (int mode = 0; mode < 4; mode++) begin
      for (int cut = 0; cut < 2; cut++) begin
        string when;
        by_trst = 1'((mode + cut) % 2);
        when = $sformatf("%s%s with clk %s", by_trst ? "TRST" : "TMS reset", cut ? " in a status scan" : "",
                         core_clock_text(mode));
        runs_before = bist_runs_seen;
        bist_request();
        cycles(200);
        expect_running(1, {"before ", when});
        core_clock_set(mode);
        if (cut) cut_status_scan(by_trst, 3 + mode);
        else tap_reset_and_leave(by_trst);
        bist_status(status);
        if (status !== 16'h0 && status !== 16'h0002) fail($sformatf("MBIST_STATUS %h just after %s", status, when));
        core_clock_restore(mode);
        cycles(1500);
        expect_running(0, {"after ", when});
        if (bist_runs_seen != runs_before) fail({"the run aborted by ", when, " went on after it"});
        bist_status(status);
        if (status !== 16'h0) fail($sformatf("MBIST_STATUS %h after a run aborted by %s", status, when));
      end
    end
    note("TAP resets during runs with clk stopped or slow aborted them");

    // The next start runs once and passes
    runs_before = bist_runs_seen;
    march_open();
    bist_request();
    bist_wait(ran, 30000);
    bist_status(status);
    march_close("after the core clock cases");
    expect_pass(status, "after the core clock cases");
    if (bist_runs_seen - runs_before != 1) fail($sformatf("%0d runs for the start after the core clock cases",
                                                            bist_runs_seen - runs_before));
    bist_window = 0;
    check_status(0);
    check_counters("after the core clock cases");

    // Refused starts with clk slow, each after a passing run at full speed
    for (int mode = 2; mode < 4; mode++) begin
      longint returned;
      bit [31:0] out;
      bit unused;
      int polls;
      bist_window = 1;
      bist_request();
      bist_wait(ran, 30000);
      bist_status(last_result);
      expect_pass(last_result, $sformatf("before a start refused with clk %s", core_clock_text(mode)));
      bist_window = 0;

      // Start with four reads parked, then poll until the refusal reaches the TAP. Ten polls
      // 40 TCK cycles apart give the core over 20 cycles even at 320 ns, several times what the
      // start and status handshakes need. Until then a poll may still read the last result.
      returned = model.reads_returned;
      park_reads(4);
      core_clock_set(mode);
      bist_request();
      bist_select(IR_MBIST_STATUS);
      status = last_result;
      polls = 0;
      while (status !== 16'h0001 && polls < 10) begin
        if (polls > 0) repeat (19) u_tap.step(0, 1'($urandom()), unused);
        u_tap.dr_scan(16, $urandom(), out);
        status = out[15:0];
        polls++;
        if (status !== 16'h0001 && status !== last_result) begin
          fail($sformatf("MBIST_STATUS %h at poll %0d of a start refused with clk %s", status, polls,
                         core_clock_text(mode)));
        end
      end
      if (status !== 16'h0001) begin
        fail($sformatf("MBIST_STATUS %h after %0d polls of a start refused with clk %s, not busy", status, polls,
                       core_clock_text(mode)));
      end
      note($sformatf("start refused with clk %s: busy at poll %0d", core_clock_text(mode), polls));
      core_clock_restore(mode);
      expect_parked(4, returned, $sformatf("after a start refused with clk %s", core_clock_text(mode)));
      release_reads(4, returned, $sformatf("reads parked across a start refused with clk %s",
                                           core_clock_text(mode)));
    end
    check_counters("after the starts refused with clk slow");
  endtask

  task automatic expect_running(input bit running, input string when);
    bit [31:0] value;
    bit error;
    reg_read(REG_STATUS, value, error);
    if (error || value[16] !== running) fail($sformatf("STATUS BIST bit %b %s", value[16], when));
  endtask

  // Slot-store collisions, reused slots, append and pop on a one-entry list
  task automatic run_collisions();
    bit [39:0] pool [];
    int pair_latencies [4];
    pair_latencies = '{0, 1, 2, 4};
    make_pool(pool, 4);
    u_slave.reorder = 1;
    u_slave.read_latency = 0;
    u_slave.read_jitter = 4;
    u_slave.write_latency = 0;
    u_slave.write_jitter = 4;
    for (int limit = 1; limit <= 3; limit++) begin
      set_slot_limit(8'(limit));
      u_l2.gap_pct = 20 * (limit - 1);
      random_commands(250, 50, 10, 4, pool);
      drain(20000, "traffic at a small slot limit");
      note($sformatf("slot limit %0d traffic done", limit));
    end
    set_slot_limit(8'(slots_reset));
    u_l2.gap_pct = 0;

    // Two reads of one line, the second landing around the pop of the first
    u_slave.read_jitter = 0;
    u_slave.write_jitter = 0;
    foreach (pair_latencies[i]) begin
      u_slave.read_latency = pair_latencies[i];
      u_slave.write_latency = pair_latencies[i];
      for (int gap = 0; gap <= 16; gap++) begin
        bit [39:0] line;
        line = random_line();
        void'(u_l2.read(3'(gap), line));
        cycles(gap);
        void'(u_l2.read(3'(gap + 1), line));
        drain(500, "read pair");
        void'(u_l2.line_write(3'(gap), line));
        cycles(gap);
        void'(u_l2.line_write(3'(gap + 1), line));
        drain(500, "write pair");
      end
    end
    note("request pairs on one ID checked");

    // The drain reads a slot-store word as a write is allocated the same slot number, and a B
    // lookup reads a word as a read is allocated its number; with the pools idle both take the
    // lowest free slot, so the pairs below meet on one word at some delay
    u_slave.read_latency = 4;
    u_slave.write_latency = 4;
    for (int delay = 0; delay <= 18; delay++) begin
      void'(u_l2.read(3'd0, random_line()));
      cycles(delay);
      void'(u_l2.line_write(3'd1, random_line()));
      drain(500, "read then write on one slot-store word");
      void'(u_l2.line_write(3'd2, random_line()));
      cycles(delay);
      void'(u_l2.read(3'd3, random_line()));
      drain(500, "write then read on one slot-store word");
    end

    // A device write's B popped as the next device write is appended to the ID 63 list
    for (int delay = 0; delay <= 16; delay++) begin
      void'(u_l2.device_write(3'd4, device_address(), u_l2.random_strobes(), u_l2.random_beat()));
      cycles(delay);
      void'(u_l2.device_write(3'd5, device_address(), u_l2.random_strobes(), u_l2.random_beat()));
      drain(500, "device write pair");
    end
    note("slot-store words and the device list met by pairs of requests");

    // A stray right behind the last beat of a read on its ID: the only read, or one whose
    // successor has not gone out
    u_slave.reorder = 0;
    u_slave.interleave = 0;
    u_slave.read_latency = 10;
    u_slave.write_latency = 10;
    for (int variant = 0; variant < 4; variant++) begin
      bit [5:0] id;
      bit [39:0] line;
      int strays_before;
      id = 6'($urandom_range(0, 62));
      line = line_for_id(id);
      strays_before = model.strays;
      void'(u_l2.read(3'd1, line));
      while (model.reads_at_slave() == 0) @(posedge clk);
      if (variant[0]) begin
        u_slave.hold_ar = 1;
        void'(u_l2.read(3'd2, line));
        cycles(4);
      end
      u_slave.inject_read(id, variant[1] ? 1 : 4, u_slave.cycle);
      cycles(30);
      u_slave.hold_ar = 0;
      drain(500, "reads around a stray behind a burst");
      if (model.strays != strays_before + 1) fail("burst behind a read's last beat was not a stray in the model");
    end

    // The same for B
    for (int variant = 0; variant < 2; variant++) begin
      bit [5:0] id;
      bit [39:0] line;
      int strays_before;
      id = 6'($urandom_range(0, 62));
      line = line_for_id(id);
      strays_before = model.strays;
      void'(u_l2.line_write(3'd3, line));
      while (model.writes_at_slave() == 0 || model.w_expected.size() > 0) @(posedge clk);
      if (variant[0]) begin
        u_slave.hold_aw = 1;
        void'(u_l2.line_write(3'd4, line));
      end
      cycles(2);
      u_slave.inject_write_response(id, u_slave.cycle);
      cycles(30);
      u_slave.hold_aw = 0;
      drain(500, "writes around a stray behind a B");
      if (model.strays != strays_before + 1) fail("B behind a write's B was not a stray in the model");
    end
    note("strays right behind the last response on their ID checked");
    check_counters("after the collisions");
  endtask

  // Long random traffic with stalls, errors, strays and slot-limit changes
  task automatic run_random();
    bit [39:0] pool [];
    make_pool(pool, 48);
    for (int segment = 0; segment < 8; segment++) begin
      bit quiet_errors;
      u_slave.read_latency = $urandom_range(0, 150);
      u_slave.read_jitter = $urandom_range(0, 100);
      u_slave.write_latency = $urandom_range(0, 150);
      u_slave.write_jitter = $urandom_range(0, 100);
      u_slave.ar_stall_pct = $urandom_range(0, 30);
      u_slave.aw_stall_pct = $urandom_range(0, 30);
      u_slave.w_stall_pct = $urandom_range(0, 30);
      u_slave.reorder = 1'($urandom());
      u_slave.interleave = 1'($urandom());
      u_slave.exokay = 1'($urandom());
      quiet_errors = 1'($urandom());
      u_slave.read_error_pct = quiet_errors ? 0 : 5;
      u_slave.write_error_pct = quiet_errors ? 0 : 5;
      u_l2.gap_pct = $urandom_range(0, 40);
      random_commands(400, 50, 8, ($urandom_range(0, 1) == 1) ? 48 : 0, pool);
      fork
        begin
          cycles(200);
          set_slot_limit(($urandom_range(0, 1) == 1) ? 8'($urandom_range(0, 8)) : 8'($urandom()));
          cycles(300);
          check_status(0);
          cycles(100);

          // Cut two segments by a core reset and start BIST in another, all in mid-traffic
          if (segment == 3 || segment == 6) begin
            note($sformatf("core reset with %s", model.outstanding_text()));
            core_reset_begin();
            cycles($urandom_range(4, 20));
            core_reset_end(1);
          end else if (segment == 5) begin
            bit ran;
            bit [15:0] status;
            bist_window = 1;
            bist_request();
            bist_wait(ran, 30000);
            bist_status(status);
            if (status[0] !== 1'b1) expect_pass(status, "start in random traffic");
            bist_window = 0;
            note($sformatf("BIST start in random traffic %s", status[0] ? "refused as busy" : "ran and passed"));
          end
        end
        begin
          if (quiet_errors) begin
            repeat (4) begin
              bit [5:0] id;
              cycles($urandom_range(50, 300));
              id = 6'($urandom_range(0, 63));
              u_slave.inject_read(id, (id == DEVICE_ID) ? 1 : 4, u_slave.cycle);
            end
          end
        end
      join
      drain(60000, "random segment");
      note($sformatf("segment %0d done: %0d reads returned, %0d writes acknowledged, limit %0d", segment,
                     model.reads_returned, model.writes_acked, limit_value));
    end
    set_slot_limit(8'(slots_reset));
    check_counters("after random traffic");
  endtask

  // Wait until the queued requests and their write data have all reached the slave
  task automatic wait_at_slave(input int reads, input int writes, input string what);
    int spent;
    spent = 0;
    while (!(u_l2.idle() && model.reads_at_slave() == reads && model.writes_at_slave() == writes &&
             model.w_expected.size() == 0) && spent < 3000) begin
      @(posedge clk);
      spent++;
    end
    if (spent >= 3000) begin
      fail($sformatf("%s: %0d reads and %0d writes at the slave, where %0d and %0d must be", what,
                     model.reads_at_slave(), model.writes_at_slave(), reads, writes));
    end
  endtask

  // Follow a release until the traffic has drained, counting the cycles in which a B is offered
  // while the west return is busy
  task automatic follow_release(input int writes, input string what);
    int offered;
    int spent;
    offered = 0;
    spent = 0;
    while (!(model.idle() && u_slave.idle()) && spent < 5000) begin
      @(posedge clk);
      spent++;
      if (axi_bvalid && l2_ret_valid) offered++;
    end
    drain(500, what);
    note($sformatf("%s: axi_bready low for at most %0d cycles in a row, a B offered in %0d cycles of returns",
                   what, bready_low_release, offered));
    if (offered < writes / 2) fail($sformatf("%s: a B offered in only %0d cycles of returns", what, offered));
  endtask

  // Hold device reads at the slave, then release them one single-beat R a cycle in issue order
  // while the line writes queued among them get a B every cycle
  task automatic device_read_stream(input int reads, input bit errors, input string what);
    int writes;
    writes = reads / 4;
    u_slave.read_latency = 0;
    u_slave.write_latency = 0;
    u_slave.slverr_only = 1;
    u_slave.read_error_pct = errors ? 100 : 0;
    u_slave.write_error_pct = errors ? 100 : 0;
    u_slave.hold_r = 1;
    u_slave.hold_b = 1;

    // Queue device reads for each core in turn, with a line write after every fourth
    for (int i = 0; i < reads; i++) begin
      void'(u_l2.device_read(3'(i), device_address(), u_l2.random_strobes()));
      if (i % 4 == 3) void'(u_l2.line_write(3'(i / 4), random_line()));
    end
    wait_at_slave(reads, writes, what);

    // Release R at the next edge and B five cycles later
    bready_low_release = 0;
    u_slave.hold_r = 0;
    cycles(5);
    u_slave.hold_b = 0;
    follow_release(writes, what);
    u_slave.read_error_pct = 0;
    u_slave.write_error_pct = 0;
  endtask

  // Check axi_bready against a drain that can pick in every cycle, and ERRORS and STRAYS with R
  // and B events in one cycle
  task automatic run_backpressure();
    int reads;
    int device_before;

    // Stream 120 device reads among 30 line writes, fewer reads if SLOTS is smaller
    reads = (slots_reset < 120) ? slots_reset : 120;
    device_read_stream(reads, 0, "device reads with OKAY");
    check_counters("after device reads with OKAY");
    device_read_stream(reads, 1, "device reads and writes with SLVERR");
    check_counters("after device reads and writes with SLVERR");

    // Send eight stray R bursts and eight stray B responses, one a cycle on each channel
    begin
      int strays_before;
      longint due;
      strays_before = model.strays;
      due = u_slave.cycle + 4;
      for (int k = 0; k < 8; k++) begin
        u_slave.inject_read(6'($urandom_range(0, 62)), 1, due);
        u_slave.inject_write_response(6'($urandom_range(0, 62)), due);
      end
      cycles(40);
      if (model.strays != strays_before + 16) begin
        fail($sformatf("%0d of 16 injected responses were strays in the model", model.strays - strays_before));
      end
    end
    check_counters("after stray R and B responses together");

    // Hold one line read for each core at the slave, with eleven device reads behind it
    u_slave.read_latency = 0;
    u_slave.write_latency = 0;
    u_slave.park_lines = 1;
    u_slave.hold_b = 1;
    device_before = model.device_reads_answered;
    for (int core = 0; core < 8; core++) void'(u_l2.read(3'(core), random_line()));
    for (int k = 0; k < 11; k++) begin
      for (int core = 0; core < 8; core++) begin
        void'(u_l2.device_read(3'(core), device_address(), u_l2.random_strobes()));
      end
    end
    for (int i = 0; i < 40; i++) void'(u_l2.line_write(3'(i), random_line()));
    wait_at_slave(8, 40, "line reads ahead of device reads");
    if (model.device_reads_answered - device_before != 88) begin
      fail($sformatf("%0d of 88 device reads answered behind the held line reads",
                     model.device_reads_answered - device_before));
    end

    // Release the line reads and the B responses together
    bready_low_release = 0;
    u_slave.park_lines = 0;
    u_slave.hold_b = 0;
    follow_release(40, "line reads released with 40 B responses");
    check_counters("after the line reads ahead of device reads");
  endtask

  // Poll MBIST_STATUS every 40 TCK cycles until done or busy reads 1, at most 40 times
  task automatic poll_bist_status(output bit [15:0] status, output int polls);
    bit [31:0] out;
    bit unused;
    bist_select(IR_MBIST_STATUS);
    status = 16'h0;
    polls = 0;
    while (polls < 40 && status[2] !== 1'b1 && status[0] !== 1'b1) begin
      if (polls > 0) repeat (19) u_tap.step(0, 1'($urandom()), unused);
      u_tap.dr_scan(16, $urandom(), out);
      status = out[15:0];
      polls++;
    end
  endtask

  // Expect one passing run for a start made during a core reset, since no slot is in use
  task automatic expect_start_served(input bit [15:0] status, input int polls, input int runs_before,
                                     input longint ready_low_before, input string when);
    if (status[2] !== 1'b1 && status[0] !== 1'b1) begin
      fail($sformatf("MBIST_STATUS %h at each of %0d polls, neither done nor busy, %s", status, polls, when));
    end else if (status[0] === 1'b1) begin
      fail($sformatf("MBIST_STATUS %h, refused as busy with no slot in use, %s", status, when));
    end else begin
      expect_pass(status, when);
    end
    if (bist_runs_seen - runs_before != 1) fail($sformatf("%0d runs for a start %s", bist_runs_seen - runs_before, when));
    if (cycles_ready_low - ready_low_before < START_RUN_LOW) begin
      fail($sformatf("l2_req_ready low in %0d cycles after the core reset, where a run holds it for %0d, %s",
                     cycles_ready_low - ready_low_before, START_RUN_LOW, when));
    end
  endtask

  // Start BIST while the core is in reset, then poll MBIST_STATUS as the integration guide asks
  task automatic run_bist_in_reset();
    bit [31:0] out;
    bit [15:0] status;
    bit [39:0] pool [];
    bit unused;
    int polls;
    int runs_before;
    longint ready_low_before;

    // Start from Run-Test/Idle with the core in reset
    bist_window = 1;
    runs_before = bist_runs_seen;
    u_tap.to_idle();
    core_reset_begin();
    cycles(8);
    bist_select(IR_MBIST_CTRL);
    u_tap.dr_scan(1, 32'd1, out);
    if (out[0] !== 1'b0) fail("MBIST_CTRL captured 1");
    repeat (4) u_tap.step(0, 1'($urandom()), unused);
    core_reset_end(0);
    ready_low_before = cycles_ready_low;
    cycles(1000);
    note($sformatf("1,000 cycles after the core reset: l2_req_ready low in %0d", cycles_ready_low - ready_low_before));
    poll_bist_status(status, polls);
    note($sformatf("MBIST_STATUS %h at poll %0d", status, polls));
    expect_start_served(status, polls, runs_before, ready_low_before, "made during a core reset");

    // Release the core reset at each clk cycle from 8 before to 6 after the TCK edge that
    // launches the start, two edges after Update-DR. rst_n rises two clk edges after the call.
    for (int offset = -8; offset <= 6; offset++) begin
      int updates;
      string when;
      runs_before = bist_runs_seen;
      core_reset_begin();
      cycles(8);
      bist_select(IR_MBIST_CTRL);
      updates = u_tap.dr_updates;
      fork
        u_tap.dr_scan(1, 32'd1, out);
        begin
          wait (u_tap.dr_updates != updates);
          #(2.0 * TCK_PERIOD_NS * 1ns + (offset - 2) * clk_period * 1ns);
          core_reset_end(0);
          ready_low_before = cycles_ready_low;
        end
      join
      poll_bist_status(status, polls);
      if (offset < 0) when = $sformatf("with rst_n released %0d cycles before the launch", -offset);
      else when = $sformatf("with rst_n released %0d cycles after the launch", offset);
      expect_start_served(status, polls, runs_before, ready_low_before, when);
    end
    note("starts with rst_n released from 8 cycles before to 6 after their launch each ran once");
    bist_window = 0;

    // Check traffic after the runs
    random_commands(60, 50, 10, 0, pool);
    drain(5000, "traffic after starts made during a core reset");
    check_counters("after starts made during a core reset");
  endtask

  // Run selection
  initial begin
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    note("starting");
    start_up();
    case (test_name)
      "workload":   run_workload();
      "ordering":   run_ordering();
      "device":     begin
                      run_latency();
                      u_slave.defaults();
                      run_device();
                    end
      "errors":     run_errors();
      "resets":     run_resets();
      "registers":  run_registers();
      "mbist":      run_mbist();
      "tck":        begin
                      run_parked_tck();
                      run_core_clock_tap();
                    end
      "collisions": begin
                      run_collisions();
                      u_slave.defaults();
                      run_deadlock();
                    end
      "random":     run_random();
      "backpressure": run_backpressure();
      "bist_in_reset": run_bist_in_reset();
      default:      fail({"unknown test ", test_name});
    endcase
    cycles(20);
    close_bready_stretch();
    note($sformatf("axi_bready low for at most %0d cycles in a row outside a core reset and BIST", bready_low_longest));
    finish_run();
  end

endmodule
