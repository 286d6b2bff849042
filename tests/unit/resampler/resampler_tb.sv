// ============================================================================
// resampler_tb.sv : unit testbench of the resampler
// ============================================================================

`timescale 1ns / 1ps

module resampler_tb #(
  parameter int COLUMNS   = 4,
  parameter bit KIT_MODEL = 1
);

  // ==========================================================================
  // Clock, gate and reset
  // ==========================================================================

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic gate_open = 1'b0;
  logic gated_clk;

  always #6.25 clk = !clk;

  logic        start;
  logic [15:0] scale;
  logic [1:0]  base_block;
  logic        busy;
  logic        done;
  logic [1:0]  first_shift;

  // clock gate cell, enable latch transparent while the clock is low
  always @(clk or start or busy or done) begin
    if (!clk) begin
      gate_open = start || busy || done;
    end
  end

  assign gated_clk = clk && gate_open;

  // ==========================================================================
  // Unit and memories
  // ==========================================================================

  logic        ring0_rd_en;
  logic [8:0]  ring0_rd_row;
  logic        ring1_rd_en;
  logic [8:0]  ring1_rd_row;
  logic [1:0]  ring_stream_busy;
  logic [31:0] ring0_rdata;
  logic [31:0] ring1_rdata;
  logic        coef_rd_en;
  logic [7:0]  coef_rd_row;
  logic [31:0] coef0_rdata;
  logic [31:0] coef1_rdata;
  logic        work0_we;
  logic        work1_we;
  logic [7:0]  work_wr_row;
  logic [31:0] work_wdata;
  logic [8:0]  stream_row [2];
  logic [31:0] stream_data [2];
  logic [31:0] unused_rdata [2];

  resampler #(.COLUMNS(COLUMNS)) dut (
    .clk(gated_clk),
    .rst_n(rst_n),
    .start(start),
    .scale(scale),
    .base_block(base_block),
    .busy(busy),
    .done(done),
    .first_shift(first_shift),
    .ring0_rd_en(ring0_rd_en),
    .ring0_rd_row(ring0_rd_row),
    .ring1_rd_en(ring1_rd_en),
    .ring1_rd_row(ring1_rd_row),
    .ring_stream_busy(ring_stream_busy),
    .ring0_rdata(ring0_rdata),
    .ring1_rdata(ring1_rdata),
    .coef_rd_en(coef_rd_en),
    .coef_rd_row(coef_rd_row),
    .coef0_rdata(coef0_rdata),
    .coef1_rdata(coef1_rdata),
    .work0_we(work0_we),
    .work1_we(work1_we),
    .work_wr_row(work_wr_row),
    .work_wdata(work_wdata)
  );

  // the stream write wins the ring port
  bench_sram #(.ROWS(512), .KIT_MODEL(KIT_MODEL)) u_ring0 (
    .clk(clk),
    .en(ring0_rd_en || ring_stream_busy[0]),
    .we(ring_stream_busy[0]),
    .row(ring_stream_busy[0] ? stream_row[0] : ring0_rd_row),
    .wdata(stream_data[0]),
    .rdata(ring0_rdata)
  );

  bench_sram #(.ROWS(512), .KIT_MODEL(KIT_MODEL)) u_ring1 (
    .clk(clk),
    .en(ring1_rd_en || ring_stream_busy[1]),
    .we(ring_stream_busy[1]),
    .row(ring_stream_busy[1] ? stream_row[1] : ring1_rd_row),
    .wdata(stream_data[1]),
    .rdata(ring1_rdata)
  );

  bench_sram #(.ROWS(256), .KIT_MODEL(KIT_MODEL)) u_coef0 (
    .clk(clk), .en(coef_rd_en), .we(1'b0), .row(coef_rd_row), .wdata(32'd0), .rdata(coef0_rdata)
  );

  bench_sram #(.ROWS(256), .KIT_MODEL(KIT_MODEL)) u_coef1 (
    .clk(clk), .en(coef_rd_en), .we(1'b0), .row(coef_rd_row), .wdata(32'd0), .rdata(coef1_rdata)
  );

  bench_sram #(.ROWS(256), .KIT_MODEL(KIT_MODEL)) u_work0 (
    .clk(clk), .en(work0_we), .we(work0_we), .row(work_wr_row), .wdata(work_wdata), .rdata(unused_rdata[0])
  );

  bench_sram #(.ROWS(256), .KIT_MODEL(KIT_MODEL)) u_work1 (
    .clk(clk), .en(work1_we), .we(work1_we), .row(work_wr_row), .wdata(work_wdata), .rdata(unused_rdata[1])
  );

  // ==========================================================================
  // Stream writes
  // ==========================================================================

  // Modes: 0 none, 1 sparse, 2 every second cycle per bank (the contract's
  // limit), 3 random in every cycle, including one bank twice in a row.
  int          stream_mode = 0;
  logic [1:0]  case_block = 2'd0;
  logic [31:0] random_state = 32'h1;
  logic [1:0]  stream_phase = 2'b00;
  int          stream_writes = 0;
  int          cycle = 0;

  function automatic logic [31:0] next_random(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  always @(posedge clk) begin
    logic [31:0] draw;
    logic [1:0]  hit;
    draw = next_random(random_state);
    random_state <= draw;
    cycle <= cycle + 1;
    case (stream_mode)
      1:       hit = {draw[5:0] == 6'd7 && !ring_stream_busy[1], draw[11:6] == 6'd9 && !ring_stream_busy[0]};
      2:       hit = {cycle[0] ^ stream_phase[1], cycle[0] ^ stream_phase[0]};
      3:       hit = draw[1:0];
      default: hit = 2'b00;
    endcase
    ring_stream_busy <= hit;
    for (int bank = 0; bank < 2; bank++) begin
      stream_row[bank]  <= 9'({case_block + 2'd3, 7'd0}) + 9'(draw[22:16]);
      stream_data[bank] <= {8'h00, draw[31:8]};
    end
    stream_writes <= stream_writes + int'(hit[0]) + int'(hit[1]);
  end

  // ==========================================================================
  // Request checks
  // ==========================================================================

  logic [31:0] expect_word [512];
  int          errors = 0;
  int          writes = 0;
  int          done_count = 0;
  int          start_cycle = 0;
  int          done_cycle = 0;
  logic        running = 1'b0;
  logic        start_seen = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      if ((^{ring0_rd_en, ring1_rd_en, coef_rd_en, work0_we, work1_we, busy, done, first_shift}) === 1'bx) begin
        fail("unknown control output");
      end
      if (!ring0_rd_en && ring0_rd_row !== 0) fail("ring0 row without enable");
      if (!ring1_rd_en && ring1_rd_row !== 0) fail("ring1 row without enable");
      if (!coef_rd_en && coef_rd_row !== 0) fail("coefficient row without enable");
      if (!work0_we && !work1_we && (work_wr_row !== 0 || work_wdata !== 0)) fail("write data without enable");
      if (work0_we && work1_we) fail("both working banks written");
      if (!(start || busy || done) && (ring0_rd_en || ring1_rd_en || coef_rd_en || work0_we || work1_we)) begin
        fail("request while idle");
      end
      if (start_seen && !busy) fail("busy low after start");
      if (running && !busy) fail("busy low before done");
      start_seen <= start;
      if (start) begin
        running     <= 1'b1;
        start_cycle <= cycle;
      end

      if (work0_we || work1_we) begin
        if (writes >= 512) begin
          fail("write after the last output");
        end else begin
          if (work1_we != ^writes[8:0]) fail($sformatf("point %0d in the wrong bank", writes));
          if (work_wr_row !== writes[8:1]) fail($sformatf("point %0d at row %0d", writes, work_wr_row));
          if (work_wdata !== expect_word[writes]) begin
            fail($sformatf("point %0d is %08h, expected %08h", writes, work_wdata, expect_word[writes]));
          end
        end
        writes <= writes + 1;
      end

      if (done) begin
        done_count <= done_count + 1;
        done_cycle <= cycle;
        running    <= 1'b0;
        if (!running) fail("done without a run");
        if (writes + int'(work0_we || work1_we) != 512) fail($sformatf("done after %0d writes", writes));
      end
    end
  end

  // Wrapper latency as the unit sees it: the word requested in cycle t is on
  // the read data in cycle t + 3.
  logic       coef_pending [3] = '{1'b0, 1'b0, 1'b0};
  logic [7:0] coef_history [3];

  always @(posedge gated_clk) begin
    if (coef_pending[2]) begin
      if (coef0_rdata !== u_coef0.gen_small.u_macro.mem[coef_history[2]] ||
          coef1_rdata !== u_coef1.gen_small.u_macro.mem[coef_history[2]]) begin
        fail($sformatf("coefficient row %0d not on the read data three cycles later", coef_history[2]));
      end
    end
    coef_pending[0] <= coef_rd_en;
    coef_history[0] <= coef_rd_row;
    for (int stage = 1; stage < 3; stage++) begin
      coef_pending[stage] <= coef_pending[stage-1];
      coef_history[stage] <= coef_history[stage-1];
    end
  end

  // ==========================================================================
  // Cases
  // ==========================================================================

  string       directory;
  int          case_file;
  int          case_count = 0;
  int          worst_cycles [4] = '{0, 0, 0, 0};
  int          shift_seen [3] = '{0, 0, 0};

  task automatic run_case(input int set, input int block, input logic [15:0] case_scale, input int mode,
                          input logic [31:0] seed, input int expect_shift);
    int timeout;
    int cycles;
    logic [31:0] word;
    logic [31:0] stored;

    $readmemh($sformatf("%s/set%0d_ring0.hex", directory, set), u_ring0.gen_large.u_macro.mem);
    $readmemh($sformatf("%s/set%0d_ring1.hex", directory, set), u_ring1.gen_large.u_macro.mem);
    $readmemh($sformatf("%s/set%0d_coef0.hex", directory, set), u_coef0.gen_small.u_macro.mem);
    $readmemh($sformatf("%s/set%0d_coef1.hex", directory, set), u_coef1.gen_small.u_macro.mem);
    $readmemh($sformatf("%s/case%0d_expect.hex", directory, case_count), expect_word);
    for (int row = 0; row < 256; row++) begin
      u_work0.gen_small.u_macro.mem[row] = 32'hDEAD_BEEF;
      u_work1.gen_small.u_macro.mem[row] = 32'hDEAD_BEEF;
    end

    @(negedge clk);
    random_state = seed;
    stream_phase = seed[9:8];
    stream_mode  = mode;
    case_block   = 2'(block);
    writes       = 0;
    repeat (5) @(negedge clk);

    start      = 1'b1;
    scale      = case_scale;
    base_block = 2'(block);
    @(negedge clk);
    start      = 1'b0;
    scale      = ~case_scale;
    base_block = 2'(block + 1);

    timeout = 0;
    while (!done && timeout < 6000) begin
      @(negedge clk);
      timeout++;
    end
    if (!done) begin
      fail($sformatf("case %0d: no done", case_count));
    end
    @(negedge clk);
    cycles = done_cycle - start_cycle;
    stream_mode = 0;
    repeat (5) @(negedge clk);

    if (first_shift !== 2'(expect_shift)) begin
      fail($sformatf("case %0d: first_shift %0d, expected %0d", case_count, first_shift, expect_shift));
    end
    for (int point = 0; point < 512; point++) begin
      word = expect_word[point];
      if (^point[8:0]) begin
        stored = u_work1.gen_small.u_macro.mem[point >> 1];
      end else begin
        stored = u_work0.gen_small.u_macro.mem[point >> 1];
      end
      if (stored !== word) begin
        fail($sformatf("case %0d: memory point %0d holds %08h, expected %08h", case_count, point, stored, word));
      end
    end
    if (cycles > worst_cycles[mode]) worst_cycles[mode] = cycles;
    shift_seen[expect_shift]++;
    $display("case %0d: set %0d block %0d scale %04h mode %0d: %0d cycles, first_shift %0d, %0d stream writes",
             case_count, set, block, case_scale, mode, cycles, first_shift, stream_writes);
  endtask

  initial begin
    int set;
    int block;
    logic [15:0] case_scale;
    int mode;
    logic [31:0] seed;
    int expect_shift;

    start = 1'b0;
    scale = 16'h0;
    base_block = 2'd0;
    if (!$value$plusargs("vectors=%s", directory)) begin
      $display("FAIL no +vectors=DIR");
      $finish;
    end
    case_file = $fopen($sformatf("%s/cases.txt", directory), "r");
    if (case_file == 0) begin
      $display("FAIL cannot open %s/cases.txt", directory);
      $finish;
    end

    #1 rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    while ($fscanf(case_file, "%d %d %h %d %h %d", set, block, case_scale, mode, seed, expect_shift) == 6) begin
      run_case(set, block, case_scale, mode, seed, expect_shift);
      case_count++;
    end

    if (case_count == 0) fail("no cases read");
    if (done_count != case_count) fail($sformatf("%0d done pulses for %0d cases", done_count, case_count));
    for (int mode_index = 0; mode_index < 4; mode_index++) begin
      $display("stream mode %0d: at most %0d cycles from start to done", mode_index, worst_cycles[mode_index]);
    end
    $display("first_shift 0/1/2 seen in %0d/%0d/%0d cases", shift_seen[0], shift_seen[1], shift_seen[2]);
    if (errors == 0) begin
      $display("PASS COLUMNS=%0d, %0d cases", COLUMNS, case_count);
    end else begin
      $display("FAIL COLUMNS=%0d, %0d errors", COLUMNS, errors);
    end
    $finish;
  end

endmodule
