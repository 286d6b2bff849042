// ============================================================================
// four_state_no_reset.sv : four-state bench that never asserts reset
// ============================================================================

`timescale 1ns/1ps

module four_state_sim;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [23:0] sample_data = '0;
  logic        sample_valid = 1'b0;
  logic        sample_ready;
  logic [31:0] pkt_in_data = '0;
  logic        pkt_in_valid = 1'b0;
  logic        pkt_in_ready;
  logic [31:0] pkt_out_data;
  logic        pkt_out_valid;
  logic        pkt_out_ready = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  kohat_acq dut (.*);

  always #6.25 clk = ~clk;

  // Without reset the registers stay unknown, so the check must fail.
  logic [10:0] control;
  assign control = {sample_ready, pkt_in_ready, pkt_out_valid, scan_out};

  initial begin
    repeat (20) @(negedge clk);
    if ((^control) === 1'bx) begin
      $display("FAIL four-state: unknown control output %b without reset", control);
    end else begin
      $display("PASS four-state: control outputs known without reset");
    end
    $finish;
  end

endmodule
