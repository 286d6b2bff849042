// ============================================================================
// span_patch.sv : span rule and its cut points in the routed base
// ============================================================================

// Every port stands for a net of the routed kohat_acq: a register's output,
// the old net at a register's input (*_was) or the new one (*_next). The
// ECO stage joins them by name, so that the patched peak engine matches
// rtl/peak_engine.sv of the copy.
module span_patch (
  input  logic         clk,
  input  logic         rst_n,

  // peak engine registers and nets
  input  logic         start,
  input  logic [10:0]  state,
  input  logic [2:0]   divide_step,
  input  logic [15:0]  scale_now,
  input  logic [13:0]  tag3,
  input  logic         odd_peak,
  input  logic [1:0]   beyond,
  input  logic [7:0]   quotient,
  input  logic [1:0]   offset_sign,
  input  logic         axis,
  input  logic [1:0]   slot,
  input  logic [3:0]   send_index,
  input  logic [255:0] arrival_words,

  // new net on the old valid bit of tag 3
  output logic         tag3_live,

  // candidate registers
  input  logic         candidate_valid_was,
  output logic         candidate_valid_next,
  input  logic [15:0]  candidate_power,
  input  logic [15:0]  candidate_power_was,
  output logic [15:0]  candidate_power_next,
  input  logic [3:0]   candidate_h,
  input  logic [3:0]   candidate_h_was,
  output logic [3:0]   candidate_h_next,
  input  logic [7:0]   candidate_k,
  input  logic [7:0]   candidate_k_was,
  output logic [7:0]   candidate_k_next,

  // control registers
  input  logic [10:0]  state_was,
  output logic [10:0]  state_next,
  input  logic [6:0]   scan_m_was,
  output logic [6:0]   scan_m_next,
  input  logic [3:0]   scan_h_was,
  output logic [3:0]   scan_h_next,
  input  logic         axis_was,
  output logic         axis_next,
  input  logic         odd_cell_was,
  output logic         odd_cell_next,

  // result link, word bits 17 and 18
  input  logic [1:0]   source_word_was,
  output logic [1:0]   source_word_next
);

  // One-hot state bits of the peak engine
  localparam int SCAN   = 1;
  localparam int DRAIN  = 2;
  localparam int SETUP  = 6;
  localparam int DIVIDE = 8;
  localparam int STORE  = 9;

  logic       judge_state;
  logic [4:0] control;
  logic       enter;
  logic       judge;
  logic       accepted;
  logic       drain;
  logic       divided;
  logic       hold;
  logic [3:0] next_h;
  logic [7:0] flags;
  logic [31:0] entry_k;
  logic [3:0]  entry_saturated;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      entry_k[8 * j +: 8] = arrival_words[64 * j + 20 +: 8];
      entry_saturated[j]  = &arrival_words[64 * j +: 16];
    end
  end

  span_rule u_span_rule (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (start),
    .phase           ({judge_state, state[STORE], state[DIVIDE]}),
    .divide_step     (divide_step),
    .scale_now       (scale_now),
    .tag3            (tag3),
    .tag3_live       (tag3_live),
    .hit             (candidate_valid_was),
    .odd_peak        (odd_peak),
    .beyond          (beyond),
    .candidate_h     (candidate_h),
    .candidate_k     (candidate_k),
    .control         (control),
    .next_h          (next_h),
    .quotient        (quotient),
    .offset_sign     (offset_sign),
    .axis            (axis),
    .slot            (slot),
    .entry_k         (entry_k),
    .entry_saturated (entry_saturated),
    .flags           (flags)
  );

  assign {enter, accepted, drain, divided, hold} = control;
  assign judge = judge_state;

  // ---------------------------------------------------------------- judge state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      judge_state <= 1'b0;
    end else begin
      judge_state <= divided & ~judge & ~enter;
    end
  end

  // ---------------------------------------------------------------- state
  always_comb begin
    state_next = state_was;
    if (divided) begin
      state_next = '0;
    end
    if (judge) begin
      state_next        = '0;
      state_next[DRAIN] = drain;
      state_next[SCAN]  = ~drain;
    end
    if (enter) begin
      state_next        = '0;
      state_next[SETUP] = 1'b1;
    end
  end

  assign scan_m_next   = judge ? 7'd0 : scan_m_was;
  assign scan_h_next   = judge ? next_h : scan_h_was;
  assign axis_next     = axis_was & ~enter;
  assign odd_cell_next = enter ? odd_peak : odd_cell_was;

  // ---------------------------------------------------------------- candidate
  assign candidate_valid_next = judge ? accepted : candidate_valid_was & ~enter;
  assign candidate_power_next = hold ? candidate_power : candidate_power_was;
  assign candidate_h_next     = hold ? candidate_h : candidate_h_was;
  assign candidate_k_next     = hold ? candidate_k : candidate_k_was;

  // ---------------------------------------------------------------- result words
  // Words 3, 5, 7 and 9 are the arrivals' A words, whose bits 17 and 18 were
  // constant zero before the flags.
  logic [1:0] flag_word;

  always_comb begin
    flag_word = 2'b00;
    for (int j = 0; j < 4; j++) begin
      if (send_index == 4'(3 + 2 * j)) begin
        flag_word = flags[2 * j +: 2];
      end
    end
  end

  assign source_word_next = source_word_was | flag_word;

endmodule
