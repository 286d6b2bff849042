// ============================================================================
// tb_sequencer.sv : block schedule, overruns, run and halt
// ============================================================================

`timescale 1ns / 1ps

module tb_sequencer;
  import kohat_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = !clk;

  logic        run = 1'b0;
  logic        bus_empty = 1'b1;
  logic        halted;
  logic        block_done = 1'b0;
  logic [31:0] block_count = 32'd0;
  logic [3:0]  hypothesis;
  logic [1:0]  base_block;
  logic        res_start, res_busy, res_done;
  logic        fft_start, fft_busy, fft_done;
  logic        mag_clear_sum, mag_start, mag_busy, mag_done;
  logic        peak_start, peak_busy, peak_done;
  logic        res_gate_en, fft_gate_en, peak_gate_en;
  logic        result_valid;
  logic        result_ready = 1'b1;
  logic [31:0] result_block;
  logic        result_overrun;
  logic [31:0] overrun_count;

  acq_sequencer u_sequencer (
    .clk, .rst_n, .run, .bus_empty, .halted, .block_done, .block_count, .hypothesis, .base_block,
    .res_start, .res_busy, .res_done, .fft_start, .fft_busy, .fft_done,
    .mag_clear_sum, .mag_start, .mag_done, .peak_start, .peak_busy, .peak_done,
    .res_gate_en, .fft_gate_en, .peak_gate_en,
    .result_valid, .result_ready, .result_block, .result_overrun, .overrun_count
  );

  engine_stub u_res  (.clk, .rst_n, .cycles (20), .start (res_start),  .busy (res_busy),  .done (res_done));
  engine_stub u_fft  (.clk, .rst_n, .cycles (30), .start (fft_start),  .busy (fft_busy),  .done (fft_done));
  engine_stub u_mag  (.clk, .rst_n, .cycles (5),  .start (mag_start),  .busy (mag_busy),  .done (mag_done));
  engine_stub u_peak (.clk, .rst_n, .cycles (40), .start (peak_start), .busy (peak_busy), .done (peak_done));

  int errors = 0;
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(string text);
    $display("ERROR %0t: %s", $time, text);
    errors++;
  endtask

  // ------------------------------------------------------------ block source
  int block_period = 0;
  int block_phase = 0;

  always @(negedge clk) begin
    block_done <= 1'b0;
    if (rst_n && block_period != 0) begin
      block_phase++;
      if (block_phase >= block_period) begin
        block_phase = 0;
        block_done  <= 1'b1;
        block_count <= block_count + 32'd1;
      end
    end
  end

  // ------------------------------------------------------------ schedule monitor
  // Expected order per block: clear and resample start, then per hypothesis
  // resample, transform, magnitude, then the peak scan and the result.
  typedef enum {IDLE, RES, FFT, MAG, PEAK, RESULT} phase_t;
  phase_t      phase = IDLE;
  int          expected_h;
  logic [31:0] block_now;
  logic [31:0] block_previous;
  bit          first_after_halt = 1'b1;
  int          blocks_at_leave;
  int          results = 0;
  int          overruns_expected = 0;
  int          overrun_results = 0;
  logic        halted_before = 1'b1;

  always @(posedge clk) begin
    if (rst_n) begin
      // gate enables cover every cycle in which a gated unit works
      if ((res_start || res_busy || res_done) && !res_gate_en) fail("resampler gate closed while active");
      if ((fft_start || fft_busy || fft_done) && !fft_gate_en) fail("FFT gate closed while active");
      if ((peak_start || peak_busy || peak_done) && !peak_gate_en) fail("peak gate closed while active");
      if (!res_start && !res_busy && !res_done && res_gate_en) fail("resampler gate open while idle");

      if (halted_before && !halted) begin
        if (!run || !bus_empty) fail("left halted without run and an empty bus");
        blocks_at_leave  = int'(block_count);
        first_after_halt = 1'b1;
      end
      if (mag_clear_sum != (res_start && phase == IDLE)) fail("clear_sum not at block start");
      if (res_start && phase == IDLE) begin
        block_now = (block_count - 32'd1);
        if (halted) fail("block started while halted");
        if (first_after_halt) begin
          if (int'(block_count) != blocks_at_leave + 3) fail($sformatf("first block after %0d blocks, expected 3", int'(block_count) - blocks_at_leave));
        end else begin
          overruns_expected += int'(block_now - block_previous - 1);
        end
        if (base_block != 2'(block_now - 2)) fail("base_block");
        expected_h = 0;
        phase = RES;
      end else if (res_start) begin
        if (phase != MAG) fail("resample start out of order");
        phase = RES;
      end
      if (res_start && hypothesis != 4'(expected_h)) fail($sformatf("hypothesis %0d, expected %0d", hypothesis, expected_h));
      if (fft_start) begin
        if (phase != RES || !res_done_seen) fail("FFT start out of order");
        phase = FFT;
      end
      if (mag_start) begin
        if (phase != FFT || !fft_done_seen) fail("magnitude start out of order");
        if (hypothesis != 4'(expected_h)) fail("hypothesis changed within a hypothesis");
        phase = MAG;
        expected_h++;
      end
      if (peak_start) begin
        if (phase != MAG || expected_h != 12) fail("peak start before twelve hypotheses");
        phase = PEAK;
      end
      if (result_valid && result_ready) begin
        if (phase != PEAK) fail("result out of order");
        if (result_block != block_now) fail($sformatf("result block %0d, expected %0d", result_block, block_now));
        if (result_overrun != (!first_after_halt && (block_now != block_previous + 1))) fail("result overrun flag");
        if (overrun_count != 32'(overruns_expected)) fail($sformatf("overrun count %0d, expected %0d", overrun_count, overruns_expected));
        overrun_results += int'(result_overrun);
        block_previous   = block_now;
        first_after_halt = 1'b0;
        results++;
        phase = IDLE;
      end
    end
    halted_before = halted;
  end

  bit res_done_seen;
  bit fft_done_seen;
  always @(posedge clk) begin
    if (res_start) res_done_seen = 1'b0;
    if (res_done) res_done_seen = 1'b1;
    if (fft_start) fft_done_seen = 1'b0;
    if (fft_done) fft_done_seen = 1'b1;
  end

  task automatic wait_results(int count);
    int target;
    int waited = 0;
    target = results + count;
    while (results < target) begin
      @(posedge clk);
      waited++;
      if (waited > 500000) begin
        fail("results missing");
        return;
      end
    end
  endtask

  task automatic wait_halted();
    int waited = 0;
    while (!halted) begin
      @(posedge clk);
      waited++;
      if (waited > 500000) begin
        fail("never halted");
        return;
      end
    end
  endtask

  initial begin
    int start_results;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);
    if (!halted) fail("not halted after reset");

    // run with the load bus busy: stays halted, blocks before leaving do not count
    block_period = 300;
    bus_empty = 1'b0;
    run = 1'b1;
    repeat (1000) @(negedge clk);
    if (!halted) fail("left halted with the load bus busy");
    bus_empty = 1'b1;
    @(negedge clk);
    @(negedge clk);
    if (halted) fail("still halted with run and an empty bus");

    // processing of about 700 cycles against a block every 1,000 cycles
    block_period = 1000;
    wait_results(3);
    if (overrun_results != 0) fail("overrun at a slow stream");
    $display("INFO slow stream: %0d results, %0d overruns", results, overrun_count);

    // faster stream: blocks are skipped and counted
    block_period = 250;
    wait_results(4);
    if (overrun_results == 0) fail("no overrun at a fast stream");
    $display("INFO fast stream: %0d results, overrun count %0d", results, overrun_count);

    // result held by the encoder: the engine waits and blocks pile up
    block_period = 1000;
    wait_results(1);
    @(negedge clk);
    result_ready = 1'b0;
    start_results = results;
    repeat (4000) @(negedge clk);
    if (results != start_results) fail("result taken while ready is low");
    if (res_busy || fft_busy) fail("engine ran while holding its result");
    result_ready = 1'b1;
    wait_results(2);
    $display("INFO result hold: %0d results, overrun count %0d", results, overrun_count);

    // halt at the end of a block
    while (phase != FFT) @(negedge clk);
    run = 1'b0;
    start_results = results;
    wait_halted();
    if (results != start_results + 1) fail("block not finished before halting");
    repeat (3000) @(negedge clk);
    if (!halted || phase != IDLE) fail("engine restarted with run cleared");

    // clear run while waiting for the first three blocks
    run = 1'b1;
    repeat (1500) @(negedge clk);
    if (halted) fail("did not leave halted");
    run = 1'b0;
    repeat (3) @(negedge clk);
    if (!halted) fail("did not halt while waiting for blocks");
    repeat (3000) @(negedge clk);
    if (phase != IDLE) fail("started after run was cleared");

    // run again: three new blocks before the first start, no overrun flag
    run = 1'b1;
    wait_results(2);
    run = 1'b0;
    wait_halted();

    $display("INFO %0d results, overrun count %0d", results, overrun_count);
    if (errors == 0) $display("PASS tb_sequencer");
    else $display("FAIL tb_sequencer: %0d errors", errors);
    $finish;
  end

  initial begin
    #100ms;
    $display("FAIL tb_sequencer: timeout");
    $finish;
  end

endmodule
