// ============================================================================
// result_link.sv : word-serial result transfer across the die
// ============================================================================

module result_link #(
  parameter int WORDS = 11
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                source_valid,
  output logic                source_ready,
  input  logic [32*WORDS-1:0] source_words,

  output logic                sink_valid,
  input  logic                sink_ready,
  output logic [32*WORDS-1:0] sink_words
);

  // The result would otherwise cross from the south band to the encoder on
  // 352 wires. It moves one word a cycle instead, with one register stage
  // for each band that it passes, and the sink sees valid once all words
  // have arrived. The source holds its words until it is answered.

  // ---------------------------------------------------------------- source
  logic [3:0]  send_index;
  logic [31:0] send_word;
  logic        source_valid_s;
  logic [3:0]  source_index_s;
  logic [31:0] source_word_s;

  always_comb begin
    send_word = 32'd0;
    for (int w = 0; w < WORDS; w++) begin
      if (send_index == 4'(w)) begin
        send_word = source_words[32*w +: 32];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_index     <= 4'd0;
      source_valid_s <= 1'b0;
      source_index_s <= 4'd0;
    end else begin
      source_valid_s <= 1'b0;
      if (!source_valid) begin
        send_index <= 4'd0;
      end else if (send_index != 4'(WORDS)) begin
        send_index     <= send_index + 4'd1;
        source_valid_s <= 1'b1;
        source_index_s <= send_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    source_word_s <= send_word;
  end

  // ---------------------------------------------------------------- middle band
  logic        middle_valid;
  logic [3:0]  middle_index;
  logic [31:0] middle_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      middle_valid <= 1'b0;
      middle_index <= 4'd0;
    end else begin
      middle_valid <= source_valid_s;
      middle_index <= source_index_s;
    end
  end

  always_ff @(posedge clk) begin
    middle_word <= source_word_s;
  end

  // ---------------------------------------------------------------- sink
  logic loaded;

  always_ff @(posedge clk) begin
    for (int w = 0; w < WORDS; w++) begin
      if (middle_valid && middle_index == 4'(w)) begin
        sink_words[32*w +: 32] <= middle_word;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded <= 1'b0;
    end else if (!source_valid || source_ready) begin
      loaded <= 1'b0;
    end else if (middle_valid && middle_index == 4'(WORDS - 1)) begin
      loaded <= 1'b1;
    end
  end

  assign sink_valid   = source_valid & loaded;
  assign source_ready = sink_valid & sink_ready;

endmodule
