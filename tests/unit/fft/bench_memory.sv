// ============================================================================
// bench_memory.sv : SRAM macro with wrapper timing for unit benches
// ============================================================================

// Pin registers, the kit's macro model and a capture register per port, as in
// the memory wrapper: a request in cycle t gives read data in cycle t + 3.
module bench_memory #(
  parameter int ROWS = 256
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    en0,
  input  logic                    we0,
  input  logic [$clog2(ROWS)-1:0] row0,
  input  logic [31:0]             wdata0,
  output logic [31:0]             rdata0,

  input  logic                    en1,
  input  logic [$clog2(ROWS)-1:0] row1,
  output logic [31:0]             rdata1,

  output int                      collisions
);

  localparam int AW = $clog2(ROWS);

  // pin registers
  logic          csb0_q = 1'b1;
  logic          web0_q = 1'b1;
  logic [AW-1:0] addr0_q;
  logic [31:0]   din0_q;
  logic          csb1_q = 1'b1;
  logic [AW-1:0] addr1_q;

  always_ff @(posedge clk) begin
    csb0_q  <= ~en0;
    web0_q  <= ~we0;
    addr0_q <= row0;
    din0_q  <= wdata0;
    csb1_q  <= ~en1;
    addr1_q <= row1;
  end

  // read tracking
  logic read0_q;
  logic read1_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read0_q <= 1'b0;
      read1_q <= 1'b0;
    end else begin
      read0_q <= ~csb0_q & web0_q;
      read1_q <= ~csb1_q;
    end
  end

  // A write and a read of one row in the same macro cycle race in the model
  // and in silicon, so every one is counted as an error.
  initial collisions = 0;

  always_ff @(posedge clk) begin
    if (rst_n && !csb0_q && !web0_q && !csb1_q && addr0_q == addr1_q) begin
      collisions <= collisions + 1;
    end
  end

  // macro
  logic [31:0] dout0;
  logic [31:0] dout1;

  if (ROWS == 512) begin : g_macro
    sky130_sram_2kbyte_1rw1r_32x512_8 #(.VERBOSE(0)) u_macro (
      .clk0   (clk),
      .csb0   (csb0_q),
      .web0   (web0_q),
      .wmask0 (4'hF),
      .addr0  (addr0_q),
      .din0   (din0_q),
      .dout0  (dout0),
      .clk1   (clk),
      .csb1   (csb1_q),
      .addr1  (addr1_q),
      .dout1  (dout1)
    );
  end else begin : g_macro
    sky130_sram_1kbyte_1rw1r_32x256_8 #(.VERBOSE(0)) u_macro (
      .clk0   (clk),
      .csb0   (csb0_q),
      .web0   (web0_q),
      .wmask0 (4'hF),
      .addr0  (addr0_q),
      .din0   (din0_q),
      .dout0  (dout0),
      .clk1   (clk),
      .csb1   (csb1_q),
      .addr1  (addr1_q),
      .dout1  (dout1)
    );
  end

  // capture registers
  always_ff @(posedge clk) begin
    if (read0_q) begin
      rdata0 <= dout0;
    end
    if (read1_q) begin
      rdata1 <= dout1;
    end
  end

  // bench access
  task automatic poke(input int row, input logic [31:0] value);
    g_macro.u_macro.mem[row] = value;
  endtask

  function automatic logic [31:0] peek(input int row);
    return g_macro.u_macro.mem[row];
  endfunction

endmodule
