// ============================================================================
// memory_model.sv : ten memories with the wrappers' port-0 timing
// ============================================================================

module memory_model (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [9:0]   mem_en,
  input  logic [9:0]   mem_we,
  input  logic [89:0]  mem_row,
  input  logic [319:0] mem_wdata,
  input  logic [1:0]   ring_stream_we,
  input  logic [8:0]   ring_stream_row,
  input  logic [31:0]  ring_stream_wdata,
  output logic [319:0] mem_rdata
);

  logic [31:0] contents [10][512];
  logic        pin_en    [10];
  logic        pin_we    [10];
  logic [8:0]  pin_row   [10];
  logic [31:0] pin_wdata [10];
  logic        read_done [10];
  logic [31:0] macro_out [10];
  int          errors;

  function automatic int depth(int number);
    return (number >= 2 && number <= 5) ? 256 : 512;
  endfunction

  initial begin
    errors = 0;
    for (int m = 0; m < 10; m++) begin
      for (int r = 0; r < 512; r++) begin
        contents[m][r] = 32'hDEAD_0000 | (m << 12) | r;
      end
    end
  end

  // request checks, outside reset
  always @(posedge clk) begin
    if (rst_n) begin
      for (int m = 0; m < 10; m++) begin
        if (!mem_en[m] && (mem_we[m] || mem_row[9*m +: 9] != 0 || mem_wdata[32*m +: 32] != 0)) begin
          $display("ERROR memory %0d: request field not 0 while idle", m);
          errors++;
        end
        if (mem_en[m] && !mem_we[m] && mem_wdata[32*m +: 32] != 0) begin
          $display("ERROR memory %0d: wdata not 0 on a read", m);
          errors++;
        end
        if (mem_en[m] && int'(mem_row[9*m +: 9]) >= depth(m)) begin
          $display("ERROR memory %0d: row %0d beyond depth", m, mem_row[9*m +: 9]);
          errors++;
        end
      end
      for (int b = 0; b < 2; b++) begin
        if (mem_en[b] && ring_stream_we[b]) begin
          $display("ERROR ring %0d: bus access and stream write in one cycle", b);
          errors++;
        end
      end
      if (ring_stream_we == 2'b00 && (ring_stream_row != 0 || ring_stream_wdata != 0)) begin
        $display("ERROR ring stream fields not 0 while idle");
        errors++;
      end
    end
  end

  // wrapper pin registers, macro, capture register
  always @(posedge clk) begin
    for (int m = 0; m < 10; m++) begin
      logic stream;
      stream = (m < 2) && ring_stream_we[m];
      pin_en[m]    <= mem_en[m] || stream;
      pin_we[m]    <= mem_we[m] || stream;
      pin_row[m]   <= stream ? ring_stream_row : mem_row[9*m +: 9];
      pin_wdata[m] <= stream ? ring_stream_wdata : mem_wdata[32*m +: 32];
      read_done[m] <= pin_en[m] && !pin_we[m];
      if (pin_en[m] && pin_we[m]) begin
        contents[m][pin_row[m]] <= pin_wdata[m];
      end
      if (pin_en[m] && !pin_we[m]) begin
        macro_out[m] <= contents[m][pin_row[m]];
      end
      if (read_done[m]) begin
        mem_rdata[32*m +: 32] <= macro_out[m];
      end
    end
  end

endmodule
