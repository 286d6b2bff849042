// ============================================================================
// bench_macro.sv : plain SRAM model with the kit macro's timing
// ============================================================================

`timescale 1ns / 1ps

module bench_macro #(
  parameter int ROWS = 256
) (
  input  logic                    clk0,
  input  logic                    csb0,
  input  logic                    web0,
  input  logic [$clog2(ROWS)-1:0] addr0,
  input  logic [31:0]             din0,
  output logic [31:0]             dout0
);

  logic [31:0]             mem [0:ROWS-1];
  logic                    csb_q;
  logic                    web_q;
  logic [$clog2(ROWS)-1:0] addr_q;
  logic [31:0]             din_q;

  // inputs sampled on the rising edge, access on the falling edge
  always @(posedge clk0) begin
    csb_q  <= csb0;
    web_q  <= web0;
    addr_q <= addr0;
    din_q  <= din0;
  end

  always @(negedge clk0) begin
    if (!csb_q && !web_q) begin
      mem[addr_q] <= din_q;
    end
    if (!csb_q && web_q) begin
      dout0 <= mem[addr_q];
    end
  end

endmodule
