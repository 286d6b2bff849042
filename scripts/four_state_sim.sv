// ============================================================================
// four_state_sim.sv : no unknown control output after reset
// ============================================================================

`timescale 1ns/1ps

module four_state_sim;

  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES   = 1200;

  // Cycles after rst_n falls before the synchronized reset clears the block.
  localparam int RESET_LATENCY = 3;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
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

  int cycle = 0;
  int failures = 0;

  // A reduction XOR is unknown exactly when some bit is X or Z.
  logic [10:0] control;
  assign control = {sample_ready, pkt_in_ready, pkt_out_valid, scan_out};

  // checked at the falling edge, when every register has settled
  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= RESET_LATENCY) begin
      if ((^control) === 1'bx) begin
        failures++;
        if (failures <= 10)
          $display("cycle %0d: unknown control output: sample_ready %b pkt_in_ready %b pkt_out_valid %b scan_out %b",
                   cycle, sample_ready, pkt_in_ready, pkt_out_valid, scan_out);
      end
      if (cycle < RESET_CYCLES && (sample_ready !== 1'b0 || pkt_in_ready !== 1'b0 || pkt_out_valid !== 1'b0)) begin
        failures++;
        $display("cycle %0d: a link moves in reset", cycle);
      end
    end
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);
    if (failures == 0) begin
      $display("PASS four-state: control outputs known from cycle %0d to %0d", RESET_LATENCY, cycle);
    end else begin
      $display("FAIL four-state: %0d unknown or wrong control outputs", failures);
    end
    $finish;
  end

endmodule
