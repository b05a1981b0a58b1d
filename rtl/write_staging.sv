// Write data staging
module write_staging (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic         scan_en,

  // Beats from the west register
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic [15:0]  in_strb,
  input  logic         in_last,

  // Writes given a slot, in command order, and the beats they release
  input  logic         release_line,
  input  logic         release_device,

  // Beats toward the W queue
  input  logic [1:0]   w_occupancy,
  output logic         out_valid,
  output logic [127:0] out_data,
  output logic [15:0]  out_strb,
  output logic         out_last,

  // BIST access to both macros
  input  logic         bist_active,
  input  logic         bist_rd_en,
  input  logic [5:0]   bist_rd_addr,
  input  logic         bist_wr_en,
  input  logic [5:0]   bist_wr_addr,
  input  logic         bist_wr_value,
  input  logic         bist_compare,
  input  logic         bist_expect,
  input  logic         bist_clear,
  output logic [1:0]   bist_fail
);

  localparam int WORDS = 64;
  localparam int GROUPS = WORDS / 4;

  logic [5:0]        write_pointer;
  logic [5:0]        read_pointer;
  logic [5:0]        read_pointer_last;
  logic [6:0]        count;
  logic [6:0]        released;
  logic              read_enable;
  logic [15:0]       strobe_store [WORDS];
  logic              last_store   [WORDS];
  logic [GROUPS-1:0] strobe_clk;

  // Read a word only once its write holds a slot, and only when the W queue can hold it
  // with the one already in flight
  assign read_enable = (count != 7'd0) && (released != 7'd0)
                    && ((w_occupancy + 2'(out_valid)) <= 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 6'd0;
      read_pointer  <= 6'd0;
      count         <= 7'd0;
      released      <= 7'd0;
      out_valid     <= 1'b0;
    end else begin
      if (in_valid) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (read_enable) begin
        read_pointer <= read_pointer + 6'd1;
      end
      count     <= count + 7'(in_valid) - 7'(read_enable);
      released  <= released + {4'd0, release_line, 1'b0, release_device} - 7'(read_enable);
      out_valid <= read_enable;
    end
  end

  // Clock each group of four words only while the write pointer is in it
  for (genvar g = 0; g < GROUPS; g++) begin : g_strobe_gate
    clock_gate u_gate_strobe (
      .clk         (clk),
      .enable      (in_valid && write_pointer[5:2] == 4'(g)),
      .test_enable (scan_en),
      .gated_clk   (strobe_clk[g])
    );
  end

  // Keep strobes and the last flag in flops beside the data macros
  for (genvar w = 0; w < WORDS; w++) begin : g_strobe_word
    logic [15:0] strobe_entry;
    logic        last_entry;

    always_ff @(posedge strobe_clk[w / 4]) begin
      if (in_valid && write_pointer == 6'(w)) begin
        strobe_entry <= in_strb;
        last_entry   <= in_last;
      end
    end

    assign strobe_store[w] = strobe_entry;
    assign last_store[w]   = last_entry;
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_pointer_last <= read_pointer;
    end
  end

  assign out_strb = strobe_store[read_pointer_last];
  assign out_last = last_store[read_pointer_last];

  // Check that staging never overflows nor reads the word being written
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(in_valid && count == 7'(WORDS) && !read_enable));

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(in_valid && read_enable && write_pointer == read_pointer));

  // Low and high halves of each beat
  sram_64x64 u_wstage_0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_mode     (scan_mode),
    .rd_en         (read_enable),
    .rd_addr       (read_pointer),
    .rd_data       (out_data[63:0]),
    .wr_en         (in_valid),
    .wr_addr       (write_pointer),
    .wr_data       (in_data[63:0]),
    .wr_mask       ({64{1'b1}}),
    .bist_mode     (bist_active),
    .bist_rd_en    (bist_rd_en),
    .bist_rd_addr  (bist_rd_addr),
    .bist_wr_en    (bist_wr_en),
    .bist_wr_addr  (bist_wr_addr),
    .bist_wr_value (bist_wr_value),
    .bist_compare  (bist_compare),
    .bist_expect   (bist_expect),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[0])
  );

  sram_64x64 u_wstage_1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_mode     (scan_mode),
    .rd_en         (read_enable),
    .rd_addr       (read_pointer),
    .rd_data       (out_data[127:64]),
    .wr_en         (in_valid),
    .wr_addr       (write_pointer),
    .wr_data       (in_data[127:64]),
    .wr_mask       ({64{1'b1}}),
    .bist_mode     (bist_active),
    .bist_rd_en    (bist_rd_en),
    .bist_rd_addr  (bist_rd_addr),
    .bist_wr_en    (bist_wr_en),
    .bist_wr_addr  (bist_wr_addr),
    .bist_wr_value (bist_wr_value),
    .bist_compare  (bist_compare),
    .bist_expect   (bist_expect),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[1])
  );

endmodule
