// ============================================================================
// bench_sram.sv : memory wrapper model around the kit macro
// ============================================================================

`timescale 1ns / 1ps

module bench_sram #(
  parameter int ROWS      = 256,
  parameter bit KIT_MODEL = 1
) (
  input  logic                    clk,
  input  logic                    en,
  input  logic                    we,
  input  logic [$clog2(ROWS)-1:0] row,
  input  logic [31:0]             wdata,
  output logic [31:0]             rdata
);

  localparam int ROW_W = $clog2(ROWS);

  // pin registers
  logic             pin_csb;
  logic             pin_web;
  logic [ROW_W-1:0] pin_row;
  logic [31:0]      pin_wdata;
  logic [1:0]       reading;
  logic [31:0]      dout;

  initial begin
    pin_csb = 1'b1;
    pin_web = 1'b1;
    pin_row = '0;
    pin_wdata = '0;
    reading = 2'b00;
  end

  always_ff @(posedge clk) begin
    pin_csb   <= !en;
    pin_web   <= !we;
    pin_row   <= row;
    pin_wdata <= wdata;
    reading   <= {reading[0], en && !we};
  end

  // macro: the kit's model, or a plain one for simulators that cannot read it
  if (KIT_MODEL && ROWS == 512) begin : gen_large
    sky130_sram_2kbyte_1rw1r_32x512_8 #(.VERBOSE(0)) u_macro (
      .clk0(clk), .csb0(pin_csb), .web0(pin_web), .wmask0(4'hF), .addr0(pin_row), .din0(pin_wdata), .dout0(dout),
      .clk1(clk), .csb1(1'b1), .addr1('0), .dout1()
    );
  end else if (KIT_MODEL) begin : gen_small
    sky130_sram_1kbyte_1rw1r_32x256_8 #(.VERBOSE(0)) u_macro (
      .clk0(clk), .csb0(pin_csb), .web0(pin_web), .wmask0(4'hF), .addr0(pin_row), .din0(pin_wdata), .dout0(dout),
      .clk1(clk), .csb1(1'b1), .addr1('0), .dout1()
    );
  end else if (ROWS == 512) begin : gen_large
    bench_macro #(.ROWS(512)) u_macro (
      .clk0(clk), .csb0(pin_csb), .web0(pin_web), .addr0(pin_row), .din0(pin_wdata), .dout0(dout)
    );
  end else begin : gen_small
    bench_macro #(.ROWS(256)) u_macro (
      .clk0(clk), .csb0(pin_csb), .web0(pin_web), .addr0(pin_row), .din0(pin_wdata), .dout0(dout)
    );
  end

  // capture register, held until the next read
  always_ff @(posedge clk) begin
    if (reading[1]) begin
      rdata <= dout;
    end
  end

endmodule
