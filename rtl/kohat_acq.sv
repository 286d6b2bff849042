// ============================================================================
// kohat_acq.sv : acquisition engine top level
// ============================================================================

module kohat_acq
  import kohat_pkg::*;
#(
  parameter int RESAMPLER_COLUMNS = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [23:0] sample_data,
  input  logic        sample_valid,
  output logic        sample_ready,

  input  logic [31:0] pkt_in_data,
  input  logic        pkt_in_valid,
  output logic        pkt_in_ready,

  output logic [31:0] pkt_out_data,
  output logic        pkt_out_valid,
  input  logic        pkt_out_ready,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // scan chains are stitched after synthesis
  assign scan_out = 8'h00;

  // ---------------------------------------------------------------- reset
  logic rst_n_sync;

  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_n_sync)
  );

  // ---------------------------------------------------------------- clock gates
  logic res_gate_en;
  logic fft_gate_en;
  logic peak_gate_en;
  logic res_clk;
  logic fft_clk;
  logic peak_clk;

  clock_gate u_res_gate (
    .clk     (clk),
    .enable  (res_gate_en),
    .scan_en (scan_en),
    .gclk    (res_clk)
  );

  clock_gate u_fft_gate (
    .clk     (clk),
    .enable  (fft_gate_en),
    .scan_en (scan_en),
    .gclk    (fft_clk)
  );

  clock_gate u_peak_gate (
    .clk     (clk),
    .enable  (peak_gate_en),
    .scan_en (scan_en),
    .gclk    (peak_clk)
  );

  // ---------------------------------------------------------------- memory requests
  // Index by memory number: 0 ring0, 1 ring1, 2 coef0, 3 coef1, 4 work0,
  // 5 work1, 6 replica, 7 plane0, 8 plane1, 9 plane2.
  logic [9:0]   bus_en;
  logic [9:0]   bus_we;
  logic [89:0]  bus_row;
  logic [319:0] bus_wdata;

  logic [9:0]   eng0_en;
  logic [9:0]   eng0_we;
  logic [8:0]   eng0_row [10];
  logic [31:0]  eng0_wdata [10];
  logic [9:0]   eng1_en;
  logic [8:0]   eng1_row [10];
  logic [319:0] rdata0;
  logic [319:0] rdata1;

  logic [1:0]   ring_stream_we;
  logic [8:0]   ring_stream_row;
  logic [31:0]  ring_stream_wdata;

  // ---------------------------------------------------------------- sample ingress
  logic [1:0]  stream_we;
  logic [8:0]  stream_row;
  logic [31:0] stream_wdata;
  logic        block_done;
  logic [31:0] block_count;

  sample_ingress u_sample_ingress (
    .clk          (clk),
    .rst_n        (rst_n_sync),
    .sample_data  (sample_data),
    .sample_valid (sample_valid),
    .sample_ready (sample_ready),
    .stream_we    (stream_we),
    .stream_row   (stream_row),
    .stream_wdata (stream_wdata),
    .block_done   (block_done),
    .block_count  (block_count)
  );

  // ---------------------------------------------------------------- packets and registers
  logic        aligned;
  logic        reg_wr_en;
  logic [7:0]  reg_wr_index;
  logic [31:0] reg_wr_data;
  logic [7:0]  reg_wr_code;
  logic [7:0]  reg_rd_index;
  logic [31:0] reg_rd_data;
  logic        reg_rd_ok;

  logic        run;
  logic        halted;
  logic [15:0] threshold;
  logic [5:0]  plane_shift;
  logic [191:0] scales;
  logic [31:0] overrun_count;

  logic        dec_bus_valid;
  logic [3:0]  dec_bus_mem;
  logic [8:0]  dec_bus_row;
  logic [31:0] dec_bus_data;
  logic        dec_bus_ready;

  logic        err_valid;
  logic [7:0]  err_code;
  logic [31:0] err_detail;
  logic        err_ready;
  logic        reg_rsp_valid;
  logic [7:0]  reg_rsp_index;
  logic [31:0] reg_rsp_data;
  logic        reg_rsp_ready;
  logic        mem_rsp_valid;
  logic [3:0]  mem_rsp_mem;
  logic [31:0] mem_rsp_arg;
  logic        mem_rsp_ready;
  logic        mem_rsp_busy;

  logic        enc_rd_valid;
  logic [3:0]  enc_rd_mem;
  logic [8:0]  enc_rd_row;
  logic        enc_rd_ready;
  logic        bus_rdata_valid;
  logic [31:0] bus_rdata_word;
  logic        bus_empty;

  packet_decoder u_packet_decoder (
    .clk           (clk),
    .rst_n         (rst_n_sync),
    .pkt_in_data   (pkt_in_data),
    .pkt_in_valid  (pkt_in_valid),
    .pkt_in_ready  (pkt_in_ready),
    .aligned       (aligned),
    .reg_wr_en     (reg_wr_en),
    .reg_wr_index  (reg_wr_index),
    .reg_wr_data   (reg_wr_data),
    .reg_wr_code   (reg_wr_code),
    .reg_rd_index  (reg_rd_index),
    .reg_rd_data   (reg_rd_data),
    .reg_rd_ok     (reg_rd_ok),
    .run           (run),
    .halted        (halted),
    .bus_valid     (dec_bus_valid),
    .bus_mem       (dec_bus_mem),
    .bus_row       (dec_bus_row),
    .bus_data      (dec_bus_data),
    .bus_ready     (dec_bus_ready),
    .err_valid     (err_valid),
    .err_code      (err_code),
    .err_detail    (err_detail),
    .err_ready     (err_ready),
    .reg_rsp_valid (reg_rsp_valid),
    .reg_rsp_index (reg_rsp_index),
    .reg_rsp_data  (reg_rsp_data),
    .reg_rsp_ready (reg_rsp_ready),
    .mem_rsp_valid (mem_rsp_valid),
    .mem_rsp_mem   (mem_rsp_mem),
    .mem_rsp_arg   (mem_rsp_arg),
    .mem_rsp_ready (mem_rsp_ready),
    .mem_rsp_busy  (mem_rsp_busy)
  );

  register_file u_register_file (
    .clk           (clk),
    .rst_n         (rst_n_sync),
    .wr_en         (reg_wr_en),
    .wr_index      (reg_wr_index),
    .wr_data       (reg_wr_data),
    .wr_code       (reg_wr_code),
    .rd_index      (reg_rd_index),
    .rd_data       (reg_rd_data),
    .rd_ok         (reg_rd_ok),
    .halted        (halted),
    .aligned       (aligned),
    .block_count   (block_count),
    .overrun_count (overrun_count),
    .run           (run),
    .threshold     (threshold),
    .plane_shift   (plane_shift),
    .scales        (scales)
  );

  // ---------------------------------------------------------------- result path
  logic         seq_result_valid;
  logic         seq_result_ready;
  logic [31:0]  result_block;
  logic         result_overrun;
  logic [2:0]   arrival_count;
  logic [255:0] arrival_words;
  logic [27:0]  plane_sum;
  logic [31:0]  result_header;
  logic [351:0] result_words;
  logic [351:0] enc_result_words;
  logic         enc_result_valid;
  logic         enc_result_ready;

  assign result_header[31:24] = MARKER;
  assign result_header[23:20] = OP_RESULT;
  assign result_header[19:16] = {3'b000, result_overrun};
  assign result_header[15:8]  = {5'b00000, arrival_count};
  assign result_header[7:0]   = ~(MARKER ^ result_header[23:16] ^ result_header[15:8]);

  assign result_words = {arrival_words, 4'h0, plane_sum, result_block, result_header};

  result_link u_result_link (
    .clk          (clk),
    .rst_n        (rst_n_sync),
    .source_valid (seq_result_valid),
    .source_ready (seq_result_ready),
    .source_words (result_words),
    .sink_valid   (enc_result_valid),
    .sink_ready   (enc_result_ready),
    .sink_words   (enc_result_words)
  );

  packet_encoder u_packet_encoder (
    .clk           (clk),
    .rst_n         (rst_n_sync),
    .pkt_out_data  (pkt_out_data),
    .pkt_out_valid (pkt_out_valid),
    .pkt_out_ready (pkt_out_ready),
    .err_valid     (err_valid),
    .err_code      (err_code),
    .err_detail    (err_detail),
    .err_ready     (err_ready),
    .reg_rsp_valid (reg_rsp_valid),
    .reg_rsp_index (reg_rsp_index),
    .reg_rsp_data  (reg_rsp_data),
    .reg_rsp_ready (reg_rsp_ready),
    .mem_rsp_valid (mem_rsp_valid),
    .mem_rsp_mem   (mem_rsp_mem),
    .mem_rsp_arg   (mem_rsp_arg),
    .mem_rsp_ready (mem_rsp_ready),
    .mem_rsp_busy  (mem_rsp_busy),
    .rd_valid      (enc_rd_valid),
    .rd_mem        (enc_rd_mem),
    .rd_row        (enc_rd_row),
    .rd_ready      (enc_rd_ready),
    .rdata_valid   (bus_rdata_valid),
    .rdata         (bus_rdata_word),
    .result_valid  (enc_result_valid),
    .result_words  (enc_result_words),
    .result_ready  (enc_result_ready)
  );

  // ---------------------------------------------------------------- load bus
  load_bus u_load_bus (
    .clk               (clk),
    .rst_n             (rst_n_sync),
    .wr_valid          (dec_bus_valid),
    .wr_mem            (dec_bus_mem),
    .wr_row            (dec_bus_row),
    .wr_data           (dec_bus_data),
    .wr_ready          (dec_bus_ready),
    .rd_valid          (enc_rd_valid),
    .rd_mem            (enc_rd_mem),
    .rd_row            (enc_rd_row),
    .rd_ready          (enc_rd_ready),
    .rdata_valid       (bus_rdata_valid),
    .rdata             (bus_rdata_word),
    .stream_we         (stream_we),
    .stream_row        (stream_row),
    .stream_wdata      (stream_wdata),
    .empty             (bus_empty),
    .mem_en            (bus_en),
    .mem_we            (bus_we),
    .mem_row           (bus_row),
    .mem_wdata         (bus_wdata),
    .ring_stream_we    (ring_stream_we),
    .ring_stream_row   (ring_stream_row),
    .ring_stream_wdata (ring_stream_wdata),
    .mem_rdata         (rdata0)
  );

  // ---------------------------------------------------------------- sequencer
  logic [3:0]  hypothesis;
  logic [1:0]  base_block;
  logic        res_start;
  logic        res_busy;
  logic        res_done;
  logic        fft_start;
  logic        fft_busy;
  logic        fft_done;
  logic        mag_clear_sum;
  logic        mag_start;
  logic        mag_busy;
  logic        mag_done;
  logic        peak_start;
  logic        peak_busy;
  logic        peak_done;

  acq_sequencer u_acq_sequencer (
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .run            (run),
    .bus_empty      (bus_empty),
    .halted         (halted),
    .block_done     (block_done),
    .block_count    (block_count),
    .hypothesis     (hypothesis),
    .base_block     (base_block),
    .res_start      (res_start),
    .res_busy       (res_busy),
    .res_done       (res_done),
    .fft_start      (fft_start),
    .fft_busy       (fft_busy),
    .fft_done       (fft_done),
    .mag_clear_sum  (mag_clear_sum),
    .mag_start      (mag_start),
    .mag_done       (mag_done),
    .peak_start     (peak_start),
    .peak_busy      (peak_busy),
    .peak_done      (peak_done),
    .res_gate_en    (res_gate_en),
    .fft_gate_en    (fft_gate_en),
    .peak_gate_en   (peak_gate_en),
    .result_valid   (seq_result_valid),
    .result_ready   (seq_result_ready),
    .result_block   (result_block),
    .result_overrun (result_overrun),
    .overrun_count  (overrun_count)
  );

  // ---------------------------------------------------------------- resampler
  logic [15:0] scale_selected;
  logic [1:0]  first_shift;
  logic        res_ring0_rd_en;
  logic [8:0]  res_ring0_rd_row;
  logic        res_ring1_rd_en;
  logic [8:0]  res_ring1_rd_row;
  logic        res_coef_rd_en;
  logic [7:0]  res_coef_rd_row;
  logic        res_work0_we;
  logic        res_work1_we;
  logic [7:0]  res_work_wr_row;
  logic [31:0] res_work_wdata;

  assign scale_selected = scale_of(scales, hypothesis);

  resampler #(
    .COLUMNS (RESAMPLER_COLUMNS)
  ) u_resampler (
    .clk              (res_clk),
    .rst_n            (rst_n_sync),
    .start            (res_start),
    .scale            (scale_selected),
    .base_block       (base_block),
    .busy             (res_busy),
    .done             (res_done),
    .first_shift      (first_shift),
    .ring0_rd_en      (res_ring0_rd_en),
    .ring0_rd_row     (res_ring0_rd_row),
    .ring1_rd_en      (res_ring1_rd_en),
    .ring1_rd_row     (res_ring1_rd_row),
    .ring_stream_busy (ring_stream_we),
    .ring0_rdata      (rdata0[0 +: 32]),
    .ring1_rdata      (rdata0[32 +: 32]),
    .coef_rd_en       (res_coef_rd_en),
    .coef_rd_row      (res_coef_rd_row),
    .coef0_rdata      (rdata0[64 +: 32]),
    .coef1_rdata      (rdata0[96 +: 32]),
    .work0_we         (res_work0_we),
    .work1_we         (res_work1_we),
    .work_wr_row      (res_work_wr_row),
    .work_wdata       (res_work_wdata)
  );

  // ---------------------------------------------------------------- FFT engine
  logic [5:0]  exponent;
  logic        fft_work0_rd_en;
  logic [7:0]  fft_work0_rd_row;
  logic        fft_work1_rd_en;
  logic [7:0]  fft_work1_rd_row;
  logic        fft_work0_we;
  logic [7:0]  fft_work0_wr_row;
  logic [31:0] fft_work0_wdata;
  logic        fft_work1_we;
  logic [7:0]  fft_work1_wr_row;
  logic [31:0] fft_work1_wdata;
  logic        fft_replica_rd_en;
  logic [8:0]  fft_replica_rd_row;

  fft_engine u_fft_engine (
    .clk            (fft_clk),
    .rst_n          (rst_n_sync),
    .start          (fft_start),
    .first_shift    (first_shift),
    .busy           (fft_busy),
    .done           (fft_done),
    .exponent       (exponent),
    .work0_rd_en    (fft_work0_rd_en),
    .work0_rd_row   (fft_work0_rd_row),
    .work1_rd_en    (fft_work1_rd_en),
    .work1_rd_row   (fft_work1_rd_row),
    .work0_rdata    (rdata1[128 +: 32]),
    .work1_rdata    (rdata1[160 +: 32]),
    .work0_we       (fft_work0_we),
    .work0_wr_row   (fft_work0_wr_row),
    .work0_wdata    (fft_work0_wdata),
    .work1_we       (fft_work1_we),
    .work1_wr_row   (fft_work1_wr_row),
    .work1_wdata    (fft_work1_wdata),
    .replica_rd_en  (fft_replica_rd_en),
    .replica_rd_row (fft_replica_rd_row),
    .replica_rdata  (rdata0[192 +: 32])
  );

  // ---------------------------------------------------------------- magnitude
  logic        mag_work_rd_en;
  logic [7:0]  mag_work_rd_row;
  logic [2:0]  mag_plane_we;
  logic [8:0]  mag_plane_wr_row;
  logic [31:0] mag_plane_wdata;

  magnitude u_magnitude (
    .clk          (clk),
    .rst_n        (rst_n_sync),
    .clear_sum    (mag_clear_sum),
    .start        (mag_start),
    .hypothesis   (hypothesis),
    .exponent     (exponent),
    .plane_shift  (plane_shift),
    .busy         (mag_busy),
    .done         (mag_done),
    .plane_sum    (plane_sum),
    .work_rd_en   (mag_work_rd_en),
    .work_rd_row  (mag_work_rd_row),
    .work0_rdata  (rdata1[128 +: 32]),
    .work1_rdata  (rdata1[160 +: 32]),
    .plane_we     (mag_plane_we),
    .plane_wr_row (mag_plane_wr_row),
    .plane_wdata  (mag_plane_wdata)
  );

  // ---------------------------------------------------------------- peak engine
  logic [3:0]  peak_scale_select;
  logic [15:0] peak_scale;
  logic [2:0]  peak_plane_rd_en;

  assign peak_scale = scale_of(scales, peak_scale_select);

  logic [8:0]  peak_plane_rd_row [3];

  peak_engine u_peak_engine (
    .clk           (peak_clk),
    .rst_n         (rst_n_sync),
    .start         (peak_start),
    .scale_select  (peak_scale_select),
    .scale         (peak_scale),
    .threshold     (threshold),
    .plane_sum     (plane_sum),
    .busy          (peak_busy),
    .done          (peak_done),
    .plane_rd_en   (peak_plane_rd_en),
    .plane0_rd_row (peak_plane_rd_row[0]),
    .plane1_rd_row (peak_plane_rd_row[1]),
    .plane2_rd_row (peak_plane_rd_row[2]),
    .plane0_rdata  (rdata0[224 +: 32]),
    .plane1_rdata  (rdata0[256 +: 32]),
    .plane2_rdata  (rdata0[288 +: 32]),
    .arrival_count (arrival_count),
    .arrival_words (arrival_words)
  );

  // ---------------------------------------------------------------- engine port merge
  // Units drive zeros on ports they do not use, and the sequencer never runs
  // two users of one port together, so the requests are merged by OR.
  always_comb begin
    for (int m = 0; m < 10; m++) begin
      eng0_en[m]    = 1'b0;
      eng0_we[m]    = 1'b0;
      eng0_row[m]   = 9'd0;
      eng0_wdata[m] = 32'd0;
      eng1_en[m]    = 1'b0;
      eng1_row[m]   = 9'd0;
    end

    eng0_en[0]  = res_ring0_rd_en;
    eng0_row[0] = res_ring0_rd_row;
    eng0_en[1]  = res_ring1_rd_en;
    eng0_row[1] = res_ring1_rd_row;

    eng0_en[2]  = res_coef_rd_en;
    eng0_row[2] = {1'b0, res_coef_rd_row};
    eng0_en[3]  = res_coef_rd_en;
    eng0_row[3] = {1'b0, res_coef_rd_row};

    eng0_en[4]    = res_work0_we | fft_work0_we;
    eng0_we[4]    = res_work0_we | fft_work0_we;
    eng0_row[4]   = {1'b0, (res_work0_we ? res_work_wr_row : 8'd0) | fft_work0_wr_row};
    eng0_wdata[4] = (res_work0_we ? res_work_wdata : 32'd0) | fft_work0_wdata;
    eng0_en[5]    = res_work1_we | fft_work1_we;
    eng0_we[5]    = res_work1_we | fft_work1_we;
    eng0_row[5]   = {1'b0, (res_work1_we ? res_work_wr_row : 8'd0) | fft_work1_wr_row};
    eng0_wdata[5] = (res_work1_we ? res_work_wdata : 32'd0) | fft_work1_wdata;

    eng1_en[4]  = fft_work0_rd_en | mag_work_rd_en;
    eng1_row[4] = {1'b0, fft_work0_rd_row | mag_work_rd_row};
    eng1_en[5]  = fft_work1_rd_en | mag_work_rd_en;
    eng1_row[5] = {1'b0, fft_work1_rd_row | mag_work_rd_row};

    eng0_en[6]  = fft_replica_rd_en;
    eng0_row[6] = fft_replica_rd_row;

    for (int b = 0; b < 3; b++) begin
      eng0_en[7+b]    = mag_plane_we[b] | peak_plane_rd_en[b];
      eng0_we[7+b]    = mag_plane_we[b];
      eng0_row[7+b]   = (mag_plane_we[b] ? mag_plane_wr_row : 9'd0) | peak_plane_rd_row[b];
      eng0_wdata[7+b] = mag_plane_we[b] ? mag_plane_wdata : 32'd0;
    end
  end

  // ---------------------------------------------------------------- memories
  for (genvar memory = 0; memory < 10; memory++) begin : g_memory
    localparam int ROWS = (memory >= 2 && memory <= 5) ? 256 : 512;
    localparam int AW   = (ROWS == 512) ? 9 : 8;

    logic [31:0] read0;
    logic [31:0] read1;

    sram_wrapper #(
      .ROWS (ROWS),
      .DUAL (memory == 4 || memory == 5)
    ) u_sram (
      .clk          (clk),
      .rst_n        (rst_n_sync),
      .stream_we    ((memory < 2) ? ring_stream_we[memory % 2] : 1'b0),
      .stream_row   (ring_stream_row[AW-1:0]),
      .stream_wdata (ring_stream_wdata),
      .bus_en       (bus_en[memory]),
      .bus_we       (bus_we[memory]),
      .bus_row      (bus_row[9*memory +: AW]),
      .bus_wdata    (bus_wdata[32*memory +: 32]),
      .eng0_en      (eng0_en[memory]),
      .eng0_we      (eng0_we[memory]),
      .eng0_row     (eng0_row[memory][AW-1:0]),
      .eng0_wdata   (eng0_wdata[memory]),
      .eng1_en      (eng1_en[memory]),
      .eng1_row     (eng1_row[memory][AW-1:0]),
      .rdata0       (read0),
      .rdata1       (read1)
    );
  end

  // read data by memory number
  assign rdata0 = {g_memory[9].read0, g_memory[8].read0, g_memory[7].read0, g_memory[6].read0,
                   g_memory[5].read0, g_memory[4].read0, g_memory[3].read0, g_memory[2].read0,
                   g_memory[1].read0, g_memory[0].read0};
  assign rdata1 = {g_memory[9].read1, g_memory[8].read1, g_memory[7].read1, g_memory[6].read1,
                   g_memory[5].read1, g_memory[4].read1, g_memory[3].read1, g_memory[2].read1,
                   g_memory[1].read1, g_memory[0].read1};

endmodule
