// ============================================================================
// acq_sequencer.sv : block and hypothesis schedule, run and halt
// ============================================================================

module acq_sequencer
  import kohat_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        run,
  input  logic        bus_empty,
  output logic        halted,

  input  logic        block_done,
  input  logic [31:0] block_count,

  output logic [3:0]  hypothesis,
  output logic [1:0]  base_block,

  output logic        res_start,
  input  logic        res_busy,
  input  logic        res_done,
  output logic        fft_start,
  input  logic        fft_busy,
  input  logic        fft_done,
  output logic        mag_clear_sum,
  output logic        mag_start,
  input  logic        mag_done,
  output logic        peak_start,
  input  logic        peak_busy,
  input  logic        peak_done,

  output logic        res_gate_en,
  output logic        fft_gate_en,
  output logic        peak_gate_en,

  output logic        result_valid,
  input  logic        result_ready,
  output logic [31:0] result_block,
  output logic        result_overrun,
  output logic [31:0] overrun_count
);

  typedef enum logic [2:0] {
    HALT,
    WAIT_FIRST,
    WAIT_NEXT,
    RESAMPLE,
    TRANSFORM,
    MAGNITUDE,
    PEAK,
    RESULT
  } state_t;

  state_t      state;
  logic [1:0]  blocks_seen;
  logic [31:0] current_block;
  logic        current_overrun;
  logic [31:0] newest_block;
  logic        newer_block;
  logic [31:0] skipped_blocks;
  logic [31:0] overrun_transfer;
  logic        transfer_active;
  logic        take_first;
  logic        take_newest;
  logic        take;

  // ------------------------------------------------------------ clock gates
  assign res_gate_en  = res_start || res_busy || res_done;
  assign fft_gate_en  = fft_start || fft_busy || fft_done;
  assign peak_gate_en = peak_start || peak_busy || peak_done;

  // ------------------------------------------------------------ block choice
  assign take_first  = (state == WAIT_FIRST) && run && (blocks_seen == 2'd3);
  assign take_newest = (state == WAIT_NEXT) && run && newer_block && !transfer_active;
  assign take        = take_first || take_newest;

  // ------------------------------------------------------------ block backlog
  // newest_block tracks block_count - 1 with its own incrementer, which is
  // shorter than a decrementer. skipped_blocks counts the complete blocks
  // beyond the first newer one and moves into overrun_count one per cycle
  // after a take, so no wide adder is needed. A take waits for that move.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newest_block     <= 32'hFFFF_FFFF;
      newer_block      <= 1'b0;
      skipped_blocks   <= 32'd0;
      overrun_transfer <= 32'd0;
      transfer_active  <= 1'b0;
      overrun_count    <= 32'd0;
    end else begin
      if (block_done) begin
        newest_block <= newest_block + 32'd1;
      end
      assert (newest_block == block_count - 32'd1 - {31'd0, block_done});

      if (take) begin
        newer_block    <= block_done;
        skipped_blocks <= 32'd0;
      end else if (block_done) begin
        newer_block <= 1'b1;
        if (newer_block) begin
          skipped_blocks <= skipped_blocks + 32'd1;
        end
      end

      if (take_newest) begin
        overrun_transfer <= skipped_blocks;
        transfer_active  <= (skipped_blocks != 32'd0);
      end else if (transfer_active) begin
        overrun_transfer <= overrun_transfer - 32'd1;
        overrun_count    <= overrun_count + 32'd1;
        transfer_active  <= (overrun_transfer != 32'd1);
      end
    end
  end

  // ------------------------------------------------------------ schedule
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= HALT;
      halted          <= 1'b1;
      blocks_seen     <= 2'd0;
      hypothesis      <= 4'd0;
      base_block      <= 2'd0;
      current_block   <= 32'd0;
      current_overrun <= 1'b0;
      res_start       <= 1'b0;
      fft_start       <= 1'b0;
      mag_clear_sum   <= 1'b0;
      mag_start       <= 1'b0;
      peak_start      <= 1'b0;
      result_valid    <= 1'b0;
      result_block    <= 32'd0;
      result_overrun  <= 1'b0;
    end else begin
      res_start     <= 1'b0;
      fft_start     <= 1'b0;
      mag_clear_sum <= 1'b0;
      mag_start     <= 1'b0;
      peak_start    <= 1'b0;

      case (state)
        HALT: begin
          if (run && bus_empty) begin
            halted      <= 1'b0;
            blocks_seen <= 2'd0;
            state       <= WAIT_FIRST;
          end
        end

        WAIT_FIRST: begin
          if (block_done && (blocks_seen != 2'd3)) begin
            blocks_seen <= blocks_seen + 2'd1;
          end
          if (!run) begin
            halted <= 1'b1;
            state  <= HALT;
          end else if (take_first) begin
            current_block   <= newest_block;
            current_overrun <= 1'b0;
            base_block      <= newest_block[1:0] - 2'd2;
            hypothesis      <= 4'd0;
            mag_clear_sum   <= 1'b1;
            res_start       <= 1'b1;
            state           <= RESAMPLE;
          end
        end

        WAIT_NEXT: begin
          if (!run) begin
            halted <= 1'b1;
            state  <= HALT;
          end else if (take_newest) begin
            current_block   <= newest_block;
            current_overrun <= (skipped_blocks != 32'd0);
            base_block      <= newest_block[1:0] - 2'd2;
            hypothesis      <= 4'd0;
            mag_clear_sum   <= 1'b1;
            res_start       <= 1'b1;
            state           <= RESAMPLE;
          end
        end

        RESAMPLE: begin
          if (res_done) begin
            fft_start <= 1'b1;
            state     <= TRANSFORM;
          end
        end

        TRANSFORM: begin
          if (fft_done) begin
            mag_start <= 1'b1;
            state     <= MAGNITUDE;
          end
        end

        MAGNITUDE: begin
          if (mag_done) begin
            if (hypothesis == 4'(HYPOTHESES - 1)) begin
              peak_start <= 1'b1;
              state      <= PEAK;
            end else begin
              hypothesis <= hypothesis + 4'd1;
              res_start  <= 1'b1;
              state      <= RESAMPLE;
            end
          end
        end

        PEAK: begin
          if (peak_done) begin
            result_valid   <= 1'b1;
            result_block   <= current_block;
            result_overrun <= current_overrun;
            state          <= RESULT;
          end
        end

        RESULT: begin
          if (result_ready) begin
            result_valid <= 1'b0;
            state        <= WAIT_NEXT;
          end
        end

        default: begin
          halted <= 1'b1;
          state  <= HALT;
        end
      endcase
    end
  end

endmodule
