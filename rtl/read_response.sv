// R channel intake and matching
module read_response (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         gate_rst_n,
  input  logic         scan_en,
  input  logic         bist_active,

  // AXI4 read data
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [5:0]   axi_rid,
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  // Head of the ID's read list
  output logic [5:0]   lookup_id,
  input  logic [6:0]   lookup_slot,
  input  logic         lookup_ok,

  // Pop of the head at the end of a matched burst
  output logic         pop_valid,
  output logic [5:0]   pop_id,
  output logic [6:0]   pop_slot,

  // Beat write into the reorder buffer
  output logic         beat_valid,
  output logic [6:0]   beat_slot,
  output logic [1:0]   beat_number,
  output logic [127:0] beat_data,

  // Line complete, with the burst's error
  output logic         line_done,
  output logic         line_error,

  // Device read answered, error and stray events
  output logic         device_done,
  output logic         event_error,
  output logic         event_stray
);

  localparam int IDS = 64;
  localparam int IDS_PER_GATE = 4;
  localparam int BURST_GATES = IDS / IDS_PER_GATE;

  // R intake register
  logic         r_valid;
  logic [5:0]   r_id;
  logic [127:0] r_data;
  logic         r_error;
  logic         r_last;

  // Burst state per ID
  logic [1:0]   beat_count  [IDS];
  logic         stray_burst [IDS];
  logic         error_burst [IDS];

  logic [1:0]   beat;
  logic         was_stray;
  logic         had_error;
  logic         stray;
  logic         matched;
  logic         burst_error;
  logic         burst_enable [BURST_GATES];
  logic         burst_clk    [BURST_GATES];

  // Sink R whenever the core is out of reset and BIST is idle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_rready <= 1'b0;
    end else begin
      axi_rready <= !bist_active;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= axi_rvalid && axi_rready;
    end
  end

  always_ff @(posedge clk) begin
    if (axi_rvalid && axi_rready) begin
      r_id    <= axi_rid;
      r_data  <= axi_rdata;
      r_error <= axi_rresp[1];
      r_last  <= axi_rlast;
    end
  end

  // Decide stray once per burst, on its first beat, and hold it until RLAST
  assign lookup_id   = r_id;
  assign beat        = beat_count[r_id];
  assign was_stray   = stray_burst[r_id];
  assign had_error   = error_burst[r_id];
  assign stray       = was_stray || !lookup_ok;
  assign matched     = r_valid && !stray;
  assign burst_error = had_error || r_error;

  // Gate the burst state of four IDs on a beat of one of them, and open every gate in reset.
  // A core reset in mid-burst must clear the beat count, or the next line on that ID is
  // written out of order.
  for (genvar group = 0; group < BURST_GATES; group++) begin : g_burst_gate
    assign burst_enable[group] = (r_valid && r_id[5:2] == 4'(group)) || !gate_rst_n;

    clock_gate u_gate_burst (
      .clk         (clk),
      .enable      (burst_enable[group]),
      .test_enable (scan_en),
      .gated_clk   (burst_clk[group])
    );
  end

  for (genvar id = 0; id < IDS; id++) begin : g_burst_state
    logic [1:0] beat_entry;
    logic       stray_entry;
    logic       error_entry;

    always_ff @(posedge burst_clk[id / IDS_PER_GATE]) begin
      if (!rst_n) begin
        beat_entry  <= 2'd0;
        stray_entry <= 1'b0;
        error_entry <= 1'b0;
      end else if (r_valid && r_id == 6'(id)) begin
        beat_entry  <= (matched && !r_last) ? beat + 2'd1 : 2'd0;
        stray_entry <= stray && !r_last;
        error_entry <= matched && !r_last && burst_error;
      end
    end

    assign beat_count[id]  = beat_entry;
    assign stray_burst[id] = stray_entry;
    assign error_burst[id] = error_entry;
  end

  // Register the beat for the reorder buffer write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid  <= 1'b0;
      line_done   <= 1'b0;
      device_done <= 1'b0;
      event_error <= 1'b0;
      event_stray <= 1'b0;
    end else begin
      beat_valid  <= matched;
      line_done   <= matched && r_last;
      device_done <= matched && r_last && (r_id == 6'd63);
      event_error <= matched && r_last && burst_error;
      event_stray <= r_valid && stray && !was_stray;
    end
  end

  // Load the payload on every beat, so the match only steers the valid flags
  always_ff @(posedge clk) begin
    if (r_valid) begin
      beat_slot   <= lookup_slot;
      beat_number <= beat;
      beat_data   <= r_data;
      line_error  <= burst_error;
      pop_id      <= r_id;
    end
  end

  // Pop the head that the last beat was written to
  assign pop_valid = line_done;
  assign pop_slot  = beat_slot;

endmodule
