// Known control outputs after reset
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

  // Watched outputs
  // Each must be known once its reset has had this many edges of its own clock. A core output
  // takes the two stages of the reset synchronizer and then its own register. The AHB outputs
  // reset synchronously on fab_clk. The TDO flop resets on TRST itself, so it needs no TCK edge.
  typedef enum int {CORE, FABRIC, TAP} domain_e;
  localparam int WATCHED = 11;
  localparam string DOMAIN_CLOCK [3] = '{"clk", "fab_clk", "tap_tck"};

  typedef struct {
    string   name;
    domain_e domain;
    int      edges;
  } watched_t;

  watched_t watched [WATCHED] = '{
    '{"l2_req_ready",  CORE,   3},
    '{"l2_ret_valid",  CORE,   3},
    '{"l2_wack_valid", CORE,   3},
    '{"axi_awvalid",   CORE,   3},
    '{"axi_wvalid",    CORE,   3},
    '{"axi_arvalid",   CORE,   3},
    '{"axi_rready",    CORE,   3},
    '{"axi_bready",    CORE,   3},
    '{"ahb_hreadyout", FABRIC, 1},
    '{"ahb_hresp",     FABRIC, 1},
    '{"tap_tdo",       TAP,    0}
  };

  // Values in the order of the table
  wire [0:WATCHED-1] watched_value = {
    l2_req_ready,    l2_ret_valid,   l2_wack_valid,   axi_awvalid,     axi_wvalid,
    axi_arvalid,     axi_rready,     axi_bready,      ahb_hreadyout,   ahb_hresp,
    tap_tdo
  };

  // Count edges of each clock since its reset was asserted
  // rst_n and fab_rst_n are low from time 0, TRST from its fall just after power-up.
  bit asserted [3] = '{1'b1, 1'b1, 1'b0};
  int edges    [3] = '{0, 0, 0};

  always @(posedge clk) edges[CORE]++;
  always @(posedge fab_clk) edges[FABRIC]++;
  always @(posedge tap_tck) edges[TAP]++;
  always @(negedge tap_trst_n) asserted[TAP] = 1'b1;

  function automatic bit reset_acted(int index);
    return asserted[watched[index].domain] && edges[watched[index].domain] >= watched[index].edges;
  endfunction

  // Check each output after every rising clk edge from the edge its reset needs
  int checks   [WATCHED];
  int unknowns [WATCHED];
  int first    [WATCHED];
  int reports = 0;

  always @(posedge clk) begin
    #0.3;
    for (int index = 0; index < WATCHED; index++) begin
      if (reset_acted(index)) begin
        checks[index]++;
        if ($isunknown(watched_value[index])) begin
          if (unknowns[index] == 0) begin
            first[index] = edges[CORE];
          end
          unknowns[index]++;
          reports++;
          if (reports <= 10) begin
            $display("reset_x: cycle %0d rst_n %b fab_rst_n %b tap_trst_n %b: %s is %b", edges[CORE],
                     rst_n, fab_rst_n, tap_trst_n, watched[index].name, watched_value[index]);
          end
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

  // Release the fabric reset, then the core reset, and judge each output
  localparam int FABRIC_RELEASE = 20;
  localparam int CORE_RELEASE = 30;
  localparam int LAST_CYCLE = 90;

  initial begin
    int failed;

    $display("reset_x: TCK at 0, TRST low, core and fabric resets low");
    for (int index = 0; index < WATCHED; index++) begin
      $display("reset_x: watching %s from %s edge %0d of its reset",
               watched[index].name, DOMAIN_CLOCK[watched[index].domain], watched[index].edges);
    end
    wait (edges[CORE] == FABRIC_RELEASE);
    fab_rst_n = 1'b1;
    $display("reset_x: fab_rst_n released at cycle %0d", FABRIC_RELEASE);
    wait (edges[CORE] == CORE_RELEASE);
    rst_n = 1'b1;
    $display("reset_x: rst_n released at cycle %0d", CORE_RELEASE);
    wait (edges[CORE] == LAST_CYCLE);
    #0.5;

    failed = 0;
    for (int index = 0; index < WATCHED; index++) begin
      if (checks[index] == 0) begin
        failed++;
        $error("reset_x: FAIL %s never checked, its reset did not act", watched[index].name);
      end else if (unknowns[index] != 0) begin
        failed++;
        $error("reset_x: FAIL %s unknown at %0d of %0d checks, first at cycle %0d",
               watched[index].name, unknowns[index], checks[index], first[index]);
      end else begin
        $display("reset_x: %s known at all %0d checks, %b at cycle %0d",
                 watched[index].name, checks[index], watched_value[index], LAST_CYCLE);
      end
    end
    if (failed == 0) begin
      $display("reset_x: PASS all %0d control outputs known from their reset's edge to cycle %0d",
               WATCHED, LAST_CYCLE);
    end
    $finish;
  end

endmodule
