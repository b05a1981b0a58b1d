// Clock gate taken as a wire
// Used in place of the wrapper by the gate check and the RTL equivalence only, so that every
// register is clocked each cycle and its own load condition alone decides its value.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
