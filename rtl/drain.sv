// Per-core drain of complete read lines
module drain #(
  parameter int SLOTS = 128
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         gate_rst_n,
  input  logic         scan_en,

  // Read slots in issue order, appended at allocation. The request is registered and covers
  // every append, for the clock gates.
  input  logic         append_request,
  input  logic         append_valid,
  input  logic [6:0]   append_slot,
  input  logic [2:0]   append_core,
  input  logic         append_device,

  // Last beat of a line written into the reorder buffer
  input  logic         line_done,
  input  logic [6:0]   done_slot,
  input  logic         done_error,

  // Reorder buffer reads, data in the next cycle
  output logic         rob_rd_valid,
  output logic [6:0]   rob_rd_slot,
  output logic [1:0]   rob_rd_beat,
  input  logic [127:0] rob_rd_data,

  // Slot store read of the tag at the first beat, left to the write acknowledgements when
  // their queue is full right after a pick
  input  logic         ack_full,
  output logic         store_busy,
  output logic         store_rd_valid,
  output logic [6:0]   store_rd_slot,
  input  logic [7:0]   store_record,

  // Slot returned after its last beat is read
  output logic         free_valid,
  output logic [6:0]   free_slot,

  // West read return
  output logic         l2_ret_valid,
  output logic [2:0]   l2_ret_core,
  output logic [4:0]   l2_ret_tag,
  output logic [127:0] l2_ret_data,
  output logic         l2_ret_last,
  output logic         l2_ret_error
);

  localparam int CORES = 8;
  localparam int SLOT_GROUPS = SLOTS / 8;

  // Core lists
  logic [6:0]       core_head     [CORES];
  logic [6:0]       core_tail     [CORES];
  logic [CORES-1:0] core_nonempty;
  logic [CORES-1:0] core_due;
  logic [CORES-1:0] core_device;
  logic [6:0]       core_next     [SLOTS];

  // Per-slot line state
  logic [SLOTS-1:0] complete;
  logic [SLOTS-1:0] line_error;
  logic [SLOTS-1:0] line_device;

  // Pop of the picked head, done in the cycle after the pick
  logic             pop_valid;
  logic             pop_last;
  logic [6:0]       pop_successor;
  logic             append_fresh;

  // Due check of a core's new head, in the cycle after its pop
  logic             refresh_valid;
  logic [2:0]       refresh_core;
  logic [6:0]       refresh_head;
  logic             refresh_done;

  // Line in progress
  logic [1:0]       reads_left;
  logic [1:0]       line_beat;
  logic [6:0]       line_slot;
  logic [2:0]       line_core;
  logic             sent_valid;

  // Gated clocks of each core's list ends and of each group of eight slots
  logic [CORES-1:0]       core_request;
  logic [CORES-1:0]       core_clk;
  logic [6:0]             append_tail;
  logic [SLOT_GROUPS-1:0] slot_request;
  logic [SLOT_GROUPS-1:0] slot_clk;

  // Round-robin pick
  logic [CORES-1:0] priority_mask;
  logic [CORES-1:0] upper_request;
  logic [CORES-1:0] grant;
  logic             can_pick;
  logic             pick;
  logic [6:0]       pick_slot;
  logic [2:0]       pick_core;
  logic             pick_device;
  logic             last_read;

  // Pick among the cores with a due head, once the line in progress has read its last beat.
  // Right after a pick, a full queue of write acknowledgements takes the slot store's read port
  // first, because device reads can pick in every cycle and would hold B responses back for as
  // long. A pick after a line's last beat never waits, so lines still leave back to back.
  assign can_pick      = (reads_left == 2'd0) && !(ack_full && pop_valid);
  assign store_busy    = can_pick && (core_due != '0);
  assign pick          = store_busy;
  assign upper_request = core_due & priority_mask;
  assign grant         = (upper_request != '0) ? (upper_request & (~upper_request + 1'b1))
                                               : (core_due & (~core_due + 1'b1));

  always_comb begin
    pick_slot = 7'd0;
    pick_core = 3'd0;
    for (int c = 0; c < CORES; c++) begin
      if (grant[c]) begin
        pick_slot = pick_slot | core_head[c];
        pick_core = pick_core | 3'(c);
      end
    end
  end

  assign pick_device = (grant & core_device) != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '0;
    end else if (pick) begin
      priority_mask <= ~((grant << 1) - 1'b1);
    end
  end

  // Read the line one beat a cycle, the tag with its first beat
  assign rob_rd_valid   = pick || (reads_left != 2'd0);
  assign rob_rd_slot    = pick ? pick_slot : line_slot;
  assign rob_rd_beat    = pick ? 2'd0 : line_beat;
  assign store_rd_valid = pick;
  assign store_rd_slot  = pick_slot;
  assign last_read      = pick ? pick_device : (reads_left == 2'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads_left <= 2'd0;
      sent_valid <= 1'b0;
      free_valid <= 1'b0;
    end else begin
      if (pick) begin
        reads_left <= pick_device ? 2'd0 : 2'd3;
      end else if (reads_left != 2'd0) begin
        reads_left <= reads_left - 2'd1;
      end
      sent_valid <= rob_rd_valid;
      free_valid <= rob_rd_valid && last_read;
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      line_slot <= pick_slot;
      line_core <= pick_core;
      line_beat <= 2'd1;
    end else if (reads_left != 2'd0) begin
      line_beat <= line_beat + 2'd1;
    end
    if (rob_rd_valid) begin
      free_slot <= rob_rd_slot;
    end
  end

  // Register the return beat; the line state still names the beat read last cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_ret_valid <= 1'b0;
    end else begin
      l2_ret_valid <= sent_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sent_valid) begin
      l2_ret_data  <= rob_rd_data;
      l2_ret_core  <= line_core;
      l2_ret_last  <= (reads_left == 2'd0);
      l2_ret_error <= line_error[line_slot];
    end
    if (pop_valid) begin
      l2_ret_tag <= store_record[4:0];
    end
  end

  // Pop the picked head in the next cycle, while the line state still names it, and check
  // its successor in the cycle after
  assign pop_last      = (core_tail[line_core] == line_slot);
  assign pop_successor = core_next[line_slot];

  // Start the list afresh when it is empty or its only entry leaves in this cycle
  assign append_fresh = !core_nonempty[append_core]
                     || (pop_valid && line_core == append_core && pop_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_valid     <= 1'b0;
      refresh_valid <= 1'b0;
    end else begin
      pop_valid     <= pick;
      refresh_valid <= pop_valid && !pop_last;
    end
  end

  always_ff @(posedge clk) begin
    if (pop_valid) begin
      refresh_core <= line_core;
    end
  end

  assign refresh_head = core_head[refresh_core];
  assign refresh_done = complete[refresh_head] || (line_done && done_slot == refresh_head);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_nonempty <= '0;
      core_due      <= '0;
    end else begin
      for (int c = 0; c < CORES; c++) begin
        if (line_done && core_nonempty[c] && core_head[c] == done_slot) begin
          core_due[c] <= 1'b1;
        end
      end
      if (refresh_valid) begin
        core_due[refresh_core] <= refresh_done;
      end
      if (pick) begin
        core_due[pick_core] <= 1'b0;
      end
      if (pop_valid && pop_last) begin
        core_nonempty[line_core] <= 1'b0;
      end
      if (append_valid) begin
        core_nonempty[append_core] <= 1'b1;
      end
    end
  end

  // Open a core's gate for an append request, a pop or a due check on that core
  for (genvar c = 0; c < CORES; c++) begin : g_core_gate
    assign core_request[c] = (append_request && append_core == 3'(c))
                          || (pop_valid && line_core == 3'(c))
                          || (refresh_valid && refresh_core == 3'(c));

    clock_gate u_gate_core (
      .clk         (clk),
      .enable      (core_request[c]),
      .test_enable (scan_en),
      .gated_clk   (core_clk[c])
    );
  end

  // Open a slot group's gate for an append request on a slot or a tail in it, a completed
  // line, a freed slot, or the reset. The tail is taken without the core's nonempty flag, which
  // only widens the enable.
  assign append_tail = core_tail[append_core];

  for (genvar g = 0; g < SLOT_GROUPS; g++) begin : g_slot_gate
    assign slot_request[g] = !gate_rst_n
                          || (append_request && append_slot[6:3] == 4'(g))
                          || (append_request && append_tail[6:3] == 4'(g))
                          || (line_done && done_slot[6:3] == 4'(g))
                          || (free_valid && free_slot[6:3] == 4'(g));

    clock_gate u_gate_slots (
      .clk         (clk),
      .enable      (slot_request[g]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[g])
    );
  end

  // Keep the kind of each core's head, so a pick knows the line length at once
  for (genvar c = 0; c < CORES; c++) begin : g_core
    logic [6:0] head_entry;
    logic [6:0] tail_entry;

    always_ff @(posedge core_clk[c]) begin
      if (refresh_valid && refresh_core == 3'(c)) begin
        core_device[c] <= line_device[refresh_head];
      end
      if (append_valid && append_fresh && append_core == 3'(c)) begin
        core_device[c] <= append_device;
      end
    end

    always_ff @(posedge core_clk[c]) begin
      if (pop_valid && !pop_last && line_core == 3'(c)) begin
        head_entry <= pop_successor;
      end
      if (append_valid && append_fresh && append_core == 3'(c)) begin
        head_entry <= append_slot;
      end
      if (append_valid && append_core == 3'(c)) begin
        tail_entry <= append_slot;
      end
    end

    assign core_head[c] = head_entry;
    assign core_tail[c] = tail_entry;
  end

  // Link each slot to its successor, and track its line: kind at allocation, complete and
  // error at its last beat
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic [6:0] next_entry;

    always_ff @(posedge slot_clk[s / 8]) begin
      if (append_valid && core_nonempty[append_core] && core_tail[append_core] == 7'(s)) begin
        next_entry <= append_slot;
      end
    end

    assign core_next[s] = next_entry;

    always_ff @(posedge slot_clk[s / 8]) begin
      if (!rst_n) begin
        complete[s] <= 1'b0;
      end else begin
        if (free_valid && free_slot == 7'(s)) begin
          complete[s] <= 1'b0;
        end
        if (line_done && done_slot == 7'(s)) begin
          complete[s] <= 1'b1;
        end
      end
    end

    always_ff @(posedge slot_clk[s / 8]) begin
      if (line_done && done_slot == 7'(s)) begin
        line_error[s] <= done_error;
      end
      if (append_valid && append_slot == 7'(s)) begin
        line_device[s] <= append_device;
      end
    end
  end

  // Check that a line completes once and a pick takes a complete head
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    line_done |-> !complete[done_slot]);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    pick |-> complete[pick_slot]);

endmodule
