// Two-port register file, 128 words of 64 bits
module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  reg [63:0] mem [0:127];

  // Stuck bit for BIST tests, from +stuck_macro=NAME,WORD,BIT,VALUE. NAME is an instance on this
  // model's path (u_rob_5, u_slot_store, u_wstage_1), so the same plusarg finds it in the RTL and
  // in a netlist.
  reg            stuck;
  integer        stuck_word;
  reg  [63:0]    stuck_mask;
  reg            stuck_value;
  reg  [511:0]   stuck_arg;
  reg  [2047:0]  stuck_path;
  integer        stuck_field [0:3];
  integer        field;
  integer        name_high;
  integer        name_low;
  integer        name_length;
  integer        character;
  integer        position;
  integer        offset;
  reg            same;

  initial begin
    stuck = 1'b0;
    stuck_word = -1;
    stuck_mask = 64'd0;
    stuck_value = 1'b0;
    if ($value$plusargs("stuck_macro=%s", stuck_arg)) begin
      $sformat(stuck_path, "%m");

      // Split the argument, reading its characters from the left
      field = 0;
      name_high = -1;
      name_low = 0;
      stuck_field[1] = 0;
      stuck_field[2] = 0;
      stuck_field[3] = 0;
      for (position = 63; position >= 0; position = position - 1) begin
        character = stuck_arg[8 * position +: 8];
        if (character == 8'h2C) begin
          field = field + 1;
        end else if (character != 0 && field == 0) begin
          if (name_high < 0) name_high = position;
          name_low = position;
        end else if (character != 0 && field <= 3) begin
          stuck_field[field] = stuck_field[field] * 10 + character - 8'h30;
        end
      end
      name_length = name_high - name_low + 1;

      // Look for the name between two dots of the path
      for (position = 254; position >= name_length; position = position - 1) begin
        same = stuck_path[8 * (position + 1) +: 8] == 8'h2E
               && stuck_path[8 * (position - name_length) +: 8] == 8'h2E;
        for (offset = 0; offset < name_length; offset = offset + 1) begin
          if (stuck_path[8 * (position - offset) +: 8] != stuck_arg[8 * (name_high - offset) +: 8]) same = 1'b0;
        end
        if (same && name_high >= 0 && field == 3) stuck = 1'b1;
      end

      if (stuck) begin
        stuck_word = stuck_field[1];
        stuck_mask = 64'd1 << stuck_field[2];
        stuck_value = stuck_field[3] != 0;
        $display("%m: bit %0d of word %0d stuck at %0d", stuck_field[2], stuck_word, stuck_value);
      end
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // A read of the word being written in the same cycle returns the stored word inverted.
  // The macro gives no read-during-write result, so any use of such data must fail a test.
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in) begin
        rdata_out <= ~mem[raddr_in];
      end else if (stuck && raddr_in == stuck_word) begin
        rdata_out <= stuck_value ? (mem[raddr_in] | stuck_mask) : (mem[raddr_in] & ~stuck_mask);
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end
  end

endmodule
