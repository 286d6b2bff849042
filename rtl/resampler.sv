// ============================================================================
// resampler.sv : polyphase resampler filling the working buffer
// ============================================================================

module resampler
  import kohat_pkg::*;
#(
  parameter int COLUMNS = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [15:0] scale,
  input  logic [1:0]  base_block,
  output logic        busy,
  output logic        done,
  output logic [1:0]  first_shift,

  output logic        ring0_rd_en,
  output logic [8:0]  ring0_rd_row,
  output logic        ring1_rd_en,
  output logic [8:0]  ring1_rd_row,
  input  logic [1:0]  ring_stream_busy,
  input  logic [31:0] ring0_rdata,
  input  logic [31:0] ring1_rdata,

  output logic        coef_rd_en,
  output logic [7:0]  coef_rd_row,
  input  logic [31:0] coef0_rdata,
  input  logic [31:0] coef1_rdata,

  output logic        work0_we,
  output logic        work1_we,
  output logic [7:0]  work_wr_row,
  output logic [31:0] work_wdata
);

endmodule
