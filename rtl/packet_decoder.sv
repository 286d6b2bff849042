// ============================================================================
// packet_decoder.sv : inbound packet framing and execution
// ============================================================================

module packet_decoder
  import kohat_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] pkt_in_data,
  input  logic        pkt_in_valid,
  output logic        pkt_in_ready,
  output logic        aligned,

  output logic        reg_wr_en,
  output logic [7:0]  reg_wr_index,
  output logic [31:0] reg_wr_data,
  input  logic [7:0]  reg_wr_code,
  output logic [7:0]  reg_rd_index,
  input  logic [31:0] reg_rd_data,
  input  logic        reg_rd_ok,

  input  logic        run,
  input  logic        halted,

  output logic        bus_valid,
  output logic [3:0]  bus_mem,
  output logic [8:0]  bus_row,
  output logic [31:0] bus_data,
  input  logic        bus_ready,

  output logic        err_valid,
  output logic [7:0]  err_code,
  output logic [31:0] err_detail,
  input  logic        err_ready,

  output logic        reg_rsp_valid,
  output logic [7:0]  reg_rsp_index,
  output logic [31:0] reg_rsp_data,
  input  logic        reg_rsp_ready,

  output logic        mem_rsp_valid,
  output logic [3:0]  mem_rsp_mem,
  output logic [31:0] mem_rsp_arg,
  input  logic        mem_rsp_ready,
  input  logic        mem_rsp_busy
);

  typedef enum logic [2:0] {
    HEADER,
    REG_DATA,
    ARGUMENT,
    MEM_DATA,
    DROP
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        aligned_next;
  logic [31:0] header;
  logic [31:0] header_next;
  logic [9:0]  resync_run;
  logic [9:0]  resync_run_next;
  logic [15:0] discarded;
  logic [15:0] discarded_next;
  logic [8:0]  words_left;
  logic [8:0]  words_left_next;
  logic [8:0]  write_row;
  logic [8:0]  write_row_next;
  logic        bus_load;

  logic [31:0] word;
  logic        word_valid;
  logic        word_take;
  logic        word_is_resync;
  logic        word_is_header;
  logic [3:0]  word_opcode;
  logic        run_complete;

  logic [3:0]  header_opcode;
  logic [3:0]  header_mem;
  logic [8:0]  argument_count;
  logic [8:0]  argument_row;
  logic [9:0]  argument_end;
  logic        memory_deep;
  logic        range_bad;
  logic        engine_busy;
  logic        bus_free;

  // ------------------------------------------------------------ input buffer
  skid_buffer #(
    .WIDTH (32)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_data   (pkt_in_data),
    .in_valid  (pkt_in_valid),
    .in_ready  (pkt_in_ready),
    .out_data  (word),
    .out_valid (word_valid),
    .out_ready (word_take)
  );

  // ------------------------------------------------------------ word checks
  assign word_opcode    = word[23:20];
  assign word_is_resync = (word == RESYNC_WORD);
  assign word_is_header = (word[31:24] == MARKER)
                       && (word[7:0] == (MARKER ^ word[23:16] ^ word[15:8] ^ 8'hFF))
                       && (word_opcode >= OP_REG_WRITE)
                       && (word_opcode <= OP_MEM_READ);
  assign run_complete   = (resync_run == 10'(RESYNC_RUN));

  // ------------------------------------------------------------ memory checks
  assign header_opcode  = header[23:20];
  assign header_mem     = header[19:16];
  assign argument_count = word[24:16];
  assign argument_row   = word[8:0];
  assign argument_end   = {1'b0, argument_row} + {1'b0, argument_count};
  assign memory_deep    = (header_mem == MEM_RING0) || (header_mem == MEM_RING1) || (header_mem >= MEM_REPLICA);
  assign range_bad      = (header_mem > MEM_PLANE2) || argument_end[9] || (!memory_deep && argument_end[8]);
  assign engine_busy    = run || !halted;
  assign bus_free       = !bus_valid || bus_ready;

  // ------------------------------------------------------------ outputs to units
  assign reg_wr_index  = header[15:8];
  assign reg_wr_data   = word;
  assign reg_rd_index  = word[15:8];
  assign reg_rsp_index = word[15:8];
  assign reg_rsp_data  = reg_rd_data;
  assign mem_rsp_mem   = header_mem;
  assign mem_rsp_arg   = word;

  // ------------------------------------------------------------ framing and execution
  always_comb begin
    state_next      = state;
    aligned_next    = aligned;
    header_next     = header;
    resync_run_next = resync_run;
    discarded_next  = discarded;
    words_left_next = words_left;
    write_row_next  = write_row;
    word_take       = 1'b0;
    bus_load        = 1'b0;
    reg_wr_en       = 1'b0;
    reg_rsp_valid   = 1'b0;
    mem_rsp_valid   = 1'b0;
    err_valid       = 1'b0;
    err_code        = 8'h00;
    err_detail      = word;

    if (!aligned) begin
      // unaligned: count, then realign on a header that ends a resync run
      if (word_valid) begin
        if (word_is_resync) begin
          word_take = 1'b1;
          if (!run_complete) begin
            resync_run_next = resync_run + 10'd1;
          end
        end else if (word_is_header && run_complete) begin
          if (discarded != 16'd0) begin
            err_valid  = 1'b1;
            err_code   = ERR_DISCARDED;
            err_detail = {16'd0, discarded};
          end
          if ((discarded == 16'd0) || err_ready) begin
            aligned_next    = 1'b1;
            discarded_next  = 16'd0;
            resync_run_next = 10'd0;
          end
        end else begin
          word_take       = 1'b1;
          resync_run_next = 10'd0;
          if (discarded != 16'hFFFF) begin
            discarded_next = discarded + 16'd1;
          end
        end
      end
    end else begin
      case (state)
        HEADER: begin
          if (word_valid) begin
            if (word_is_resync) begin
              word_take = 1'b1;
            end else if (!word_is_header) begin
              word_take       = 1'b1;
              aligned_next    = 1'b0;
              discarded_next  = 16'd1;
              resync_run_next = 10'd0;
            end else if (!mem_rsp_busy) begin
              // Every packet waits while a MEM_DATA packet is being sent. This
              // keeps reads and writes apart on the load bus, and a CONTROL
              // write behind a MEM_READ cannot start the engine mid-read.
              if (word_opcode == OP_REG_READ) begin
                if (reg_rd_ok) begin
                  reg_rsp_valid = 1'b1;
                  word_take     = reg_rsp_ready;
                end else begin
                  err_valid = 1'b1;
                  err_code  = ERR_BAD_INDEX;
                  word_take = err_ready;
                end
              end else begin
                word_take   = 1'b1;
                header_next = word;
                state_next  = ARGUMENT;
                if (word_opcode == OP_REG_WRITE) begin
                  state_next = REG_DATA;
                end
              end
            end
          end
        end

        REG_DATA: begin
          if (word_valid) begin
            if (reg_wr_code == 8'h00) begin
              reg_wr_en  = 1'b1;
              word_take  = 1'b1;
              state_next = HEADER;
            end else begin
              err_valid  = 1'b1;
              err_code   = reg_wr_code;
              err_detail = (reg_wr_code == ERR_BAD_VALUE) ? word : header;
              if (err_ready) begin
                word_take  = 1'b1;
                state_next = HEADER;
              end
            end
          end
        end

        ARGUMENT: begin
          if (word_valid) begin
            if (engine_busy || range_bad) begin
              err_valid  = 1'b1;
              err_code   = engine_busy ? ERR_BUSY : ERR_BAD_RANGE;
              err_detail = engine_busy ? header : word;
              if (err_ready) begin
                word_take       = 1'b1;
                words_left_next = argument_count;
                state_next      = HEADER;
                if (header_opcode == OP_MEM_WRITE) begin
                  state_next = DROP;
                end
              end
            end else if (header_opcode == OP_MEM_WRITE) begin
              word_take       = 1'b1;
              words_left_next = argument_count;
              write_row_next  = argument_row;
              state_next      = MEM_DATA;
            end else begin
              mem_rsp_valid = 1'b1;
              if (mem_rsp_ready) begin
                word_take  = 1'b1;
                state_next = HEADER;
              end
            end
          end
        end

        MEM_DATA: begin
          if (word_valid && bus_free) begin
            word_take       = 1'b1;
            bus_load        = 1'b1;
            write_row_next  = write_row + 9'd1;
            words_left_next = words_left - 9'd1;
            if (words_left == 9'd0) begin
              state_next = HEADER;
            end
          end
        end

        DROP: begin
          if (word_valid) begin
            word_take       = 1'b1;
            words_left_next = words_left - 9'd1;
            if (words_left == 9'd0) begin
              state_next = HEADER;
            end
          end
        end

        default: begin
          state_next = HEADER;
        end
      endcase
    end
  end

  // ------------------------------------------------------------ state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= HEADER;
      aligned    <= 1'b0;
      resync_run <= 10'd0;
      discarded  <= 16'd0;
      words_left <= 9'd0;
      bus_valid  <= 1'b0;
    end else begin
      state      <= state_next;
      aligned    <= aligned_next;
      resync_run <= resync_run_next;
      discarded  <= discarded_next;
      words_left <= words_left_next;
      if (bus_load) begin
        bus_valid <= 1'b1;
      end else if (bus_ready) begin
        bus_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    header    <= header_next;
    write_row <= write_row_next;
    if (bus_load) begin
      bus_mem  <= header_mem;
      bus_row  <= write_row;
      bus_data <= word;
    end
  end

endmodule
