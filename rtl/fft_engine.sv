// ============================================================================
// fft_engine.sv : in-place radix-2 transforms and spectral multiply
// ============================================================================

module fft_engine
  import kohat_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [1:0]  first_shift,
  output logic        busy,
  output logic        done,
  output logic [5:0]  exponent,

  output logic        work0_rd_en,
  output logic [7:0]  work0_rd_row,
  output logic        work1_rd_en,
  output logic [7:0]  work1_rd_row,
  input  logic [31:0] work0_rdata,
  input  logic [31:0] work1_rdata,

  output logic        work0_we,
  output logic [7:0]  work0_wr_row,
  output logic [31:0] work0_wdata,
  output logic        work1_we,
  output logic [7:0]  work1_wr_row,
  output logic [31:0] work1_wdata,

  output logic        replica_rd_en,
  output logic [8:0]  replica_rd_row,
  input  logic [31:0] replica_rdata
);

  // Stages 0 to 8 are the forward transform, 9 the spectral multiply and
  // 10 to 18 the inverse transform.
  localparam logic [4:0] MULTIPLY_STAGE = 5'd9;
  localparam logic [4:0] LAST_STAGE     = 5'd18;

  // Read request to write request, in cycles
  localparam int LOOP = 7;

  // ==========================================================================
  // Stage sequence
  // ==========================================================================

  logic [4:0] stage;
  logic [4:0] next_stage;
  logic [9:0] count;
  logic [9:0] count_last;
  logic       stage_end;
  logic       multiply;
  logic       inverse;
  logic       final_stage;
  logic [3:0] span_bit;
  logic       issue;

  // The stage decodes are registers loaded with the next stage's values, so
  // that no datapath or address path starts at a decoder of the stage count.
  always_comb begin
    count_last = 10'd262;
    if (multiply) begin
      count_last = 10'd518;
    end
    if (final_stage) begin
      count_last = 10'd263;
    end
  end

  assign stage_end  = (count == count_last);
  assign next_stage = start ? 5'd0 : stage + 5'd1;
  assign issue      = busy & (multiply ? ~count[9] : (count[9:8] == 2'd0));

  // A butterfly stage issues 256 reads and then drains for seven cycles, the
  // multiply pass 512 reads. The last stage waits one cycle more, so that
  // its last write request has gone out before done.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy  <= 1'b0;
      done  <= 1'b0;
      stage <= 5'd0;
      count <= 10'd0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy  <= 1'b1;
        stage <= 5'd0;
        count <= 10'd0;
      end else if (busy) begin
        if (stage_end) begin
          count <= 10'd0;
          if (final_stage) begin
            busy <= 1'b0;
            done <= 1'b1;
          end else begin
            stage <= next_stage;
          end
        end else begin
          count <= count + 10'd1;
        end
      end
    end
  end

  // Stage decodes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply    <= 1'b0;
      inverse     <= 1'b0;
      final_stage <= 1'b0;
      span_bit    <= 4'd8;
    end else if (start || (busy && stage_end && !final_stage)) begin
      multiply    <= (next_stage == MULTIPLY_STAGE);
      inverse     <= (next_stage > MULTIPLY_STAGE);
      final_stage <= (next_stage == LAST_STAGE);
      span_bit    <= (next_stage > MULTIPLY_STAGE) ? 4'(next_stage - 5'd10) : 4'(5'd8 - next_stage);
    end
  end

  // ==========================================================================
  // Block floating point
  // ==========================================================================

  // Peak flags collect every value written in a stage. The previous stage's
  // last write goes out at count 0 of the next stage, whose first butterfly
  // takes the shift at count 6, so the decision is made at count 2.
  logic [1:0]  shift;
  logic [1:0]  next_shift;
  logic        over_14_bits;
  logic        over_15_bits;
  logic        written_over_14_bits;
  logic        written_over_15_bits;
  logic [63:0] written;

  assign written = {work1_wdata, work0_wdata};

  always_comb begin
    written_over_14_bits = 1'b0;
    written_over_15_bits = 1'b0;
    for (int n = 0; n < 4; n++) begin
      if (written[16*n+15 -: 3] != 3'b000 && written[16*n+15 -: 3] != 3'b111) begin
        written_over_14_bits = 1'b1;
      end
      if (written[16*n+15] != written[16*n+14]) begin
        written_over_15_bits = 1'b1;
      end
    end
  end

  always_comb begin
    next_shift = 2'd0;
    if (over_14_bits) begin
      next_shift = 2'd1;
    end
    if (over_15_bits) begin
      next_shift = 2'd2;
    end
    if (multiply) begin
      next_shift = 2'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift        <= 2'd0;
      exponent     <= 6'd0;
      over_14_bits <= 1'b0;
      over_15_bits <= 1'b0;
    end else if (start) begin
      shift        <= first_shift;
      exponent     <= {4'd0, first_shift};
      over_14_bits <= 1'b0;
      over_15_bits <= 1'b0;
    end else if (busy && count == 10'd2) begin
      over_14_bits <= 1'b0;
      over_15_bits <= 1'b0;
      if (stage != 5'd0) begin
        shift    <= next_shift;
        exponent <= exponent + {4'd0, next_shift};
      end
    end else begin
      over_14_bits <= over_14_bits | written_over_14_bits;
      over_15_bits <= over_15_bits | written_over_15_bits;
    end
  end

  // ==========================================================================
  // Butterfly addresses
  // ==========================================================================

  // Butterfly k of a stage pairs the point made by inserting a zero at bit
  // span_bit of k with the point that has a one there (L = 2^span_bit).
  logic [8:0] index;
  logic [8:0] span;
  logic [8:0] low_mask;
  logic [8:0] lower;
  logic [7:0] upper_row;
  logic [8:0] point;
  logic       point_bank;
  logic [7:0] reversed;
  logic [7:0] angle;

  assign index     = {1'b0, count[7:0]};
  assign span      = 9'd1 << span_bit;
  assign low_mask  = span - 9'd1;
  assign lower     = (index & low_mask) | ((index << 1) & ~{low_mask[7:0], 1'b1});
  assign upper_row = lower[8:1] | span[8:1];

  // The multiply pass visits every point once, in row order of the replica.
  assign point      = multiply ? count[8:0] : lower;
  assign point_bank = ^point;

  // Forward twiddle W^(L bitreverse(g)) and inverse W^-(j 256 / L)
  always_comb begin
    for (int n = 0; n < 8; n++) begin
      reversed[n] = count[7-n];
    end
  end

  assign angle = inverse ? 8'(count[7:0] << (4'd8 - span_bit)) : 8'(reversed << span_bit);

  // ==========================================================================
  // Read requests
  // ==========================================================================

  logic       read0;
  logic       read1;
  logic [7:0] read0_row;
  logic [7:0] read1_row;
  logic [7:0] twiddle_angle;
  logic       twiddle_inverse;

  // The lower point's bank receives a' and the other bank b'. The multiply
  // pass reads and writes the visited point's bank alone.
  always_comb begin
    read0     = issue & (~multiply | ~point_bank);
    read1     = issue & (~multiply | point_bank);
    read0_row = point_bank ? upper_row : point[8:1];
    read1_row = point_bank ? point[8:1] : upper_row;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      work0_rd_en    <= 1'b0;
      work0_rd_row   <= 8'd0;
      work1_rd_en    <= 1'b0;
      work1_rd_row   <= 8'd0;
      replica_rd_en  <= 1'b0;
      replica_rd_row <= 9'd0;
    end else begin
      work0_rd_en    <= read0;
      work0_rd_row   <= read0 ? read0_row : 8'd0;
      work1_rd_en    <= read1;
      work1_rd_row   <= read1 ? read1_row : 8'd0;
      replica_rd_en  <= issue & multiply;
      replica_rd_row <= (issue & multiply) ? count[8:0] : 9'd0;
    end
  end

  always_ff @(posedge clk) begin
    twiddle_angle   <= angle;
    twiddle_inverse <= inverse;
  end

  // ==========================================================================
  // Twiddles
  // ==========================================================================

  // Three table stages, so the twiddle meets its read data three cycles after
  // the request.
  logic [15:0] twiddle_real;
  logic [15:0] twiddle_imag;

  twiddle_rom u_twiddle_rom (
    .clk          (clk),
    .angle        (twiddle_angle),
    .inverse      (twiddle_inverse),
    .twiddle_real (twiddle_real),
    .twiddle_imag (twiddle_imag)
  );

  // ==========================================================================
  // Request pipeline
  // ==========================================================================

  // Entry n holds the request of n + 1 cycles ago. Enables are reset, so the
  // first cycles after a start never write.
  logic [LOOP-2:0] pipe_we0;
  logic [LOOP-2:0] pipe_we1;
  logic [LOOP-2:0] pipe_lower_bank;
  logic [LOOP-2:0] pipe_upper_bank;
  logic [LOOP-2:0] pipe_multiply;
  logic [2:0]      pipe_replica;
  logic [7:0]      pipe_row0 [LOOP-1];
  logic [7:0]      pipe_row1 [LOOP-1];
  logic            lower_bank;
  logic            upper_bank;
  logic            request_multiply;

  // The multiply pass takes its single point through the upper point's path.
  always_ff @(posedge clk) begin
    lower_bank       <= point_bank;
    upper_bank       <= point_bank ^ ~multiply;
    request_multiply <= multiply;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_we0 <= '0;
      pipe_we1 <= '0;
    end else begin
      pipe_we0 <= {pipe_we0[LOOP-3:0], work0_rd_en};
      pipe_we1 <= {pipe_we1[LOOP-3:0], work1_rd_en};
    end
  end

  always_ff @(posedge clk) begin
    pipe_lower_bank <= {pipe_lower_bank[LOOP-3:0], lower_bank};
    pipe_upper_bank <= {pipe_upper_bank[LOOP-3:0], upper_bank};
    pipe_multiply   <= {pipe_multiply[LOOP-3:0], request_multiply};
    pipe_replica    <= {pipe_replica[1:0], replica_rd_en};
    pipe_row0[0]    <= work0_rd_row;
    pipe_row1[0]    <= work1_rd_row;
    for (int n = 1; n < LOOP - 1; n++) begin
      pipe_row0[n] <= pipe_row0[n-1];
      pipe_row1[n] <= pipe_row1[n-1];
    end
  end

  // ==========================================================================
  // Multiply 1: partial products
  // ==========================================================================

  // Read data arrives three cycles after the request. Every 16x16 product is
  // split on the multiplier's bytes into two 16x8 partial products. Operand
  // selects come straight from the request pipeline. The twiddle select is
  // split over two registers, the imaginary half following the replica read
  // enable, so that neither drives more than 16 muxes.
  logic [31:0] word_a;
  logic [31:0] word_b;
  logic [31:0] word_w;

  always_comb begin
    word_a = pipe_lower_bank[2] ? work1_rdata : work0_rdata;
    word_b = pipe_upper_bank[2] ? work1_rdata : work0_rdata;
    word_w[15:0]  = pipe_multiply[2] ? replica_rdata[15:0] : twiddle_real;
    word_w[31:16] = pipe_replica[2] ? replica_rdata[31:16] : twiddle_imag;
  end

  logic signed [15:0] b_re;
  logic signed [15:0] b_im;
  logic signed [15:0] w_re;
  logic signed [15:0] w_im;

  assign b_re = word_b[15:0];
  assign b_im = word_b[31:16];
  assign w_re = word_w[15:0];
  assign w_im = word_w[31:16];

  logic signed [23:0] partial_rr_low;
  logic signed [23:0] partial_rr_high;
  logic signed [23:0] partial_ii_low;
  logic signed [23:0] partial_ii_high;
  logic signed [23:0] partial_ri_low;
  logic signed [23:0] partial_ri_high;
  logic signed [23:0] partial_ir_low;
  logic signed [23:0] partial_ir_high;
  logic [31:0]        stage1_a;

  always_ff @(posedge clk) begin
    partial_rr_low  <= b_re * $signed({1'b0, w_re[7:0]});
    partial_rr_high <= b_re * $signed(w_re[15:8]);
    partial_ii_low  <= b_im * $signed({1'b0, w_im[7:0]});
    partial_ii_high <= b_im * $signed(w_im[15:8]);
    partial_ri_low  <= b_re * $signed({1'b0, w_im[7:0]});
    partial_ri_high <= b_re * $signed(w_im[15:8]);
    partial_ir_low  <= b_im * $signed({1'b0, w_re[7:0]});
    partial_ir_high <= b_im * $signed(w_re[15:8]);
    stage1_a        <= word_a;
  end

  // ==========================================================================
  // Multiply 2: products
  // ==========================================================================

  // The rounding term of t goes in here, and butterfly products are
  // doubled, so that the complex sum is a plain two-input add that drops 15
  // bits in both modes: (2 p + 2^14) >>> 15 equals (p + 2^13) >>> 14. A
  // doubled butterfly product stays within 2^30 because |w| <= 2^14.
  logic               product_multiply;
  logic signed [31:0] round;
  logic signed [31:0] full_rr;
  logic signed [31:0] full_ii;
  logic signed [31:0] full_ri;
  logic signed [31:0] full_ir;
  logic signed [31:0] product_rr;
  logic signed [31:0] product_ii;
  logic signed [31:0] product_ri;
  logic signed [31:0] product_ir;
  logic [31:0]        stage2_a;

  assign product_multiply = pipe_multiply[3];
  assign round            = product_multiply ? 32'sd16384 : 32'sd8192;
  assign full_rr          = $signed({partial_rr_high, 8'd0}) + 32'(partial_rr_low) + round;
  assign full_ii          = $signed({partial_ii_high, 8'd0}) + 32'(partial_ii_low);
  assign full_ri          = $signed({partial_ri_high, 8'd0}) + 32'(partial_ri_low) + round;
  assign full_ir          = $signed({partial_ir_high, 8'd0}) + 32'(partial_ir_low);

  always_ff @(posedge clk) begin
    product_rr <= product_multiply ? full_rr : full_rr <<< 1;
    product_ii <= product_multiply ? full_ii : full_ii <<< 1;
    product_ri <= product_multiply ? full_ri : full_ri <<< 1;
    product_ir <= product_multiply ? full_ir : full_ir <<< 1;
    stage2_a   <= product_multiply ? 32'd0 : stage1_a;
  end

  // ==========================================================================
  // Complex sum and rounding
  // ==========================================================================

  // t = (sum + 2^13) >>> 14 for a butterfly, (sum + 2^14) >>> 15 for the
  // spectral multiply. The rounding term of rsh(a +- t, shift) is 2^(shift-1),
  // which equals shift for the values 0 to 2, and is added to a here.
  logic signed [32:0] sum_re;
  logic signed [32:0] sum_im;
  logic signed [17:0] t_re;
  logic signed [17:0] t_im;
  logic signed [16:0] a_re;
  logic signed [16:0] a_im;

  assign sum_re = 33'(product_rr) - 33'(product_ii);
  assign sum_im = 33'(product_ri) + 33'(product_ir);

  always_ff @(posedge clk) begin
    t_re <= sum_re[32:15];
    t_im <= sum_im[32:15];
    a_re <= $signed(stage2_a[15:0]) + $signed({15'd0, shift});
    a_im <= $signed(stage2_a[31:16]) + $signed({15'd0, shift});
  end

  // ==========================================================================
  // Add and scale
  // ==========================================================================

  function automatic logic [15:0] saturate(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      saturate = 16'h7FFF;
    end else if (value < -19'sd32768) begin
      saturate = 16'h8000;
    end else begin
      saturate = value[15:0];
    end
  endfunction

  logic signed [18:0] sum_a_re;
  logic signed [18:0] sum_a_im;
  logic signed [18:0] difference_re;
  logic signed [18:0] difference_im;
  logic [31:0]        result_a;
  logic [31:0]        result_b;

  always_comb begin
    sum_a_re      = (19'(a_re) + 19'(t_re)) >>> shift;
    sum_a_im      = (19'(a_im) + 19'(t_im)) >>> shift;
    difference_re = (19'(a_re) - 19'(t_re)) >>> shift;
    difference_im = (19'(a_im) - 19'(t_im)) >>> shift;
    result_a      = {saturate(sum_a_im), saturate(sum_a_re)};
    result_b      = {saturate(difference_im), saturate(difference_re)};
  end

  // ==========================================================================
  // Write requests
  // ==========================================================================

  logic write0;
  logic write1;
  logic bank_write;

  assign write0     = pipe_we0[LOOP-2];
  assign write1     = pipe_we1[LOOP-2];
  assign bank_write = pipe_lower_bank[LOOP-2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      work0_we     <= 1'b0;
      work0_wr_row <= 8'd0;
      work0_wdata  <= 32'd0;
      work1_we     <= 1'b0;
      work1_wr_row <= 8'd0;
      work1_wdata  <= 32'd0;
    end else begin
      work0_we     <= write0;
      work0_wr_row <= pipe_row0[LOOP-2];
      work0_wdata  <= write0 ? (bank_write ? result_b : result_a) : 32'd0;
      work1_we     <= write1;
      work1_wr_row <= pipe_row1[LOOP-2];
      work1_wdata  <= write1 ? (bank_write ? result_a : result_b) : 32'd0;
    end
  end

  // ==========================================================================
  // Loop latency check
  // ==========================================================================

  logic [2*LOOP-1:0] read_history;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_history <= '0;
    end else begin
      read_history <= {read_history[2*LOOP-3:0], work1_rd_en, work0_rd_en};
      assert ({work1_we, work0_we} == read_history[2*LOOP-1 -: 2]);
    end
  end

endmodule
