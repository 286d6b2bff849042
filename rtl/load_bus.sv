// ============================================================================
// load_bus.sv : pipelined memory load bus across the die
// ============================================================================

module load_bus
  import kohat_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         wr_valid,
  input  logic [3:0]   wr_mem,
  input  logic [8:0]   wr_row,
  input  logic [31:0]  wr_data,
  output logic         wr_ready,

  input  logic         rd_valid,
  input  logic [3:0]   rd_mem,
  input  logic [8:0]   rd_row,
  output logic         rd_ready,
  output logic         rdata_valid,
  output logic [31:0]  rdata,

  input  logic [1:0]   stream_we,
  input  logic [8:0]   stream_row,
  input  logic [31:0]  stream_wdata,

  output logic         empty,

  output logic [9:0]   mem_en,
  output logic [9:0]   mem_we,
  output logic [89:0]  mem_row,
  output logic [319:0] mem_wdata,
  output logic [1:0]   ring_stream_we,
  output logic [8:0]   ring_stream_row,
  output logic [31:0]  ring_stream_wdata,
  input  logic [319:0] mem_rdata
);

endmodule
