// Closed clock gate check

// Totals over every bound check
package gate_check_pkg;
  longint edges_closed;
  longint changes_closed;
  longint edges_bypassed;
  int failures_shown;
endpackage

// One register, or the bits of it, behind one gate. The clocking block samples ahead of the
// edge, as the gate's latch does, so a late enable is judged as the gate itself sees it.
// In scan mode the core reset bypasses its synchronizer while the gates' reset term stays on
// the synchronizer, so for two edges after rst_n changes a register may reset behind a closed
// gate, and the gate then opens on the synchronized reset. Those edges are counted apart.
module gate_check #(
  parameter int              WIDTH    = 1,
  parameter logic [WIDTH-1:0] MASK    = '1,
  parameter string           GATE     = "",
  parameter string           REGISTER = ""
) (
  input logic             clk,
  input logic             enable,
  input logic             test_enable,
  input logic [WIDTH-1:0] value,
  input logic             reset_bypassed
);

  logic             closed = 1'b0;
  logic             bypassed = 1'b0;
  logic [WIDTH-1:0] previous;

  clocking sample @(posedge clk);
    input enable, test_enable, value, reset_bypassed;
  endclocking

  // Compare the value after a closed edge with the value before it
  always @(sample) begin
    if (closed && bypassed) begin
      gate_check_pkg::edges_bypassed++;
    end else if (closed) begin
      gate_check_pkg::edges_closed++;
      if ((sample.value & MASK) !== (previous & MASK)) begin
        gate_check_pkg::changes_closed++;
        if (gate_check_pkg::failures_shown < 20) begin
          gate_check_pkg::failures_shown++;
          $display("GATE FAIL %s changed from 'h%0h to 'h%0h at %t while %s was closed", REGISTER,
                   previous & MASK, sample.value & MASK, $realtime, GATE);
        end
      end
    end
    closed   = (sample.enable === 1'b0) && (sample.test_enable === 1'b0);
    bypassed = (sample.reset_bypassed === 1'b1);
    previous = sample.value;
  end

endmodule

// Run summary
module gate_summary #(
  parameter int GATES      = 0,
  parameter int FLIP_FLOPS = 0
) ();

  final begin
    $display("GATE SUMMARY %0d gates, %0d flip-flops, %0d closed edges checked, %0d in the scan-mode reset bypass left out, %0d changes while closed",
             GATES, FLIP_FLOPS, gate_check_pkg::edges_closed, gate_check_pkg::edges_bypassed, gate_check_pkg::changes_closed);
  end

endmodule
