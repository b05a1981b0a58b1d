// Kit cells that the RTL instantiates, for Yosys

// Reset bypass cells, with their logic
module INVx1_ASAP7_75t_R (
  input  A,
  output Y
);
  assign Y = ~A;
endmodule

module AO22x1_ASAP7_75t_R (
  input  A1,
  input  A2,
  input  B1,
  input  B2,
  output Y
);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

// Integrated clock gate, left as a box
(* blackbox *)
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);
endmodule
