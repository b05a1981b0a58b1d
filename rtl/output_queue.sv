// Output register with a two-entry queue
module output_queue #(
  parameter int WIDTH = 8,
  parameter bit GATED_OUTPUT = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready,

  output logic [1:0]       occupancy,

  // Entries waiting behind the output register
  output logic [1:0]       queue_valid,
  output logic [WIDTH-1:0] queue_data [2]
);

  logic [WIDTH-1:0] entry [2];
  logic             head;
  logic             tail;
  logic [1:0]       count;
  logic             out_load;
  logic             from_queue;
  logic             bypass;
  logic             push;
  logic             pop;
  logic             out_valid_next;
  logic             entry_enable [2];
  logic             entry_clk    [2];
  logic             output_clk;

  // Refill the output register when it is empty or being taken
  assign out_load   = !out_valid || out_ready;
  assign from_queue = out_load && (count != 2'd0);
  assign bypass     = out_load && (count == 2'd0) && in_valid;
  assign pop        = from_queue;
  assign push       = in_valid && !bypass;

  assign out_valid_next = out_load ? (count != 2'd0 || in_valid) : 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      head      <= 1'b0;
      tail      <= 1'b0;
      count     <= 2'd0;
    end else begin
      out_valid <= out_valid_next;
      if (push) begin
        tail <= !tail;
      end
      if (pop) begin
        head <= !head;
      end
      count <= count + 2'(push) - 2'(pop);
    end
  end

  // Write the tail entry for every input; only a push moves the tail past it, so the
  // ready input steers the pointers and the output register alone
  for (genvar index = 0; index < 2; index++) begin : g_entry
    assign entry_enable[index] = in_valid && tail == 1'(index);

    clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (entry_enable[index]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[index])
    );

    logic [WIDTH-1:0] data_entry;

    always_ff @(posedge entry_clk[index]) begin
      if (in_valid && tail == 1'(index)) begin
        data_entry <= in_data;
      end
    end

    assign entry[index] = data_entry;
  end

  // Open the output register's gate for a queued entry or an input. The ready is left out,
  // because it comes from the east edge and no port may reach a gate's enable.
  if (GATED_OUTPUT) begin : g_output_gate
    logic output_enable;

    assign output_enable = (count != 2'd0) || in_valid;

    clock_gate u_gate_output (
      .clk         (clk),
      .enable      (output_enable),
      .test_enable (scan_en),
      .gated_clk   (output_clk)
    );
  end else begin : g_output_clock
    assign output_clk = clk;
  end

  always_ff @(posedge output_clk) begin
    if (from_queue) begin
      out_data <= entry[head];
    end else if (bypass) begin
      out_data <= in_data;
    end
  end

  // Report the entries held
  assign occupancy = count + 2'(out_valid);

  assign queue_valid[0] = (count == 2'd2) || (count == 2'd1 && !head);
  assign queue_valid[1] = (count == 2'd2) || (count == 2'd1 && head);
  assign queue_data[0]  = entry[0];
  assign queue_data[1]  = entry[1];

  // Check that the producer's credit never overfills the queue
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(push && count == 2'd2 && !pop));

endmodule
