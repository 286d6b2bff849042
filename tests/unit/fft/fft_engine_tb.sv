// ============================================================================
// fft_engine_tb.sv : unit testbench of the FFT engine
// ============================================================================

`timescale 1ns/1ps

module fft_engine_tb;

  localparam int POINTS    = 512;
  localparam int CASE_SIZE = 1 + 2 * POINTS;
  localparam int MAX_CASES = 32;
  localparam int TIMEOUT   = 8000;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // The engine runs on a gated clock, opened by start | busy | done as in the
  // top level. The enable is taken just before the rising edge, as the gate's
  // latch holds it, and both clocks rise in the same process, so that no
  // register sees the other clock's update at an edge.
  logic clk;
  logic gated_clk;
  logic gate_open;
  logic rst_n;

  logic start;
  logic [1:0] first_shift;
  logic busy;
  logic done;
  logic [5:0] exponent;

  initial begin
    clk       = 1'b0;
    gated_clk = 1'b0;
    gate_open = 1'b0;
    forever begin
      #6.25;
      gate_open = start | busy | done;
      clk       = 1'b1;
      gated_clk = gate_open;
      #6.25;
      clk       = 1'b0;
      gated_clk = 1'b0;
    end
  end

  // ==========================================================================
  // Engine and memories
  // ==========================================================================

  logic        work0_rd_en;
  logic [7:0]  work0_rd_row;
  logic        work1_rd_en;
  logic [7:0]  work1_rd_row;
  logic [31:0] work0_rdata;
  logic [31:0] work1_rdata;
  logic        work0_we;
  logic [7:0]  work0_wr_row;
  logic [31:0] work0_wdata;
  logic        work1_we;
  logic [7:0]  work1_wr_row;
  logic [31:0] work1_wdata;
  logic        replica_rd_en;
  logic [8:0]  replica_rd_row;
  logic [31:0] replica_rdata;

  fft_engine u_dut (
    .clk            (gated_clk),
    .rst_n          (rst_n),
    .start          (start),
    .first_shift    (first_shift),
    .busy           (busy),
    .done           (done),
    .exponent       (exponent),
    .work0_rd_en    (work0_rd_en),
    .work0_rd_row   (work0_rd_row),
    .work1_rd_en    (work1_rd_en),
    .work1_rd_row   (work1_rd_row),
    .work0_rdata    (work0_rdata),
    .work1_rdata    (work1_rdata),
    .work0_we       (work0_we),
    .work0_wr_row   (work0_wr_row),
    .work0_wdata    (work0_wdata),
    .work1_we       (work1_we),
    .work1_wr_row   (work1_wr_row),
    .work1_wdata    (work1_wdata),
    .replica_rd_en  (replica_rd_en),
    .replica_rd_row (replica_rd_row),
    .replica_rdata  (replica_rdata)
  );

  int          collisions [3];
  logic [31:0] unused_rdata [3];

  bench_memory #(.ROWS(256)) u_work0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .en0        (work0_we),
    .we0        (work0_we),
    .row0       (work0_wr_row),
    .wdata0     (work0_wdata),
    .rdata0     (unused_rdata[0]),
    .en1        (work0_rd_en),
    .row1       (work0_rd_row),
    .rdata1     (work0_rdata),
    .collisions (collisions[0])
  );

  bench_memory #(.ROWS(256)) u_work1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .en0        (work1_we),
    .we0        (work1_we),
    .row0       (work1_wr_row),
    .wdata0     (work1_wdata),
    .rdata0     (unused_rdata[1]),
    .en1        (work1_rd_en),
    .row1       (work1_rd_row),
    .rdata1     (work1_rdata),
    .collisions (collisions[1])
  );

  bench_memory #(.ROWS(512)) u_replica (
    .clk        (clk),
    .rst_n      (rst_n),
    .en0        (replica_rd_en),
    .we0        (1'b0),
    .row0       (replica_rd_row),
    .wdata0     (32'd0),
    .rdata0     (replica_rdata),
    .en1        (1'b0),
    .row1       (9'd0),
    .rdata1     (unused_rdata[2]),
    .collisions (collisions[2])
  );

  // ==========================================================================
  // Protocol checks
  // ==========================================================================

  int   errors;
  logic done_seen;
  logic running;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // Requests from different units are ORed at the top, so an idle field must
  // be zero, and every request must be idle outside a run.
  always @(posedge clk) begin
    if (rst_n) begin
      if (!work0_rd_en && work0_rd_row != 8'd0) fail("work0 read row without enable");
      if (!work1_rd_en && work1_rd_row != 8'd0) fail("work1 read row without enable");
      if (!work0_we && (work0_wr_row != 8'd0 || work0_wdata != 32'd0)) fail("work0 write fields without enable");
      if (!work1_we && (work1_wr_row != 8'd0 || work1_wdata != 32'd0)) fail("work1 write fields without enable");
      if (!replica_rd_en && replica_rd_row != 9'd0) fail("replica row without enable");
      if (work0_rd_en && work0_we && work0_rd_row == work0_wr_row) fail("work0 read and write of one row");
      if (work1_rd_en && work1_we && work1_rd_row == work1_wr_row) fail("work1 read and write of one row");
      if (!running && (work0_rd_en || work1_rd_en || work0_we || work1_we || replica_rd_en)) begin
        fail("request outside a run");
      end
      if (done && done_seen) fail("done longer than one cycle");
      if (running && !start && !busy && !done) fail("busy low before done");
      done_seen <= done;
    end
  end

  // ==========================================================================
  // Cases
  // ==========================================================================

  logic [31:0] vectors [MAX_CASES * CASE_SIZE];
  string       input_file;
  string       output_file;
  int          cases;
  int          out;
  int          cycles;

  function automatic int parity9(input int value);
    return $countones(value[8:0]) & 1;
  endfunction

  task automatic load_case(input int number);
    int base;
    base = number * CASE_SIZE;
    first_shift = vectors[base][1:0];
    for (int a = 0; a < POINTS; a++) begin
      if (parity9(a) == 1) begin
        u_work1.poke(a >> 1, vectors[base + 1 + a]);
      end else begin
        u_work0.poke(a >> 1, vectors[base + 1 + a]);
      end
      u_replica.poke(a, vectors[base + 1 + POINTS + a]);
    end
  endtask

  task automatic dump_case(input int number);
    logic [31:0] word;
    $fdisplay(out, "case %0d exponent %0d cycles %0d", number, exponent, cycles);
    for (int a = 0; a < POINTS; a++) begin
      word = (parity9(a) == 1) ? u_work1.peek(a >> 1) : u_work0.peek(a >> 1);
      $fdisplay(out, "%08h", word);
    end
  endtask

  initial begin
    errors    = 0;
    done_seen = 1'b0;
    running   = 1'b0;
    rst_n     = 1'b0;
    start     = 1'b0;
    first_shift = 2'd0;
    if (!$value$plusargs("input=%s", input_file)) input_file = "fft_input.hex";
    if (!$value$plusargs("output=%s", output_file)) output_file = "fft_output.txt";
    if (!$value$plusargs("cases=%d", cases)) cases = 1;
    $readmemh(input_file, vectors, 0, cases * CASE_SIZE - 1);
    out = $fopen(output_file, "w");

    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);

    for (int number = 0; number < cases; number++) begin
      @(negedge clk);
      load_case(number);
      start   = 1'b1;
      running = 1'b1;
      @(negedge clk);
      start  = 1'b0;
      cycles = 1;
      while (!done && cycles < TIMEOUT) begin
        @(negedge clk);
        cycles++;
      end
      if (!done) begin
        fail("no done");
      end
      @(negedge clk);
      running = 1'b0;
      repeat (20) @(negedge clk);
      dump_case(number);
    end

    for (int n = 0; n < 3; n++) begin
      if (collisions[n] != 0) begin
        errors++;
        $display("ERROR memory %0d: %0d read and write collisions", n, collisions[n]);
      end
    end
    $fclose(out);
    if (errors == 0) begin
      $display("BENCH PASS fft_engine %0d cases", cases);
    end else begin
      $display("BENCH FAIL fft_engine %0d errors", errors);
    end
    $finish;
  end

endmodule
