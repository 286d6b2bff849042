// ============================================================================
// magnitude.sv : lag power, plane write and plane sum
// ============================================================================

module magnitude
  import kohat_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        clear_sum,
  input  logic        start,
  input  logic [3:0]  hypothesis,
  input  logic [5:0]  exponent,
  input  logic [5:0]  plane_shift,
  output logic        busy,
  output logic        done,
  output logic [27:0] plane_sum,

  output logic        work_rd_en,
  output logic [7:0]  work_rd_row,
  input  logic [31:0] work0_rdata,
  input  logic [31:0] work1_rdata,

  output logic [2:0]  plane_we,
  output logic [8:0]  plane_wr_row,
  output logic [31:0] plane_wdata
);

  // Read request to plane write request, in cycles
  localparam int LOOP = 7;

  // ==========================================================================
  // Run control
  // ==========================================================================

  // Step s issues row s for s below 128. Row 127's plane write goes out at
  // step 135, and done follows in the next cycle.
  localparam logic [7:0] LAST_STEP = 8'd135;

  logic [7:0] step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      step <= 8'd0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        step <= 8'd0;
      end else if (busy) begin
        step <= step + 8'd1;
        if (step == LAST_STEP) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Plane scaling
  // ==========================================================================

  // The plane value is satu16(floor(P 2^d)) with d = 2E - PLANE_SHIFT, taken
  // as bits [15:0] of {P, 16'b0} >> (16 - d), with the right shift limited
  // to 0 to 48. It saturates when P >> (16 - d) is not zero.
  logic [1:0]        plane_bank;
  logic [1:0]        plane_block;
  logic signed [8:0] right_shift_raw;
  logic [5:0]        right_shift;
  logic [31:0]       overflow_mask;

  always_ff @(posedge clk) begin
    if (start) begin
      case (hypothesis)
        4'd0, 4'd3, 4'd6, 4'd9:  plane_bank <= 2'd0;
        4'd1, 4'd4, 4'd7, 4'd10: plane_bank <= 2'd1;
        default:                 plane_bank <= 2'd2;
      endcase
      case (hypothesis)
        4'd0, 4'd1, 4'd2:  plane_block <= 2'd0;
        4'd3, 4'd4, 4'd5:  plane_block <= 2'd1;
        4'd6, 4'd7, 4'd8:  plane_block <= 2'd2;
        default:           plane_block <= 2'd3;
      endcase
      right_shift_raw <= 9'sd16 + $signed({3'd0, plane_shift}) - $signed({2'd0, exponent, 1'b0});
    end
  end

  always_ff @(posedge clk) begin
    if (right_shift_raw < 9'sd0) begin
      right_shift <= 6'd0;
    end else if (right_shift_raw > 9'sd48) begin
      right_shift <= 6'd48;
    end else begin
      right_shift <= right_shift_raw[5:0];
    end
    for (int n = 0; n < 32; n++) begin
      overflow_mask[n] <= ($signed(9'(n)) >= right_shift_raw);
    end
  end

  // ==========================================================================
  // Read requests
  // ==========================================================================

  logic issue;

  assign issue = busy & ~step[7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      work_rd_en  <= 1'b0;
      work_rd_row <= 8'd0;
    end else begin
      work_rd_en  <= issue;
      work_rd_row <= issue ? {1'b0, step[6:0]} : 8'd0;
    end
  end

  // ==========================================================================
  // Request pipeline
  // ==========================================================================

  // Entry n holds the request of n + 1 cycles ago.
  logic [LOOP-2:0] pipe_valid;
  logic [6:0]      pipe_row [LOOP-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[LOOP-3:0], work_rd_en};
    end
  end

  always_ff @(posedge clk) begin
    pipe_row[0] <= work_rd_row[6:0];
    for (int n = 1; n < LOOP - 1; n++) begin
      pipe_row[n] <= pipe_row[n-1];
    end
  end

  // ==========================================================================
  // Squares: byte products
  // ==========================================================================

  // Each component y = 256 h + l (h signed, l unsigned) gives
  // y^2 = h^2 2^16 + h l 2^9 + l^2, with both byte squares folded.
  function automatic logic [15:0] square_unsigned(input logic [7:0] value);
    logic [15:0] sum;
    sum = 16'd0;
    for (int i = 0; i < 8; i++) begin
      if (value[i]) begin
        sum = sum + ((16'(value) >> (i + 1)) << (2 * i + 2)) + (16'd1 << (2 * i));
      end
    end
    return sum;
  endfunction

  function automatic logic [14:0] square_signed(input logic [7:0] value);
    logic [14:0] correction;
    correction = value[7] ? 15'd16384 - {value[6:0], 8'd0} : 15'd0;
    return 15'(square_unsigned({1'b0, value[6:0]})) + correction;
  endfunction

  // ==========================================================================
  // Lag pair
  // ==========================================================================

  // Row m of both banks holds lags 2m and 2m + 1, with lag 2m in bank
  // parity(m). The pair is registered beside the squares, because the
  // capture registers sit at the far working banks.
  logic        even_bank;
  logic [31:0] word_even;
  logic [31:0] word_odd;
  logic [15:0] component [4];

  always_ff @(posedge clk) begin
    even_bank <= ^pipe_row[1];
  end

  always_ff @(posedge clk) begin
    word_even <= even_bank ? work1_rdata : work0_rdata;
    word_odd  <= even_bank ? work0_rdata : work1_rdata;
  end

  always_comb begin
    component[0] = word_even[15:0];
    component[1] = word_even[31:16];
    component[2] = word_odd[15:0];
    component[3] = word_odd[31:16];
  end

  logic [14:0]        high_square [4];
  logic signed [15:0] byte_product [4];
  logic [15:0]        low_square [4];

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      high_square[n]  <= square_signed(component[n][15:8]);
      byte_product[n] <= $signed(component[n][15:8]) * $signed({1'b0, component[n][7:0]});
      low_square[n]   <= square_unsigned(component[n][7:0]);
    end
  end

  // ==========================================================================
  // Power
  // ==========================================================================

  logic signed [32:0] power_sum [2];
  logic [31:0]        power [2];

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      power_sum[n] = $signed({2'd0, high_square[2*n], 16'd0}) + $signed({2'd0, high_square[2*n+1], 16'd0})
                   + (33'(byte_product[2*n]) <<< 9) + (33'(byte_product[2*n+1]) <<< 9)
                   + $signed({17'd0, low_square[2*n]}) + $signed({17'd0, low_square[2*n+1]});
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 2; n++) begin
      power[n] <= power_sum[n][31:0];
    end
  end

  // ==========================================================================
  // Plane value
  // ==========================================================================

  // The window shifts by the largest step first, so that each step keeps
  // only the bits that the later steps can still reach.
  function automatic logic [15:0] window(input logic [31:0] value, input logic [5:0] shift);
    logic [47:0] bits;
    bits = {value, 16'd0};
    for (int k = 5; k >= 0; k--) begin
      if (shift[k]) begin
        bits = bits >> (1 << k);
      end
    end
    return bits[15:0];
  endfunction

  logic [15:0] plane_value [2];

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      if ((power[n] & overflow_mask) != 32'd0) begin
        plane_value[n] = 16'hFFFF;
      end else begin
        plane_value[n] = window(power[n], right_shift);
      end
    end
  end

  // ==========================================================================
  // Plane write requests
  // ==========================================================================

  logic write;

  assign write = pipe_valid[LOOP-2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plane_we     <= 3'd0;
      plane_wr_row <= 9'd0;
      plane_wdata  <= 32'd0;
    end else begin
      plane_we     <= write ? 3'(3'd1 << plane_bank) : 3'd0;
      plane_wr_row <= write ? {plane_block, pipe_row[LOOP-2]} : 9'd0;
      plane_wdata  <= write ? {plane_value[1], plane_value[0]} : 32'd0;
    end
  end

  // ==========================================================================
  // Plane sum
  // ==========================================================================

  // The pair is added beside the plane values, not from the request
  // registers, which are placed at the far plane macros.
  logic [16:0] pair_sum;
  logic        pair_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_sum   <= 17'd0;
      pair_valid <= 1'b0;
    end else begin
      pair_sum   <= 17'(plane_value[0]) + 17'(plane_value[1]);
      pair_valid <= write;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plane_sum <= 28'd0;
    end else if (clear_sum) begin
      plane_sum <= 28'd0;
    end else if (pair_valid) begin
      plane_sum <= plane_sum + 28'(pair_sum);
    end
  end

endmodule
