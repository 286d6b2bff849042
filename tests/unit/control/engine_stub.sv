// ============================================================================
// engine_stub.sv : start, busy and done of a gated unit
// ============================================================================

module engine_stub (
  input  logic clk,
  input  logic rst_n,
  input  int   cycles,
  input  logic start,
  output logic busy,
  output logic done
);

  int remaining;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      done      <= 1'b0;
      remaining <= 0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy      <= 1'b1;
        remaining <= cycles;
      end else if (busy) begin
        remaining <= remaining - 1;
        if (remaining == 1) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

endmodule
