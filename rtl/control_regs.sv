// Control and status registers
module control_regs #(
  parameter int SLOTS = 128
) (
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        gate_rst_n,
  input  logic        scan_en,

  // AHB-Lite slave on fab_clk
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // Core side
  output logic [7:0]  slot_limit,
  input  logic [7:0]  read_slots_in_use,
  input  logic [7:0]  write_slots_in_use,
  input  logic        bist_running,
  input  logic        event_read_line,
  input  logic        event_write_line,
  input  logic        event_device_read,
  input  logic        event_device_write,
  input  logic        read_event_error,
  input  logic        read_event_stray,
  input  logic        write_event_error,
  input  logic        write_event_stray
);

  localparam logic [31:0] ID_VALUE = 32'h1D4A_0100;
  localparam logic [7:0]  LIMIT_RESET = 8'(SLOTS);

  // Wait states of a core-register read before its ERROR response
  localparam int READ_TIMEOUT = 1024;

  // Word offsets
  localparam logic [9:0] WORD_ID = 10'd0;
  localparam logic [9:0] WORD_STATUS = 10'd1;
  localparam logic [9:0] WORD_SLOT_LIMIT = 10'd2;
  localparam logic [9:0] WORD_FIRST_COUNTER = 10'd4;
  localparam logic [9:0] WORD_LAST_COUNTER = 10'd9;

  // Fabric side
  logic        transfer;
  logic [9:0]  word;
  logic        is_id;
  logic        is_slot_limit;
  logic        is_core;
  logic        core_running;
  logic        core_in_reset;
  logic [2:0]  settle;
  logic        settled;
  logic        error_first;
  logic        read_wait;
  logic [9:0]  read_wait_count;
  logic        read_timeout;
  logic [3:0]  read_index;
  logic        limit_write;
  logic [7:0]  limit_register;
  logic [7:0]  limit_current;
  logic [31:0] fabric_value;

  // Read crossing
  logic        read_request;
  logic [3:0]  read_select;
  logic        read_acknowledge;
  logic        read_acknowledge_fabric;
  logic        read_start;
  logic        read_done;
  logic        read_owned;
  logic        read_answered;
  logic        read_error;
  logic        read_request_core;
  logic        read_capture;
  logic [31:0] read_data;
  logic        read_in_reset;
  logic [31:0] core_value;

  // Slot limit crossing
  logic        limit_pending;
  logic        limit_request;
  logic [7:0]  limit_hold;
  logic        limit_acknowledge;
  logic        limit_acknowledge_fabric;
  logic        limit_needed;
  logic        limit_needed_fabric;
  logic        limit_start;
  logic        limit_done;
  logic        limit_request_core;
  logic        limit_capture;
  logic        read_capture_clk;
  logic        limit_enable;
  logic        limit_capture_clk;

  // Core counters
  logic [7:0]  events;
  logic [1:0]  increment [6];
  logic [31:0] counter [6];
  logic        counter_enable [6];
  logic        counter_clk    [6];

  logic        unused_inputs;

  // Decode the address phase
  assign transfer = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign word = ahb_haddr[11:2];
  assign is_id = word == WORD_ID;
  assign is_slot_limit = word == WORD_SLOT_LIMIT;
  assign is_core = word == WORD_STATUS || (word >= WORD_FIRST_COUNTER && word <= WORD_LAST_COUNTER);

  // Ignore size, burst type and byte address, since every access is a word access
  assign unused_inputs = ^{ahb_hsize, ahb_htrans[0], ahb_haddr[1:0], ahb_hwdata[31:8]};

  // Watch the core reset from the fabric side
  bit_synchronizer u_core_reset_sync (
    .clk      (fab_clk),
    .async_in (rst_n),
    .sync_out (core_running)
  );

  assign core_in_reset = !core_running;

  // Wait three cycles after a fabric reset before a handshake starts, so that both
  // acknowledge synchronizers hold samples taken after the reset.
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      settle <= 3'b000;
    end else begin
      settle <= {settle[1:0], 1'b1};
    end
  end

  assign settled = settle[2];

  // Track the data phase
  assign error_first = ahb_hresp && !ahb_hreadyout;
  assign read_error = read_in_reset || core_in_reset;

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      read_wait <= 1'b0;
      limit_write <= 1'b0;
    end else if (read_wait) begin
      if (read_answered) begin
        read_wait <= 1'b0;
        ahb_hreadyout <= !read_error;
        ahb_hresp <= read_error;
      end else if (read_timeout) begin
        read_wait <= 1'b0;
        ahb_hresp <= 1'b1;
      end
    end else if (error_first) begin
      ahb_hreadyout <= 1'b1;
    end else if (transfer && is_core && core_in_reset) begin
      ahb_hreadyout <= 1'b0;
      ahb_hresp <= 1'b1;
      limit_write <= 1'b0;
    end else if (transfer && is_core && !ahb_hwrite) begin
      ahb_hreadyout <= 1'b0;
      ahb_hresp <= 1'b0;
      read_wait <= 1'b1;
      limit_write <= 1'b0;
    end else begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      limit_write <= transfer && is_slot_limit && ahb_hwrite;
    end
  end

  // Count the wait states of a core-register read
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n || !read_wait) begin
      read_wait_count <= 10'd0;
    end else begin
      read_wait_count <= read_wait_count + 10'd1;
    end
  end

  assign read_timeout = read_wait && read_wait_count == 10'(READ_TIMEOUT - 1);

  // Keep the register of the core read for the crossing
  always_ff @(posedge fab_clk) begin
    if (transfer) begin
      read_index <= word[3:0];
    end
  end

  // Write the slot limit in the data phase
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      limit_register <= LIMIT_RESET;
    end else if (limit_write) begin
      limit_register <= ahb_hwdata[7:0];
    end
  end

  // Forward a limit written in the previous data phase to a read right behind it
  assign limit_current = limit_write ? ahb_hwdata[7:0] : limit_register;

  always_comb begin
    fabric_value = 32'd0;
    if (is_id) begin
      fabric_value = ID_VALUE;
    end else if (is_slot_limit) begin
      fabric_value = {24'd0, limit_current};
    end
  end

  // Load read data from the fabric registers or the crossing
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      ahb_hrdata <= 32'd0;
    end else if (read_answered) begin
      ahb_hrdata <= read_data;
    end else if (transfer && !ahb_hwrite && !read_wait) begin
      ahb_hrdata <= fabric_value;
    end
  end

  // Request a core register
  bit_synchronizer u_read_acknowledge_sync (
    .clk      (fab_clk),
    .async_in (read_acknowledge),
    .sync_out (read_acknowledge_fabric)
  );

  // Start no request in a time-out cycle, since the read that it would serve ends there
  assign read_start = fab_rst_n && read_wait && !read_request && !read_acknowledge_fabric && settled && !read_timeout;
  assign read_done = read_request && read_acknowledge_fabric;
  assign read_answered = read_done && read_owned;

  // Let a request that a fabric reset or a time-out meets run to its end, because a slow or
  // stopped core clock may still take it later. Only both resets together clear it, as at power-up.
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n && core_in_reset) begin
      read_request <= 1'b0;
    end else if (read_start) begin
      read_request <= 1'b1;
    end else if (read_done) begin
      read_request <= 1'b0;
    end
  end

  // Drop the answer to a request that a fabric reset or a time-out left behind
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      read_owned <= 1'b0;
    end else if (read_start) begin
      read_owned <= 1'b1;
    end else if (read_done || read_timeout) begin
      read_owned <= 1'b0;
    end
  end

  // Hold the register select while the request or acknowledge is high
  always_ff @(posedge fab_clk) begin
    if (read_start) begin
      read_select <= read_index;
    end
  end

  // Send the slot limit after a write and whenever the core has lost its copy
  bit_synchronizer u_limit_acknowledge_sync (
    .clk      (fab_clk),
    .async_in (limit_acknowledge),
    .sync_out (limit_acknowledge_fabric)
  );

  bit_synchronizer u_limit_needed_sync (
    .clk      (fab_clk),
    .async_in (limit_needed),
    .sync_out (limit_needed_fabric)
  );

  assign limit_start = fab_rst_n && (limit_pending || limit_needed_fabric) && !limit_request && !limit_acknowledge_fabric && settled && core_running;
  assign limit_done = limit_request && limit_acknowledge_fabric;

  // Start pending, so a fabric reset sends the reset value again
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      limit_pending <= 1'b1;
    end else if (limit_write) begin
      limit_pending <= 1'b1;
    end else if (limit_start) begin
      limit_pending <= 1'b0;
    end
  end

  // Finish a handshake that a fabric reset meets, as for reads
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n && core_in_reset) begin
      limit_request <= 1'b0;
    end else if (limit_start) begin
      limit_request <= 1'b1;
    end else if (limit_done) begin
      limit_request <= 1'b0;
    end
  end

  // Hold the limit while the request or acknowledge is high
  always_ff @(posedge fab_clk) begin
    if (limit_start) begin
      limit_hold <= limit_register;
    end
  end

  // Core side of the read crossing
  bit_synchronizer u_read_request_sync (
    .clk      (clk),
    .async_in (read_request),
    .sync_out (read_request_core)
  );

  // Leave both acknowledges without reset, so a core reset never breaks a handshake in flight
  always_ff @(posedge clk) begin
    read_acknowledge <= read_request_core;
  end

  assign read_capture = read_request_core && !read_acknowledge;

  // Select the core register, the only kind of offset the select ever holds
  always_comb begin
    case (read_select)
      4'd1: core_value = {15'd0, bist_running, write_slots_in_use, read_slots_in_use};
      4'd4: core_value = counter[0];
      4'd5: core_value = counter[1];
      4'd6: core_value = counter[2];
      4'd7: core_value = counter[3];
      4'd8: core_value = counter[4];
      default: core_value = counter[5];
    endcase
  end

  // Mark a value sampled during a core reset, so the fabric answers it with an error
  clock_gate u_gate_read_capture (
    .clk         (clk),
    .enable      (read_capture),
    .test_enable (scan_en),
    .gated_clk   (read_capture_clk)
  );

  always_ff @(posedge read_capture_clk) begin
    if (read_capture) begin
      read_data <= core_value;
      read_in_reset <= !rst_n;
    end
  end

  // Core side of the slot limit crossing
  bit_synchronizer u_limit_request_sync (
    .clk      (clk),
    .async_in (limit_request),
    .sync_out (limit_request_core)
  );

  always_ff @(posedge clk) begin
    limit_acknowledge <= limit_request_core;
  end

  assign limit_capture = limit_request_core && !limit_acknowledge;

  assign limit_enable = limit_capture || !gate_rst_n;

  clock_gate u_gate_limit_capture (
    .clk         (clk),
    .enable      (limit_enable),
    .test_enable (scan_en),
    .gated_clk   (limit_capture_clk)
  );

  always_ff @(posedge limit_capture_clk) begin
    if (!rst_n) begin
      slot_limit <= LIMIT_RESET;
      limit_needed <= 1'b1;
    end else if (limit_capture) begin
      slot_limit <= limit_hold;
      limit_needed <= 1'b0;
    end
  end

  // Register the event pulses. An R and a B event of one kind can come in the same cycle, so
  // ERRORS and STRAYS take both.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events <= 8'd0;
    end else begin
      events <= {write_event_stray, read_event_stray, write_event_error, read_event_error,
                 event_device_write, event_device_read, event_write_line, event_read_line};
    end
  end

  assign increment[0] = 2'(events[0]);
  assign increment[1] = 2'(events[1]);
  assign increment[2] = 2'(events[2]);
  assign increment[3] = 2'(events[3]);
  assign increment[4] = 2'(events[4]) + 2'(events[5]);
  assign increment[5] = 2'(events[6]) + 2'(events[7]);

  // Count events, each counter on its own gate
  for (genvar index = 0; index < 6; index++) begin : g_counter
    assign counter_enable[index] = (increment[index] != 2'd0) || !gate_rst_n;

    clock_gate u_gate_counter (
      .clk         (clk),
      .enable      (counter_enable[index]),
      .test_enable (scan_en),
      .gated_clk   (counter_clk[index])
    );

    logic [31:0] count_entry;

    always_ff @(posedge counter_clk[index]) begin
      if (!rst_n) begin
        count_entry <= 32'd0;
      end else if (increment[index] != 2'd0) begin
        count_entry <= count_entry + 32'(increment[index]);
      end
    end

    assign counter[index] = count_entry;
  end

endmodule
