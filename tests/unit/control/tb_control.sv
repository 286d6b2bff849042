// ============================================================================
// tb_control.sv : packet path, registers, load bus and sequencer
// ============================================================================

`timescale 1ns / 1ps

module tb_control;
  import kohat_pkg::*;

  typedef logic [31:0] words_t [$];

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = !clk;

  // ------------------------------------------------------------ wiring
  logic [23:0]  sample_data = '0;
  logic         sample_valid = 1'b0;
  logic         sample_ready;
  logic [1:0]   stream_we;
  logic [8:0]   stream_row;
  logic [31:0]  stream_wdata;
  logic         block_done;
  logic [31:0]  block_count;

  logic [31:0]  pkt_in_data = '0;
  logic         pkt_in_valid = 1'b0;
  logic         pkt_in_ready;
  logic [31:0]  pkt_out_data;
  logic         pkt_out_valid;
  logic         pkt_out_ready = 1'b0;
  logic         aligned;

  logic         reg_wr_en;
  logic [7:0]   reg_wr_index;
  logic [31:0]  reg_wr_data;
  logic [7:0]   reg_wr_code;
  logic [7:0]   reg_rd_index;
  logic [31:0]  reg_rd_data;
  logic         reg_rd_ok;
  logic         run;
  logic         halted;
  logic [15:0]  threshold;
  logic [5:0]   plane_shift;
  logic [191:0] scales;
  logic [31:0]  overrun_count;

  logic         wr_valid;
  logic [3:0]   wr_mem;
  logic [8:0]   wr_row;
  logic [31:0]  wr_data;
  logic         wr_ready;
  logic         rd_valid;
  logic [3:0]   rd_mem;
  logic [8:0]   rd_row;
  logic         rd_ready;
  logic         rdata_valid;
  logic [31:0]  rdata;
  logic         bus_empty;

  logic         err_valid;
  logic [7:0]   err_code;
  logic [31:0]  err_detail;
  logic         err_ready;
  logic         reg_rsp_valid;
  logic [7:0]   reg_rsp_index;
  logic [31:0]  reg_rsp_data;
  logic         reg_rsp_ready;
  logic         mem_rsp_valid;
  logic [3:0]   mem_rsp_mem;
  logic [31:0]  mem_rsp_arg;
  logic         mem_rsp_ready;
  logic         mem_rsp_busy;

  logic [9:0]   mem_en;
  logic [9:0]   mem_we;
  logic [89:0]  mem_row;
  logic [319:0] mem_wdata;
  logic [1:0]   ring_stream_we;
  logic [8:0]   ring_stream_row;
  logic [31:0]  ring_stream_wdata;
  logic [319:0] mem_rdata;

  logic [3:0]   hypothesis;
  logic [1:0]   base_block;
  logic         res_start, res_busy, res_done;
  logic         fft_start, fft_busy, fft_done;
  logic         mag_clear_sum, mag_start, mag_busy, mag_done;
  logic         peak_start, peak_busy, peak_done;
  logic         res_gate_en, fft_gate_en, peak_gate_en;
  logic         result_valid;
  logic         result_ready;
  logic [31:0]  result_block;
  logic         result_overrun;
  logic [351:0] result_words;

  sample_ingress u_ingress (
    .clk, .rst_n, .sample_data, .sample_valid, .sample_ready,
    .stream_we, .stream_row, .stream_wdata, .block_done, .block_count
  );

  packet_decoder u_decoder (
    .clk, .rst_n, .pkt_in_data, .pkt_in_valid, .pkt_in_ready, .aligned,
    .reg_wr_en, .reg_wr_index, .reg_wr_data, .reg_wr_code, .reg_rd_index, .reg_rd_data, .reg_rd_ok,
    .run, .halted,
    .bus_valid (wr_valid), .bus_mem (wr_mem), .bus_row (wr_row), .bus_data (wr_data), .bus_ready (wr_ready),
    .err_valid, .err_code, .err_detail, .err_ready,
    .reg_rsp_valid, .reg_rsp_index, .reg_rsp_data, .reg_rsp_ready,
    .mem_rsp_valid, .mem_rsp_mem, .mem_rsp_arg, .mem_rsp_ready, .mem_rsp_busy
  );

  register_file u_registers (
    .clk, .rst_n, .wr_en (reg_wr_en), .wr_index (reg_wr_index), .wr_data (reg_wr_data), .wr_code (reg_wr_code),
    .rd_index (reg_rd_index), .rd_data (reg_rd_data), .rd_ok (reg_rd_ok),
    .halted, .aligned, .block_count, .overrun_count, .run, .threshold, .plane_shift, .scales
  );

  packet_encoder u_encoder (
    .clk, .rst_n, .pkt_out_data, .pkt_out_valid, .pkt_out_ready,
    .err_valid, .err_code, .err_detail, .err_ready,
    .reg_rsp_valid, .reg_rsp_index, .reg_rsp_data, .reg_rsp_ready,
    .mem_rsp_valid, .mem_rsp_mem, .mem_rsp_arg, .mem_rsp_ready, .mem_rsp_busy,
    .rd_valid, .rd_mem, .rd_row, .rd_ready, .rdata_valid, .rdata,
    .result_valid, .result_words, .result_ready
  );

  load_bus u_bus (
    .clk, .rst_n, .wr_valid, .wr_mem, .wr_row, .wr_data, .wr_ready,
    .rd_valid, .rd_mem, .rd_row, .rd_ready, .rdata_valid, .rdata,
    .stream_we, .stream_row, .stream_wdata, .empty (bus_empty),
    .mem_en, .mem_we, .mem_row, .mem_wdata, .ring_stream_we, .ring_stream_row, .ring_stream_wdata, .mem_rdata
  );

  memory_model u_memory (
    .clk, .rst_n, .mem_en, .mem_we, .mem_row, .mem_wdata, .ring_stream_we, .ring_stream_row, .ring_stream_wdata, .mem_rdata
  );

  acq_sequencer u_sequencer (
    .clk, .rst_n, .run, .bus_empty, .halted, .block_done, .block_count, .hypothesis, .base_block,
    .res_start, .res_busy, .res_done, .fft_start, .fft_busy, .fft_done,
    .mag_clear_sum, .mag_start, .mag_done, .peak_start, .peak_busy, .peak_done,
    .res_gate_en, .fft_gate_en, .peak_gate_en,
    .result_valid, .result_ready, .result_block, .result_overrun, .overrun_count
  );

  engine_stub u_res  (.clk, .rst_n, .cycles (7),  .start (res_start),  .busy (res_busy),  .done (res_done));
  engine_stub u_fft  (.clk, .rst_n, .cycles (11), .start (fft_start),  .busy (fft_busy),  .done (fft_done));
  engine_stub u_mag  (.clk, .rst_n, .cycles (3),  .start (mag_start),  .busy (mag_busy),  .done (mag_done));
  engine_stub u_peak (.clk, .rst_n, .cycles (20), .start (peak_start), .busy (peak_busy), .done (peak_done));

  // ------------------------------------------------------------ packet helpers
  function automatic logic [31:0] header(logic [3:0] opcode, logic [3:0] target, logic [7:0] index);
    return {MARKER, opcode, target, index, MARKER ^ {opcode, target} ^ index ^ 8'hFF};
  endfunction

  function automatic logic [31:0] argument(int count, int row);
    return {7'd0, 9'(count), 7'd0, 9'(row)};
  endfunction

  function automatic int depth(int number);
    return (number >= 2 && number <= 5) ? 256 : 512;
  endfunction

  function automatic logic [23:0] sample_value(int n);
    return 24'((n * 40503 + 4660) ^ (n << 13));
  endfunction

  always_comb begin
    result_words = '0;
    result_words[31:0]  = header(OP_RESULT, {3'd0, result_overrun}, 8'd0);
    result_words[63:32] = result_block;
    result_words[95:64] = 32'hC0DE_0000 | result_block[15:0];
  end

  // ------------------------------------------------------------ bookkeeping
  int errors = 0;
  int cycle = 0;
  logic [31:0] shadow [10][512];

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(string text);
    $display("ERROR %0t: %s", $time, text);
    errors++;
  endtask

  // ------------------------------------------------------------ packet-in driver
  words_t tx_queue;
  int     tx_gap = 0;
  bit     in_took;

  always @(posedge clk) in_took = pkt_in_valid && pkt_in_ready;

  always @(negedge clk) begin
    if (pkt_in_valid && !in_took) begin
      pkt_in_valid <= 1'b1;
    end else if (tx_queue.size() > 0 && $urandom_range(99) >= tx_gap) begin
      pkt_in_valid <= 1'b1;
      pkt_in_data  <= tx_queue.pop_front();
    end else begin
      pkt_in_valid <= 1'b0;
    end
  end

  task automatic send(words_t words);
    foreach (words[i]) tx_queue.push_back(words[i]);
  endtask

  task automatic send_resync(int count);
    repeat (count) tx_queue.push_back(RESYNC_WORD);
  endtask

  task automatic wait_sent();
    int waited = 0;
    while (tx_queue.size() != 0 || pkt_in_valid) begin
      @(posedge clk);
      waited++;
      if (waited > 100000) begin
        fail("packet-in link stuck");
        return;
      end
    end
  endtask

  // ------------------------------------------------------------ packet-out receiver
  int     ready_mode = 0;
  words_t rx_queue;
  words_t results [$];
  logic   stalled = 1'b0;
  logic [31:0] stalled_data;

  always @(negedge clk) begin
    case (ready_mode)
      0: pkt_out_ready <= 1'b1;
      1: pkt_out_ready <= ($urandom_range(1) == 1);
      2: pkt_out_ready <= (cycle % 5 == 0);
      default: pkt_out_ready <= 1'b0;
    endcase
  end

  always @(posedge clk) begin
    if (rst_n && stalled && !(pkt_out_valid && pkt_out_data == stalled_data)) begin
      fail("pkt_out word changed while stalled");
    end
    stalled      = rst_n && pkt_out_valid && !pkt_out_ready;
    stalled_data = pkt_out_data;
    if (rst_n && pkt_out_valid && pkt_out_ready) begin
      rx_queue.push_back(pkt_out_data);
    end
  end

  task automatic next_word(output logic [31:0] word);
    int waited = 0;
    while (rx_queue.size() == 0) begin
      @(posedge clk);
      waited++;
      if (waited > 200000) begin
        fail("no word on packet-out");
        word = 32'hFFFF_FFFF;
        return;
      end
    end
    word = rx_queue.pop_front();
  endtask

  // Next packet other than a result packet; resync words are skipped.
  task automatic get_packet(output words_t packet);
    logic [31:0] word;
    logic [31:0] head;
    int          length;
    forever begin
      next_word(head);
      if (head == RESYNC_WORD) continue;
      if (head[31:24] != MARKER || head[7:0] != (MARKER ^ head[23:16] ^ head[15:8] ^ 8'hFF)) begin
        fail($sformatf("bad header %08h on packet-out", head));
        packet = {head};
        return;
      end
      packet = {head};
      case (head[23:20])
        OP_RESULT: length = 11;
        OP_MEM_DATA: begin
          next_word(word);
          packet.push_back(word);
          length = 3 + int'(word[24:16]);
        end
        default: length = 2;
      endcase
      while (packet.size() < length) begin
        next_word(word);
        packet.push_back(word);
      end
      if (head[23:20] == OP_RESULT) begin
        results.push_back(packet);
        continue;
      end
      return;
    end
  endtask

  task automatic expect_packet(words_t expected, string what);
    words_t packet;
    get_packet(packet);
    if (packet.size() != expected.size()) begin
      fail($sformatf("%s: length %0d, expected %0d (header %08h)", what, packet.size(), expected.size(), packet[0]));
      return;
    end
    foreach (expected[i]) begin
      if (packet[i] !== expected[i]) begin
        fail($sformatf("%s: word %0d is %08h, expected %08h", what, i, packet[i], expected[i]));
        return;
      end
    end
  endtask

  task automatic expect_error(logic [7:0] code, logic [31:0] detail, string what);
    expect_packet({header(OP_ERROR, 4'h0, code), detail}, what);
  endtask

  task automatic expect_register(logic [7:0] index, logic [31:0] value, string what);
    expect_packet({header(OP_REG_DATA, 4'h0, index), value}, what);
  endtask

  task automatic expect_reset_notice();
    logic [31:0] word;
    int          run_length = 0;
    forever begin
      next_word(word);
      if (word != RESYNC_WORD) break;
      run_length++;
    end
    if (run_length != RESYNC_RUN) fail($sformatf("resync run of %0d words after reset", run_length));
    if (word != header(OP_RESET, 4'h0, 8'h00)) fail($sformatf("reset notice header %08h", word));
    next_word(word);
    if (word != ID_VALUE) fail($sformatf("reset notice word %08h", word));
  endtask

  task automatic expect_quiet(int cycles, string what);
    repeat (cycles) @(posedge clk);
    foreach (rx_queue[i]) begin
      if (rx_queue[i] != RESYNC_WORD) begin
        fail($sformatf("%s: unexpected word %08h", what, rx_queue[i]));
        break;
      end
    end
    rx_queue.delete();
  endtask

  // ------------------------------------------------------------ register and memory packets
  task automatic write_register(logic [7:0] index, logic [31:0] value);
    send({header(OP_REG_WRITE, 4'h0, index), value});
  endtask

  task automatic read_register(logic [7:0] index);
    send({header(OP_REG_READ, 4'h0, index)});
  endtask

  task automatic check_register(logic [7:0] index, logic [31:0] value, string what);
    read_register(index);
    expect_register(index, value, what);
  endtask

  task automatic write_memory(int number, int row, words_t data);
    send({header(OP_MEM_WRITE, 4'(number), 8'h00), argument(data.size() - 1, row)});
    send(data);
    foreach (data[i]) shadow[number][row + i] = data[i];
  endtask

  task automatic check_memory(int number, int row, int count, string what);
    words_t expected;
    expected = {header(OP_MEM_DATA, 4'(number), 8'h00), argument(count - 1, row)};
    for (int i = 0; i < count; i++) expected.push_back(shadow[number][row + i]);
    send({header(OP_MEM_READ, 4'(number), 8'h00), argument(count - 1, row)});
    expect_packet(expected, what);
  endtask

  function automatic words_t pattern(int number, int count, int seed);
    words_t data;
    for (int i = 0; i < count; i++) data.push_back($urandom() ^ (number << 28) ^ seed);
    return data;
  endfunction

  // ------------------------------------------------------------ sample stream
  int sample_period = 0;
  int sample_limit = 1 << 30;
  int sample_index = 0;
  bit sample_took;

  always @(posedge clk) begin
    sample_took = sample_valid && sample_ready;
    if (rst_n && sample_took) begin
      shadow[sample_index % 2][(sample_index % 1024) / 2] = {8'h00, sample_data};
      sample_index++;
    end
  end

  always @(negedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else if (sample_valid && !sample_took) begin
      sample_valid <= 1'b1;
    end else if (sample_period != 0 && cycle % sample_period == 0 && sample_index < sample_limit) begin
      sample_valid <= 1'b1;
      sample_data  <= sample_value(sample_index);
    end else begin
      sample_valid <= 1'b0;
    end
  end

  // ------------------------------------------------------------ invariants
  logic halted_before = 1'b1;
  logic empty_before = 1'b1;

  always @(posedge clk) begin
    if (rst_n) begin
      if (!halted && (wr_valid || rd_valid || mem_en != 10'd0)) fail("load bus access while the engine is not halted");
      if (halted_before && !halted && !empty_before) fail("engine left halted with the load bus busy");
      if (!sample_ready && cycle > 0 && $past(rst_n)) fail("sample_ready low outside reset");
      if (wr_valid && rd_valid) fail("reads and writes mixed on the load bus");
    end
    halted_before = halted;
    empty_before  = bus_empty;
  end

  // ------------------------------------------------------------ reset
  task automatic reset_block(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rx_queue.delete();
    sample_index = 0;
    rst_n = 1'b1;
  endtask

  // ------------------------------------------------------------ tests
  task automatic test_registers();
    check_register(REG_ID, ID_VALUE, "ID");
    check_register(REG_STATUS, 32'h5, "STATUS after resync");
    check_register(REG_THRESHOLD, 32'h400, "THRESHOLD reset");
    check_register(REG_PLANE_SHIFT, 32'h24, "PLANE_SHIFT reset");
    check_register(REG_BLOCKS, 32'h0, "BLOCKS");
    check_register(REG_OVERRUNS, 32'h0, "OVERRUNS");
    for (int h = 0; h < 12; h++) check_register(8'(REG_SCALE0 + h), 32'h8101, "SCALE reset");

    write_register(REG_THRESHOLD, 32'hFFFF_1234);
    write_register(REG_PLANE_SHIFT, 32'hFFFF_FF2B);
    for (int h = 0; h < 12; h++) write_register(8'(REG_SCALE0 + h), 32'h8101 + 32'(h * 1000));
    write_register(REG_STATUS, 32'hFFFF_FFFF);
    write_register(REG_ID, 32'h0);
    check_register(REG_THRESHOLD, 32'h1234, "THRESHOLD written");
    check_register(REG_PLANE_SHIFT, 32'h2B, "PLANE_SHIFT written");
    for (int h = 0; h < 12; h++) check_register(8'(REG_SCALE0 + h), 32'h8101 + 32'(h * 1000), "SCALE written");
    check_register(REG_STATUS, 32'h5, "STATUS after write");
    check_register(REG_ID, ID_VALUE, "ID after write");
    if (scales[16*11 +: 16] != 16'h8101 + 16'(11 * 1000)) fail("scales port");
    if (threshold != 16'h1234 || plane_shift != 6'h2B) fail("threshold or plane_shift port");

    // range limits
    write_register(REG_SCALE0, 32'hBE60);
    write_register(REG_SCALE0 + 1, 32'h8101);
    check_register(REG_SCALE0, 32'hBE60, "SCALE upper limit");
    check_register(REG_SCALE0 + 1, 32'h8101, "SCALE lower limit");
    write_register(REG_SCALE0 + 2, 32'hBE61);
    expect_error(ERR_BAD_VALUE, 32'hBE61, "SCALE above range");
    write_register(REG_SCALE0 + 3, 32'h8100);
    expect_error(ERR_BAD_VALUE, 32'h8100, "SCALE below range");
    check_register(REG_SCALE0 + 2, 32'h8101 + 2000, "SCALE kept after BAD_VALUE");

    // unknown indices
    read_register(8'h07);
    expect_error(ERR_BAD_INDEX, header(OP_REG_READ, 4'h0, 8'h07), "read of 0x07");
    read_register(8'h1C);
    expect_error(ERR_BAD_INDEX, header(OP_REG_READ, 4'h0, 8'h1C), "read of 0x1C");
    write_register(8'h0F, 32'h1);
    expect_error(ERR_BAD_INDEX, header(OP_REG_WRITE, 4'h0, 8'h0F), "write of 0x0F");
    write_register(8'hFF, 32'h1);
    expect_error(ERR_BAD_INDEX, header(OP_REG_WRITE, 4'h0, 8'hFF), "write of 0xFF");
  endtask

  task automatic test_memories();
    for (int m = 0; m < 10; m++) begin
      write_memory(m, 0, pattern(m, 5, 1));
      write_memory(m, depth(m) - 3, pattern(m, 3, 2));
    end
    for (int m = 9; m >= 0; m--) begin
      check_memory(m, 0, 5, $sformatf("memory %0d head", m));
      check_memory(m, depth(m) - 3, 3, $sformatf("memory %0d tail", m));
    end

    // whole memories, both directions
    write_memory(6, 0, pattern(6, 512, 3));
    write_memory(3, 0, pattern(3, 256, 4));
    check_memory(6, 0, 512, "replica whole");
    check_memory(3, 0, 256, "coef1 whole");

    // back to back: write then read of the same rows
    write_memory(8, 100, pattern(8, 40, 5));
    check_memory(8, 100, 40, "plane1 read after write");
    write_memory(4, 10, pattern(4, 1, 6));
    check_memory(4, 10, 1, "work0 single word");
  endtask

  task automatic test_memory_errors();
    words_t dropped;
    dropped = pattern(7, 6, 7);

    send({header(OP_MEM_READ, 4'd10, 8'h00), argument(0, 0)});
    expect_error(ERR_BAD_RANGE, argument(0, 0), "memory 10");
    send({header(OP_MEM_READ, 4'd2, 8'h00), argument(1, 255)});
    expect_error(ERR_BAD_RANGE, argument(1, 255), "coef0 past the end");
    send({header(OP_MEM_READ, 4'd9, 8'h00), argument(511, 1)});
    expect_error(ERR_BAD_RANGE, argument(511, 1), "plane2 past the end");
    send({header(OP_MEM_READ, 4'd5, 8'h00), argument(0, 256)});
    expect_error(ERR_BAD_RANGE, argument(0, 256), "work1 row 256");

    // a refused write is taken whole; its data looks like headers
    dropped[0] = header(OP_REG_READ, 4'h0, REG_ID);
    dropped[3] = header(OP_MEM_WRITE, 4'd7, 8'h00);
    send({header(OP_MEM_WRITE, 4'd4, 8'h00), argument(5, 252)});
    send(dropped);
    expect_error(ERR_BAD_RANGE, argument(5, 252), "work0 write past the end");
    send({header(OP_MEM_WRITE, 4'd12, 8'h00), argument(5, 0)});
    send(dropped);
    expect_error(ERR_BAD_RANGE, argument(5, 0), "write to memory 12");
    check_register(REG_STATUS, 32'h5, "aligned after refused writes");
    check_memory(4, 250, 6, "work0 unchanged by refused write");
  endtask

  task automatic test_busy();
    words_t data;
    data = pattern(2, 4, 8);
    write_register(REG_CONTROL, 32'h1);
    check_register(REG_CONTROL, 32'h1, "CONTROL run");
    write_register(REG_THRESHOLD, 32'h77);
    expect_error(ERR_BUSY, header(OP_REG_WRITE, 4'h0, REG_THRESHOLD), "THRESHOLD while running");
    write_register(REG_SCALE0 + 4, 32'h9000);
    expect_error(ERR_BUSY, header(OP_REG_WRITE, 4'h0, REG_SCALE0 + 4), "SCALE while running");
    send({header(OP_MEM_WRITE, 4'd2, 8'h00), argument(3, 20)});
    send(data);
    expect_error(ERR_BUSY, header(OP_MEM_WRITE, 4'd2, 8'h00), "MEM_WRITE while running");
    send({header(OP_MEM_READ, 4'd2, 8'h00), argument(3, 20)});
    expect_error(ERR_BUSY, header(OP_MEM_READ, 4'd2, 8'h00), "MEM_READ while running");
    // BUSY takes precedence over a bad range
    send({header(OP_MEM_READ, 4'd11, 8'h00), argument(3, 20)});
    expect_error(ERR_BUSY, header(OP_MEM_READ, 4'd11, 8'h00), "bad MEM_READ while running");
    write_register(REG_CONTROL, 32'h0);
    wait_halted();
    check_register(REG_THRESHOLD, 32'h1234, "THRESHOLD kept after BUSY");
    check_memory(2, 20, 4, "coef0 unchanged by refused write");
  endtask

  task automatic wait_halted();
    int waited = 0;
    while (!halted) begin
      @(posedge clk);
      waited++;
      if (waited > 200000) begin
        fail("engine never halted");
        return;
      end
    end
  endtask

  task automatic test_alignment();
    words_t payload;
    // word that is neither header nor resync: first discarded word
    send({32'h1234_5678});
    // header-like payload without a resync run before it
    payload = {header(OP_REG_READ, 4'h0, REG_ID), header(OP_MEM_WRITE, 4'd7, 8'h00), argument(0, 0), 32'h0BAD_0BAD};
    send(payload);
    send_resync(300);
    send({header(OP_REG_READ, 4'h0, REG_ID)});
    send_resync(519);
    send({header(OP_REG_READ, 4'h0, REG_ID)});
    send_resync(RESYNC_RUN);
    send({header(OP_REG_READ, 4'h0, REG_STATUS)});
    expect_error(ERR_DISCARDED, 32'd7, "discarded words");
    expect_register(REG_STATUS, 32'h5, "status after realignment");
    check_memory(7, 0, 5, "plane0 untouched by payload headers");

    // bad check field and an outbound opcode also lose alignment
    send({header(OP_REG_READ, 4'h0, REG_ID) ^ 32'h1});
    send({header(OP_RESULT, 4'h0, 8'h00)});
    send_resync(RESYNC_RUN + 5);
    read_register(REG_ID);
    expect_error(ERR_DISCARDED, 32'd2, "bad check and opcode");
    expect_register(REG_ID, ID_VALUE, "ID after realignment");
  endtask

  task automatic test_ready_pulses();
    ready_mode = 2;
    write_memory(9, 200, pattern(9, 64, 9));
    check_memory(9, 200, 64, "plane2 with single-cycle ready");
    check_register(REG_ID, ID_VALUE, "ID with single-cycle ready");
    ready_mode = 1;
    check_memory(6, 0, 512, "replica with random ready");
    ready_mode = 0;
  endtask

  task automatic test_stream_collision();
    // The stream fills rows 0 to 199 of both banks at one sample a cycle
    // while packets write and read rows above them.
    int start_index;
    start_index = sample_index;
    sample_limit = start_index + 380;
    sample_period = 1;
    for (int pass = 0; pass < 4; pass++) begin
      write_memory(0, 300 + pass * 40, pattern(0, 40, 10 + pass));
      write_memory(1, 300 + pass * 40, pattern(1, 40, 20 + pass));
      check_memory(0, 300 + pass * 40, 40, "ring0 during stream");
      check_memory(1, 300 + pass * 40, 40, "ring1 during stream");
    end
    while (sample_index < start_index + 380) @(posedge clk);
    sample_period = 0;
    sample_limit = 1 << 30;
    repeat (10) @(posedge clk);
    check_memory(0, 0, 190, "ring0 stream words");
    check_memory(1, 0, 190, "ring1 stream words");
  endtask

  task automatic test_run_race();
    words_t data;
    int     first_result;
    int     skipped;
    words_t overruns;
    // packet first: the write completes before the engine leaves halted
    data = pattern(2, 200, 11);
    write_memory(2, 0, data);
    write_register(REG_CONTROL, 32'h1);
    wait_sent();
    @(posedge clk);
    if (halted) begin
      while (halted) @(posedge clk);
    end
    // run first: the packet is refused
    send({header(OP_MEM_READ, 4'd2, 8'h00), argument(199, 0)});
    expect_error(ERR_BUSY, header(OP_MEM_READ, 4'd2, 8'h00), "MEM_READ after run");

    // read first: MEM_DATA is sent whole before the engine starts
    write_register(REG_CONTROL, 32'h0);
    wait_halted();
    ready_mode = 1;
    send({header(OP_MEM_READ, 4'd2, 8'h00), argument(199, 0)});
    write_register(REG_CONTROL, 32'h1);
    begin
      words_t expected;
      expected = {header(OP_MEM_DATA, 4'd2, 8'h00), argument(199, 0)};
      foreach (data[i]) expected.push_back(data[i]);
      expect_packet(expected, "MEM_DATA racing the run bit");
    end
    ready_mode = 0;

    // stream blocks and collect results
    sample_period = 1;
    first_result = results.size();
    while (results.size() < first_result + 6) begin
      words_t packet;
      read_register(REG_BLOCKS);
      get_packet(packet);
      repeat (200) @(posedge clk);
    end
    write_register(REG_CONTROL, 32'h0);
    wait_sent();
    wait_halted();
    sample_period = 0;
    repeat (100) @(posedge clk);
    check_register(REG_STATUS, 32'h5, "STATUS halted again");
    read_register(REG_OVERRUNS);
    get_packet(overruns);
    skipped = 0;
    for (int i = first_result; i < results.size(); i++) begin
      $display("INFO result block %0d overrun %0d", results[i][1], results[i][0][16]);
      if (results[i][2] != (32'hC0DE_0000 | results[i][1][15:0])) fail("result packet word 2");
      if (i > first_result) begin
        if (results[i][1] <= results[i - 1][1]) fail("result blocks not increasing");
        if (results[i][0][16] != (results[i][1] > results[i - 1][1] + 1)) fail("result overrun flag");
        skipped += int'(results[i][1] - results[i - 1][1] - 1);
      end else if (results[i][0][16]) begin
        fail("overrun flag on the first result after run");
      end
    end
    if (results.size() < first_result + 6) fail("fewer than six results");
    if (overruns[1] != 32'(skipped)) fail($sformatf("OVERRUNS %0d, skipped %0d", overruns[1], skipped));
  endtask

  task automatic test_reset_in_packet();
    words_t data;
    int     cut;
    // reset in the middle of a write burst; the neighbor keeps sending
    data = pattern(7, 300, 12);
    send({header(OP_MEM_WRITE, 4'd7, 8'h00), argument(299, 100)});
    send(data);
    while (tx_queue.size() > 150) @(posedge clk);
    reset_block(6);
    cut = tx_queue.size() + (pkt_in_valid ? 1 : 0);
    expect_reset_notice();
    wait_sent();
    send_resync(RESYNC_RUN);
    read_register(REG_STATUS);
    get_error_discarded(cut);
    expect_register(REG_STATUS, 32'h5, "STATUS after reset in packet-in");
    // memory: a prefix of the burst is written, nothing after the cut
    begin
      words_t packet;
      int written = 0;
      send({header(OP_MEM_READ, 4'd7, 8'h00), argument(299, 100)});
      get_packet(packet);
      for (int i = 0; i < 300; i++) begin
        if (packet[i + 2] == data[i]) begin
          if (written != i) fail("write burst cut is not a prefix");
          written++;
        end else if (packet[i + 2] != shadow[7][100 + i]) begin
          fail("plane0 word neither old nor new after reset");
        end
      end
      if (written < 100 || written > 300 - cut) fail($sformatf("%0d words of the cut burst written", written));
      $display("INFO reset in MEM_WRITE: %0d words written, %0d sent after reset", written, cut);
      for (int i = 0; i < written; i++) shadow[7][100 + i] = data[i];
    end

    // reset in the middle of a MEM_DATA packet
    ready_mode = 1;
    send({header(OP_MEM_READ, 4'd6, 8'h00), argument(511, 0)});
    while (rx_queue.size() < 200) @(posedge clk);
    reset_block(5);
    ready_mode = 0;
    expect_reset_notice();
    send_resync(RESYNC_RUN);
    check_register(REG_STATUS, 32'h5, "STATUS after reset in packet-out");
    check_memory(6, 0, 512, "replica after reset");

    // reset with a packet in the first cycle after it ends
    reset_block(4);
    send({header(OP_REG_READ, 4'h0, REG_ID)});
    send_resync(RESYNC_RUN);
    send({header(OP_REG_READ, 4'h0, REG_ID)});
    expect_reset_notice();
    expect_error(ERR_DISCARDED, 32'd1, "header in first cycle after reset");
    expect_register(REG_ID, ID_VALUE, "ID after reset");

    // a read response and an error both wait behind the resync run and the
    // notice: the error goes first although it was queued second
    ready_mode = 1;
    reset_block(4);
    send_resync(RESYNC_RUN);
    read_register(REG_ID);
    read_register(8'h07);
    expect_reset_notice();
    expect_error(ERR_BAD_INDEX, header(OP_REG_READ, 4'h0, 8'h07), "error ahead of read response");
    expect_register(REG_ID, ID_VALUE, "read response after error");
    ready_mode = 0;
  endtask

  task automatic get_error_discarded(int expected_count);
    words_t packet;
    get_packet(packet);
    if (packet[0] != header(OP_ERROR, 4'h0, ERR_DISCARDED)) begin
      fail($sformatf("expected DISCARDED, got %08h", packet[0]));
    end else if (packet[1] != 32'(expected_count)) begin
      fail($sformatf("DISCARDED count %0d, expected %0d", packet[1], expected_count));
    end
  endtask

  initial begin
    for (int m = 0; m < 10; m++) begin
      for (int r = 0; r < 512; r++) shadow[m][r] = 32'hDEAD_0000 | (m << 12) | r;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    expect_reset_notice();
    send_resync(RESYNC_RUN);
    test_registers();
    $display("INFO registers done, errors %0d", errors);
    test_memories();
    $display("INFO memories done, errors %0d", errors);
    test_memory_errors();
    $display("INFO memory errors done, errors %0d", errors);
    test_busy();
    $display("INFO busy done, errors %0d", errors);
    test_alignment();
    $display("INFO alignment done, errors %0d", errors);
    test_ready_pulses();
    $display("INFO ready pulses done, errors %0d", errors);
    test_stream_collision();
    $display("INFO stream collision done, errors %0d", errors);
    test_run_race();
    $display("INFO run race done, errors %0d", errors);
    test_reset_in_packet();
    $display("INFO reset in packet done, errors %0d", errors);

    repeat (50) @(posedge clk);
    errors += u_memory.errors;
    if (errors == 0) $display("PASS tb_control");
    else $display("FAIL tb_control: %0d errors", errors);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL tb_control: timeout");
    $finish;
  end

endmodule
