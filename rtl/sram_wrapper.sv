// ============================================================================
// sram_wrapper.sv : SRAM macro with pin and capture registers
// ============================================================================

module sram_wrapper #(
  parameter int ROWS = 512,
  parameter bit DUAL = 1'b0
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    stream_we,
  input  logic [$clog2(ROWS)-1:0] stream_row,
  input  logic [31:0]             stream_wdata,

  input  logic                    bus_en,
  input  logic                    bus_we,
  input  logic [$clog2(ROWS)-1:0] bus_row,
  input  logic [31:0]             bus_wdata,

  input  logic                    eng0_en,
  input  logic                    eng0_we,
  input  logic [$clog2(ROWS)-1:0] eng0_row,
  input  logic [31:0]             eng0_wdata,

  input  logic                    eng1_en,
  input  logic [$clog2(ROWS)-1:0] eng1_row,

  output logic [31:0]             rdata0,
  output logic [31:0]             rdata1
);

  localparam int AW = $clog2(ROWS);

  // port 0 source select
  // The stream write wins over the load bus, which wins over the engine. The
  // load bus and the engine never meet, because packets reach a memory only
  // while the engine is halted.
  logic          sel_en;
  logic          sel_we;
  logic [AW-1:0] sel_row;
  logic [31:0]   sel_wdata;

  always_comb begin
    sel_en    = eng0_en;
    sel_we    = eng0_we;
    sel_row   = eng0_row;
    sel_wdata = eng0_wdata;
    if (bus_en) begin
      sel_en    = 1'b1;
      sel_we    = bus_we;
      sel_row   = bus_row;
      sel_wdata = bus_wdata;
    end
    if (stream_we) begin
      sel_en    = 1'b1;
      sel_we    = 1'b1;
      sel_row   = stream_row;
      sel_wdata = stream_wdata;
    end
  end

  // pin registers
  // No reset here, so that a reset never changes a macro input between edges.
  // Their sources are cleared together, and these load the idle values at the
  // next edge.
  logic          csb0_q;
  logic          web0_q;
  logic [AW-1:0] addr0_q;
  logic [31:0]   din0_q;
  logic          csb1_q;
  logic [AW-1:0] addr1_q;

  always_ff @(posedge clk) begin
    csb0_q  <= ~sel_en;
    web0_q  <= ~sel_we;
    addr0_q <= sel_row;
    din0_q  <= sel_wdata;
  end

  // port 1 serves only the working banks, and is tied off elsewhere
  if (DUAL) begin : g_port1
    always_ff @(posedge clk) begin
      csb1_q  <= ~eng1_en;
      addr1_q <= eng1_row;
    end
  end else begin : g_port1_off
    assign csb1_q  = 1'b1;
    assign addr1_q = '0;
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

  // macro
  logic [31:0] dout0;
  logic [31:0] dout1;

  // The clk1 pin of an unused port is tied high, which also keeps it off the
  // clock tree. It must not be tied low, because control_logic_r in the
  // kit's netlists (sky130_sram_2kbyte_1rw1r_32x512_8.spice and
  // sky130_sram_1kbyte_1rw1r_32x256_8.spice) drives wl_en from the inverted
  // clk1 and a chip select held in a flop clocked by clk1. A low clk1 that
  // never toggles leaves wl_en at that flop's power-up state, which can hold
  // a port-1 wordline on.
  if (ROWS == 512) begin : g_2kbyte
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
      .clk0   (clk),
      .csb0   (csb0_q),
      .web0   (web0_q),
      .wmask0 (4'hF),
      .addr0  (addr0_q),
      .din0   (din0_q),
      .dout0  (dout0),
      .clk1   (DUAL ? clk : 1'b1),
      .csb1   (csb1_q),
      .addr1  (addr1_q),
      .dout1  (dout1)
    );
  end else begin : g_1kbyte
    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
      .clk0   (clk),
      .csb0   (csb0_q),
      .web0   (web0_q),
      .wmask0 (4'hF),
      .addr0  (addr0_q),
      .din0   (din0_q),
      .dout0  (dout0),
      .clk1   (DUAL ? clk : 1'b1),
      .csb1   (csb1_q),
      .addr1  (addr1_q),
      .dout1  (dout1)
    );
  end

  // capture registers
  // The macro drives its outputs only after the falling edge that follows a
  // read, and unknown from the next rising edge, so each is loaded only then.
  always_ff @(posedge clk) begin
    if (read0_q) begin
      rdata0 <= dout0;
    end
  end

  if (DUAL) begin : g_capture1
    always_ff @(posedge clk) begin
      if (read1_q) begin
        rdata1 <= dout1;
      end
    end
  end else begin : g_capture1_off
    assign rdata1 = '0;
  end

endmodule
