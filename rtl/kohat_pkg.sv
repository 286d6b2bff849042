// ============================================================================
// kohat_pkg.sv : shared constants of the acquisition engine
// ============================================================================

package kohat_pkg;

  // ---------------------------------------------------------------- packets
  localparam logic [7:0]  MARKER        = 8'hA5;
  localparam logic [31:0] RESYNC_WORD   = 32'h5A5A_5A5A;
  localparam int          RESYNC_RUN    = 520;
  localparam logic [31:0] ID_VALUE      = 32'h4B41_0100;

  localparam logic [3:0]  OP_REG_WRITE  = 4'h1;
  localparam logic [3:0]  OP_REG_READ   = 4'h2;
  localparam logic [3:0]  OP_MEM_WRITE  = 4'h3;
  localparam logic [3:0]  OP_MEM_READ   = 4'h4;
  localparam logic [3:0]  OP_RESULT     = 4'h8;
  localparam logic [3:0]  OP_REG_DATA   = 4'h9;
  localparam logic [3:0]  OP_MEM_DATA   = 4'hA;
  localparam logic [3:0]  OP_ERROR      = 4'hB;
  localparam logic [3:0]  OP_RESET      = 4'hC;

  localparam logic [7:0]  ERR_DISCARDED = 8'h01;
  localparam logic [7:0]  ERR_BUSY      = 8'h02;
  localparam logic [7:0]  ERR_BAD_INDEX = 8'h03;
  localparam logic [7:0]  ERR_BAD_VALUE = 8'h04;
  localparam logic [7:0]  ERR_BAD_RANGE = 8'h05;

  // ---------------------------------------------------------------- registers
  localparam logic [7:0]  REG_CONTROL     = 8'h00;
  localparam logic [7:0]  REG_STATUS      = 8'h01;
  localparam logic [7:0]  REG_BLOCKS      = 8'h02;
  localparam logic [7:0]  REG_OVERRUNS    = 8'h03;
  localparam logic [7:0]  REG_THRESHOLD   = 8'h04;
  localparam logic [7:0]  REG_PLANE_SHIFT = 8'h05;
  localparam logic [7:0]  REG_ID          = 8'h06;
  localparam logic [7:0]  REG_SCALE0      = 8'h10;

  localparam logic [15:0] THRESHOLD_RESET   = 16'h0400;
  localparam logic [5:0]  PLANE_SHIFT_RESET = 6'd36;
  localparam logic [15:0] SCALE_MIN         = 16'h8101;
  localparam logic [15:0] SCALE_MAX         = 16'hBE60;
  localparam logic [15:0] SCALE_RESET       = 16'h8101;

  // ---------------------------------------------------------------- memories
  localparam logic [3:0]  MEM_RING0   = 4'd0;
  localparam logic [3:0]  MEM_RING1   = 4'd1;
  localparam logic [3:0]  MEM_COEF0   = 4'd2;
  localparam logic [3:0]  MEM_COEF1   = 4'd3;
  localparam logic [3:0]  MEM_WORK0   = 4'd4;
  localparam logic [3:0]  MEM_WORK1   = 4'd5;
  localparam logic [3:0]  MEM_REPLICA = 4'd6;
  localparam logic [3:0]  MEM_PLANE0  = 4'd7;
  localparam logic [3:0]  MEM_PLANE1  = 4'd8;
  localparam logic [3:0]  MEM_PLANE2  = 4'd9;

  localparam int          HYPOTHESES  = 12;

  // ---------------------------------------------------------------- scale select
  function automatic logic [15:0] scale_of(input logic [191:0] scales, input logic [3:0] hypothesis);
    scale_of = scales[15:0];
    for (int h = 1; h < HYPOTHESES; h++) begin
      if (hypothesis == 4'(h)) begin
        scale_of = scales[16*h +: 16];
      end
    end
  endfunction

endpackage
