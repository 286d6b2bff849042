// ============================================================================
// fft_engine.sv : in-place radix-2 transforms and spectral multiply
// ============================================================================

module fft_engine
  import kohat_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [1:0]  first_shift,
  output logic        busy,
  output logic        done,
  output logic [5:0]  exponent,

  output logic        work0_rd_en,
  output logic [7:0]  work0_rd_row,
  output logic        work1_rd_en,
  output logic [7:0]  work1_rd_row,
  input  logic [31:0] work0_rdata,
  input  logic [31:0] work1_rdata,

  output logic        work0_we,
  output logic [7:0]  work0_wr_row,
  output logic [31:0] work0_wdata,
  output logic        work1_we,
  output logic [7:0]  work1_wr_row,
  output logic [31:0] work1_wdata,

  output logic        replica_rd_en,
  output logic [8:0]  replica_rd_row,
  input  logic [31:0] replica_rdata
);

endmodule
