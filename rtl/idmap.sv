// Transaction-ID mapper and read reorder buffer
module idmap #(
  parameter int SLOTS = 128
) (
  // Clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,

  // West request channel
  input  logic         l2_req_valid,
  output logic         l2_req_ready,
  input  logic         l2_req_cmd,
  input  logic         l2_req_write,
  input  logic         l2_req_device,
  input  logic [39:0]  l2_req_addr,
  input  logic [2:0]   l2_req_core,
  input  logic [4:0]   l2_req_tag,
  input  logic         l2_req_data,
  input  logic [127:0] l2_req_wdata,
  input  logic [15:0]  l2_req_wstrb,

  // West read return
  output logic         l2_ret_valid,
  output logic [2:0]   l2_ret_core,
  output logic [4:0]   l2_ret_tag,
  output logic [127:0] l2_ret_data,
  output logic         l2_ret_last,
  output logic         l2_ret_error,

  // West write acknowledgement
  output logic         l2_wack_valid,
  output logic [2:0]   l2_wack_core,
  output logic [4:0]   l2_wack_tag,
  output logic         l2_wack_error,

  // East AXI4 write address
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [5:0]   axi_awid,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic [3:0]   axi_awcache,
  output logic [2:0]   axi_awprot,

  // East AXI4 write data
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [127:0] axi_wdata,
  output logic [15:0]  axi_wstrb,
  output logic         axi_wlast,

  // East AXI4 write response
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [5:0]   axi_bid,
  input  logic [1:0]   axi_bresp,

  // East AXI4 read address
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [5:0]   axi_arid,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic [3:0]   axi_arcache,
  output logic [2:0]   axi_arprot,

  // East AXI4 read data
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [5:0]   axi_rid,
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  // AHB-Lite control port on fab_clk
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  // IEEE 1149.1 test access port
  input  logic         tap_tck,
  input  logic         tap_tms,
  input  logic         tap_tdi,
  output logic         tap_tdo,
  input  logic         tap_trst_n,

  // Scan, stitched after placement
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Core reset
  logic         core_rst_n;
  logic         gate_rst_n;

  // BIST control
  logic         bist_hold;
  logic         bist_active;
  logic         bist_running;
  logic         bist_rd_en;
  logic         bist_wr_en;
  logic         bist_compare;
  logic         bist_rd_en_half;
  logic         bist_wr_en_half;
  logic         bist_compare_half;
  logic [6:0]   bist_rd_addr;
  logic [6:0]   bist_wr_addr;
  logic         bist_wr_value;
  logic         bist_expect;
  logic         bist_clear;
  logic [10:0]  bist_fail;

  // TAP to BIST
  logic         tap_logic_reset;
  logic         tap_reset_acknowledge;
  logic         mbist_start_request;
  logic         mbist_start_acknowledge;
  logic         mbist_status_request;
  logic         mbist_status_acknowledge;
  logic [14:0]  mbist_status;

  // Intake to allocation and staging
  logic         intake_empty;
  logic         stage_beat_valid;
  logic [127:0] stage_beat_data;
  logic [15:0]  stage_beat_strb;
  logic         stage_beat_last;
  logic         cmd_valid;
  logic         cmd_write;
  logic         cmd_device;
  logic [5:0]   cmd_id;
  logic [39:0]  cmd_addr;
  logic [2:0]   cmd_size;
  logic [2:0]   cmd_core;
  logic [4:0]   cmd_tag;
  logic         cmd_take;

  // Allocation
  logic [7:0]   slot_limit;
  logic         read_fire;
  logic         write_fire;
  logic [6:0]   fire_slot;
  logic         ar_room;
  logic         aw_room;
  logic         store_room;
  logic         device_read_ok;
  logic         device_write_ok;
  logic [7:0]   read_slots_in_use;
  logic [7:0]   write_slots_in_use;
  logic [4:0]   ar_pending_valid;
  logic [6:0]   ar_pending_slot [5];
  logic [4:0]   aw_pending_valid;
  logic [6:0]   aw_pending_slot [5];

  // Write data toward W
  logic [1:0]   w_occupancy;
  logic         w_beat_valid;
  logic [127:0] w_beat_data;
  logic [15:0]  w_beat_strb;
  logic         w_beat_last;

  // R channel
  logic [5:0]   read_lookup_id;
  logic [6:0]   read_lookup_slot;
  logic         read_lookup_ok;
  logic         read_pop_valid;
  logic [5:0]   read_pop_id;
  logic [6:0]   read_pop_slot;
  logic         rob_wr_valid;
  logic [6:0]   rob_wr_slot;
  logic [1:0]   rob_wr_beat;
  logic [127:0] rob_wr_data;
  logic         line_done;
  logic         line_error;
  logic         read_device_done;
  logic         read_event_error;
  logic         read_event_stray;

  // B channel
  logic [5:0]   write_lookup_id;
  logic [6:0]   write_lookup_slot;
  logic         write_lookup_ok;
  logic         write_pop_valid;
  logic [5:0]   write_pop_id;
  logic [6:0]   write_pop_slot;
  logic         write_device_done;
  logic         write_event_error;
  logic         write_event_stray;
  logic         ack_full;
  logic         b_store_rd_valid;
  logic [6:0]   b_store_rd_slot;
  logic         write_free_valid;
  logic [6:0]   write_free_slot;

  // Drain
  logic         rob_rd_valid;
  logic [6:0]   rob_rd_slot;
  logic [1:0]   rob_rd_beat;
  logic [127:0] rob_rd_data;
  logic         store_busy;
  logic         drain_store_rd_valid;
  logic [6:0]   drain_store_rd_slot;
  logic [7:0]   store_record_low;
  logic [7:0]   store_record_high;
  logic         read_free_valid;
  logic [6:0]   read_free_slot;

  // Events for the counters
  logic         event_read_line;
  logic         event_write_line;
  logic         event_device_read;
  logic         event_device_write;

  // Synchronize the core reset
  reset_synchronizer u_reset_synchronizer (
    .clk         (clk),
    .async_rst_n (rst_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (core_rst_n),
    .gate_rst_n  (gate_rst_n)
  );

  // West request intake
  request_intake u_request_intake (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .hold          (bist_hold || bist_active),
    .l2_req_valid  (l2_req_valid),
    .l2_req_ready  (l2_req_ready),
    .l2_req_cmd    (l2_req_cmd),
    .l2_req_write  (l2_req_write),
    .l2_req_device (l2_req_device),
    .l2_req_addr   (l2_req_addr),
    .l2_req_core   (l2_req_core),
    .l2_req_tag    (l2_req_tag),
    .l2_req_data   (l2_req_data),
    .l2_req_wdata  (l2_req_wdata),
    .l2_req_wstrb  (l2_req_wstrb),
    .beat_valid    (stage_beat_valid),
    .beat_data     (stage_beat_data),
    .beat_strb     (stage_beat_strb),
    .beat_last     (stage_beat_last),
    .beat_freed    (w_beat_valid),
    .cmd_valid     (cmd_valid),
    .cmd_write     (cmd_write),
    .cmd_device    (cmd_device),
    .cmd_id        (cmd_id),
    .cmd_addr      (cmd_addr),
    .cmd_size      (cmd_size),
    .cmd_core      (cmd_core),
    .cmd_tag       (cmd_tag),
    .cmd_take      (cmd_take),
    .intake_empty  (intake_empty)
  );

  // Slot allocation and ID lists
  allocator #(
    .SLOTS (SLOTS)
  ) u_allocator (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .gate_rst_n         (gate_rst_n),
    .scan_en            (scan_en),
    .cmd_valid          (cmd_valid),
    .cmd_write          (cmd_write),
    .cmd_device         (cmd_device),
    .cmd_id             (cmd_id),
    .cmd_take           (cmd_take),
    .slot_limit         (slot_limit),
    .ar_room            (ar_room),
    .aw_room            (aw_room),
    .store_room         (store_room),
    .device_read_ok     (device_read_ok),
    .device_write_ok    (device_write_ok),
    .read_fire          (read_fire),
    .write_fire         (write_fire),
    .fire_slot          (fire_slot),
    .ar_pending_valid   (ar_pending_valid),
    .ar_pending_slot    (ar_pending_slot),
    .aw_pending_valid   (aw_pending_valid),
    .aw_pending_slot    (aw_pending_slot),
    .read_lookup_id     (read_lookup_id),
    .read_lookup_slot   (read_lookup_slot),
    .read_lookup_ok     (read_lookup_ok),
    .read_pop_valid     (read_pop_valid),
    .read_pop_id        (read_pop_id),
    .read_pop_slot      (read_pop_slot),
    .write_lookup_id    (write_lookup_id),
    .write_lookup_slot  (write_lookup_slot),
    .write_lookup_ok    (write_lookup_ok),
    .write_pop_valid    (write_pop_valid),
    .write_pop_id       (write_pop_id),
    .write_pop_slot     (write_pop_slot),
    .read_free_valid    (read_free_valid),
    .read_free_slot     (read_free_slot),
    .write_free_valid   (write_free_valid),
    .write_free_slot    (write_free_slot),
    .read_slots_in_use  (read_slots_in_use),
    .write_slots_in_use (write_slots_in_use),
    .event_read_line    (event_read_line),
    .event_write_line   (event_write_line),
    .event_device_read  (event_device_read),
    .event_device_write (event_device_write)
  );

  // Order of device accesses across the two channels
  device_order #(
    .SLOTS (SLOTS)
  ) u_device_order (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .gate_rst_n      (gate_rst_n),
    .scan_en         (scan_en),
    .read_allocated  (event_device_read),
    .write_allocated (event_device_write),
    .read_done       (read_device_done),
    .write_done      (write_device_done),
    .device_read_ok  (device_read_ok),
    .device_write_ok (device_write_ok)
  );

  // AR, AW and W toward the east edge
  axi_issue u_axi_issue (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .cmd_valid        (cmd_valid),
    .read_fire        (read_fire),
    .write_fire       (write_fire),
    .fire_id          (cmd_id),
    .fire_addr        (cmd_addr),
    .fire_size        (cmd_size),
    .fire_device      (cmd_device),
    .fire_slot        (fire_slot),
    .ar_room          (ar_room),
    .aw_room          (aw_room),
    .ar_pending_valid (ar_pending_valid),
    .ar_pending_slot  (ar_pending_slot),
    .aw_pending_valid (aw_pending_valid),
    .aw_pending_slot  (aw_pending_slot),
    .beat_valid       (w_beat_valid),
    .beat_data        (w_beat_data),
    .beat_strb        (w_beat_strb),
    .beat_last        (w_beat_last),
    .w_occupancy      (w_occupancy),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awid         (axi_awid),
    .axi_awaddr       (axi_awaddr),
    .axi_awlen        (axi_awlen),
    .axi_awsize       (axi_awsize),
    .axi_awburst      (axi_awburst),
    .axi_awcache      (axi_awcache),
    .axi_awprot       (axi_awprot),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_wlast        (axi_wlast),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_arid         (axi_arid),
    .axi_araddr       (axi_araddr),
    .axi_arlen        (axi_arlen),
    .axi_arsize       (axi_arsize),
    .axi_arburst      (axi_arburst),
    .axi_arcache      (axi_arcache),
    .axi_arprot       (axi_arprot)
  );

  // Write data staging
  write_staging u_write_staging (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .in_valid       (stage_beat_valid),
    .in_data        (stage_beat_data),
    .in_strb        (stage_beat_strb),
    .in_last        (stage_beat_last),
    .release_line   (event_write_line),
    .release_device (event_device_write),
    .w_occupancy    (w_occupancy),
    .out_valid      (w_beat_valid),
    .out_data       (w_beat_data),
    .out_strb       (w_beat_strb),
    .out_last       (w_beat_last),
    .bist_active    (bist_active),
    .bist_rd_en     (bist_rd_en_half),
    .bist_rd_addr   (bist_rd_addr[5:0]),
    .bist_wr_en     (bist_wr_en_half),
    .bist_wr_addr   (bist_wr_addr[5:0]),
    .bist_wr_value  (bist_wr_value),
    .bist_compare   (bist_compare_half),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail[10:9])
  );

  // R channel
  read_response u_read_response (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .gate_rst_n   (gate_rst_n),
    .scan_en      (scan_en),
    .bist_active  (bist_active),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rid      (axi_rid),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rlast    (axi_rlast),
    .lookup_id    (read_lookup_id),
    .lookup_slot  (read_lookup_slot),
    .lookup_ok    (read_lookup_ok),
    .pop_valid    (read_pop_valid),
    .pop_id       (read_pop_id),
    .pop_slot     (read_pop_slot),
    .beat_valid   (rob_wr_valid),
    .beat_slot    (rob_wr_slot),
    .beat_number  (rob_wr_beat),
    .beat_data    (rob_wr_data),
    .line_done    (line_done),
    .line_error   (line_error),
    .device_done  (read_device_done),
    .event_error  (read_event_error),
    .event_stray  (read_event_stray)
  );

  // Line storage
  reorder_buffer u_reorder_buffer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_mode     (scan_mode),
    .wr_valid      (rob_wr_valid),
    .wr_slot       (rob_wr_slot),
    .wr_beat       (rob_wr_beat),
    .wr_data       (rob_wr_data),
    .rd_valid      (rob_rd_valid),
    .rd_slot       (rob_rd_slot),
    .rd_beat       (rob_rd_beat),
    .rd_data       (rob_rd_data),
    .bist_active   (bist_active),
    .bist_rd_en    (bist_rd_en),
    .bist_rd_addr  (bist_rd_addr),
    .bist_wr_en    (bist_wr_en),
    .bist_wr_addr  (bist_wr_addr),
    .bist_wr_value (bist_wr_value),
    .bist_compare  (bist_compare),
    .bist_expect   (bist_expect),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[7:0])
  );

  // Per-core return order
  drain #(
    .SLOTS (SLOTS)
  ) u_drain (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .gate_rst_n     (gate_rst_n),
    .scan_en        (scan_en),
    .append_request (cmd_valid && !cmd_write),
    .append_valid   (read_fire),
    .append_slot    (fire_slot),
    .append_core    (cmd_core),
    .append_device  (cmd_device),
    .line_done      (line_done),
    .done_slot      (rob_wr_slot),
    .done_error     (line_error),
    .rob_rd_valid   (rob_rd_valid),
    .rob_rd_slot    (rob_rd_slot),
    .rob_rd_beat    (rob_rd_beat),
    .rob_rd_data    (rob_rd_data),
    .ack_full       (ack_full),
    .store_busy     (store_busy),
    .store_rd_valid (drain_store_rd_valid),
    .store_rd_slot  (drain_store_rd_slot),
    .store_record   (store_record_low),
    .free_valid     (read_free_valid),
    .free_slot      (read_free_slot),
    .l2_ret_valid   (l2_ret_valid),
    .l2_ret_core    (l2_ret_core),
    .l2_ret_tag     (l2_ret_tag),
    .l2_ret_data    (l2_ret_data),
    .l2_ret_last    (l2_ret_last),
    .l2_ret_error   (l2_ret_error)
  );

  // B channel and acknowledgements
  write_response u_write_response (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .bist_active      (bist_active),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bid          (axi_bid),
    .axi_bresp        (axi_bresp),
    .lookup_id        (write_lookup_id),
    .lookup_slot      (write_lookup_slot),
    .lookup_ok        (write_lookup_ok),
    .pop_valid        (write_pop_valid),
    .pop_id           (write_pop_id),
    .pop_slot         (write_pop_slot),
    .ack_full         (ack_full),
    .store_busy       (store_busy),
    .store_rd_valid   (b_store_rd_valid),
    .store_rd_slot    (b_store_rd_slot),
    .store_record     (store_record_high),
    .l2_wack_valid    (l2_wack_valid),
    .l2_wack_core     (l2_wack_core),
    .l2_wack_tag      (l2_wack_tag),
    .l2_wack_error    (l2_wack_error),
    .free_valid       (write_free_valid),
    .free_slot        (write_free_slot),
    .device_done      (write_device_done),
    .event_error      (write_event_error),
    .event_stray      (write_event_stray)
  );

  // Per-slot records
  slot_store u_slot_store (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .wr_request     (cmd_valid),
    .wr_valid       (read_fire || write_fire),
    .wr_slot        (fire_slot),
    .wr_high        (write_fire),
    .wr_record      ({cmd_core, cmd_tag}),
    .wr_room        (store_room),
    .drain_rd_valid (drain_store_rd_valid),
    .drain_rd_slot  (drain_store_rd_slot),
    .b_rd_valid     (b_store_rd_valid),
    .b_rd_slot      (b_store_rd_slot),
    .rd_record_low  (store_record_low),
    .rd_record_high (store_record_high),
    .bist_active    (bist_active),
    .bist_rd_en     (bist_rd_en),
    .bist_rd_addr   (bist_rd_addr),
    .bist_wr_en     (bist_wr_en),
    .bist_wr_addr   (bist_wr_addr),
    .bist_wr_value  (bist_wr_value),
    .bist_compare   (bist_compare),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail[8])
  );

  // Control registers on the fabric clock
  control_regs #(
    .SLOTS (SLOTS)
  ) u_control_regs (
    .fab_clk            (fab_clk),
    .fab_rst_n          (fab_rst_n),
    .clk                (clk),
    .rst_n              (core_rst_n),
    .gate_rst_n         (gate_rst_n),
    .scan_en            (scan_en),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .ahb_hrdata         (ahb_hrdata),
    .slot_limit         (slot_limit),
    .read_slots_in_use  (read_slots_in_use),
    .write_slots_in_use (write_slots_in_use),
    .bist_running       (bist_running),
    .event_read_line    (event_read_line),
    .event_write_line   (event_write_line),
    .event_device_read  (event_device_read),
    .event_device_write (event_device_write),
    .read_event_error   (read_event_error),
    .read_event_stray   (read_event_stray),
    .write_event_error  (write_event_error),
    .write_event_stray  (write_event_stray)
  );

  // Test access port
  tap_controller u_tap_controller (
    .tap_tck                  (tap_tck),
    .tap_trst_n               (tap_trst_n),
    .tap_tms                  (tap_tms),
    .tap_tdi                  (tap_tdi),
    .tap_tdo                  (tap_tdo),
    .tap_logic_reset          (tap_logic_reset),
    .tap_reset_acknowledge    (tap_reset_acknowledge),
    .mbist_start_request      (mbist_start_request),
    .mbist_start_acknowledge  (mbist_start_acknowledge),
    .mbist_status_request     (mbist_status_request),
    .mbist_status_acknowledge (mbist_status_acknowledge),
    .mbist_status             (mbist_status)
  );

  // Memory BIST
  mbist u_mbist (
    .clk                      (clk),
    .rst_n                    (core_rst_n),
    .gate_rst_n               (gate_rst_n),
    .scan_en                  (scan_en),
    .scan_mode                (scan_mode),
    .tap_logic_reset          (tap_logic_reset),
    .tap_reset_acknowledge    (tap_reset_acknowledge),
    .mbist_start_request      (mbist_start_request),
    .mbist_start_acknowledge  (mbist_start_acknowledge),
    .mbist_status_request     (mbist_status_request),
    .mbist_status_acknowledge (mbist_status_acknowledge),
    .mbist_status             (mbist_status),
    .bist_hold                (bist_hold),
    .bist_active              (bist_active),
    .intake_empty             (intake_empty),
    .read_slots_in_use        (read_slots_in_use),
    .write_slots_in_use       (write_slots_in_use),
    .bist_rd_en               (bist_rd_en),
    .bist_wr_en               (bist_wr_en),
    .bist_compare             (bist_compare),
    .bist_rd_en_half          (bist_rd_en_half),
    .bist_wr_en_half          (bist_wr_en_half),
    .bist_compare_half        (bist_compare_half),
    .bist_rd_addr             (bist_rd_addr),
    .bist_wr_addr             (bist_wr_addr),
    .bist_wr_value            (bist_wr_value),
    .bist_expect              (bist_expect),
    .bist_clear               (bist_clear),
    .bist_fail                (bist_fail),
    .bist_running             (bist_running)
  );

  // Scan chains are stitched after placement
  assign scan_out = 16'd0;

endmodule
