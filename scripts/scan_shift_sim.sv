// ============================================================================
// scan_shift_sim.sv : shifts a pattern through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_sim;

  localparam int CHAINS = 8;
  localparam int EXTRA  = 96;
  localparam int DEPTH  = 4096;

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
  logic        pkt_out_ready = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  kohat_acq dut (.*);

  // 20 MHz shift clock
  always #25 clk = ~clk;

  int length [CHAINS];
  int longest = 0;
  int value;
  logic [CHAINS-1:0] pattern [DEPTH];
  int failures = 0;

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", c), value)) begin
        $display("FAIL scan shift: no length given for chain %0d", c);
        $finish;
      end
      length[c] = value;
      $display("chain %0d: %0d flops", c, value);
      if (length[c] > longest) longest = length[c];
    end
    if (longest + EXTRA > DEPTH) begin
      $display("FAIL scan shift: chains longer than %0d", DEPTH - EXTRA);
      $finish;
    end

    // Scan input j enters at rising edge j + 1 and must leave a chain of
    // length L at the output after rising edge j + L, and not one edge sooner.
    for (int j = 0; j < longest + EXTRA; j++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (j >= length[c] && scan_out[c] !== pattern[j - length[c]][c]) begin
          failures++;
          if (failures <= 10)
            $display("chain %0d, shift %0d: scan_out %b, expected %b", c, j, scan_out[c], pattern[j - length[c]][c]);
        end
      end
      pattern[j] = CHAINS'($urandom);
      scan_in = pattern[j];
    end

    if (failures == 0) begin
      $display("PASS scan shift: %0d chains, each pattern out after exactly its length", CHAINS);
    end else begin
      $display("FAIL scan shift: %0d wrong bits", failures);
    end
    $finish;
  end

endmodule
