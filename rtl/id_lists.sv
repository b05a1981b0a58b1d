// Outstanding slot lists, one per AXI ID
module id_lists #(
  parameter int SLOTS = 128
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       gate_rst_n,
  input  logic       scan_en,

  // Command of this list's kind at the allocation stage, granted or not
  input  logic       append_request,

  // Append of a newly allocated slot
  input  logic       append_valid,
  input  logic [5:0] append_id,
  input  logic [6:0] append_slot,

  // Pop of a matched head, decided in the cycle before
  input  logic       pop_valid,
  input  logic [5:0] pop_id,
  input  logic [6:0] pop_slot,

  // Slots not yet issued on the address channel
  input  logic [4:0] pending_valid,
  input  logic [6:0] pending_slot [5],

  // Head of the list that a response names
  input  logic [5:0] lookup_id,
  output logic [6:0] lookup_slot,
  output logic       lookup_ok
);

  localparam int IDS        = 64;
  localparam int ID_GROUP   = 4;
  localparam int LINK_GROUP = 8;

  logic [6:0] head     [IDS];
  logic [6:0] tail     [IDS];
  logic       nonempty [IDS];
  logic [6:0] next     [SLOTS];

  logic       pop_last;
  logic [6:0] pop_successor;
  logic       append_fresh;
  logic       forward;
  logic [6:0] held_head;
  logic       held_listed;
  logic       held_unissued;
  logic       successor_unissued;

  // Check whether the popped head is the last entry, and find its successor
  assign pop_last      = (tail[pop_id] == pop_slot);
  assign pop_successor = next[pop_slot];

  // Start the list afresh when it is empty or its only entry leaves in this cycle
  assign append_fresh = !nonempty[append_id] || (pop_valid && pop_id == append_id && pop_last);

  // Clock the per-ID state through one gate for every four IDs. The gates open on the
  // registered command and the pop, not on the grant, because the grant's cone is too deep for
  // a gate's setup.
  for (genvar group = 0; group < IDS / ID_GROUP; group++) begin : id_group
    logic state_enable;
    logic state_clk;

    assign state_enable = (append_request && append_id[5:2] == 4'(group))
                       || (pop_valid && pop_id[5:2] == 4'(group))
                       || !gate_rst_n;

    clock_gate u_gate_state (
      .clk         (clk),
      .enable      (state_enable),
      .test_enable (scan_en),
      .gated_clk   (state_clk)
    );

    for (genvar member = 0; member < ID_GROUP; member++) begin : id_entry
      localparam logic [5:0] ID = 6'(group * ID_GROUP + member);

      logic [6:0] entry_head;
      logic [6:0] entry_tail;
      logic       entry_nonempty;

      always_ff @(posedge state_clk) begin
        if (!rst_n) begin
          entry_nonempty <= 1'b0;
        end else begin
          if (pop_valid && pop_last && pop_id == ID) begin
            entry_nonempty <= 1'b0;
          end
          if (append_valid && append_id == ID) begin
            entry_nonempty <= 1'b1;
          end
        end
      end

      always_ff @(posedge state_clk) begin
        if (pop_valid && !pop_last && pop_id == ID) begin
          entry_head <= pop_successor;
        end
        if (append_valid && append_fresh && append_id == ID) begin
          entry_head <= append_slot;
        end
        if (append_valid && append_id == ID) begin
          entry_tail <= append_slot;
        end
      end

      assign head[ID]     = entry_head;
      assign tail[ID]     = entry_tail;
      assign nonempty[ID] = entry_nonempty;
    end
  end

  // Link the new slot behind the tail, through one gate for every eight links. The popped last
  // entry may still be linked, since it belongs to no list once popped.
  for (genvar group = 0; group < SLOTS / LINK_GROUP; group++) begin : link_group
    logic link_enable;
    logic link_clk;

    assign link_enable = (append_request && tail[append_id][6:3] == 4'(group)) || !gate_rst_n;

    clock_gate u_gate_link (
      .clk         (clk),
      .enable      (link_enable),
      .test_enable (scan_en),
      .gated_clk   (link_clk)
    );

    for (genvar member = 0; member < LINK_GROUP; member++) begin : link_entry
      localparam logic [6:0] SLOT = 7'(group * LINK_GROUP + member);

      logic [6:0] entry_next;

      always_ff @(posedge link_clk) begin
        if (append_valid && nonempty[append_id] && tail[append_id] == SLOT) begin
          entry_next <= append_slot;
        end
      end

      assign next[SLOT] = entry_next;
    end
  end

  // Look the response up, taking a pop of the same list in this cycle as done already
  assign forward       = pop_valid && (pop_id == lookup_id);
  assign held_head     = head[lookup_id];
  assign held_listed   = nonempty[lookup_id];

  always_comb begin
    held_unissued      = 1'b0;
    successor_unissued = 1'b0;
    for (int i = 0; i < 5; i++) begin
      if (pending_valid[i] && pending_slot[i] == held_head) begin
        held_unissued = 1'b1;
      end
      if (pending_valid[i] && pending_slot[i] == pop_successor) begin
        successor_unissued = 1'b1;
      end
    end
  end

  assign lookup_slot = forward ? pop_successor : held_head;
  assign lookup_ok   = forward ? (!pop_last && !successor_unissued)
                               : (held_listed && !held_unissued);

  // Check that a pop always names the head of a listed ID
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    pop_valid |-> (nonempty[pop_id] && head[pop_id] == pop_slot));

  // Check that every append comes from a command that opened the gates
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    append_valid |-> append_request);

endmodule
