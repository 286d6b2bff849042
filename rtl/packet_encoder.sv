// ============================================================================
// packet_encoder.sv : outbound packets, one whole packet at a time
// ============================================================================

module packet_encoder
  import kohat_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  output logic [31:0]  pkt_out_data,
  output logic         pkt_out_valid,
  input  logic         pkt_out_ready,

  input  logic         err_valid,
  input  logic [7:0]   err_code,
  input  logic [31:0]  err_detail,
  output logic         err_ready,

  input  logic         reg_rsp_valid,
  input  logic [7:0]   reg_rsp_index,
  input  logic [31:0]  reg_rsp_data,
  output logic         reg_rsp_ready,

  input  logic         mem_rsp_valid,
  input  logic [3:0]   mem_rsp_mem,
  input  logic [31:0]  mem_rsp_arg,
  output logic         mem_rsp_ready,
  output logic         mem_rsp_busy,

  output logic         rd_valid,
  output logic [3:0]   rd_mem,
  output logic [8:0]   rd_row,
  input  logic         rd_ready,
  input  logic         rdata_valid,
  input  logic [31:0]  rdata,

  input  logic         result_valid,
  input  logic [351:0] result_words,
  output logic         result_ready
);

  // Read data buffer. A read is issued only while the buffer has room for it
  // and for every read still in flight on the load bus. The read round trip
  // is 12 cycles from issue to pop, so 16 words keep one word leaving every
  // cycle with slack for reads held off by stream writes.
  localparam int BUFFER_DEPTH = 16;

  typedef enum logic [2:0] {
    IDLE,
    RESYNC,
    NOTICE,
    ERROR,
    REG_DATA,
    MEM_DATA,
    RESULT
  } packet_t;

  packet_t     current;
  logic [9:0]  word_index;

  logic        error_full;
  logic [7:0]  error_code;
  logic [31:0] error_detail;

  logic        response_full;
  logic        response_memory;
  logic [7:0]  response_index;
  logic [3:0]  response_mem;
  logic [31:0] response_word;

  logic        result_full;
  logic [31:0] result_copy [11];

  logic [9:0]  reads_left;
  logic [8:0]  read_row;
  logic [8:0]  words_left;
  logic [4:0]  credits_used;
  logic [31:0] buffer [BUFFER_DEPTH];
  logic [3:0]  buffer_write_pointer;
  logic [3:0]  buffer_read_pointer;
  logic [4:0]  buffer_count;
  logic        buffer_ready;

  logic        take;
  logic        advance;
  logic        next_valid;
  logic        next_last;
  logic [31:0] next_data;
  logic        read_issue;
  logic        buffer_pop;
  logic [3:0]  result_index;

  function automatic logic [31:0] header_word(logic [3:0] opcode, logic [3:0] target, logic [7:0] index);
    logic [7:0] check;
    check = MARKER ^ {opcode, target} ^ index ^ 8'hFF;
    return {MARKER, opcode, target, index, check};
  endfunction

  // ------------------------------------------------------------ slots
  assign err_ready     = !error_full;
  assign reg_rsp_ready = !response_full;
  assign mem_rsp_ready = !response_full;
  assign result_ready  = !result_full;
  assign mem_rsp_busy  = response_full && response_memory;

  always_ff @(posedge clk) begin
    if (err_valid && err_ready) begin
      error_code   <= err_code;
      error_detail <= err_detail;
    end
    if (reg_rsp_valid && reg_rsp_ready) begin
      response_index <= reg_rsp_index;
      response_word  <= reg_rsp_data;
    end
    if (mem_rsp_valid && mem_rsp_ready) begin
      response_mem  <= mem_rsp_mem;
      response_word <= mem_rsp_arg;
    end
    if (result_valid && result_ready) begin
      for (int w = 0; w < 11; w++) begin
        result_copy[w] <= result_words[32*w +: 32];
      end
    end
  end

  assign result_index = word_index[3:0];

  // ------------------------------------------------------------ next word
  // The next word depends on registers only, so pkt_out_ready reaches the
  // output registers through their load enable alone.
  always_comb begin
    next_valid = 1'b1;
    next_last  = (word_index == 10'd1);
    next_data  = 32'd0;
    case (current)
      RESYNC: begin
        next_data = RESYNC_WORD;
        next_last = (word_index == 10'(RESYNC_RUN - 1));
      end
      NOTICE: begin
        next_data = (word_index == 10'd0) ? header_word(OP_RESET, 4'h0, 8'h00) : ID_VALUE;
      end
      ERROR: begin
        next_data = (word_index == 10'd0) ? header_word(OP_ERROR, 4'h0, error_code) : error_detail;
      end
      REG_DATA: begin
        next_data = (word_index == 10'd0) ? header_word(OP_REG_DATA, 4'h0, response_index) : response_word;
      end
      MEM_DATA: begin
        next_last = 1'b0;
        if (word_index == 10'd0) begin
          next_valid = buffer_ready;
          next_data  = header_word(OP_MEM_DATA, response_mem, 8'h00);
        end else if (word_index == 10'd1) begin
          next_data = response_word;
        end else begin
          next_valid = (buffer_count != 5'd0);
          next_data  = buffer[buffer_read_pointer];
          next_last  = (words_left == 9'd0);
        end
      end
      RESULT: begin
        next_data = result_copy[result_index];
        next_last = (word_index == 10'd10);
      end
      default: begin
        next_valid = 1'b0;
      end
    endcase
  end

  assign take       = pkt_out_ready || !pkt_out_valid;
  assign advance    = take && next_valid;
  assign buffer_pop = advance && (current == MEM_DATA) && (word_index >= 10'd2);

  // ------------------------------------------------------------ output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pkt_out_valid <= 1'b0;
    end else if (take) begin
      pkt_out_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      pkt_out_data <= next_data;
    end
  end

  // ------------------------------------------------------------ packet order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current         <= RESYNC;
      word_index      <= 10'd0;
      error_full      <= 1'b0;
      response_full   <= 1'b0;
      response_memory <= 1'b0;
      result_full     <= 1'b0;
    end else begin
      if (current == IDLE) begin
        if (error_full) begin
          current <= ERROR;
        end else if (response_full && response_memory) begin
          current <= MEM_DATA;
        end else if (response_full) begin
          current <= REG_DATA;
        end else if (result_full) begin
          current <= RESULT;
        end
      end

      if (advance) begin
        word_index <= word_index + 10'd1;
        if (next_last) begin
          word_index <= 10'd0;
          current    <= IDLE;
        end
        if (next_last && (current == RESYNC)) begin
          current <= NOTICE;
        end
      end

      if (err_valid && err_ready) begin
        error_full <= 1'b1;
      end else if (advance && next_last && (current == ERROR)) begin
        error_full <= 1'b0;
      end

      if (reg_rsp_valid && reg_rsp_ready) begin
        response_full   <= 1'b1;
        response_memory <= 1'b0;
      end else if (mem_rsp_valid && mem_rsp_ready) begin
        response_full   <= 1'b1;
        response_memory <= 1'b1;
      end else if (advance && next_last && ((current == REG_DATA) || (current == MEM_DATA))) begin
        response_full <= 1'b0;
      end

      if (result_valid && result_ready) begin
        result_full <= 1'b1;
      end else if (advance && next_last && (current == RESULT)) begin
        result_full <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------ memory reads
  // The header waits until the first word is buffered and either every read
  // is issued or the credits are spent, so that the words then follow it
  // without a gap while pkt_out_ready is high.
  assign buffer_ready = (buffer_count != 5'd0) && ((reads_left == 10'd0) || (credits_used == 5'(BUFFER_DEPTH)));

  assign rd_valid   = mem_rsp_busy && (reads_left != 10'd0) && (credits_used != 5'(BUFFER_DEPTH));
  assign rd_mem     = response_mem;
  assign rd_row     = read_row;
  assign read_issue = rd_valid && rd_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reads_left           <= 10'd0;
      credits_used         <= 5'd0;
      buffer_write_pointer <= 4'd0;
      buffer_read_pointer  <= 4'd0;
      buffer_count         <= 5'd0;
    end else begin
      if (mem_rsp_valid && mem_rsp_ready) begin
        reads_left <= {1'b0, mem_rsp_arg[24:16]} + 10'd1;
      end else if (read_issue) begin
        reads_left <= reads_left - 10'd1;
      end

      if (read_issue && !buffer_pop) begin
        credits_used <= credits_used + 5'd1;
      end else if (buffer_pop && !read_issue) begin
        credits_used <= credits_used - 5'd1;
      end

      if (rdata_valid) begin
        buffer_write_pointer <= buffer_write_pointer + 4'd1;
      end
      if (buffer_pop) begin
        buffer_read_pointer <= buffer_read_pointer + 4'd1;
      end
      if (rdata_valid && !buffer_pop) begin
        buffer_count <= buffer_count + 5'd1;
      end else if (buffer_pop && !rdata_valid) begin
        buffer_count <= buffer_count - 5'd1;
      end

      assert (!(rdata_valid && (buffer_count == 5'(BUFFER_DEPTH))));
      assert (!(reg_rsp_valid && mem_rsp_valid));
    end
  end

  always_ff @(posedge clk) begin
    if (mem_rsp_valid && mem_rsp_ready) begin
      read_row   <= mem_rsp_arg[8:0];
      words_left <= mem_rsp_arg[24:16];
    end else begin
      if (read_issue) begin
        read_row <= read_row + 9'd1;
      end
      if (buffer_pop) begin
        words_left <= words_left - 9'd1;
      end
    end
    if (rdata_valid) begin
      buffer[buffer_write_pointer] <= rdata;
    end
  end

endmodule
