// ============================================================================
// magnitude_tb.sv : unit testbench of the magnitude unit
// ============================================================================

`timescale 1ns/1ps

module magnitude_tb;

  localparam int POINTS    = 512;
  localparam int RUN_SIZE  = 1 + POINTS;
  localparam int MAX_RUNS  = 64;
  localparam int TIMEOUT   = 400;

  // ==========================================================================
  // Unit and memories
  // ==========================================================================

  logic clk;
  logic rst_n;

  initial begin
    clk = 1'b0;
    forever begin
      #6.25;
      clk = ~clk;
    end
  end

  logic        clear_sum;
  logic        start;
  logic [3:0]  hypothesis;
  logic [5:0]  exponent;
  logic [5:0]  plane_shift;
  logic        busy;
  logic        done;
  logic [27:0] plane_sum;
  logic        work_rd_en;
  logic [7:0]  work_rd_row;
  logic [31:0] work0_rdata;
  logic [31:0] work1_rdata;
  logic [2:0]  plane_we;
  logic [8:0]  plane_wr_row;
  logic [31:0] plane_wdata;

  magnitude u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear_sum    (clear_sum),
    .start        (start),
    .hypothesis   (hypothesis),
    .exponent     (exponent),
    .plane_shift  (plane_shift),
    .busy         (busy),
    .done         (done),
    .plane_sum    (plane_sum),
    .work_rd_en   (work_rd_en),
    .work_rd_row  (work_rd_row),
    .work0_rdata  (work0_rdata),
    .work1_rdata  (work1_rdata),
    .plane_we     (plane_we),
    .plane_wr_row (plane_wr_row),
    .plane_wdata  (plane_wdata)
  );

  int          collisions [5];
  logic [31:0] unused_rdata [5];

  bench_memory #(.ROWS(256)) u_work0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .en0        (1'b0),
    .we0        (1'b0),
    .row0       (8'd0),
    .wdata0     (32'd0),
    .rdata0     (unused_rdata[0]),
    .en1        (work_rd_en),
    .row1       (work_rd_row),
    .rdata1     (work0_rdata),
    .collisions (collisions[0])
  );

  bench_memory #(.ROWS(256)) u_work1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .en0        (1'b0),
    .we0        (1'b0),
    .row0       (8'd0),
    .wdata0     (32'd0),
    .rdata0     (unused_rdata[1]),
    .en1        (work_rd_en),
    .row1       (work_rd_row),
    .rdata1     (work1_rdata),
    .collisions (collisions[1])
  );

  for (genvar b = 0; b < 3; b++) begin : g_plane
    bench_memory #(.ROWS(512)) u_plane (
      .clk        (clk),
      .rst_n      (rst_n),
      .en0        (plane_we[b]),
      .we0        (plane_we[b]),
      .row0       (plane_wr_row),
      .wdata0     (plane_wdata),
      .rdata0     (unused_rdata[2+b]),
      .en1        (1'b0),
      .row1       (9'd0),
      .rdata1     (),
      .collisions (collisions[2+b])
    );
  end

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

  always @(posedge clk) begin
    if (rst_n) begin
      if (!work_rd_en && work_rd_row != 8'd0) fail("read row without enable");
      if (plane_we == 3'd0 && (plane_wr_row != 9'd0 || plane_wdata != 32'd0)) fail("plane fields without enable");
      if (!$onehot0(plane_we)) fail("plane enables not one-hot");
      if (!running && (work_rd_en || plane_we != 3'd0)) fail("request outside a run");
      if (done && done_seen) fail("done longer than one cycle");
      if (running && !start && !busy && !done) fail("busy low before done");
      done_seen <= done;
    end
  end

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Header word of a run: clear_sum before it in [24], hypothesis in
  // [19:16], exponent in [13:8], plane shift in [5:0].
  logic [31:0] vectors [MAX_RUNS * RUN_SIZE];
  string       input_file;
  string       output_file;
  int          runs;
  int          out;
  int          cycles;

  function automatic int parity9(input int value);
    return $countones(value[8:0]) & 1;
  endfunction

  task automatic load_run(input int number);
    int base;
    base = number * RUN_SIZE;
    for (int a = 0; a < POINTS; a++) begin
      if (parity9(a) == 1) begin
        u_work1.poke(a >> 1, vectors[base + 1 + a]);
      end else begin
        u_work0.poke(a >> 1, vectors[base + 1 + a]);
      end
    end
  endtask

  task automatic dump_planes();
    for (int row = 0; row < 512; row++) begin
      $fdisplay(out, "%08h %08h %08h", g_plane[0].u_plane.peek(row), g_plane[1].u_plane.peek(row),
                g_plane[2].u_plane.peek(row));
    end
  endtask

  initial begin
    errors      = 0;
    done_seen   = 1'b0;
    running     = 1'b0;
    rst_n       = 1'b0;
    clear_sum   = 1'b0;
    start       = 1'b0;
    hypothesis  = 4'd0;
    exponent    = 6'd0;
    plane_shift = 6'd0;
    if (!$value$plusargs("input=%s", input_file)) input_file = "magnitude_input.hex";
    if (!$value$plusargs("output=%s", output_file)) output_file = "magnitude_output.txt";
    if (!$value$plusargs("runs=%d", runs)) runs = 1;
    $readmemh(input_file, vectors, 0, runs * RUN_SIZE - 1);
    out = $fopen(output_file, "w");

    // A known pattern shows any write outside the hypothesis's rows.
    for (int row = 0; row < 512; row++) begin
      g_plane[0].u_plane.poke(row, 32'hA5A5_0000 | row);
      g_plane[1].u_plane.poke(row, 32'hA5A5_1000 | row);
      g_plane[2].u_plane.poke(row, 32'hA5A5_2000 | row);
    end

    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);

    for (int number = 0; number < runs; number++) begin
      logic [31:0] header;
      header = vectors[number * RUN_SIZE];
      @(negedge clk);
      load_run(number);
      if (header[24]) begin
        clear_sum = 1'b1;
        @(negedge clk);
        clear_sum = 1'b0;
      end
      start       = 1'b1;
      running     = 1'b1;
      hypothesis  = header[19:16];
      exponent    = header[13:8];
      plane_shift = header[5:0];
      @(negedge clk);
      start       = 1'b0;
      hypothesis  = ~hypothesis;
      exponent    = ~exponent;
      plane_shift = ~plane_shift;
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
      $fdisplay(out, "run %0d sum %0d cycles %0d", number, plane_sum, cycles);
    end

    // The last write reaches the macro two cycles after its request.
    repeat (4) @(negedge clk);
    dump_planes();
    for (int n = 0; n < 5; n++) begin
      if (collisions[n] != 0) begin
        errors++;
        $display("ERROR memory %0d: %0d read and write collisions", n, collisions[n]);
      end
    end
    $fclose(out);
    if (errors == 0) begin
      $display("BENCH PASS magnitude %0d runs", runs);
    end else begin
      $display("BENCH FAIL magnitude %0d errors", errors);
    end
    $finish;
  end

endmodule
