// Slot allocation and ID lists
module allocator #(
  parameter int SLOTS = 128
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       gate_rst_n,
  input  logic       scan_en,

  // Command at the allocation stage
  input  logic       cmd_valid,
  input  logic       cmd_write,
  input  logic       cmd_device,
  input  logic [5:0] cmd_id,
  output logic       cmd_take,

  // Conditions for a grant
  input  logic [7:0] slot_limit,
  input  logic       ar_room,
  input  logic       aw_room,
  input  logic       store_room,
  input  logic       device_read_ok,
  input  logic       device_write_ok,

  // Grant
  output logic       read_fire,
  output logic       write_fire,
  output logic [6:0] fire_slot,

  // Slots not yet issued on AR and AW
  input  logic [4:0] ar_pending_valid,
  input  logic [6:0] ar_pending_slot [5],
  input  logic [4:0] aw_pending_valid,
  input  logic [6:0] aw_pending_slot [5],

  // R matching
  input  logic [5:0] read_lookup_id,
  output logic [6:0] read_lookup_slot,
  output logic       read_lookup_ok,
  input  logic       read_pop_valid,
  input  logic [5:0] read_pop_id,
  input  logic [6:0] read_pop_slot,

  // B matching
  input  logic [5:0] write_lookup_id,
  output logic [6:0] write_lookup_slot,
  output logic       write_lookup_ok,
  input  logic       write_pop_valid,
  input  logic [5:0] write_pop_id,
  input  logic [6:0] write_pop_slot,

  // Slots returned by the drain and by the acknowledgement
  input  logic       read_free_valid,
  input  logic [6:0] read_free_slot,
  input  logic       write_free_valid,
  input  logic [6:0] write_free_slot,

  // Status and events
  output logic [7:0] read_slots_in_use,
  output logic [7:0] write_slots_in_use,
  output logic       event_read_line,
  output logic       event_write_line,
  output logic       event_device_read,
  output logic       event_device_write
);

  logic [7:0] limit;
  logic       read_available;
  logic       write_available;
  logic [6:0] read_slot;
  logic [6:0] write_slot;
  logic       read_request;
  logic       write_request;
  logic       read_grant;
  logic       write_grant;
  logic       fire;

  // Clamp the slot limit to 1..SLOTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      limit <= 8'(SLOTS);
    end else if (slot_limit == 8'd0) begin
      limit <= 8'd1;
    end else if (slot_limit > 8'(SLOTS)) begin
      limit <= 8'(SLOTS);
    end else begin
      limit <= slot_limit;
    end
  end

  // Split the registered command by kind for the clock gates' enables
  assign read_request  = cmd_valid && !cmd_write;
  assign write_request = cmd_valid && cmd_write;

  // Grant the command when its pool, its address queue, the slot store and the device
  // order all allow it
  assign read_grant  = read_available && ar_room && (!cmd_device || device_read_ok);
  assign write_grant = write_available && aw_room && (!cmd_device || device_write_ok);
  assign fire        = cmd_valid && store_room && (cmd_write ? write_grant : read_grant);

  assign read_fire  = fire && !cmd_write;
  assign write_fire = fire && cmd_write;
  assign fire_slot  = cmd_write ? write_slot : read_slot;
  assign cmd_take   = fire;

  // Read and write pools
  slot_pool #(
    .SLOTS (SLOTS)
  ) u_read_pool (
    .clk        (clk),
    .rst_n      (rst_n),
    .gate_rst_n (gate_rst_n),
    .scan_en    (scan_en),
    .limit      (limit),
    .available  (read_available),
    .slot       (read_slot),
    .request    (read_request),
    .take       (read_fire),
    .free_valid (read_free_valid),
    .free_slot  (read_free_slot),
    .in_use     (read_slots_in_use)
  );

  slot_pool #(
    .SLOTS (SLOTS)
  ) u_write_pool (
    .clk        (clk),
    .rst_n      (rst_n),
    .gate_rst_n (gate_rst_n),
    .scan_en    (scan_en),
    .limit      (limit),
    .available  (write_available),
    .slot       (write_slot),
    .request    (write_request),
    .take       (write_fire),
    .free_valid (write_free_valid),
    .free_slot  (write_free_slot),
    .in_use     (write_slots_in_use)
  );

  // Read and write lists
  id_lists #(
    .SLOTS (SLOTS)
  ) u_read_lists (
    .clk            (clk),
    .rst_n          (rst_n),
    .gate_rst_n     (gate_rst_n),
    .scan_en        (scan_en),
    .append_request (read_request),
    .append_valid   (read_fire),
    .append_id      (cmd_id),
    .append_slot    (read_slot),
    .pop_valid      (read_pop_valid),
    .pop_id         (read_pop_id),
    .pop_slot       (read_pop_slot),
    .pending_valid  (ar_pending_valid),
    .pending_slot   (ar_pending_slot),
    .lookup_id      (read_lookup_id),
    .lookup_slot    (read_lookup_slot),
    .lookup_ok      (read_lookup_ok)
  );

  id_lists #(
    .SLOTS (SLOTS)
  ) u_write_lists (
    .clk            (clk),
    .rst_n          (rst_n),
    .gate_rst_n     (gate_rst_n),
    .scan_en        (scan_en),
    .append_request (write_request),
    .append_valid   (write_fire),
    .append_id      (cmd_id),
    .append_slot    (write_slot),
    .pop_valid      (write_pop_valid),
    .pop_id         (write_pop_id),
    .pop_slot       (write_pop_slot),
    .pending_valid  (aw_pending_valid),
    .pending_slot   (aw_pending_slot),
    .lookup_id      (write_lookup_id),
    .lookup_slot    (write_lookup_slot),
    .lookup_ok      (write_lookup_ok)
  );

  // Count commands by kind
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_read_line    <= 1'b0;
      event_write_line   <= 1'b0;
      event_device_read  <= 1'b0;
      event_device_write <= 1'b0;
    end else begin
      event_read_line    <= read_fire && !cmd_device;
      event_write_line   <= write_fire && !cmd_device;
      event_device_read  <= read_fire && cmd_device;
      event_device_write <= write_fire && cmd_device;
    end
  end

endmodule
