// ============================================================================
// reset_sync.sv : two-stage reset synchronizer with test bypass
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  // Assertion is synchronized as well as release. Every register then clears
  // in the same cycle, so the unreset SRAM pin registers never capture a
  // partly cleared write request.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  // Scan shift must never reset a flop, so test mode hands the tree to the pin.
  assign rst_n_sync = test_mode ? rst_n : stage2;

endmodule
