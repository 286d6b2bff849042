// ============================================================================
// acq_sequencer.sv : block and hypothesis schedule, run and halt
// ============================================================================

module acq_sequencer
  import kohat_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        run,
  input  logic        bus_empty,
  output logic        halted,

  input  logic        block_done,
  input  logic [31:0] block_count,

  output logic [3:0]  hypothesis,
  output logic [1:0]  base_block,

  output logic        res_start,
  input  logic        res_busy,
  input  logic        res_done,
  output logic        fft_start,
  input  logic        fft_busy,
  input  logic        fft_done,
  output logic        mag_clear_sum,
  output logic        mag_start,
  input  logic        mag_done,
  output logic        peak_start,
  input  logic        peak_busy,
  input  logic        peak_done,

  output logic        res_gate_en,
  output logic        fft_gate_en,
  output logic        peak_gate_en,

  output logic        result_valid,
  input  logic        result_ready,
  output logic [31:0] result_block,
  output logic        result_overrun,
  output logic [31:0] overrun_count
);

endmodule
