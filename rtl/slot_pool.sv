// Slot pool with a prefetched free slot
module slot_pool #(
  parameter int SLOTS = 128
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       gate_rst_n,
  input  logic       scan_en,

  input  logic [7:0] limit,
  output logic       available,
  output logic [6:0] slot,
  input  logic       request,
  input  logic       take,

  input  logic       free_valid,
  input  logic [6:0] free_slot,

  output logic [7:0] in_use
);

  localparam int GROUP  = 16;
  localparam int GROUPS = SLOTS / GROUP;

  logic [SLOTS-1:0]  free_map;
  logic [SLOTS-1:0]  first_free;
  logic [SLOTS-1:0]  lower_free;
  logic [6:0]        first_index;
  logic              prefetched;
  logic              refill;
  logic              refill_request;
  logic [GROUPS-1:0] group_free;
  logic [GROUPS-1:0] group_first;

  // Find the lowest free slot of the registered map. The OR of all lower bits is built by
  // doubling spans, so its depth grows with log2(SLOTS) and not with SLOTS.
  always_comb begin
    lower_free = free_map << 1;
    for (int span = 1; span < SLOTS; span = span * 2) begin
      lower_free = lower_free | (lower_free << span);
    end
  end

  assign first_free = free_map & ~lower_free;

  always_comb begin
    first_index = 7'd0;
    for (int i = 0; i < SLOTS; i++) begin
      if (first_free[i]) begin
        first_index = first_index | 7'(i);
      end
    end
  end

  // Prefetch the next slot whenever the current one is taken or none is held
  assign refill = take || !prefetched;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetched <= 1'b0;
    end else if (refill) begin
      prefetched <= (free_map != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (refill) begin
      slot <= first_index;
    end
  end

  // Find the group of sixteen slots that holds the lowest free slot
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_free[group] = (free_map[group * GROUP +: GROUP] != '0);
    end
  end

  always_comb begin
    group_first = '0;
    for (int group = GROUPS - 1; group >= 0; group--) begin
      if (group_free[group]) begin
        group_first = GROUPS'(1) << group;
      end
    end
  end

  // Clock the map through one gate for every sixteen slots, opened by a freed slot in the group
  // or by a refill that may take its lowest free slot. The refill term uses the registered
  // command, not the grant, because the grant's cone is too deep for a gate's setup.
  assign refill_request = request || !prefetched;

  for (genvar group = 0; group < GROUPS; group++) begin : map_group
    logic map_enable;
    logic map_clk;

    assign map_enable = (free_valid && free_slot[6:4] == 3'(group))
                     || (refill_request && group_first[group])
                     || !gate_rst_n;

    clock_gate u_gate_map (
      .clk         (clk),
      .enable      (map_enable),
      .test_enable (scan_en),
      .gated_clk   (map_clk)
    );

    // Clear the prefetched slot from the map and return freed slots to it
    for (genvar member = 0; member < GROUP; member++) begin : map_entry
      localparam int SLOT = group * GROUP + member;

      logic entry_free;

      always_ff @(posedge map_clk) begin
        if (!rst_n) begin
          entry_free <= 1'b1;
        end else begin
          if (free_valid && free_slot == 7'(SLOT)) begin
            entry_free <= 1'b1;
          end else if (refill && first_free[SLOT]) begin
            entry_free <= 1'b0;
          end
        end
      end

      assign free_map[SLOT] = entry_free;
    end
  end

  // Count slots given out, and grant one only below the limit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_use <= 8'd0;
    end else begin
      in_use <= in_use + 8'(take) - 8'(free_valid);
    end
  end

  assign available = prefetched && (in_use < limit);

  // Check that every take comes from a request that opened the gates
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    take |-> request);

  // Check that no slot is freed twice
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    free_valid |-> !free_map[free_slot]);

endmodule
