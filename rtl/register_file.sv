// ============================================================================
// register_file.sv : configuration and status registers
// ============================================================================

module register_file
  import kohat_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         wr_en,
  input  logic [7:0]   wr_index,
  input  logic [31:0]  wr_data,
  output logic [7:0]   wr_code,

  input  logic [7:0]   rd_index,
  output logic [31:0]  rd_data,
  output logic         rd_ok,

  input  logic         halted,
  input  logic         aligned,
  input  logic [31:0]  block_count,
  input  logic [31:0]  overrun_count,

  output logic         run,
  output logic [15:0]  threshold,
  output logic [5:0]   plane_shift,
  output logic [191:0] scales
);

endmodule
