// ============================================================================
// register_file.sv : configuration and status registers
// ============================================================================

module register_file
  import kohat_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         wr_en,
  input  logic [7:0]   wr_index,
  input  logic [31:0]  wr_data,
  output logic [7:0]   wr_code,

  input  logic [7:0]   rd_index,
  output logic [31:0]  rd_data,
  output logic         rd_ok,

  input  logic         halted,
  input  logic         aligned,
  input  logic [31:0]  block_count,
  input  logic [31:0]  overrun_count,

  output logic         run,
  output logic [15:0]  threshold,
  output logic [5:0]   plane_shift,
  output logic [191:0] scales
);

  logic [15:0] scale [HYPOTHESES];

  logic        write_scale;
  logic        write_config;
  logic        write_read_only;
  logic        write_known;
  logic        scale_in_range;
  logic        engine_idle;
  logic [3:0]  write_slot;
  logic [3:0]  read_slot;
  logic        read_scale;

  // ------------------------------------------------------------ write check
  assign write_slot      = wr_index[3:0];
  assign write_scale     = (wr_index[7:4] == 4'h1) && (write_slot < 4'd12);
  assign write_config    = (wr_index == REG_THRESHOLD) || (wr_index == REG_PLANE_SHIFT) || write_scale;
  assign write_read_only = (wr_index == REG_STATUS) || (wr_index == REG_BLOCKS) || (wr_index == REG_OVERRUNS) || (wr_index == REG_ID);
  assign write_known     = (wr_index == REG_CONTROL) || write_read_only || write_config;
  assign scale_in_range  = (wr_data[15:0] >= SCALE_MIN) && (wr_data[15:0] <= SCALE_MAX);
  assign engine_idle     = !run && halted;

  always_comb begin
    wr_code = 8'h00;
    if (!write_known) begin
      wr_code = ERR_BAD_INDEX;
    end else if (write_config && !engine_idle) begin
      wr_code = ERR_BUSY;
    end else if (write_scale && !scale_in_range) begin
      wr_code = ERR_BAD_VALUE;
    end
  end

  // ------------------------------------------------------------ registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run         <= 1'b0;
      threshold   <= THRESHOLD_RESET;
      plane_shift <= PLANE_SHIFT_RESET;
      for (int h = 0; h < HYPOTHESES; h++) begin
        scale[h] <= SCALE_RESET;
      end
    end else if (wr_en && (wr_code == 8'h00)) begin
      if (wr_index == REG_CONTROL) begin
        run <= wr_data[0];
      end
      if (wr_index == REG_THRESHOLD) begin
        threshold <= wr_data[15:0];
      end
      if (wr_index == REG_PLANE_SHIFT) begin
        plane_shift <= wr_data[5:0];
      end
      for (int h = 0; h < HYPOTHESES; h++) begin
        if (write_scale && (write_slot == 4'(h))) begin
          scale[h] <= wr_data[15:0];
        end
      end
    end
  end

  always_comb begin
    for (int h = 0; h < HYPOTHESES; h++) begin
      scales[16*h +: 16] = scale[h];
    end
  end

  // ------------------------------------------------------------ read
  assign read_slot  = rd_index[3:0];
  assign read_scale = (rd_index[7:4] == 4'h1) && (read_slot < 4'd12);

  always_comb begin
    rd_data = 32'd0;
    rd_ok   = 1'b1;
    if (read_scale) begin
      rd_data[15:0] = scale[read_slot];
    end else begin
      case (rd_index)
        REG_CONTROL:     rd_data[0]    = run;
        REG_STATUS:      rd_data[2:0]  = {aligned, run, halted};
        REG_BLOCKS:      rd_data       = block_count;
        REG_OVERRUNS:    rd_data       = overrun_count;
        REG_THRESHOLD:   rd_data[15:0] = threshold;
        REG_PLANE_SHIFT: rd_data[5:0]  = plane_shift;
        REG_ID:          rd_data       = ID_VALUE;
        default:         rd_ok         = 1'b0;
      endcase
    end
  end

endmodule
