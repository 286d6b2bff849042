// ============================================================================
// sample_ingress.sv : sample stream into the input ring
// ============================================================================

module sample_ingress
  import kohat_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [23:0] sample_data,
  input  logic        sample_valid,
  output logic        sample_ready,

  output logic [1:0]  stream_we,
  output logic [8:0]  stream_row,
  output logic [31:0] stream_wdata,

  output logic        block_done,
  output logic [31:0] block_count
);

  logic [23:0] sample;
  logic        sample_present;
  logic [9:0]  sample_index;
  logic        block_end;

  // ------------------------------------------------------------ skid buffer
  // The ring port is always free for the stream, so the buffer drains every
  // cycle and sample_ready falls only in reset.
  skid_buffer #(
    .WIDTH (24)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_data   (sample_data),
    .in_valid  (sample_valid),
    .in_ready  (sample_ready),
    .out_data  (sample),
    .out_valid (sample_present),
    .out_ready (1'b1)
  );

  // ------------------------------------------------------------ ring write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_we    <= 2'b00;
      sample_index <= 10'd0;
      block_end    <= 1'b0;
    end else begin
      stream_we[0] <= sample_present && !sample_index[0];
      stream_we[1] <= sample_present && sample_index[0];
      block_end    <= sample_present && (sample_index[7:0] == 8'hFF);
      if (sample_present) begin
        sample_index <= sample_index + 10'd1;
      end
    end
  end

  // Row and data return to 0 when idle because the ring ports are ORed.
  always_ff @(posedge clk) begin
    if (sample_present) begin
      stream_row   <= sample_index[9:1];
      stream_wdata <= {8'h00, sample};
    end else begin
      stream_row   <= 9'd0;
      stream_wdata <= 32'd0;
    end
  end

  // ------------------------------------------------------------ block count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_done  <= 1'b0;
      block_count <= 32'd0;
    end else begin
      block_done <= block_end;
      if (block_end) begin
        block_count <= block_count + 32'd1;
      end
    end
  end

endmodule
