// AXI address and write data issue
module axi_issue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Allocated commands, and a command waiting for its grant
  input  logic         cmd_valid,
  input  logic         read_fire,
  input  logic         write_fire,
  input  logic [5:0]   fire_id,
  input  logic [39:0]  fire_addr,
  input  logic [2:0]   fire_size,
  input  logic         fire_device,
  input  logic [6:0]   fire_slot,
  output logic         ar_room,
  output logic         aw_room,

  // Allocated slots not accepted on AR or AW before the last edge
  output logic [4:0]   ar_pending_valid,
  output logic [6:0]   ar_pending_slot [5],
  output logic [4:0]   aw_pending_valid,
  output logic [6:0]   aw_pending_slot [5],

  // Write beats from staging
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic [15:0]  beat_strb,
  input  logic         beat_last,
  output logic [1:0]   w_occupancy,

  // AXI4 write address
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [5:0]   axi_awid,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic [3:0]   axi_awcache,
  output logic [2:0]   axi_awprot,

  // AXI4 write data
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [127:0] axi_wdata,
  output logic [15:0]  axi_wstrb,
  output logic         axi_wlast,

  // AXI4 read address
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [5:0]   axi_arid,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic [3:0]   axi_arcache,
  output logic [2:0]   axi_arprot
);

  localparam int ADDRESS_WIDTH = 6 + 40 + 3 + 1 + 7;
  localparam int BEAT_WIDTH    = 128 + 16 + 1;

  // Issue register between allocation and the east edge
  logic        issue_read;
  logic        issue_write;
  logic [5:0]  issue_id;
  logic [39:0] issue_addr;
  logic [2:0]  issue_size;
  logic        issue_device;
  logic [6:0]  issue_slot;

  logic [ADDRESS_WIDTH-1:0] issue_entry;
  logic [ADDRESS_WIDTH-1:0] ar_entry;
  logic [ADDRESS_WIDTH-1:0] aw_entry;
  logic [1:0]               ar_occupancy;
  logic [1:0]               aw_occupancy;
  logic                     ar_line;
  logic                     aw_line;
  logic [1:0]               ar_waiting_valid;
  logic [ADDRESS_WIDTH-1:0] ar_waiting [2];
  logic [1:0]               aw_waiting_valid;
  logic [ADDRESS_WIDTH-1:0] aw_waiting [2];
  logic                     ar_accepted;
  logic [6:0]               ar_accepted_slot;
  logic                     aw_accepted;
  logic [6:0]               aw_accepted_slot;
  logic                     issue_clk;
  logic                     ar_accepted_clk;
  logic                     aw_accepted_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_read  <= 1'b0;
      issue_write <= 1'b0;
    end else begin
      issue_read  <= read_fire;
      issue_write <= write_fire;
    end
  end

  // Gate the issue register on the waiting command, because the grant is too deep for a
  // gate's enable
  clock_gate u_gate_issue (
    .clk         (clk),
    .enable      (cmd_valid),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    if (read_fire || write_fire) begin
      issue_id     <= fire_id;
      issue_addr   <= fire_addr;
      issue_size   <= fire_size;
      issue_device <= fire_device;
      issue_slot   <= fire_slot;
    end
  end

  assign issue_entry = {issue_id, issue_addr, issue_size, !issue_device, issue_slot};

  // Grant a new allocation only while its channel has room for everything in flight
  assign ar_room = (ar_occupancy + 2'(issue_read)) <= 2'd2;
  assign aw_room = (aw_occupancy + 2'(issue_write)) <= 2'd2;

  // Read address channel
  output_queue #(
    .WIDTH (ADDRESS_WIDTH)
  ) u_ar_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_valid    (issue_read),
    .in_data     (issue_entry),
    .out_valid   (axi_arvalid),
    .out_data    (ar_entry),
    .out_ready   (axi_arready),
    .occupancy   (ar_occupancy),
    .queue_valid (ar_waiting_valid),
    .queue_data  (ar_waiting)
  );

  assign axi_arid    = ar_entry[56:51];
  assign axi_araddr  = ar_entry[50:11];
  assign axi_arsize  = ar_entry[10:8];
  assign ar_line     = ar_entry[7];
  assign axi_arlen   = {6'd0, ar_line, ar_line};
  assign axi_arburst = 2'b01;
  assign axi_arcache = {2'b00, ar_line, ar_line};
  assign axi_arprot  = 3'b000;

  // Write address channel
  output_queue #(
    .WIDTH (ADDRESS_WIDTH)
  ) u_aw_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_valid    (issue_write),
    .in_data     (issue_entry),
    .out_valid   (axi_awvalid),
    .out_data    (aw_entry),
    .out_ready   (axi_awready),
    .occupancy   (aw_occupancy),
    .queue_valid (aw_waiting_valid),
    .queue_data  (aw_waiting)
  );

  assign axi_awid    = aw_entry[56:51];
  assign axi_awaddr  = aw_entry[50:11];
  assign axi_awsize  = aw_entry[10:8];
  assign aw_line     = aw_entry[7];
  assign axi_awlen   = {6'd0, aw_line, aw_line};
  assign axi_awburst = 2'b01;
  assign axi_awcache = {2'b00, aw_line, aw_line};
  assign axi_awprot  = 3'b000;

  // Write data channel, its output register ungated since it loads on almost every beat
  output_queue #(
    .WIDTH        (BEAT_WIDTH),
    .GATED_OUTPUT (1'b0)
  ) u_w_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_valid    (beat_valid),
    .in_data     ({beat_data, beat_strb, beat_last}),
    .out_valid   (axi_wvalid),
    .out_data    ({axi_wdata, axi_wstrb, axi_wlast}),
    .out_ready   (axi_wready),
    .occupancy   (w_occupancy),
    .queue_valid (),
    .queue_data  ()
  );

  // Keep each accepted slot pending for one more cycle. A response taken at the edge of
  // its address handshake is judged in the next cycle and must still find it unissued.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_accepted <= 1'b0;
      aw_accepted <= 1'b0;
    end else begin
      ar_accepted <= axi_arvalid && axi_arready;
      aw_accepted <= axi_awvalid && axi_awready;
    end
  end

  // Gate each accepted slot on its valid alone, since the ready is an east port
  clock_gate u_gate_ar_accepted (
    .clk         (clk),
    .enable      (axi_arvalid),
    .test_enable (scan_en),
    .gated_clk   (ar_accepted_clk)
  );

  clock_gate u_gate_aw_accepted (
    .clk         (clk),
    .enable      (axi_awvalid),
    .test_enable (scan_en),
    .gated_clk   (aw_accepted_clk)
  );

  always_ff @(posedge ar_accepted_clk) begin
    if (axi_arvalid && axi_arready) begin
      ar_accepted_slot <= ar_entry[6:0];
    end
  end

  always_ff @(posedge aw_accepted_clk) begin
    if (axi_awvalid && axi_awready) begin
      aw_accepted_slot <= aw_entry[6:0];
    end
  end

  // Report every slot between allocation and the cycle after its address handshake
  assign ar_pending_valid[0] = issue_read;
  assign ar_pending_slot[0]  = issue_slot;
  assign aw_pending_valid[0] = issue_write;
  assign aw_pending_slot[0]  = issue_slot;

  assign ar_pending_valid[1] = axi_arvalid;
  assign ar_pending_slot[1]  = ar_entry[6:0];
  assign aw_pending_valid[1] = axi_awvalid;
  assign aw_pending_slot[1]  = aw_entry[6:0];

  assign ar_pending_valid[2] = ar_waiting_valid[0];
  assign ar_pending_slot[2]  = ar_waiting[0][6:0];
  assign aw_pending_valid[2] = aw_waiting_valid[0];
  assign aw_pending_slot[2]  = aw_waiting[0][6:0];

  assign ar_pending_valid[3] = ar_waiting_valid[1];
  assign ar_pending_slot[3]  = ar_waiting[1][6:0];
  assign aw_pending_valid[3] = aw_waiting_valid[1];
  assign aw_pending_slot[3]  = aw_waiting[1][6:0];

  assign ar_pending_valid[4] = ar_accepted;
  assign ar_pending_slot[4]  = ar_accepted_slot;
  assign aw_pending_valid[4] = aw_accepted;
  assign aw_pending_slot[4]  = aw_accepted_slot;

endmodule
