// ============================================================================
// load_bus.sv : pipelined memory load bus across the die
// ============================================================================

module load_bus
  import kohat_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         wr_valid,
  input  logic [3:0]   wr_mem,
  input  logic [8:0]   wr_row,
  input  logic [31:0]  wr_data,
  output logic         wr_ready,

  input  logic         rd_valid,
  input  logic [3:0]   rd_mem,
  input  logic [8:0]   rd_row,
  output logic         rd_ready,
  output logic         rdata_valid,
  output logic [31:0]  rdata,

  input  logic [1:0]   stream_we,
  input  logic [8:0]   stream_row,
  input  logic [31:0]  stream_wdata,

  output logic         empty,

  output logic [9:0]   mem_en,
  output logic [9:0]   mem_we,
  output logic [89:0]  mem_row,
  output logic [319:0] mem_wdata,
  output logic [1:0]   ring_stream_we,
  output logic [8:0]   ring_stream_row,
  output logic [31:0]  ring_stream_wdata,
  input  logic [319:0] mem_rdata
);

  // Read data leaves exactly RETURN_LATENCY cycles after the read is taken at
  // the head: three forward stages at most, the wrapper's three cycles, and
  // three return stages.
  localparam int RETURN_LATENCY = 9;

  logic        write_blocked;
  logic        read_blocked;
  logic        head_valid;
  logic        head_write;
  logic        head_read;
  logic [3:0]  head_mem;
  logic [8:0]  head_row;

  logic        north_pass_valid;
  logic        north_pass_write;
  logic [3:0]  north_pass_mem;
  logic [8:0]  north_pass_row;
  logic [31:0] north_pass_data;

  logic        middle_pass_valid;
  logic        middle_pass_write;
  logic [3:0]  middle_pass_mem;
  logic [8:0]  middle_pass_row;
  logic [31:0] middle_pass_data;

  logic [RETURN_LATENCY:1] tag_valid;
  logic [3:0]              tag_mem [1:6];

  logic [31:0] return_north;
  logic [31:0] return_middle;
  logic [31:0] return_south;
  logic [31:0] return_up;
  logic [31:0] return_pin;
  logic [31:0] north_select;
  logic [31:0] middle_select;
  logic [31:0] south_select;

  function automatic logic [31:0] rdata_of(logic [319:0] all, int number);
    return all[32*number +: 32];
  endfunction

  // ------------------------------------------------------------ head
  // A stream write to a ring bank takes the bank's port at the wrapper, so
  // a bus access to that bank waits here for one cycle and both travel the
  // north stage together without meeting.
  assign write_blocked = ((wr_mem == MEM_RING0) && stream_we[0]) || ((wr_mem == MEM_RING1) && stream_we[1]);
  assign read_blocked  = ((rd_mem == MEM_RING0) && stream_we[0]) || ((rd_mem == MEM_RING1) && stream_we[1]);
  assign wr_ready      = !write_blocked;
  assign rd_ready      = !wr_valid && !read_blocked;

  assign head_write = wr_valid && wr_ready;
  assign head_read  = rd_valid && rd_ready;
  assign head_valid = head_write || head_read;
  assign head_mem   = head_write ? wr_mem : rd_mem;
  assign head_row   = head_write ? wr_row : rd_row;

  // ------------------------------------------------------------ north stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      north_pass_valid <= 1'b0;
      ring_stream_we   <= 2'b00;
      for (int i = 0; i <= 2; i++) begin
        mem_en[i] <= 1'b0;
        mem_we[i] <= 1'b0;
      end
    end else begin
      north_pass_valid <= head_valid && (head_mem > 4'd2);
      ring_stream_we   <= stream_we;
      for (int i = 0; i <= 2; i++) begin
        mem_en[i] <= head_valid && (head_mem == 4'(i));
        mem_we[i] <= head_write && (head_mem == 4'(i));
      end
    end
  end

  always_ff @(posedge clk) begin
    north_pass_write  <= head_write;
    north_pass_mem    <= head_mem;
    north_pass_row    <= head_row;
    north_pass_data   <= wr_data;
    ring_stream_row   <= stream_row;
    ring_stream_wdata <= stream_wdata;
    for (int i = 0; i <= 2; i++) begin
      mem_row[9*i +: 9]     <= (head_valid && (head_mem == 4'(i))) ? head_row : 9'd0;
      mem_wdata[32*i +: 32] <= (head_write && (head_mem == 4'(i))) ? wr_data : 32'd0;
    end
  end

  // ------------------------------------------------------------ middle stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      middle_pass_valid <= 1'b0;
      for (int i = 3; i <= 6; i++) begin
        mem_en[i] <= 1'b0;
        mem_we[i] <= 1'b0;
      end
    end else begin
      middle_pass_valid <= north_pass_valid && (north_pass_mem > 4'd6);
      for (int i = 3; i <= 6; i++) begin
        mem_en[i] <= north_pass_valid && (north_pass_mem == 4'(i));
        mem_we[i] <= north_pass_valid && north_pass_write && (north_pass_mem == 4'(i));
      end
    end
  end

  always_ff @(posedge clk) begin
    middle_pass_write <= north_pass_write;
    middle_pass_mem   <= north_pass_mem;
    middle_pass_row   <= north_pass_row;
    middle_pass_data  <= north_pass_data;
    for (int i = 3; i <= 6; i++) begin
      mem_row[9*i +: 9]     <= (north_pass_valid && (north_pass_mem == 4'(i))) ? north_pass_row : 9'd0;
      mem_wdata[32*i +: 32] <= (north_pass_valid && north_pass_write && (north_pass_mem == 4'(i))) ? north_pass_data : 32'd0;
    end
  end

  // ------------------------------------------------------------ south stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 7; i <= 9; i++) begin
        mem_en[i] <= 1'b0;
        mem_we[i] <= 1'b0;
      end
    end else begin
      for (int i = 7; i <= 9; i++) begin
        mem_en[i] <= middle_pass_valid && (middle_pass_mem == 4'(i));
        mem_we[i] <= middle_pass_valid && middle_pass_write && (middle_pass_mem == 4'(i));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 7; i <= 9; i++) begin
      mem_row[9*i +: 9]     <= (middle_pass_valid && (middle_pass_mem == 4'(i))) ? middle_pass_row : 9'd0;
      mem_wdata[32*i +: 32] <= (middle_pass_valid && middle_pass_write && (middle_pass_mem == 4'(i))) ? middle_pass_data : 32'd0;
    end
  end

  // ------------------------------------------------------------ read tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[RETURN_LATENCY-1:1], head_read};
    end
  end

  always_ff @(posedge clk) begin
    tag_mem[1] <= rd_mem;
    for (int k = 2; k <= 6; k++) begin
      tag_mem[k] <= tag_mem[k-1];
    end
  end

  // ------------------------------------------------------------ return path
  // Each region inserts its word into the chain in the cycle in which its
  // wrapper presents it: north 4, middle 5 and south 6 cycles after the head.
  always_comb begin
    case (tag_mem[4])
      MEM_RING0: north_select = rdata_of(mem_rdata, 0);
      MEM_RING1: north_select = rdata_of(mem_rdata, 1);
      default:   north_select = rdata_of(mem_rdata, 2);
    endcase
    case (tag_mem[5])
      MEM_COEF1: middle_select = rdata_of(mem_rdata, 3);
      MEM_WORK0: middle_select = rdata_of(mem_rdata, 4);
      MEM_WORK1: middle_select = rdata_of(mem_rdata, 5);
      default:   middle_select = rdata_of(mem_rdata, 6);
    endcase
    case (tag_mem[6])
      MEM_PLANE0: south_select = rdata_of(mem_rdata, 7);
      MEM_PLANE1: south_select = rdata_of(mem_rdata, 8);
      default:    south_select = rdata_of(mem_rdata, 9);
    endcase
  end

  always_ff @(posedge clk) begin
    return_north  <= north_select;
    return_middle <= (tag_valid[5] && (tag_mem[5] >= 4'd3) && (tag_mem[5] <= 4'd6)) ? middle_select : return_north;
    return_south  <= (tag_valid[6] && (tag_mem[6] >= 4'd7)) ? south_select : return_middle;
    return_up     <= return_south;
    return_pin    <= return_up;
  end

  assign rdata       = return_pin;
  assign rdata_valid = tag_valid[RETURN_LATENCY];

  // ------------------------------------------------------------ empty
  assign empty = !wr_valid && !rd_valid && !north_pass_valid && !middle_pass_valid && (mem_en == 10'd0) && (tag_valid == '0);

endmodule
