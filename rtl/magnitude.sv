// ============================================================================
// magnitude.sv : lag power, plane write and plane sum
// ============================================================================

module magnitude
  import kohat_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        clear_sum,
  input  logic        start,
  input  logic [3:0]  hypothesis,
  input  logic [5:0]  exponent,
  input  logic [5:0]  plane_shift,
  output logic        busy,
  output logic        done,
  output logic [27:0] plane_sum,

  output logic        work_rd_en,
  output logic [7:0]  work_rd_row,
  input  logic [31:0] work0_rdata,
  input  logic [31:0] work1_rdata,

  output logic [2:0]  plane_we,
  output logic [8:0]  plane_wr_row,
  output logic [31:0] plane_wdata
);

endmodule
