// West request intake
module request_intake #(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         hold,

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

  // Write beats to staging
  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic [15:0]  beat_strb,
  output logic         beat_last,
  input  logic         beat_freed,

  // Command at the allocation stage
  output logic         cmd_valid,
  output logic         cmd_write,
  output logic         cmd_device,
  output logic [5:0]   cmd_id,
  output logic [39:0]  cmd_addr,
  output logic [2:0]   cmd_size,
  output logic [2:0]   cmd_core,
  output logic [4:0]   cmd_tag,
  input  logic         cmd_take,

  output logic         intake_empty
);

  localparam int STAGING_WORDS = 64;
  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);

  // West register
  logic          west_cmd;
  logic          west_data;
  logic          west_write;
  logic          west_device;
  logic [39:4]   west_addr;
  logic [2:0]    west_core;
  logic [4:0]    west_tag;
  logic [127:0]  west_wdata;
  logic [15:0]   west_wstrb;
  logic          west_last;

  // Line write in progress and room accounting
  logic [1:0]    beats_left;
  logic [1:0]    beats_left_next;
  logic [2:0]    occupancy;
  logic [6:0]    staging_used;
  logic [2:0]    held_commands;
  logic [6:0]    held_words;
  logic          commands_fit;
  logic          words_fit;
  logic          transfer;
  logic          command_arrives;
  logic          beat_arrives;
  logic          line_write_arrives;
  logic          room_for_write;
  logic          ready_next;

  // Decoded command
  logic [5:0]    line_hash;
  logic [5:0]    decoded_id;
  logic [3:0]    strobe_low;
  logic [2:0]    device_size;
  logic [39:0]   decoded_addr;
  logic [2:0]    decoded_size;

  // Command queue
  logic                    queue_write  [QUEUE_DEPTH];
  logic                    queue_device [QUEUE_DEPTH];
  logic [5:0]              queue_id     [QUEUE_DEPTH];
  logic [39:0]             queue_addr   [QUEUE_DEPTH];
  logic [2:0]              queue_size   [QUEUE_DEPTH];
  logic [2:0]              queue_core   [QUEUE_DEPTH];
  logic [4:0]              queue_tag    [QUEUE_DEPTH];
  logic [POINTER_BITS-1:0] queue_head;
  logic [POINTER_BITS-1:0] queue_tail;
  logic [POINTER_BITS:0]   queue_count;
  logic                    queue_empty;
  logic                    stage_free;
  logic                    stage_from_queue;
  logic                    stage_from_west;
  logic                    queue_push;
  logic                    queue_pop;
  logic                    entry_enable [QUEUE_DEPTH];
  logic                    entry_clk    [QUEUE_DEPTH];
  logic                    stage_enable;
  logic                    stage_clk;

  assign transfer           = l2_req_valid && l2_req_ready;
  assign command_arrives    = transfer && l2_req_cmd;
  assign beat_arrives       = transfer && l2_req_data;
  assign line_write_arrives = command_arrives && l2_req_write && !l2_req_device;

  // Capture the transfer at the west edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_cmd  <= 1'b0;
      west_data <= 1'b0;
    end else begin
      west_cmd  <= command_arrives;
      west_data <= beat_arrives;
    end
  end

  // Sample the payload whenever ready, so the valid input steers only the flags
  always_ff @(posedge clk) begin
    if (l2_req_ready) begin
      west_write  <= l2_req_write;
      west_device <= l2_req_device;
      west_addr   <= l2_req_addr[39:4];
      west_core   <= l2_req_core;
      west_tag    <= l2_req_tag;
      west_wstrb  <= l2_req_wstrb;
      west_wdata  <= l2_req_wdata;
      west_last   <= (l2_req_cmd && l2_req_write) ? l2_req_device : (beats_left == 2'd1);
    end
  end

  // Count the beats still owed by the open line write
  always_comb begin
    beats_left_next = beats_left;
    if (line_write_arrives) begin
      beats_left_next = 2'd3;
    end else if (beat_arrives && beats_left != 2'd0) begin
      beats_left_next = beats_left - 2'd1;
    end
  end

  // Track commands held behind the west register and words held in staging
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_left   <= 2'd0;
      occupancy    <= 3'd0;
      staging_used <= 7'd0;
    end else begin
      beats_left   <= beats_left_next;
      occupancy    <= occupancy + 3'(west_cmd) - 3'(cmd_take);
      staging_used <= staging_used + 7'(west_data) - 7'(beat_freed);
    end
  end

  assign held_commands = occupancy + 3'(west_cmd);
  assign held_words    = staging_used + 7'(west_data);

  // Accept a new write only with room for it, three riding reads and four staged beats.
  // The estimate ignores this cycle's allocation and frees, so it never overcommits, and
  // the inputs only select between compares made from registers.
  assign commands_fit = command_arrives ? (held_commands <= 3'(QUEUE_DEPTH - 4))
                                        : (held_commands <= 3'(QUEUE_DEPTH - 3));
  assign words_fit    = beat_arrives ? (held_words <= 7'(STAGING_WORDS - 5))
                                     : (held_words <= 7'(STAGING_WORDS - 4));
  assign room_for_write = commands_fit && words_fit;

  // Keep ready high while a line write owes beats, since those are never refused
  assign ready_next = (beats_left_next != 2'd0) || (!hold && room_for_write);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_req_ready <= 1'b0;
    end else begin
      l2_req_ready <= ready_next;
    end
  end

  // Hand the data beat to staging
  assign beat_valid = west_data;
  assign beat_data  = west_wdata;
  assign beat_strb  = west_wstrb;
  assign beat_last  = west_last;

  // Fold the line address onto an ID, keeping 63 for device accesses
  assign line_hash = west_addr[11:6] ^ west_addr[17:12] ^ west_addr[23:18]
                   ^ west_addr[29:24] ^ west_addr[35:30] ^ {2'b00, west_addr[39:36]};

  always_comb begin
    if (west_device) begin
      decoded_id = 6'd63;
    end else if (line_hash == 6'd63) begin
      decoded_id = 6'd62;
    end else begin
      decoded_id = line_hash;
    end
  end

  // Find the first byte and the size of a device access from its strobes
  always_comb begin
    strobe_low = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (west_wstrb[i]) begin
        strobe_low = 4'(i);
      end
    end
  end

  always_comb begin
    if (west_wstrb[0] && west_wstrb[15]) begin
      device_size = 3'd4;
    end else if ((west_wstrb[0] && west_wstrb[7]) || (west_wstrb[8] && west_wstrb[15])) begin
      device_size = 3'd3;
    end else if ((west_wstrb[0] && west_wstrb[3]) || (west_wstrb[4] && west_wstrb[7])
              || (west_wstrb[8] && west_wstrb[11]) || (west_wstrb[12] && west_wstrb[15])) begin
      device_size = 3'd2;
    end else if ((west_wstrb[0] && west_wstrb[1]) || (west_wstrb[2] && west_wstrb[3])
              || (west_wstrb[4] && west_wstrb[5]) || (west_wstrb[6] && west_wstrb[7])
              || (west_wstrb[8] && west_wstrb[9]) || (west_wstrb[10] && west_wstrb[11])
              || (west_wstrb[12] && west_wstrb[13]) || (west_wstrb[14] && west_wstrb[15])) begin
      device_size = 3'd1;
    end else begin
      device_size = 3'd0;
    end
  end

  assign decoded_addr = west_device ? {west_addr[39:4], strobe_low} : {west_addr[39:6], 6'd0};
  assign decoded_size = west_device ? device_size : 3'd4;

  // Move commands into the allocation stage, through the queue when it is busy
  assign queue_empty      = (queue_count == '0);
  assign stage_free       = !cmd_valid || cmd_take;
  assign stage_from_queue = stage_free && !queue_empty;
  assign stage_from_west  = stage_free && queue_empty && west_cmd;
  assign queue_pop        = stage_from_queue;
  assign queue_push       = west_cmd && !stage_from_west;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 1'b1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 1'b1;
      end
      queue_count <= queue_count + (POINTER_BITS + 1)'(queue_push) - (POINTER_BITS + 1)'(queue_pop);
    end
  end

  // Write the tail entry for every command; only a push moves the tail past it
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue_entry
    assign entry_enable[entry] = west_cmd && queue_tail == POINTER_BITS'(entry);

    clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (entry_enable[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    logic        write_entry;
    logic        device_entry;
    logic [5:0]  id_entry;
    logic [39:0] addr_entry;
    logic [2:0]  size_entry;
    logic [2:0]  core_entry;
    logic [4:0]  tag_entry;

    always_ff @(posedge entry_clk[entry]) begin
      if (west_cmd && queue_tail == POINTER_BITS'(entry)) begin
        write_entry  <= west_write;
        device_entry <= west_device;
        id_entry     <= decoded_id;
        addr_entry   <= decoded_addr;
        size_entry   <= decoded_size;
        core_entry   <= west_core;
        tag_entry    <= west_tag;
      end
    end

    assign queue_write[entry]  = write_entry;
    assign queue_device[entry] = device_entry;
    assign queue_id[entry]     = id_entry;
    assign queue_addr[entry]   = addr_entry;
    assign queue_size[entry]   = size_entry;
    assign queue_core[entry]   = core_entry;
    assign queue_tag[entry]    = tag_entry;
  end

  // Load the allocation stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
    end else if (stage_free) begin
      cmd_valid <= !queue_empty || west_cmd;
    end
  end

  // Open the stage's gate for any command in the queue or the west register, since the
  // allocator's grant is too late for a gate's enable
  assign stage_enable = !queue_empty || west_cmd;

  clock_gate u_gate_stage (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (stage_from_queue) begin
      cmd_write  <= queue_write[queue_head];
      cmd_device <= queue_device[queue_head];
      cmd_id     <= queue_id[queue_head];
      cmd_addr   <= queue_addr[queue_head];
      cmd_size   <= queue_size[queue_head];
      cmd_core   <= queue_core[queue_head];
      cmd_tag    <= queue_tag[queue_head];
    end else if (stage_from_west) begin
      cmd_write  <= west_write;
      cmd_device <= west_device;
      cmd_id     <= decoded_id;
      cmd_addr   <= decoded_addr;
      cmd_size   <= decoded_size;
      cmd_core   <= west_core;
      cmd_tag    <= west_tag;
    end
  end

  // Report the intake busy while a line write still owes beats, so BIST waits for them
  assign intake_empty = (held_commands == 3'd0) && !west_data && (beats_left == 2'd0);

endmodule
