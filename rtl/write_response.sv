// B channel intake and write acknowledgement
module write_response (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        bist_active,

  // AXI4 write response
  input  logic        axi_bvalid,
  output logic        axi_bready,
  input  logic [5:0]  axi_bid,
  input  logic [1:0]  axi_bresp,

  // Head of the ID's write list
  output logic [5:0]  lookup_id,
  input  logic [6:0]  lookup_slot,
  input  logic        lookup_ok,

  // Pop of the head when a response matches it
  output logic        pop_valid,
  output logic [5:0]  pop_id,
  output logic [6:0]  pop_slot,

  // Slot store read, given up whenever the drain reads, and taken first while the queue is full
  output logic        ack_full,
  input  logic        store_busy,
  output logic        store_rd_valid,
  output logic [6:0]  store_rd_slot,
  input  logic [7:0]  store_record,

  // West write acknowledgement, and the slot freed with it
  output logic        l2_wack_valid,
  output logic [2:0]  l2_wack_core,
  output logic [4:0]  l2_wack_tag,
  output logic        l2_wack_error,
  output logic        free_valid,
  output logic [6:0]  free_slot,

  // Device write answered, and the B channel's events
  output logic        device_done,
  output logic        event_error,
  output logic        event_stray
);

  // B intake register
  logic       b_valid;
  logic [5:0] b_id;
  logic       b_error;
  logic       matched;
  logic       stray;

  // Matched responses waiting for the slot store
  logic [6:0] ack_slot  [2];
  logic       ack_error [2];
  logic       head;
  logic       tail;
  logic [1:0] count;
  logic       ack_read;
  logic       staged_error;

  // Gated clocks of the matched response and of the acknowledgement
  logic       match_clk;
  logic       acknowledge_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= axi_bvalid && axi_bready;
    end
  end

  always_ff @(posedge clk) begin
    if (axi_bvalid && axi_bready) begin
      b_id    <= axi_bid;
      b_error <= axi_bresp[1];
    end
  end

  // Keep room for the response in flight and the one that may be taken now
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_bready <= 1'b0;
    end else begin
      axi_bready <= !bist_active
                 && ((count + 2'(b_valid) + 2'(axi_bvalid && axi_bready)) <= 2'd1);
    end
  end

  // Match the response against its ID's list in the cycle after it is taken
  assign lookup_id = b_id;
  assign stray     = b_valid && !lookup_ok;
  assign matched   = b_valid && lookup_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_valid   <= 1'b0;
      device_done <= 1'b0;
      event_error <= 1'b0;
      event_stray <= 1'b0;
    end else begin
      pop_valid   <= matched;
      device_done <= matched && (b_id == 6'd63);
      event_error <= matched && b_error;
      event_stray <= stray;
    end
  end

  clock_gate u_gate_match (
    .clk         (clk),
    .enable      (b_valid),
    .test_enable (scan_en),
    .gated_clk   (match_clk)
  );

  always_ff @(posedge match_clk) begin
    if (b_valid) begin
      pop_id   <= b_id;
      pop_slot <= lookup_slot;
    end
  end

  // Queue the matched response until the slot store read port is free
  assign ack_full = (count == 2'd2);
  assign ack_read = (count != 2'd0) && !store_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head  <= 1'b0;
      tail  <= 1'b0;
      count <= 2'd0;
    end else begin
      if (matched) begin
        tail <= !tail;
      end
      if (ack_read) begin
        head <= !head;
      end
      count <= count + 2'(matched) - 2'(ack_read);
    end
  end

  // Write the tail entry for every response; only a match moves the tail past it
  always_ff @(posedge match_clk) begin
    if (b_valid) begin
      ack_slot[tail]  <= lookup_slot;
      ack_error[tail] <= b_error;
    end
  end

  assign store_rd_valid = ack_read;
  assign store_rd_slot  = ack_slot[head];

  // Send the acknowledgement with the record read from the slot store
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid    <= 1'b0;
      l2_wack_valid <= 1'b0;
    end else begin
      free_valid    <= ack_read;
      l2_wack_valid <= free_valid;
    end
  end

  // Open the gate while a response waits or its acknowledgement is sent, which covers every
  // read of the queue without the drain's pick in the enable
  clock_gate u_gate_acknowledge (
    .clk         (clk),
    .enable      ((count != 2'd0) || free_valid),
    .test_enable (scan_en),
    .gated_clk   (acknowledge_clk)
  );

  always_ff @(posedge acknowledge_clk) begin
    if (ack_read) begin
      free_slot    <= ack_slot[head];
      staged_error <= ack_error[head];
    end
    if (free_valid) begin
      l2_wack_core  <= store_record[7:5];
      l2_wack_tag   <= store_record[4:0];
      l2_wack_error <= staged_error;
    end
  end

endmodule
