// Per-slot record store
module slot_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,

  // Records written at allocation, read records low and write records high. The request is
  // registered and covers every write, for the clock gates.
  input  logic        wr_request,
  input  logic        wr_valid,
  input  logic [6:0]  wr_slot,
  input  logic        wr_high,
  input  logic [7:0]  wr_record,
  output logic        wr_room,

  // Reads, the drain ahead of the B lookup
  input  logic        drain_rd_valid,
  input  logic [6:0]  drain_rd_slot,
  input  logic        b_rd_valid,
  input  logic [6:0]  b_rd_slot,
  output logic [7:0]  rd_record_low,
  output logic [7:0]  rd_record_high,

  // BIST access
  input  logic        bist_active,
  input  logic        bist_rd_en,
  input  logic [6:0]  bist_rd_addr,
  input  logic        bist_wr_en,
  input  logic [6:0]  bist_wr_addr,
  input  logic        bist_wr_value,
  input  logic        bist_compare,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail
);

  // Pending writes
  logic [6:0]  pending_slot   [2];
  logic        pending_high   [2];
  logic [7:0]  pending_record [2];
  logic        head;
  logic        tail;
  logic [1:0]  count;
  logic        write_now;
  logic        collision;
  logic [1:0]  pending_clk;

  logic        rd_en;
  logic [6:0]  rd_addr;
  logic [63:0] ram_wr_data;
  logic [63:0] ram_wr_mask;
  logic [63:0] ram_rd_data;

  assign rd_en   = drain_rd_valid || b_rd_valid;
  assign rd_addr = drain_rd_valid ? drain_rd_slot : b_rd_slot;

  // Hold a write back while the read port addresses the same word, since the macro
  // gives no defined result for a read and a write of one word in one cycle
  assign collision = rd_en && (rd_addr == pending_slot[head]);
  assign write_now = (count != 2'd0) && !collision;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head  <= 1'b0;
      tail  <= 1'b0;
      count <= 2'd0;
    end else begin
      if (wr_valid) begin
        tail <= !tail;
      end
      if (write_now) begin
        head <= !head;
      end
      count <= count + 2'(wr_valid) - 2'(write_now);
    end
  end

  // Clock each pending entry only while a request may write it
  for (genvar t = 0; t < 2; t++) begin : g_pending
    clock_gate u_gate_pending (
      .clk         (clk),
      .enable      (wr_request && tail == 1'(t)),
      .test_enable (scan_en),
      .gated_clk   (pending_clk[t])
    );

    logic [6:0] slot_entry;
    logic       high_entry;
    logic [7:0] record_entry;

    always_ff @(posedge pending_clk[t]) begin
      if (wr_valid && tail == 1'(t)) begin
        slot_entry   <= wr_slot;
        high_entry   <= wr_high;
        record_entry <= wr_record;
      end
    end

    assign pending_slot[t]   = slot_entry;
    assign pending_high[t]   = high_entry;
    assign pending_record[t] = record_entry;
  end

  // Accept a record only while a pending entry is free after this cycle's write
  assign wr_room = (count <= 2'd1);

  // Check that allocation never overfills the pending writes
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(wr_valid && count == 2'd2 && !write_now));

  // Write the record into its half through the mask
  assign ram_wr_data = {24'd0, pending_record[head], 24'd0, pending_record[head]};
  assign ram_wr_mask = pending_high[head] ? {24'd0, 8'hff, 32'd0} : {56'd0, 8'hff};

  sram_128x64 u_slot_store (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_mode     (scan_mode),
    .rd_en         (rd_en),
    .rd_addr       (rd_addr),
    .rd_data       (ram_rd_data),
    .wr_en         (write_now),
    .wr_addr       (pending_slot[head]),
    .wr_data       (ram_wr_data),
    .wr_mask       (ram_wr_mask),
    .bist_mode     (bist_active),
    .bist_rd_en    (bist_rd_en),
    .bist_rd_addr  (bist_rd_addr),
    .bist_wr_en    (bist_wr_en),
    .bist_wr_addr  (bist_wr_addr),
    .bist_wr_value (bist_wr_value),
    .bist_compare  (bist_compare),
    .bist_expect   (bist_expect),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail)
  );

  assign rd_record_low  = ram_rd_data[7:0];
  assign rd_record_high = ram_rd_data[39:32];

endmodule
