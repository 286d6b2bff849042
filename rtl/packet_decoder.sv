// ============================================================================
// packet_decoder.sv : inbound packet framing and execution
// ============================================================================

module packet_decoder
  import kohat_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] pkt_in_data,
  input  logic        pkt_in_valid,
  output logic        pkt_in_ready,
  output logic        aligned,

  output logic        reg_wr_en,
  output logic [7:0]  reg_wr_index,
  output logic [31:0] reg_wr_data,
  input  logic [7:0]  reg_wr_code,
  output logic [7:0]  reg_rd_index,
  input  logic [31:0] reg_rd_data,
  input  logic        reg_rd_ok,

  input  logic        run,
  input  logic        halted,

  output logic        bus_valid,
  output logic [3:0]  bus_mem,
  output logic [8:0]  bus_row,
  output logic [31:0] bus_data,
  input  logic        bus_ready,

  output logic        err_valid,
  output logic [7:0]  err_code,
  output logic [31:0] err_detail,
  input  logic        err_ready,

  output logic        reg_rsp_valid,
  output logic [7:0]  reg_rsp_index,
  output logic [31:0] reg_rsp_data,
  input  logic        reg_rsp_ready,

  output logic        mem_rsp_valid,
  output logic [3:0]  mem_rsp_mem,
  output logic [31:0] mem_rsp_arg,
  input  logic        mem_rsp_ready,
  input  logic        mem_rsp_busy
);

endmodule
