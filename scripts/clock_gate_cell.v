// ============================================================================
// clock_gate_cell.v : behavioural sdlclkp_4 for simulation
// ============================================================================

`timescale 1ns/1ps

module sky130_fd_sc_hd__sdlclkp_4 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable;

  // transparent while the clock is low
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable <= GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
