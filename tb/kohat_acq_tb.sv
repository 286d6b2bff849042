// ============================================================================
// kohat_acq_tb.sv : top-level testbench of the acquisition engine
// ============================================================================

`timescale 1ns/1ps

module kohat_acq_tb;

  // ==========================================================================
  // Constants of the interface
  // ==========================================================================

  localparam logic [31:0] RESYNC      = 32'h5A5A5A5A;
  localparam logic [31:0] ID_VALUE    = 32'h4B410100;
  localparam int          RESYNC_RUN  = 520;

  localparam logic [3:0] OP_REG_WRITE    = 4'h1;
  localparam logic [3:0] OP_REG_READ     = 4'h2;
  localparam logic [3:0] OP_MEM_WRITE    = 4'h3;
  localparam logic [3:0] OP_MEM_READ     = 4'h4;
  localparam logic [3:0] OP_RESULT       = 4'h8;
  localparam logic [3:0] OP_REG_DATA     = 4'h9;
  localparam logic [3:0] OP_MEM_DATA     = 4'hA;
  localparam logic [3:0] OP_ERROR        = 4'hB;
  localparam logic [3:0] OP_RESET_NOTICE = 4'hC;

  localparam logic [7:0] ERR_DISCARDED = 8'h01;
  localparam logic [7:0] ERR_BUSY      = 8'h02;
  localparam logic [7:0] ERR_BAD_INDEX = 8'h03;
  localparam logic [7:0] ERR_BAD_VALUE = 8'h04;
  localparam logic [7:0] ERR_BAD_RANGE = 8'h05;

  localparam logic [7:0] REG_CONTROL     = 8'h00;
  localparam logic [7:0] REG_STATUS      = 8'h01;
  localparam logic [7:0] REG_BLOCKS      = 8'h02;
  localparam logic [7:0] REG_OVERRUNS    = 8'h03;
  localparam logic [7:0] REG_THRESHOLD   = 8'h04;
  localparam logic [7:0] REG_PLANE_SHIFT = 8'h05;
  localparam logic [7:0] REG_ID          = 8'h06;
  localparam logic [7:0] REG_SCALE0      = 8'h10;

  localparam logic [31:0] STATUS_HALTED  = 32'h1;
  localparam logic [31:0] STATUS_RUN     = 32'h2;
  localparam logic [31:0] STATUS_ALIGNED = 32'h4;

  localparam int MAX_SAMPLES = 16384;
  localparam int MAX_CONFIG  = 8192;
  localparam int MAX_RESULTS = 64;

  // ==========================================================================
  // Clock, reset and design under test
  // ==========================================================================

  real period_ns;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [23:0] sample_data = '0;
  logic        sample_valid = 1'b0;
  logic        sample_ready;
  logic [31:0] pkt_in_data = '0;
  logic        pkt_in_valid = 1'b0;
  logic        pkt_in_ready;
  logic [31:0] pkt_out_data;
  logic        pkt_out_valid;
  logic        pkt_out_ready = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  kohat_acq dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .sample_data   (sample_data),
    .sample_valid  (sample_valid),
    .sample_ready  (sample_ready),
    .pkt_in_data   (pkt_in_data),
    .pkt_in_valid  (pkt_in_valid),
    .pkt_in_ready  (pkt_in_ready),
    .pkt_out_data  (pkt_out_data),
    .pkt_out_valid (pkt_out_valid),
    .pkt_out_ready (pkt_out_ready),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  initial begin
    period_ns = 12.5;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ==========================================================================
  // Cycle count and reset tracking
  // ==========================================================================

  // The block is in reset from the second rising edge with rst_n low until
  // the second rising edge with rst_n high. dut_reset follows that rule and is
  // read at falling edges, where it tells whether the next rising edge may
  // carry a transfer.
  longint cycle = 0;
  longint watchdog_cycles = 2_000_000;
  int     reset_low_edges = 0;
  int     reset_high_edges = 0;
  bit     dut_reset = 1'b0;
  bit     reset_seen = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      reset_high_edges <= 0;
      if (reset_low_edges < 2) reset_low_edges <= reset_low_edges + 1;
      if (reset_low_edges >= 1) begin
        dut_reset <= 1'b1;
        reset_seen <= 1'b1;
      end
    end else begin
      reset_low_edges <= 0;
      if (reset_high_edges < 2) reset_high_edges <= reset_high_edges + 1;
      if (reset_high_edges >= 1) dut_reset <= 1'b0;
    end
    if (cycle > watchdog_cycles) begin
      $display("CHECK: watchdog expired after %0d cycles in test %s", cycle, test_name);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ==========================================================================
  // Error reporting
  // ==========================================================================

  string test_name = "";
  int    error_count = 0;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 25) $display("CHECK: cycle %0d: %s", cycle, message);
    if (error_count == 25) $display("CHECK: further mismatches are counted only");
  endfunction

  task automatic finish_bench();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d mismatches", error_count);
      $display("BENCH FAIL");
    end
    // the time step still completes after $finish, so nothing may print after the verdict
    $finish;
    wait (1'b0);
  endtask

  task automatic abort_bench(input string message);
    fail(message);
    finish_bench();
  endtask

  // ==========================================================================
  // Packet helpers
  // ==========================================================================

  function automatic logic [31:0] header(input logic [3:0] opcode,
                                         input logic [3:0] target,
                                         input logic [7:0] index);
    logic [7:0] check;
    check = 8'hA5 ^ {opcode, target} ^ index ^ 8'hFF;
    return {8'hA5, opcode, target, index, check};
  endfunction

  function automatic logic [31:0] mem_argument(input int row, input int words);
    logic [8:0] count;
    logic [8:0] first;
    count = 9'(words - 1);
    first = 9'(row);
    return {7'd0, count, 7'd0, first};
  endfunction

  function automatic bit header_valid(input logic [31:0] word);
    return word[31:24] == 8'hA5 && word[7:0] == (8'hA5 ^ word[23:16] ^ word[15:8] ^ 8'hFF);
  endfunction

  function automatic int memory_depth(input int memory);
    return (memory >= 2 && memory <= 5) ? 256 : 512;
  endfunction

  class packet;
    logic [31:0] word[$];
    longint      first_cycle;
    longint      last_cycle;
    int          gap_cycles;
    bit          stream_seen;
  endclass

  // ==========================================================================
  // Packet-in driver
  // ==========================================================================

  logic [31:0] tx_queue[$];
  int          tx_gap_percent = 0;
  bit          tx_pause = 1'b0;
  longint      tx_limit = -1;
  bit          tx_offer_taken = 1'b0;
  longint      tx_taken = 0;
  longint      tx_last_cycle = 0;

  always @(negedge clk) begin
    if (tx_offer_taken) pkt_in_valid = 1'b0;
    tx_offer_taken = 1'b0;
    if (dut_reset) begin
      pkt_in_valid = 1'b0;
    end else if (!pkt_in_valid && !tx_pause && tx_queue.size() != 0 && (tx_limit < 0 || tx_taken < tx_limit)) begin
      if (tx_gap_percent == 0 || $urandom_range(99) >= tx_gap_percent) begin
        pkt_in_data = tx_queue.pop_front();
        pkt_in_valid = 1'b1;
      end
    end
    if (pkt_in_valid && pkt_in_ready && !dut_reset) begin
      tx_offer_taken = 1'b1;
      tx_taken++;
      tx_last_cycle = cycle + 1;
    end
  end

  task automatic send(input logic [31:0] word);
    tx_queue.push_back(word);
  endtask

  task automatic send_resync(input int words);
    repeat (words) tx_queue.push_back(RESYNC);
  endtask

  task automatic wait_sent();
    int waited;
    waited = 0;
    while (tx_queue.size() != 0 || pkt_in_valid) begin
      @(negedge clk);
      waited++;
      if (waited == 200_000) abort_bench("packet-in link stalled");
    end
  endtask

  // ==========================================================================
  // Packet-out receiver and framing monitor
  // ==========================================================================

  // Ready patterns: 0 always high, 1 single-cycle pulses, 2 random, 3 low
  int     rx_ready_mode = 0;
  int     rx_pulse_gap = 0;
  bit     rx_hold_pending = 1'b0;
  logic [31:0] rx_hold_data = '0;

  packet  rx_current;
  int     rx_length = 0;
  bit     rx_in_packet = 1'b0;
  int     rx_resync_count = 0;
  bit     rx_notice_due = 1'b0;
  bit     rx_reset_handled = 1'b0;
  int     rx_cut_length = -1;
  int     notice_count = 0;
  longint notice_cycle = 0;
  longint rx_words = 0;
  int     rx_exempt_gaps = 0;
  packet  reply_queue[$];
  packet  result_queue[$];
  packet  results[$];
  logic [3:0] packet_order[$];

  function automatic void check_result_format(input packet p);
    int          count;
    logic [31:0] word_a;
    logic [31:0] word_b;
    logic [15:0] previous_power;
    count = int'(p.word[0][15:8]);
    if (p.word[0][19:17] != 3'd0) fail($sformatf("result header %08h has reserved target bits set", p.word[0]));
    if (count > 4) fail($sformatf("result header %08h has %0d arrivals", p.word[0], count));
    previous_power = 16'hFFFF;
    for (int slot = 0; slot < 4; slot++) begin
      word_a = p.word[3 + 2 * slot];
      word_b = p.word[4 + 2 * slot];
      if (slot >= count) begin
        if (word_a != 0 || word_b != 0) fail($sformatf("result block %0d: unused arrival slot %0d is %08h %08h", p.word[1], slot, word_a, word_b));
      end else begin
        if (word_a[31:28] > 4'd11 || word_a[27:20] < 8'd1 || word_a[27:20] > 8'd254 || word_a[19:17] != 3'd0)
          fail($sformatf("result block %0d: arrival %0d word A %08h out of range", p.word[1], slot, word_a));
        if (word_a[16] != (word_a[15:0] == 16'hFFFF))
          fail($sformatf("result block %0d: arrival %0d saturation flag disagrees with power %08h", p.word[1], slot, word_a));
        if (word_a[16] && word_b != 0)
          fail($sformatf("result block %0d: saturated arrival %0d has offsets %08h", p.word[1], slot, word_b));
        if ($signed(word_b[31:16]) > 128 || $signed(word_b[31:16]) < -128 || $signed(word_b[15:0]) > 128 || $signed(word_b[15:0]) < -128)
          fail($sformatf("result block %0d: arrival %0d offsets %08h beyond 128", p.word[1], slot, word_b));
        if (word_a[15:0] > previous_power)
          fail($sformatf("result block %0d: arrival %0d stronger than the one before", p.word[1], slot));
        previous_power = word_a[15:0];
      end
    end
  endfunction

  function automatic void finish_packet(input longint when);
    logic [3:0] opcode;
    opcode = rx_current.word[0][23:20];
    rx_current.last_cycle = when;
    rx_in_packet = 1'b0;
    packet_order.push_back(opcode);
    case (opcode)
      OP_RESET_NOTICE: begin
        if (rx_current.word[1] != ID_VALUE) fail($sformatf("reset notice carries %08h", rx_current.word[1]));
        notice_count++;
        notice_cycle = rx_current.first_cycle;
      end
      OP_RESULT: begin
        check_result_format(rx_current);
        result_queue.push_back(rx_current);
        results.push_back(rx_current);
      end
      default: reply_queue.push_back(rx_current);
    endcase
  endfunction

  function automatic void monitor_word(input logic [31:0] word, input longint when);
    logic [3:0] opcode;
    rx_words++;
    if (!rx_in_packet) begin
      if (word == RESYNC) begin
        rx_resync_count++;
        return;
      end
      opcode = word[23:20];
      if (!header_valid(word) || opcode < OP_RESULT || opcode > OP_RESET_NOTICE) begin
        fail($sformatf("pkt_out word %08h where a header or resync word was due", word));
        return;
      end
      case (opcode)
        OP_RESULT:       rx_length = 11;
        OP_MEM_DATA:     rx_length = 2;
        default:         rx_length = 2;
      endcase
      if (opcode == OP_REG_DATA && word[19:16] != 4'd0) fail($sformatf("REG_DATA header %08h has a target", word));
      if (opcode == OP_MEM_DATA && (word[19:16] > 4'd9 || word[15:8] != 8'd0)) fail($sformatf("MEM_DATA header %08h malformed", word));
      if (opcode == OP_ERROR && (word[19:16] != 4'd0 || word[15:8] < 8'd1 || word[15:8] > 8'd5)) fail($sformatf("ERROR header %08h malformed", word));
      if (opcode == OP_RESET_NOTICE && word[19:8] != 12'd0) fail($sformatf("reset notice header %08h malformed", word));
      if (rx_notice_due) begin
        if (opcode != OP_RESET_NOTICE) fail($sformatf("first packet after reset is %08h, not a reset notice", word));
        if (rx_resync_count < RESYNC_RUN) fail($sformatf("only %0d resync words before the reset notice", rx_resync_count));
        rx_notice_due = 1'b0;
      end
      rx_current = new();
      rx_current.first_cycle = when;
      rx_current.stream_seen = stream_running();
      rx_current.word.push_back(word);
      rx_in_packet = 1'b1;
      rx_resync_count = 0;
      return;
    end
    rx_current.word.push_back(word);
    if (rx_current.word[0][23:20] == OP_MEM_DATA && rx_current.word.size() == 2) begin
      if (word[31:25] != 7'd0 || word[15:9] != 7'd0) fail($sformatf("MEM_DATA argument %08h has reserved bits set", word));
      rx_length = int'(word[24:16]) + 3;
    end
    if (rx_current.word.size() == rx_length) finish_packet(when);
  endfunction

  // Once its header has left, a MEM_DATA packet must offer a word in every
  // cycle in which pkt_out_ready is high. A stream write takes a ring bank's
  // port ahead of the read, so gaps in a ring0 or ring1 packet are allowed
  // once the stream has run during that packet, and are only counted.
  function automatic void check_mem_data_gap();
    if (stream_running()) rx_current.stream_seen = 1'b1;
    if (!pkt_out_ready || pkt_out_valid) return;
    rx_current.gap_cycles++;
    if (rx_current.word[0][19:16] <= 4'd1 && rx_current.stream_seen) begin
      rx_exempt_gaps++;
    end else if (rx_current.gap_cycles == 1) begin
      fail($sformatf("MEM_DATA packet %08h %08h: pkt_out_valid low with pkt_out_ready high after word %0d",
                     rx_current.word[0], rx_current.word.size() > 1 ? rx_current.word[1] : 32'h0,
                     rx_current.word.size()));
    end
  endfunction

  always @(negedge clk) begin
    // ready for the coming edge
    case (rx_ready_mode)
      0: pkt_out_ready = 1'b1;
      1: begin
        if (rx_pulse_gap == 0) begin
          pkt_out_ready = 1'b1;
          rx_pulse_gap = 1 + $urandom_range(3);
        end else begin
          pkt_out_ready = 1'b0;
          rx_pulse_gap--;
        end
      end
      2: pkt_out_ready = $urandom_range(1) == 1;
      default: pkt_out_ready = 1'b0;
    endcase

    if (dut_reset) begin
      if (!rx_reset_handled) begin
        rx_cut_length = rx_in_packet ? rx_current.word.size() : -1;
        rx_in_packet = 1'b0;
        rx_resync_count = 0;
        rx_notice_due = 1'b1;
        rx_reset_handled = 1'b1;
      end
      if (pkt_out_valid !== 1'b0) fail("pkt_out_valid not low in reset");
      if (pkt_in_ready !== 1'b0) fail("pkt_in_ready not low in reset");
      if (sample_ready !== 1'b0) fail("sample_ready not low in reset");
      rx_hold_pending = 1'b0;
    end else if (reset_seen) begin
      rx_reset_handled = 1'b0;
      if ($isunknown({sample_ready, pkt_in_ready, pkt_out_valid})) fail("unknown value on a control output");
      if (pkt_out_valid === 1'b1 && $isunknown(pkt_out_data)) fail("unknown value on pkt_out_data");

      // a word on offer must stay until it is taken
      if (rx_hold_pending && (pkt_out_valid !== 1'b1 || pkt_out_data !== rx_hold_data))
        fail($sformatf("pkt_out word %08h withdrawn before it was taken", rx_hold_data));
      rx_hold_pending = pkt_out_valid && !pkt_out_ready;
      rx_hold_data = pkt_out_data;

      if (rx_in_packet && rx_current.word[0][23:20] == OP_MEM_DATA) check_mem_data_gap();
      if (pkt_out_valid && pkt_out_ready) monitor_word(pkt_out_data, cycle + 1);
    end
  end

  task automatic get_reply(output packet p, input int timeout = 20_000);
    int waited;
    waited = 0;
    while (reply_queue.size() == 0) begin
      @(negedge clk);
      if (tx_queue.size() == 0) waited++;
      if (waited == timeout) begin
        fail("no reply packet arrived");
        p = null;
        return;
      end
    end
    p = reply_queue.pop_front();
  endtask

  task automatic expect_no_reply(input int cycles);
    repeat (cycles) @(negedge clk);
    while (reply_queue.size() != 0) begin
      packet p;
      p = reply_queue.pop_front();
      fail($sformatf("unexpected reply %08h %08h", p.word[0], p.word[1]));
    end
  endtask

  // ==========================================================================
  // Register and memory access
  // ==========================================================================

  task automatic reg_write(input logic [7:0] index, input logic [31:0] value);
    send(header(OP_REG_WRITE, 4'd0, index));
    send(value);
  endtask

  task automatic reg_read(input logic [7:0] index, output logic [31:0] value);
    packet p;
    send(header(OP_REG_READ, 4'd0, index));
    get_reply(p);
    value = 'x;
    if (p == null) return;
    if (p.word.size() != 2 || p.word[0] != header(OP_REG_DATA, 4'd0, index))
      fail($sformatf("register %02h read answered by %08h, %0d words", index, p.word[0], p.word.size()));
    else
      value = p.word[1];
  endtask

  task automatic reg_check(input logic [7:0] index, input logic [31:0] expected);
    logic [31:0] value;
    reg_read(index, value);
    if (value !== expected) fail($sformatf("register %02h reads %08h, expected %08h", index, value, expected));
  endtask

  task automatic expect_error(input logic [7:0] code, input logic [31:0] detail, input string what);
    packet p;
    get_reply(p);
    if (p == null) begin
      fail($sformatf("%s: no error packet", what));
      return;
    end
    if (p.word[0] != header(OP_ERROR, 4'd0, code) || p.word[1] != detail)
      fail($sformatf("%s: got %08h %08h, expected error %0d with %08h", what, p.word[0], p.word[1], code, detail));
  endtask

  logic [31:0] shadow [0:9][0:511];

  task automatic mem_write(input int memory, input int row, input logic [31:0] data[$]);
    send(header(OP_MEM_WRITE, 4'(memory), 8'd0));
    send(mem_argument(row, data.size()));
    foreach (data[i]) send(data[i]);
  endtask

  task automatic mem_read(input int memory, input int row, input int words, output logic [31:0] data[$]);
    packet p;
    data = {};
    send(header(OP_MEM_READ, 4'(memory), 8'd0));
    send(mem_argument(row, words));
    get_reply(p);
    if (p == null) return;
    if (p.word[0] != header(OP_MEM_DATA, 4'(memory), 8'd0) || p.word[1] != mem_argument(row, words) || p.word.size() != words + 2) begin
      fail($sformatf("memory %0d read of %0d words at row %0d answered by %08h %08h, %0d words",
                     memory, words, row, p.word[0], p.word[1], p.word.size()));
      return;
    end
    for (int i = 0; i < words; i++) data.push_back(p.word[2 + i]);
  endtask

  task automatic mem_check(input int memory, input int row, input int words);
    logic [31:0] data[$];
    int          wrong;
    mem_read(memory, row, words, data);
    if (data.size() != words) return;
    wrong = 0;
    for (int i = 0; i < words; i++) begin
      if (data[i] !== shadow[memory][row + i]) begin
        if (wrong == 0) fail($sformatf("memory %0d row %0d reads %08h, expected %08h", memory, row + i, data[i], shadow[memory][row + i]));
        wrong++;
      end
    end
    if (wrong > 1) fail($sformatf("memory %0d: %0d rows wrong in total", memory, wrong));
  endtask

  // Test pattern that also contains words shaped like resync words and headers
  function automatic logic [31:0] pattern(input int memory, input int row, input int phase);
    logic [31:0] word;
    word = (32'(memory) << 28) ^ (32'(row) * 32'h9E3779B1) ^ (32'(phase) * 32'h7F4A7C15);
    if (row % 61 == 7) word = RESYNC;
    if (row % 61 == 8) word = header(OP_REG_WRITE, 4'd0, REG_THRESHOLD);
    if (row % 61 == 9) word = header(OP_MEM_WRITE, 4'(memory), 8'd0);
    if (memory <= 1) word[31:24] = 8'd0;
    return word;
  endfunction

  task automatic fill_memory(input int memory, input int row, input int words, input int phase);
    logic [31:0] data[$];
    data = {};
    for (int i = 0; i < words; i++) begin
      data.push_back(pattern(memory, row + i, phase));
      shadow[memory][row + i] = pattern(memory, row + i, phase);
    end
    mem_write(memory, row, data);
  endtask

  // ==========================================================================
  // Reset
  // ==========================================================================

  // rst_n changes a quarter period after a falling edge, so every falling-edge
  // process sees it settled and the reset edges are well defined.
  task automatic pulse_reset(input int low_cycles);
    @(negedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    repeat (low_cycles) @(negedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
  endtask

  task automatic wait_reset_end();
    while (!dut_reset) @(negedge clk);
    while (dut_reset) @(negedge clk);
  endtask

  task automatic wait_notice(input int previous);
    int waited;
    waited = 0;
    while (notice_count == previous) begin
      @(negedge clk);
      waited++;
      if (waited == 5_000) begin
        fail("no reset notice after reset");
        return;
      end
    end
  endtask

  // ==========================================================================
  // Sample stream
  // ==========================================================================

  logic [23:0] sample_memory [0:MAX_SAMPLES-1];
  int          sample_total = 0;
  int          sample_index = 0;
  int          sample_interval = 1;
  longint      sample_start = 0;
  bit          sample_active = 1'b0;
  bit          sample_offer_taken = 1'b0;
  int          sample_ready_low = 0;
  int          sample_ready_low_max = 0;
  longint      block_end_cycle [0:MAX_SAMPLES/256-1];
  longint      sample_first_cycle = 0;

  always @(negedge clk) begin
    if (sample_offer_taken) sample_valid = 1'b0;
    sample_offer_taken = 1'b0;
    if (dut_reset) begin
      sample_valid = 1'b0;
    end else if (sample_active && !sample_valid && sample_index < sample_total
                 && cycle >= sample_start + longint'(sample_index) * sample_interval) begin
      sample_data = sample_memory[sample_index];
      sample_valid = 1'b1;
    end
    if (sample_valid && sample_ready && !dut_reset) begin
      sample_offer_taken = 1'b1;
      if (sample_index == 0) sample_first_cycle = cycle + 1;
      if (sample_index % 256 == 255) block_end_cycle[sample_index / 256] = cycle + 1;
      sample_index++;
    end

    // ready must not stay low for a sample period while the stream runs
    if (sample_active && sample_index < sample_total && !dut_reset) begin
      if (sample_ready) begin
        sample_ready_low = 0;
      end else begin
        sample_ready_low++;
        if (sample_ready_low > sample_ready_low_max) sample_ready_low_max = sample_ready_low;
        if (sample_ready_low == 400) fail("sample_ready low for 400 cycles while samples arrive");
      end
    end else begin
      sample_ready_low = 0;
    end
  end

  function automatic bit stream_running();
    return sample_active && sample_index < sample_total;
  endfunction

  task automatic start_stream(input int first, input int total, input int interval);
    sample_index = first;
    sample_total = total;
    sample_interval = interval;
    sample_start = cycle + 1 - longint'(first) * interval;
    sample_active = 1'b1;
  endtask

  task automatic wait_stream_done();
    while (sample_index < sample_total) @(negedge clk);
    @(negedge clk);
    sample_active = 1'b0;
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [31:0] case_parameters [0:5];
  logic [31:0] config_words [0:MAX_CONFIG-1];
  logic [31:0] expected_words [0:MAX_RESULTS*11-1];
  int          config_count;
  int          case_samples;
  int          case_results;
  int          case_interval;
  int          case_first_block;
  logic [31:0] case_overruns;

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    foreach (case_parameters[i]) case_parameters[i] = '0;
    if (!file_exists({folder, "case.hex"}) || !file_exists({folder, "config.hex"})
        || !file_exists({folder, "samples.hex"}) || !file_exists({folder, "results.hex"}))
      abort_bench({"case files missing in ", folder});
    $readmemh({folder, "case.hex"}, case_parameters);
    config_count     = int'(case_parameters[0]);
    case_samples     = int'(case_parameters[1]);
    case_results     = int'(case_parameters[2]);
    case_interval    = int'(case_parameters[3]);
    case_first_block = int'(case_parameters[4]);
    case_overruns    = case_parameters[5];
    if (config_count == 0 || config_count > MAX_CONFIG || case_samples < 768 || case_samples > MAX_SAMPLES
        || case_results > MAX_RESULTS || case_interval == 0)
      abort_bench($sformatf("case %s has unusable parameters", name));
    $readmemh({folder, "config.hex"}, config_words, 0, config_count - 1);
    $readmemh({folder, "samples.hex"}, sample_memory, 0, case_samples - 1);
    if (case_results > 0) $readmemh({folder, "results.hex"}, expected_words, 0, case_results * 11 - 1);
    $display("case %s: %0d config words, %0d samples at interval %0d, %0d result packets",
             name, config_count, case_samples, case_interval, case_results);
  endtask

  // Scenario of every case: resync run, configuration, run bit, stream
  task automatic configure_and_run();
    logic [31:0] status;
    int          tries;
    send_resync(RESYNC_RUN);
    for (int i = 0; i < config_count; i++) send(config_words[i]);
    reg_write(REG_CONTROL, 32'd1);
    wait_sent();
    tries = 0;
    do begin
      reg_read(REG_STATUS, status);
      tries++;
    end while (status[0] !== 1'b0 && tries < 20);
    if (status !== (STATUS_RUN | STATUS_ALIGNED)) fail($sformatf("STATUS after the run bit reads %08h", status));
    expect_no_reply(4);
  endtask

  // A flagged packet is compared with the unflagged expectation, so its
  // header differs in the flag and in the check byte.
  task automatic compare_result(input packet p, input int expected_index, input bit flagged = 1'b0);
    int          wrong;
    logic [31:0] expected;
    wrong = 0;
    for (int w = 0; w < 11; w++) begin
      expected = expected_words[expected_index * 11 + w];
      if (w == 0 && flagged) expected = expected ^ 32'h00010001;
      if (p.word[w] !== expected) begin
        if (wrong == 0)
          fail($sformatf("result packet of block %0d word %0d is %08h, expected %08h",
                         p.word[1], w, p.word[w], expected));
        wrong++;
      end
    end
    if (wrong == 0) $display("result block %0d matches (%0d arrivals)", p.word[1], p.word[0][15:8]);
  endtask

  task automatic wait_result_of(input int block, input int timeout);
    longint limit;
    bit     found;
    limit = cycle + timeout;
    found = 1'b0;
    while (!found && cycle < limit) begin
      @(negedge clk);
      foreach (results[i]) if (int'(results[i].word[1]) >= block) found = 1'b1;
    end
    if (!found) fail($sformatf("no result packet for block %0d", block));
  endtask

  // ==========================================================================
  // Data runs
  // ==========================================================================

  // With skipping, a packet is compared only when at most one block
  // completed while it was processed: the second one overwrites the oldest
  // ring block that it still reads.
  task automatic run_data_case(input string name, input bit skipping);
    int          last_block;
    int          gaps;
    int          compared;
    int          previous;
    longint      latency;
    longint      latency_max;
    logic [31:0] value;
    load_case(skipping ? "workload" : name);
    if (skipping) begin
      case_interval = 1;
      $display("stream of the workload case at interval 1");
    end
    watchdog_cycles = cycle + 200_000 + longint'(case_samples) * case_interval + 250_000;
    configure_and_run();
    start_stream(0, case_samples, case_interval);
    wait_stream_done();
    last_block = case_samples / 256 - 1;
    wait_result_of(last_block, 250_000);
    repeat (200) @(negedge clk);

    // results
    gaps = 0;
    compared = 0;
    previous = case_first_block - 1;
    latency_max = 0;
    foreach (results[i]) begin
      int block;
      int completed;
      bit flag;
      block = int'(results[i].word[1]);
      flag = results[i].word[0][16];
      if (i == 0 && block != case_first_block) fail($sformatf("first result is block %0d, expected %0d", block, case_first_block));
      if (block <= previous || block > last_block) fail($sformatf("result block %0d follows block %0d", block, previous));
      if (flag != (block > previous + 1)) fail($sformatf("result block %0d overrun flag %0d after block %0d", block, flag, previous));
      if (i > 0 && block > previous + 1) gaps += block - previous - 1;
      previous = block;
      if (block < 0 || block > last_block) continue;
      latency = results[i].first_cycle - block_end_cycle[block];
      if (latency > latency_max) latency_max = latency;
      if (!skipping) begin
        if (i < case_results) compare_result(results[i], i);
        continue;
      end
      completed = 0;
      for (int b = block + 1; b <= last_block; b++) if (block_end_cycle[b] < results[i].first_cycle) completed++;
      for (int e = 0; e < case_results; e++) begin
        if (expected_words[e * 11 + 1] == 32'(block) && completed <= 1) begin
          compare_result(results[i], e, flag);
          compared++;
        end
      end
      if (completed > 1) $display("result block %0d not compared, %0d blocks completed meanwhile", block, completed);
    end
    if (!skipping && results.size() != case_results)
      fail($sformatf("%0d result packets, expected %0d", results.size(), case_results));
    if (skipping && compared == 0) fail("no result packet could be compared");
    if (skipping && gaps == 0) fail("the stream skipped no block");

    // counters
    reg_check(REG_BLOCKS, 32'(case_samples / 256));
    reg_read(REG_OVERRUNS, value);
    if (value !== 32'(gaps)) fail($sformatf("OVERRUNS reads %0d, the result packets skip %0d blocks", value, gaps));
    if (!skipping && case_overruns != 32'hFFFFFFFF && value !== case_overruns)
      fail($sformatf("OVERRUNS reads %0d, the case expects %0d", value, case_overruns));
    $display("%0d result packets, %0d skipped blocks, longest sample_ready low %0d cycles, block latency %0d cycles",
             results.size(), gaps, sample_ready_low_max, latency_max);
    if (name == "workload") $display("FIGURE block_cycles %0d", latency_max);
  endtask

  // Cases after the first start from a fresh reset, with the result lists
  // cleared. Memory contents are kept, and the configuration is sent again.
  task automatic run_data_cases(input string names[$]);
    int notices;
    foreach (names[i]) begin
      if (i > 0) begin
        expect_no_reply(20);
        wait_sent();
        notices = notice_count;
        pulse_reset(6);
        wait_reset_end();
        wait_notice(notices);
        results = {};
        result_queue = {};
      end
      run_data_case(names[i], 1'b0);
    end
  endtask

  // ==========================================================================
  // memories: every register and every memory through packets
  // ==========================================================================

  task automatic test_memories();
    logic [31:0] data[$];
    watchdog_cycles = 200_000;
    send_resync(RESYNC_RUN);
    read_back_to_back();

    // reset values
    reg_check(REG_CONTROL, 32'h0);
    reg_check(REG_STATUS, STATUS_HALTED | STATUS_ALIGNED);
    reg_check(REG_BLOCKS, 32'h0);
    reg_check(REG_OVERRUNS, 32'h0);
    reg_check(REG_THRESHOLD, 32'h400);
    reg_check(REG_PLANE_SHIFT, 32'h24);
    reg_check(REG_ID, ID_VALUE);
    for (int h = 0; h < 12; h++) reg_check(REG_SCALE0 + 8'(h), 32'h8101);

    // writable fields, a data word equal to the resync word included
    reg_write(REG_THRESHOLD, RESYNC);
    reg_write(REG_PLANE_SHIFT, 32'hFFFFFFC7);
    reg_write(REG_CONTROL, 32'hFFFFFFFE);
    for (int h = 0; h < 12; h++) reg_write(REG_SCALE0 + 8'(h), 32'h8101 + 32'(h) * 32'h500);
    reg_check(REG_THRESHOLD, 32'h00005A5A);
    reg_check(REG_PLANE_SHIFT, 32'h07);
    reg_check(REG_CONTROL, 32'h0);
    for (int h = 0; h < 12; h++) reg_check(REG_SCALE0 + 8'(h), 32'h8101 + 32'(h) * 32'h500);
    reg_write(REG_THRESHOLD, 32'h0000FFFF);
    reg_write(REG_PLANE_SHIFT, 32'h0);
    reg_check(REG_THRESHOLD, 32'h0000FFFF);
    reg_check(REG_PLANE_SHIFT, 32'h0);

    // read-only registers ignore writes
    reg_write(REG_STATUS, 32'hFFFFFFFF);
    reg_write(REG_BLOCKS, 32'h1234);
    reg_write(REG_OVERRUNS, 32'h77);
    reg_write(REG_ID, 32'h0);
    expect_no_reply(60);
    reg_check(REG_STATUS, STATUS_HALTED | STATUS_ALIGNED);
    reg_check(REG_BLOCKS, 32'h0);
    reg_check(REG_OVERRUNS, 32'h0);
    reg_check(REG_ID, ID_VALUE);

    // scale bounds
    reg_write(REG_SCALE0 + 8'd5, 32'h8101);
    reg_write(REG_SCALE0 + 8'd6, 32'hBE60);
    expect_no_reply(40);
    reg_check(REG_SCALE0 + 8'd5, 32'h8101);
    reg_check(REG_SCALE0 + 8'd6, 32'hBE60);
    reg_write(REG_SCALE0 + 8'd5, 32'h8100);
    expect_error(ERR_BAD_VALUE, 32'h8100, "scale 0x8100");
    reg_write(REG_SCALE0 + 8'd6, 32'hBE61);
    expect_error(ERR_BAD_VALUE, 32'hBE61, "scale 0xBE61");
    reg_write(REG_SCALE0 + 8'd7, 32'h0000);
    expect_error(ERR_BAD_VALUE, 32'h0000, "scale 0");
    reg_write(REG_SCALE0 + 8'd11, 32'hFFFF);
    expect_error(ERR_BAD_VALUE, 32'hFFFF, "scale 0xFFFF");
    reg_check(REG_SCALE0 + 8'd5, 32'h8101);
    reg_check(REG_SCALE0 + 8'd6, 32'hBE60);
    reg_check(REG_SCALE0 + 8'd7, 32'h8101 + 7 * 32'h500);
    reg_check(REG_SCALE0 + 8'd11, 32'h8101 + 11 * 32'h500);

    // indices outside the map
    send(header(OP_REG_READ, 4'd0, 8'h07));
    expect_error(ERR_BAD_INDEX, header(OP_REG_READ, 4'd0, 8'h07), "read of index 07");
    send(header(OP_REG_READ, 4'd0, 8'h0F));
    expect_error(ERR_BAD_INDEX, header(OP_REG_READ, 4'd0, 8'h0F), "read of index 0F");
    send(header(OP_REG_READ, 4'd0, 8'h1C));
    expect_error(ERR_BAD_INDEX, header(OP_REG_READ, 4'd0, 8'h1C), "read of index 1C");
    send(header(OP_REG_READ, 4'd0, 8'hFF));
    expect_error(ERR_BAD_INDEX, header(OP_REG_READ, 4'd0, 8'hFF), "read of index FF");
    reg_write(8'h08, 32'h12345678);
    expect_error(ERR_BAD_INDEX, header(OP_REG_WRITE, 4'd0, 8'h08), "write of index 08");
    reg_write(8'h1C, 32'h8101);
    expect_error(ERR_BAD_INDEX, header(OP_REG_WRITE, 4'd0, 8'h1C), "write of index 1C");
    reg_check(REG_THRESHOLD, 32'h0000FFFF);

    // every memory written and read back whole
    for (int m = 0; m < 10; m++) fill_memory(m, 0, memory_depth(m), 1);
    for (int m = 0; m < 10; m++) mem_check(m, 0, memory_depth(m));

    // partial bursts
    fill_memory(2, 5, 1, 2);
    fill_memory(3, 253, 3, 2);
    fill_memory(6, 17, 100, 2);
    fill_memory(9, 511, 1, 2);
    fill_memory(0, 300, 37, 2);
    mem_check(2, 4, 3);
    mem_check(3, 253, 3);
    mem_check(6, 0, 200);
    mem_check(9, 510, 2);
    mem_check(0, 299, 39);
    mem_check(4, 255, 1);

    // rows beyond the end and memory numbers above 9
    send(header(OP_MEM_READ, 4'd10, 8'd0));
    send(mem_argument(0, 1));
    expect_error(ERR_BAD_RANGE, mem_argument(0, 1), "read of memory 10");
    send(header(OP_MEM_READ, 4'd15, 8'd0));
    send(mem_argument(3, 4));
    expect_error(ERR_BAD_RANGE, mem_argument(3, 4), "read of memory 15");
    send(header(OP_MEM_READ, 4'd2, 8'd0));
    send(mem_argument(200, 57));
    expect_error(ERR_BAD_RANGE, mem_argument(200, 57), "read past the end of coef0");
    send(header(OP_MEM_READ, 4'd7, 8'd0));
    send(mem_argument(511, 2));
    expect_error(ERR_BAD_RANGE, mem_argument(511, 2), "read past the end of plane0");
    send(header(OP_MEM_READ, 4'd5, 8'd0));
    send(mem_argument(300, 1));
    expect_error(ERR_BAD_RANGE, mem_argument(300, 1), "read of row 300 in work1");
    data = {};
    for (int i = 0; i < 11; i++) data.push_back(32'hDEAD0000 + 32'(i));
    mem_write(4, 250, data);
    expect_error(ERR_BAD_RANGE, mem_argument(250, 11), "write past the end of work0");
    mem_write(12, 0, data);
    expect_error(ERR_BAD_RANGE, mem_argument(0, 11), "write to memory 12");
    data = {};
    for (int i = 0; i < 512; i++) data.push_back(32'hBEEF0000 + 32'(i));
    mem_write(8, 1, data);
    expect_error(ERR_BAD_RANGE, mem_argument(1, 512), "write of 512 rows from row 1");
    reg_check(REG_STATUS, STATUS_HALTED | STATUS_ALIGNED);

    // nothing changed by the refused packets
    for (int m = 0; m < 10; m++) mem_check(m, 0, memory_depth(m));
    expect_no_reply(100);
    test_ring_reads();
  endtask

  // A 24-word coef0 burst read back with pkt_out_ready high in every cycle
  // must leave its header, argument and data words in consecutive cycles.
  // Rows 68 to 70 hold words shaped like a resync word and like headers.
  task automatic read_back_to_back();
    packet p;
    int    wrong;
    fill_memory(2, 60, 24, 6);
    send(header(OP_MEM_READ, 4'd2, 8'd0));
    send(mem_argument(60, 24));
    get_reply(p);
    if (p == null) return;
    if (p.word[0] != header(OP_MEM_DATA, 4'd2, 8'd0) || p.word[1] != mem_argument(60, 24) || p.word.size() != 26) begin
      fail($sformatf("coef0 read of 24 words at row 60 answered by %08h %08h, %0d words", p.word[0], p.word[1], p.word.size()));
      return;
    end
    if (p.last_cycle - p.first_cycle != 25 || p.gap_cycles != 0)
      fail($sformatf("coef0 read of 24 words: the 26 words left over %0d cycles, %0d without a word",
                     p.last_cycle - p.first_cycle + 1, p.gap_cycles));
    else
      $display("coef0 read of 24 words left in 26 consecutive cycles");
    wrong = 0;
    for (int i = 0; i < 24; i++) begin
      if (p.word[2 + i] !== shadow[2][60 + i]) begin
        if (wrong == 0) fail($sformatf("coef0 row %0d reads %08h, expected %08h", 60 + i, p.word[2 + i], shadow[2][60 + i]));
        wrong++;
      end
    end
    if (wrong > 1) fail($sformatf("coef0: %0d of 24 rows wrong in total", wrong));
  endtask

  // Sample n carries n itself, so every ring word tells the row that it
  // came from. A read that meets a stream write and is not held back
  // returns a word of another row.
  task automatic ring_read_check(input int memory, input int row, input int words);
    logic [31:0] data[$];
    int          wrong;
    int          sample;
    mem_read(memory, row, words, data);
    if (data.size() != words) return;
    wrong = 0;
    for (int i = 0; i < words; i++) begin
      sample = int'(data[i][23:0]);
      if (data[i][31:24] != 8'd0 || sample % 1024 != 2 * (row + i) + memory || sample >= sample_index) begin
        if (wrong == 0) fail($sformatf("ring%0d row %0d reads %08h during the stream (%0d samples sent)",
                                       memory, row + i, data[i], sample_index));
        wrong++;
      end
    end
    if (wrong > 1) fail($sformatf("ring%0d: %0d rows wrong in total", memory, wrong));
  endtask

  task automatic test_ring_reads();
    int reads;
    for (int i = 0; i < MAX_SAMPLES; i++) sample_memory[i] = 24'(i);
    start_stream(0, 8192, 1);
    while (sample_index < 1024) @(negedge clk);
    reads = 0;
    while (sample_index < 7000) begin
      ring_read_check(1, 0, 512);
      ring_read_check(0, 0, 512);
      ring_read_check(1, 3 * reads + 1, 37);
      ring_read_check(0, 3 * reads + 2, 40);
      reads += 4;
    end
    wait_stream_done();
    $display("%0d ring reads against a stream of one sample per cycle, %0d cycles without a word",
             reads, rx_exempt_gaps);
    reg_check(REG_STATUS, STATUS_HALTED | STATUS_ALIGNED);
    expect_no_reply(100);
  endtask

  // ==========================================================================
  // reset_in: reset in the middle of a memory write burst
  // ==========================================================================

  task automatic test_reset_in();
    packet       p;
    watchdog_cycles = 300_000;
    send_resync(RESYNC_RUN);
    fill_memory(7, 0, 512, 5);
    mem_check(7, 0, 512);

    for (int round = 0; round < 4; round++) begin
      logic [31:0] burst[$];
      logic [31:0] rest[$];
      logic [31:0] data[$];
      int          cut_after;
      int          accepted;
      int          notices;
      int          kept;
      int          changed;
      longint      offered;
      string       what;

      // cut after the header, the first, a middle and the last data word
      case (round)
        0: begin cut_after = -2; what = "reset after the header"; end
        1: begin cut_after = 0;  what = "reset after the first data word"; end
        2: begin cut_after = 31; what = "reset after a middle data word"; end
        default: begin cut_after = 63; what = "reset after the last data word"; end
      endcase
      burst = {};
      for (int i = 0; i < 64; i++) burst.push_back(32'hC0DE0000 ^ (32'(i) * 32'h01010101) ^ (32'(round) << 12));

      wait_sent();
      tx_pause = 1'b1;
      send(header(OP_MEM_WRITE, 4'd7, 8'd0));
      send(mem_argument(100, 64));
      foreach (burst[i]) send(burst[i]);
      accepted = cut_after + 3;
      tx_limit = tx_taken + accepted;
      tx_pause = 1'b0;
      while (tx_taken < tx_limit || pkt_in_valid) @(negedge clk);
      tx_pause = 1'b1;
      tx_limit = -1;
      rest = tx_queue;
      tx_queue = {};
      notices = notice_count;
      pulse_reset(6);

      // the rest of the burst follows in the first cycle after reset
      if (rest.size() == 0) begin
        rest.push_back(header(OP_REG_WRITE, 4'd0, REG_THRESHOLD));
        rest.push_back(32'h00001111);
      end
      foreach (rest[i]) send(rest[i]);
      tx_pause = 1'b0;
      wait_reset_end();
      offered = cycle;
      while (tx_last_cycle <= offered) @(negedge clk);
      if (tx_last_cycle > offered + 4)
        fail($sformatf("%s: first word after reset taken %0d cycles after it was offered", what, tx_last_cycle - offered));
      wait_sent();

      // resync, then the discarded count and a register that the dropped write names
      send_resync(RESYNC_RUN);
      send(header(OP_REG_READ, 4'd0, REG_THRESHOLD));
      wait_notice(notices);
      expect_error(ERR_DISCARDED, 32'(rest.size()), {what, ": DISCARDED count"});
      get_reply(p);
      if (p == null || p.word[0] != header(OP_REG_DATA, 4'd0, REG_THRESHOLD) || p.word[1] != 32'h400)
        fail($sformatf("%s: THRESHOLD read after recovery wrong", what));
      if (rx_cut_length != -1) fail($sformatf("%s: an outbound packet was cut", what));

      // the words written before the reset are kept, nothing else changed
      mem_read(7, 0, 512, data);
      if (data.size() == 512) begin
        kept = 0;
        while (kept < 64 && data[100 + kept] === burst[kept]) kept++;
        changed = 0;
        for (int row = 0; row < 512; row++) begin
          logic [31:0] expected;
          expected = (row >= 100 && row < 100 + kept) ? burst[row - 100] : shadow[7][row];
          if (data[row] !== expected) begin
            if (changed == 0) fail($sformatf("%s: plane0 row %0d reads %08h, expected %08h (%0d burst words kept)",
                                             what, row, data[row], expected, kept));
            changed++;
          end
        end
        if (kept > 0 && kept > cut_after + 1) fail($sformatf("%s: %0d burst words written, only %0d were sent", what, kept, cut_after + 1));
        $display("%s: %0d words discarded, %0d of %0d burst words kept", what, rest.size(), kept, cut_after + 1 > 0 ? cut_after + 1 : 0);
        for (int row = 0; row < kept; row++) shadow[7][100 + row] = burst[row];
      end
    end
    expect_no_reply(100);
    reset_with_stalled_input();
  endtask

  // Reads against a stopped packet-out link stall the decoder with words
  // waiting in its input skid buffer and on the link. None of them may be
  // executed or counted as discarded after the reset.
  task automatic reset_with_stalled_input();
    packet p;
    int    notices;
    wait_sent();
    rx_ready_mode = 3;
    for (int i = 0; i < 8; i++) begin
      send(header(OP_REG_READ, 4'd0, REG_ID));
      reg_write(REG_THRESHOLD, 32'h00006000 + 32'(i));
    end
    repeat (200) @(negedge clk);
    if (tx_queue.size() == 0 || !pkt_in_valid || pkt_in_ready)
      fail("the decoder did not stall while packet-out was stopped");
    $display("reset with %0d words waiting to go in", tx_queue.size() + 1);
    tx_pause = 1'b1;
    tx_queue = {};
    notices = notice_count;
    pulse_reset(6);
    rx_ready_mode = 0;
    wait_reset_end();
    tx_pause = 1'b0;
    if (reply_queue.size() != 0) fail("a read response left while packet-out was stopped");
    reply_queue = {};

    send_resync(RESYNC_RUN);
    send(header(OP_REG_READ, 4'd0, REG_THRESHOLD));
    wait_notice(notices);
    get_reply(p);
    if (p == null || p.word[0] != header(OP_REG_DATA, 4'd0, REG_THRESHOLD) || p.word[1] != 32'h400)
      fail($sformatf("first reply after a reset with stalled input is %08h %08h, expected THRESHOLD = 400",
                     p == null ? 32'hx : p.word[0], p == null ? 32'hx : p.word[1]));
    reg_check(REG_STATUS, STATUS_HALTED | STATUS_ALIGNED);
    expect_no_reply(100);
  endtask

  // ==========================================================================
  // reset_out: reset while a read response is on its way out
  // ==========================================================================

  task automatic test_reset_out();
    logic [31:0] data[$];
    packet       p;
    int          notices;
    longint      words_seen;
    longint      offered;
    watchdog_cycles = 100_000;
    send_resync(RESYNC_RUN);
    fill_memory(8, 0, 512, 3);
    reg_write(REG_THRESHOLD, 32'h2222);
    wait_sent();
    expect_no_reply(40);

    // cut a MEM_DATA packet of 514 words after about 200 words, with samples
    // arriving throughout
    for (int i = 0; i < 1024; i++) sample_memory[i] = 24'(32'(i) * 32'h00A3C5B7 ^ 32'h00555555);
    start_stream(0, 1024, 3);
    send(header(OP_MEM_READ, 4'd8, 8'd0));
    send(mem_argument(0, 512));
    words_seen = rx_words;
    while (rx_words < words_seen + 200) @(negedge clk);
    notices = notice_count;
    pulse_reset(5);
    send_resync(RESYNC_RUN);
    send(header(OP_REG_READ, 4'd0, REG_THRESHOLD));
    start_stream(0, 300, 1);
    wait_reset_end();
    offered = cycle;
    if (rx_cut_length < 2 || rx_cut_length >= 514)
      fail($sformatf("MEM_DATA packet not cut by the reset (%0d words seen)", rx_cut_length));
    else
      $display("MEM_DATA packet cut after %0d of 514 words", rx_cut_length);

    // resync run and notice, then normal service
    wait_notice(notices);
    $display("reset notice %0d cycles after reset ended", notice_cycle - offered);
    get_reply(p);
    if (p == null || p.word[0] != header(OP_REG_DATA, 4'd0, REG_THRESHOLD) || p.word[1] != 32'h400)
      fail("THRESHOLD after reset is not its reset value");
    mem_check(8, 0, 512);

    // the stream restarts at sample 0 in the first cycle after reset
    wait_stream_done();
    if (sample_first_cycle > offered + 4)
      fail($sformatf("first sample after reset taken %0d cycles after it was offered", sample_first_cycle - offered));
    reg_check(REG_BLOCKS, 32'd1);
    for (int i = 0; i < 300; i++) shadow[i % 2][i / 2] = {8'd0, sample_memory[i]};
    mem_check(0, 0, 150);
    mem_check(1, 0, 150);
    expect_no_reply(100);
  endtask

  // ==========================================================================
  // backpressure: ready pulses on packet-out, gaps on packet-in
  // ==========================================================================

  function automatic bit rows_match(input packet p, input int memory, input int row, input int words);
    for (int i = 0; i < words; i++) if (p.word[2 + i] !== shadow[memory][row + i]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic reg_read_after_error_pending(input logic [7:0] index, input logic [7:0] code, input logic [31:0] detail);
    packet p;
    get_reply(p);
    if (p == null || p.word[0] != header(OP_REG_DATA, 4'd0, index))
      fail("read response missing after the stop");
    expect_error(code, detail, "error held behind a read response");
  endtask

  task automatic reg_read_pending(input logic [7:0] index, input logic [31:0] value);
    packet p;
    get_reply(p);
    if (p == null || p.word[0] != header(OP_REG_DATA, 4'd0, index) || p.word[1] != value)
      fail($sformatf("register %02h read answered by %08h %08h", index, p == null ? 32'hx : p.word[0], p == null ? 32'hx : p.word[1]));
  endtask

  task automatic test_backpressure();
    int          order_start;
    int          errors_seen;
    int          reads_seen;
    logic [31:0] value;
    longint      stalled;
    longint      offered;
    load_case("many");
    watchdog_cycles = 400_000;

    // configuration and a memory image with gaps on the input
    tx_gap_percent = 50;
    send_resync(RESYNC_RUN);
    for (int i = 0; i < config_count; i++) send(config_words[i]);
    fill_memory(7, 0, 512, 9);
    fill_memory(4, 0, 256, 9);

    // read responses with single-cycle ready pulses
    rx_ready_mode = 1;
    mem_check(7, 0, 512);
    mem_check(4, 0, 256);
    mem_check(7, 100, 1);
    reg_check(REG_ID, ID_VALUE);

    // a response is offered while packet-out is stopped
    tx_gap_percent = 0;
    wait_sent();
    expect_no_reply(40);
    rx_ready_mode = 3;
    @(negedge clk);
    if (pkt_out_valid) fail("pkt_out_valid high with no packet due");
    send(header(OP_REG_READ, 4'd0, REG_STATUS));
    wait_sent();
    offered = tx_last_cycle;
    while (!pkt_out_valid && cycle < offered + 40) @(negedge clk);
    if (!pkt_out_valid) fail("no response offered within 40 cycles of a read while pkt_out_ready is low");
    else $display("response offered %0d cycles after the read while pkt_out_ready is low", cycle - offered);
    rx_ready_mode = 1;
    reg_read_pending(REG_STATUS, STATUS_HALTED | STATUS_ALIGNED);

    // responses pile up while packet-out is stopped
    rx_ready_mode = 3;
    for (int i = 0; i < 12; i++) send(header(OP_REG_READ, 4'd0, (i % 2 == 0) ? REG_ID : REG_PLANE_SHIFT));
    repeat (600) @(negedge clk);
    if (tx_queue.size() == 0 && !pkt_in_valid) fail("twelve reads went in while packet-out was stopped");
    stalled = tx_queue.size();
    rx_ready_mode = 1;
    for (int i = 0; i < 12; i++) begin
      packet p;
      get_reply(p);
      if (p == null) break;
      if (i % 2 == 0 && (p.word[0] != header(OP_REG_DATA, 4'd0, REG_ID) || p.word[1] != ID_VALUE))
        fail($sformatf("read %0d answered by %08h %08h", i, p.word[0], p.word[1]));
      if (i % 2 == 1 && p.word[0] != header(OP_REG_DATA, 4'd0, REG_PLANE_SHIFT))
        fail($sformatf("read %0d answered by %08h %08h", i, p.word[0], p.word[1]));
    end
    $display("%0d reads held back while packet-out was stopped", stalled);

    // errors and memory reads queue up behind a stopped link, and each
    // class keeps its own order
    rx_ready_mode = 3;
    for (int i = 0; i < 3; i++) send(header(OP_REG_READ, 4'd0, 8'h07 + 8'(i)));
    send(header(OP_MEM_READ, 4'd7, 8'd0));
    send(mem_argument(0, 40));
    send(header(OP_MEM_READ, 4'd4, 8'd0));
    send(mem_argument(10, 5));
    send(header(OP_REG_READ, 4'd0, REG_ID));
    repeat (400) @(negedge clk);
    rx_ready_mode = 1;
    errors_seen = 0;
    reads_seen = 0;
    for (int i = 0; i < 6; i++) begin
      packet p;
      get_reply(p);
      if (p == null) break;
      if (p.word[0][23:20] == OP_ERROR) begin
        if (p.word[0] != header(OP_ERROR, 4'd0, ERR_BAD_INDEX) || p.word[1] != header(OP_REG_READ, 4'd0, 8'h07 + 8'(errors_seen)))
          fail($sformatf("error %0d is %08h %08h", errors_seen, p.word[0], p.word[1]));
        errors_seen++;
      end else begin
        case (reads_seen)
          0: if (p.word.size() != 42 || p.word[0] != header(OP_MEM_DATA, 4'd7, 8'd0) || !rows_match(p, 7, 0, 40))
               fail($sformatf("first queued read answered by %08h, %0d words", p.word[0], p.word.size()));
          1: if (p.word.size() != 7 || p.word[0] != header(OP_MEM_DATA, 4'd4, 8'd0) || !rows_match(p, 4, 10, 5))
               fail($sformatf("second queued read answered by %08h, %0d words", p.word[0], p.word.size()));
          default: if (p.word[0] != header(OP_REG_DATA, 4'd0, REG_ID) || p.word[1] != ID_VALUE)
               fail($sformatf("third queued read answered by %08h %08h", p.word[0], p.word[1]));
        endcase
        reads_seen++;
      end
    end
    if (errors_seen != 3 || reads_seen != 3) fail($sformatf("%0d errors and %0d reads after the stop", errors_seen, reads_seen));

    // a result packet under ready pulses and reads around it
    tx_gap_percent = 30;
    reg_write(REG_CONTROL, 32'd1);
    wait_sent();
    start_stream(0, 768, 1);
    wait_stream_done();
    repeat (300) @(negedge clk);
    reg_write(REG_CONTROL, 32'd0);
    for (int i = 0; i < 5; i++) begin
      reg_check(REG_ID, ID_VALUE);
      repeat (2_000) @(negedge clk);
    end

    // read response, error and result meet at packet boundaries
    rx_ready_mode = 3;
    order_start = packet_order.size();
    send(header(OP_REG_READ, 4'd0, REG_THRESHOLD));
    repeat (200) @(negedge clk);
    send(header(OP_REG_READ, 4'd0, 8'h07));
    while (cycle < block_end_cycle[2] + 105_000) @(negedge clk);
    if (results.size() != 0) fail("result packet sent while packet-out was stopped");
    rx_ready_mode = 1;
    wait_result_of(2, 5_000);
    if (packet_order.size() != order_start + 3 || packet_order[order_start] != OP_REG_DATA
        || packet_order[order_start + 1] != OP_ERROR || packet_order[order_start + 2] != OP_RESULT)
      fail("read response, error and result not sent in that order");
    reg_read_after_error_pending(REG_THRESHOLD, ERR_BAD_INDEX, header(OP_REG_READ, 4'd0, 8'h07));
    if (results.size() != 1) fail($sformatf("%0d result packets, expected 1", results.size()));
    else compare_result(results[0], 0);
    do reg_read(REG_STATUS, value);
    while (value[0] !== 1'b1 && cycle < watchdog_cycles - 1_000);
    reg_check(REG_STATUS, STATUS_HALTED | STATUS_ALIGNED);
    expect_no_reply(100);
  endtask

  // ==========================================================================
  // malformed: framing errors and recovery
  // ==========================================================================

  task automatic test_malformed();
    watchdog_cycles = 300_000;
    send_resync(RESYNC_RUN);
    reg_check(REG_STATUS, STATUS_HALTED | STATUS_ALIGNED);

    // bad marker, then a header-shaped payload word that must not run
    send(header(OP_REG_WRITE, 4'd0, REG_THRESHOLD) ^ 32'h01000000);
    send(32'h00001111);
    reg_write(REG_THRESHOLD, 32'h2222);
    send_resync(RESYNC_RUN);
    reg_read_after_error(ERR_DISCARDED, 32'd4, REG_THRESHOLD, 32'h400, "bad marker");
    reg_check(REG_STATUS, STATUS_HALTED | STATUS_ALIGNED);

    // bad check byte
    send(header(OP_REG_READ, 4'd0, REG_ID) ^ 32'h00000001);
    send_resync(RESYNC_RUN);
    reg_read_after_error(ERR_DISCARDED, 32'd1, REG_ID, ID_VALUE, "bad check");

    // unknown opcodes with a valid check byte, inbound and outbound kinds
    send(header(4'h0, 4'd0, REG_ID));
    send(header(4'h5, 4'd0, REG_ID));
    send(header(OP_REG_DATA, 4'd0, REG_ID));
    send(header(4'hF, 4'd0, REG_ID));
    send_resync(RESYNC_RUN);
    reg_read_after_error(ERR_DISCARDED, 32'd4, REG_ID, ID_VALUE, "unknown opcode");

    // a resync run one word short does not align
    send(32'hFFFFFFFF);
    send_resync(RESYNC_RUN - 1);
    reg_write(REG_THRESHOLD, 32'h3333);
    send_resync(7);
    send(header(OP_MEM_WRITE, 4'd6, 8'd0));
    send(mem_argument(0, 2));
    send(32'h1);
    send(32'h2);
    send_resync(RESYNC_RUN + 30);
    reg_read_after_error(ERR_DISCARDED, 32'd7, REG_THRESHOLD, 32'h400, "short resync run");

    // resync words between packets are ignored while aligned
    reg_write(REG_THRESHOLD, 32'h4444);
    send_resync(3);
    reg_write(REG_PLANE_SHIFT, 32'h11);
    send_resync(1);
    reg_check(REG_THRESHOLD, 32'h4444);
    reg_check(REG_PLANE_SHIFT, 32'h11);

    // the discarded count restarts and saturates at 65,535
    for (int i = 0; i < 65_540; i++) send(32'h0F0F0000 + 32'(i));
    send_resync(RESYNC_RUN);
    reg_read_after_error(ERR_DISCARDED, 32'd65535, REG_PLANE_SHIFT, 32'h11, "long discard");

    // garbage in the middle of a packet stream
    reg_write(REG_THRESHOLD, 32'h5555);
    send(header(OP_MEM_READ, 4'd3, 8'd0) ^ 32'h00F00000);
    send(mem_argument(0, 4));
    send_resync(RESYNC_RUN);
    reg_read_after_error(ERR_DISCARDED, 32'd2, REG_THRESHOLD, 32'h5555, "bad opcode before an argument");
    expect_no_reply(100);
  endtask

  task automatic reg_read_after_error(input logic [7:0] code, input logic [31:0] detail,
                                      input logic [7:0] index, input logic [31:0] value, input string what);
    packet p;
    send(header(OP_REG_READ, 4'd0, index));
    expect_error(code, detail, what);
    get_reply(p);
    if (p == null || p.word[0] != header(OP_REG_DATA, 4'd0, index) || p.word[1] != value)
      fail($sformatf("%s: register %02h after recovery reads %08h", what, index, p == null ? 32'hx : p.word[1]));
  endtask

  // ==========================================================================
  // race: memory packets and configuration against the run bit
  // ==========================================================================

  task automatic test_race();
    logic [31:0] data[$];
    logic [31:0] value;
    logic [31:0] threshold;
    int          tries;
    int          coef_row;
    int          coef_words;
    int          coef_start;
    load_case("many");
    watchdog_cycles = 500_000;
    send_resync(RESYNC_RUN);
    for (int i = 0; i < config_count; i++) send(config_words[i]);
    reg_read(REG_THRESHOLD, threshold);

    // run bit first: the memory packet is refused and coef1 stays intact
    data = {};
    for (int i = 0; i < 16; i++) data.push_back(32'h7FFF7FFF);
    reg_write(REG_CONTROL, 32'd1);
    mem_write(3, 0, data);
    expect_error(ERR_BUSY, header(OP_MEM_WRITE, 4'd3, 8'd0), "memory write right after the run bit");
    reg_check(REG_STATUS, STATUS_RUN | STATUS_ALIGNED);

    // configuration and memory packets during the block
    start_stream(0, 768, 1);
    wait_stream_done();
    repeat (300) @(negedge clk);
    reg_write(REG_THRESHOLD, 32'h100);
    expect_error(ERR_BUSY, header(OP_REG_WRITE, 4'd0, REG_THRESHOLD), "THRESHOLD write during a block");
    reg_write(REG_SCALE0 + 8'd3, 32'h9000);
    expect_error(ERR_BUSY, header(OP_REG_WRITE, 4'd0, REG_SCALE0 + 8'd3), "SCALE3 write during a block");
    send(header(OP_MEM_READ, 4'd2, 8'd0));
    send(mem_argument(0, 4));
    expect_error(ERR_BUSY, header(OP_MEM_READ, 4'd2, 8'd0), "memory read during a block");
    reg_write(REG_SCALE0 + 8'd4, 32'h8000);
    expect_error(ERR_BUSY, header(OP_REG_WRITE, 4'd0, REG_SCALE0 + 8'd4), "out-of-range scale during a block");
    reg_check(REG_STATUS, STATUS_RUN | STATUS_ALIGNED);
    reg_check(REG_BLOCKS, 32'd3);

    // a cleared run bit is taken at once and halts at the end of the block
    reg_write(REG_CONTROL, 32'd0);
    reg_check(REG_CONTROL, 32'd0);
    reg_check(REG_STATUS, STATUS_ALIGNED);
    if (results.size() != 0) fail("result packet before the run bit was cleared");
    wait_result_of(2, 200_000);
    if (results.size() == 1) compare_result(results[0], 0);
    do reg_read(REG_STATUS, value);
    while (value[0] !== 1'b1 && cycle < watchdog_cycles - 1_000);
    reg_check(REG_THRESHOLD, threshold);

    // packet first: a wrong coefficient image, then the right one right
    // before the run bit, so only a complete burst gives the right result
    coef_row = -1;
    for (int i = 0; i + 1 < config_count; i++) begin
      if (coef_row < 0 && config_words[i] == header(OP_MEM_WRITE, 4'd2, 8'd0)) begin
        coef_row = int'(config_words[i + 1][8:0]);
        coef_words = int'(config_words[i + 1][24:16]) + 1;
        coef_start = i + 2;
      end
    end
    if (coef_row < 0) abort_bench("the case configuration does not load coef0");
    fill_memory(2, 0, 256, 4);
    data = {};
    for (int i = 0; i < coef_words; i++) begin
      data.push_back(config_words[coef_start + i]);
      shadow[2][coef_row + i] = config_words[coef_start + i];
    end
    mem_write(2, coef_row, data);
    reg_write(REG_CONTROL, 32'd1);
    tries = 0;
    do begin
      reg_read(REG_STATUS, value);
      tries++;
    end while (value[0] !== 1'b0 && tries < 20);
    if (value !== (STATUS_RUN | STATUS_ALIGNED)) fail($sformatf("STATUS after a burst and the run bit reads %08h", value));
    expect_no_reply(20);

    // blocks 3 to 5 repeat blocks 0 to 2, so block 5 gives the result of block 2
    for (int i = 768; i < 1536; i++) sample_memory[i] = sample_memory[i - 768];
    start_stream(768, 1536, 1);
    wait_stream_done();
    repeat (300) @(negedge clk);
    reg_write(REG_CONTROL, 32'd0);
    wait_result_of(5, 200_000);
    if (results.size() != 2 || results[results.size() - 1].word[1] != 32'd5) begin
      fail($sformatf("after the second start %0d result packets, the last for block %0d",
                     results.size(), results[results.size() - 1].word[1]));
    end else begin
      // blocks 3 and 4 passed while the engine waited, and the interface
      // does not say whether they count as skipped, so the flag is masked
      $display("block 5 compared with the expected result of block 2");
      results[1].word[1] = 32'd2;
      if (results[1].word[0][16]) results[1].word[0] ^= 32'h00010001;
      compare_result(results[1], 0);
    end
    do reg_read(REG_STATUS, value);
    while (value[0] !== 1'b1 && cycle < watchdog_cycles - 1_000);
    mem_check(2, 0, 256);
    reg_read(REG_OVERRUNS, value);
    $display("OVERRUNS after the restart reads %0d", value);
    expect_no_reply(100);
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin
    string name;
    if (!$value$plusargs("test=%s", name)) name = "workload";
    test_name = name;
    $display("test %s, clock period %0.3f ns", name, period_ns);

    // reset and the notice that follows it
    rx_ready_mode = 0;
    repeat (6) @(negedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    wait_reset_end();
    wait_notice(0);

    case (name)
      "workload":     run_data_case("workload", 1'b0);
      "memories":     test_memories();
      "reset_in":     test_reset_in();
      "reset_out":    test_reset_out();
      "backpressure": test_backpressure();
      "malformed":    test_malformed();
      "race":         test_race();
      "empty":        run_data_cases({"empty", "ranking", "ridge_lower"});
      "edges":        run_data_cases({"edges", "ridge_upper", "span_first", "span_second", "span_third"});
      "boundary":     run_data_case("boundary", 1'b0);
      "saturated":    run_data_cases({"saturated", "ridge_mixed"});
      "overrun":      run_data_case("overrun", 1'b1);
      default:        fail({"unknown test ", name});
    endcase

    // leftovers
    if (tx_queue.size() != 0) fail("words left unsent");
    if (rx_in_packet) fail("outbound packet left incomplete");
    $display("%0d cycles, %0d words out, %0d words in", cycle, rx_words, tx_taken);
    finish_bench();
  end

endmodule
