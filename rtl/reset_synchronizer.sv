// Reset synchronizer
module reset_synchronizer (
  input  logic clk,
  input  logic async_rst_n,
  input  logic scan_mode,
  output logic sync_rst_n,
  // The last stage ahead of the scan bypass, for the reset term of the clock gates' enables:
  // no port reaches a gate's enable, in capture as in function
  output logic gate_rst_n
);

  logic stage1;
  logic stage2;
  logic scan_mode_n;

  // Sample the raw reset as data, so every flop downstream keeps a synchronous reset
  always_ff @(posedge clk) begin
    stage1 <= async_rst_n;
    stage2 <= stage1;
  end

  assign gate_rst_n = stage2;

  // Bypass in scan mode so the tester controls reset directly
  // Kit cells keep this a plain AND-OR: synthesis would add a term that passes async_rst_n on
  // while scan_mode is low.
  INVx1_ASAP7_75t_R u_scan_mode_inverter (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (scan_mode),
    .A2 (async_rst_n),
    .B1 (scan_mode_n),
    .B2 (stage2),
    .Y  (sync_rst_n)
  );

endmodule
