// ============================================================================
// peak_engine_tb.sv : unit testbench of the peak engine
// ============================================================================

module peak_engine_tb;

  // ---------------------------------------------------------------- vectors
  // Per case: threshold, plane sum, 12 scales, plane0..plane2 rows, then the
  // expected arrival count and eight arrival words.
  localparam int CASE_WORDS = 2 + 12 + 3 * 512 + 1 + 8;
  localparam int MAX_CASES  = 128;
  localparam int BUDGET     = 1800;

  logic [31:0] vectors [0:CASE_WORDS * MAX_CASES];

  // ---------------------------------------------------------------- clock
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic         start = 1'b0;
  logic [191:0] scales = '0;
  logic [3:0]   scale_select;
  logic [15:0]  threshold = '0;
  logic [27:0]  plane_sum = '0;
  logic         busy;
  logic         done;
  logic [2:0]   plane_rd_en;
  logic [8:0]   plane_rd_row [3];
  logic [31:0]  plane_rdata [3];
  logic [2:0]   arrival_count;
  logic [255:0] arrival_words;

  // clock gate, open while start | busy | done
  logic gate_open;
  logic gate_latch;
  logic gclk;

  assign gate_open = start | busy | done;

  always_latch begin
    if (!clk) begin
      gate_latch = gate_open;
    end
  end

  assign gclk = clk & gate_latch;

  // ---------------------------------------------------------------- unit
  peak_engine u_peak_engine (
    .clk           (gclk),
    .rst_n         (rst_n),
    .start         (start),
    .scale_select  (scale_select),
    .scale         (scales[16 * scale_select +: 16]),
    .threshold     (threshold),
    .plane_sum     (plane_sum),
    .busy          (busy),
    .done          (done),
    .plane_rd_en   (plane_rd_en),
    .plane0_rd_row (plane_rd_row[0]),
    .plane1_rd_row (plane_rd_row[1]),
    .plane2_rd_row (plane_rd_row[2]),
    .plane0_rdata  (plane_rdata[0]),
    .plane1_rdata  (plane_rdata[1]),
    .plane2_rdata  (plane_rdata[2]),
    .arrival_count (arrival_count),
    .arrival_words (arrival_words)
  );

  // ---------------------------------------------------------------- plane banks
  // Pin registers, macro and capture register as in the memory wrappers:
  // a request in cycle t returns data in cycle t+3.
  logic       pin_csb  [3];
  logic [8:0] pin_addr [3];
  logic       read_pending [3];
  logic [31:0] dout [3];

  for (genvar b = 0; b < 3; b++) begin : g_bank
    always_ff @(posedge clk) begin
      pin_csb[b]  <= ~plane_rd_en[b];
      pin_addr[b] <= plane_rd_row[b];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_pending[b] <= 1'b0;
      end else begin
        read_pending[b] <= ~pin_csb[b];
      end
    end

    sky130_sram_2kbyte_1rw1r_32x512_8 #(.VERBOSE(0)) u_macro (
      .clk0   (clk),
      .csb0   (pin_csb[b]),
      .web0   (1'b1),
      .wmask0 (4'hF),
      .addr0  (pin_addr[b]),
      .din0   (32'd0),
      .dout0  (dout[b]),
      .clk1   (clk),
      .csb1   (1'b1),
      .addr1  (9'd0),
      .dout1  ()
    );

    always_ff @(posedge clk) begin
      if (read_pending[b]) begin
        plane_rdata[b] <= dout[b];
      end
    end
  end

  // ---------------------------------------------------------------- protocol checks
  int errors = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int b = 0; b < 3; b++) begin
        if (!plane_rd_en[b] && plane_rd_row[b] != 9'd0) begin
          $display("ERROR bank %0d row %0d driven without enable", b, plane_rd_row[b]);
          errors++;
        end
      end
      if (!gate_open && plane_rd_en != 3'd0) begin
        $display("ERROR read request while the clock is stopped");
        errors++;
      end
      if (done && plane_rd_en != 3'd0) begin
        $display("ERROR read request in the done cycle");
        errors++;
      end
    end
  end

  // ---------------------------------------------------------------- load
  task automatic load_case(input int index);
    int base;
    base = 1 + index * CASE_WORDS;
    threshold = vectors[base][15:0];
    plane_sum = vectors[base + 1][27:0];
    for (int h = 0; h < 12; h++) begin
      scales[16 * h +: 16] = vectors[base + 2 + h][15:0];
    end
    for (int r = 0; r < 512; r++) begin
      g_bank[0].u_macro.mem[r] = vectors[base + 14 + r];
      g_bank[1].u_macro.mem[r] = vectors[base + 14 + 512 + r];
      g_bank[2].u_macro.mem[r] = vectors[base + 14 + 1024 + r];
    end
  endtask

  // ---------------------------------------------------------------- run
  // Stimulus changes and samples 1 time unit after the rising edge.
  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  initial begin
    string path;
    int    cases;
    int    failed;
    int    cycles;
    int    worst;
    int    base;
    logic [31:0] expected;

    if (!$value$plusargs("vectors=%s", path)) begin
      $display("FATAL no +vectors= file");
      $finish;
    end
    $readmemh(path, vectors);
    cases = vectors[0];
    failed = 0;
    worst = 0;

    repeat (3) tick();
    rst_n = 1'b1;
    repeat (3) tick();

    for (int c = 0; c < cases; c++) begin
      load_case(c);
      base = 1 + c * CASE_WORDS + 14 + 1536;
      start = 1'b1;
      tick();
      start = 1'b0;
      cycles = 1;
      if (busy !== 1'b1) begin
        $display("ERROR case %0d busy not set after start", c);
        errors++;
      end
      while (done !== 1'b1 && cycles < 4 * BUDGET) begin
        tick();
        cycles++;
        if (busy !== 1'b1) begin
          $display("ERROR case %0d busy low before done", c);
          errors++;
        end
      end
      tick();
      if (done !== 1'b0 || busy !== 1'b0) begin
        $display("ERROR case %0d done or busy high after the done cycle", c);
        errors++;
      end
      if (cycles > worst) begin
        worst = cycles;
      end

      // results
      if (cycles > BUDGET) begin
        $display("CASE %0d FAIL cycles %0d above %0d", c, cycles, BUDGET);
        failed++;
      end else if (arrival_count !== vectors[base][2:0]) begin
        $display("CASE %0d FAIL count %0d expected %0d", c, arrival_count, vectors[base][2:0]);
        failed++;
      end else begin
        for (int w = 0; w < 8; w++) begin
          expected = vectors[base + 1 + w];
          if (arrival_words[32 * w +: 32] !== expected) begin
            $display("CASE %0d FAIL word %0d %08h expected %08h", c, w, arrival_words[32 * w +: 32], expected);
            failed++;
            break;
          end
        end
      end

      // results must hold while the clock is stopped
      repeat (5) tick();
      if (arrival_count !== vectors[base][2:0]) begin
        $display("CASE %0d FAIL results changed after done", c);
        failed++;
      end
      $display("CASE %0d cycles %0d count %0d", c, cycles, arrival_count);
    end

    if (errors != 0) begin
      failed++;
    end
    $display("SUMMARY cases %0d failed %0d protocol_errors %0d worst_cycles %0d", cases, failed, errors, worst);
    $finish;
  end

endmodule
