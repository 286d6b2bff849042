// ============================================================================
// sample_ingress.sv : sample stream into the input ring
// ============================================================================

module sample_ingress
  import kohat_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [23:0] sample_data,
  input  logic        sample_valid,
  output logic        sample_ready,

  output logic [1:0]  stream_we,
  output logic [8:0]  stream_row,
  output logic [31:0] stream_wdata,

  output logic        block_done,
  output logic [31:0] block_count
);

endmodule
