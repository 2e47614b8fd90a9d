// ============================================================================
// clock_gate.sv
// Latch-based clock gate with scan enable
// ============================================================================

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  // Drive strength 2: the gate feeds the root buffers of its own small
  // subtree, which clock tree synthesis adds behind it.
  sky130_fd_sc_hd__sdlclkp_2 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (scan_en),
    .GCLK (gclk)
  );

endmodule
