// ============================================================================
// peak_engine.sv : 3x3 plane scan, strongest four, interpolation
// ============================================================================

module peak_engine
  import kohat_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         start,
  input  logic [191:0] scales,
  input  logic [15:0]  threshold,
  input  logic [27:0]  plane_sum,
  output logic         busy,
  output logic         done,

  output logic [2:0]   plane_rd_en,
  output logic [8:0]   plane0_rd_row,
  output logic [8:0]   plane1_rd_row,
  output logic [8:0]   plane2_rd_row,
  input  logic [31:0]  plane0_rdata,
  input  logic [31:0]  plane1_rdata,
  input  logic [31:0]  plane2_rdata,

  output logic [2:0]   arrival_count,
  output logic [255:0] arrival_words
);

endmodule
