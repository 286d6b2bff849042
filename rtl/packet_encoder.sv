// ============================================================================
// packet_encoder.sv : outbound packets, one whole packet at a time
// ============================================================================

module packet_encoder
  import kohat_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  output logic [31:0]  pkt_out_data,
  output logic         pkt_out_valid,
  input  logic         pkt_out_ready,

  input  logic         err_valid,
  input  logic [7:0]   err_code,
  input  logic [31:0]  err_detail,
  output logic         err_ready,

  input  logic         reg_rsp_valid,
  input  logic [7:0]   reg_rsp_index,
  input  logic [31:0]  reg_rsp_data,
  output logic         reg_rsp_ready,

  input  logic         mem_rsp_valid,
  input  logic [3:0]   mem_rsp_mem,
  input  logic [31:0]  mem_rsp_arg,
  output logic         mem_rsp_ready,
  output logic         mem_rsp_busy,

  output logic         rd_valid,
  output logic [3:0]   rd_mem,
  output logic [8:0]   rd_row,
  input  logic         rd_ready,
  input  logic         rdata_valid,
  input  logic [31:0]  rdata,

  input  logic         result_valid,
  input  logic [351:0] result_words,
  output logic         result_ready
);

endmodule
