diff --git a/design.json b/design.json
index 208ba2d..9513ddc 100644
--- a/design.json
+++ b/design.json
@@ -15,6 +15,7 @@
     "rtl/resampler.sv",
     "rtl/fft_engine.sv",
     "rtl/magnitude.sv",
+    "rtl/span_rule.sv",
     "rtl/peak_engine.sv",
     "rtl/acq_sequencer.sv",
     "rtl/result_link.sv",
diff --git a/rtl/kohat_pkg.sv b/rtl/kohat_pkg.sv
index 60c8201..af8a37e 100644
--- a/rtl/kohat_pkg.sv
+++ b/rtl/kohat_pkg.sv
@@ -8,7 +8,7 @@ package kohat_pkg;
   localparam logic [7:0]  MARKER        = 8'hA5;
   localparam logic [31:0] RESYNC_WORD   = 32'h5A5A_5A5A;
   localparam int          RESYNC_RUN    = 520;
-  localparam logic [31:0] ID_VALUE      = 32'h4B41_0100;
+  localparam logic [31:0] ID_VALUE      = 32'h4B41_0101;
 
   localparam logic [3:0]  OP_REG_WRITE  = 4'h1;
   localparam logic [3:0]  OP_REG_READ   = 4'h2;
@@ -38,9 +38,9 @@ package kohat_pkg;
 
   localparam logic [15:0] THRESHOLD_RESET   = 16'h0400;
   localparam logic [5:0]  PLANE_SHIFT_RESET = 6'd36;
-  localparam logic [15:0] SCALE_MIN         = 16'h8101;
+  localparam logic [15:0] SCALE_MIN         = 16'h8123;
   localparam logic [15:0] SCALE_MAX         = 16'hBE60;
-  localparam logic [15:0] SCALE_RESET       = 16'h8101;
+  localparam logic [15:0] SCALE_RESET       = 16'h8123;
 
   // ---------------------------------------------------------------- memories
   localparam logic [3:0]  MEM_RING0   = 4'd0;
diff --git a/rtl/peak_engine.sv b/rtl/peak_engine.sv
index 77d2f01..f83ffc2 100644
--- a/rtl/peak_engine.sv
+++ b/rtl/peak_engine.sv
@@ -28,8 +28,10 @@ module peak_engine
   output logic [255:0] arrival_words
 );
 
-  // 257 * 32768, the first position of the next block
-  localparam logic [23:0] SPAN_LIMIT      = 24'd8421376;
+  // 258 * 32768. Cells from 256 * 32768 on are judged again on their
+  // refined lag by span_rule, and none past this limit can pass for any
+  // legal scale.
+  localparam logic [23:0] SPAN_LIMIT      = 24'd8454144;
   localparam logic [5:0]  THRESHOLD_STEPS = 6'd42;
 
   // ---------------------------------------------------------------- bank map
@@ -62,7 +64,8 @@ module peak_engine
     ADJUST,
     DIVIDE,
     STORE,
-    FINISH
+    FINISH,
+    JUDGE
   } state_t;
 
   typedef struct packed {
@@ -84,6 +87,16 @@ module peak_engine
   logic       window_full;
   logic       pipe_empty;
 
+  // span rule controls
+  logic [4:0] span_control;
+  logic       span_enter;
+  logic       span_accepted;
+  logic       span_drain;
+  logic       span_divided;
+  logic [3:0] span_next_h;
+  logic       tag3_live;
+  logic [7:0] span_flags;
+
   // list of the strongest four, strongest first
   logic [15:0] entry_power  [4];
   logic [3:0]  entry_h      [4];
@@ -198,6 +211,21 @@ module peak_engine
           state <= IDLE;
         end
       endcase
+
+      // A band candidate takes the divider, then the scan goes on at the
+      // next row.
+      if (span_divided) begin
+        state <= JUDGE;
+      end
+      if (state == JUDGE) begin
+        state  <= span_drain ? DRAIN : SCAN;
+        scan_h <= span_next_h;
+        scan_m <= '0;
+      end
+      if (span_enter) begin
+        state <= SETUP;
+        axis  <= 1'b0;
+      end
     end
   end
 
@@ -339,7 +367,7 @@ module peak_engine
   assign tag0 = read_tag[0];
   assign tag1 = read_tag[1];
   assign tag2 = read_tag[2];
-  assign tag3 = read_tag[3];
+  assign tag3 = {tag3_live, read_tag[3][12:0]};
   tag_t window_tag;
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -353,7 +381,7 @@ module peak_engine
       for (int i = 1; i < 4; i++) begin
         read_tag[i] <= read_tag[i - 1];
       end
-      window_tag <= read_tag[3];
+      window_tag <= tag3;
     end
   end
 
@@ -468,14 +496,17 @@ module peak_engine
     if (!rst_n) begin
       candidate_valid <= 1'b0;
     end else begin
-      candidate_valid <= evaluate & (odd_peak | even_peak);
+      candidate_valid <= state == JUDGE ? span_accepted : evaluate & (odd_peak | even_peak) & ~span_enter;
     end
   end
 
   always_ff @(posedge clk) begin
-    candidate_power <= odd_peak ? centre[1] : centre[2];
-    candidate_h     <= window_tag.h;
-    candidate_k     <= {window_tag.m, 1'b0} - {7'd0, odd_peak};
+    // span_control[0] holds a candidate that is being judged
+    if (!span_control[0]) begin
+      candidate_power <= odd_peak ? centre[1] : centre[2];
+      candidate_h     <= window_tag.h;
+      candidate_k     <= {window_tag.m, 1'b0} - {7'd0, odd_peak};
+    end
   end
 
   always_ff @(posedge clk) begin
@@ -561,6 +592,9 @@ module peak_engine
     if (state == CHECK) begin
       odd_cell <= entry_k[slot][0];
     end
+    if (span_enter) begin
+      odd_cell <= odd_peak;
+    end
   end
 
   logic [17:0] remainder;
@@ -624,10 +658,49 @@ module peak_engine
 
   assign window_full = window_tag.valid & window_tag.last;
 
+  // ---------------------------------------------------------------- span rule
+  logic [31:0] entry_k_flat;
+  logic [3:0]  entry_saturated;
+
+  always_comb begin
+    for (int j = 0; j < 4; j++) begin
+      entry_k_flat[8 * j +: 8] = entry_k[j];
+      entry_saturated[j]       = &entry_power[j];
+    end
+  end
+
+  assign {span_enter, span_accepted, span_drain, span_divided} = span_control[4:1];
+
+  span_rule u_span_rule (
+    .clk             (clk),
+    .rst_n           (rst_n),
+    .start           (start),
+    .phase           ({state == JUDGE, state == STORE, state == DIVIDE}),
+    .divide_step     (divide_step),
+    .scale_now       (scale_now),
+    .tag3            (read_tag[3]),
+    .tag3_live       (tag3_live),
+    .hit             (evaluate & (odd_peak | even_peak)),
+    .odd_peak        (odd_peak),
+    .beyond          ({odd_position[23], even_position[23]}),
+    .candidate_h     (candidate_h),
+    .candidate_k     (candidate_k),
+    .control         (span_control),
+    .next_h          (span_next_h),
+    .quotient        (quotient),
+    .offset_sign     ({saturated, negative}),
+    .axis            (axis),
+    .slot            (slot),
+    .entry_k         (entry_k_flat),
+    .entry_saturated (entry_saturated),
+    .flags           (span_flags)
+  );
+
   // ---------------------------------------------------------------- result words
   always_comb begin
     for (int j = 0; j < 4; j++) begin
-      arrival_words[64 * j +: 32]      = {entry_h[j], entry_k[j], 3'b000, &entry_power[j], entry_power[j]};
+      arrival_words[64 * j +: 32]      = {entry_h[j], entry_k[j], 1'b0, span_flags[2 * j +: 2],
+                                          &entry_power[j], entry_power[j]};
       arrival_words[64 * j + 32 +: 32] = {{7{scale_offset[j][8]}}, scale_offset[j],
                                           {7{delay_offset[j][8]}}, delay_offset[j]};
     end
diff --git a/rtl/span_rule.sv b/rtl/span_rule.sv
new file mode 100644
index 0000000..3129499
--- /dev/null
+++ b/rtl/span_rule.sv
@@ -0,0 +1,143 @@
+// ============================================================================
+// span_rule.sv : accepted span on the refined lag, and report flags
+// ============================================================================
+
+module span_rule (
+  input  logic         clk,
+  input  logic         rst_n,
+
+  input  logic         start,
+  input  logic [2:0]   phase,
+  input  logic [2:0]   divide_step,
+  input  logic [15:0]  scale_now,
+  input  logic [13:0]  tag3,
+  output logic         tag3_live,
+
+  input  logic         hit,
+  input  logic         odd_peak,
+  input  logic [1:0]   beyond,
+  input  logic [3:0]   candidate_h,
+  input  logic [7:0]   candidate_k,
+
+  output logic [4:0]   control,
+  output logic [3:0]   next_h,
+
+  input  logic [7:0]   quotient,
+  input  logic [1:0]   offset_sign,
+  input  logic         axis,
+  input  logic [1:0]   slot,
+  input  logic [31:0]  entry_k,
+  input  logic [3:0]   entry_saturated,
+  output logic [7:0]   flags
+);
+
+  // ---------------------------------------------------------------- band
+  // A candidate at or past 256 input samples (bit 23 of k S) is judged on
+  // its refined lag. The window is frozen on it and the engine's own
+  // divider gives its delay offset, while every read still in flight is
+  // dropped. The scan then goes on at the next row, since no later cell_k of
+  // the row can be accepted.
+  // Register bits are read from the buses themselves: a one-bit name for
+  // one of them would rename the register in synthesis.
+  logic band;
+  logic enter;
+  logic accepted;
+  logic drain;
+  logic divided;
+
+  assign control = {enter, accepted, drain, divided, band};
+
+  assign enter     = hit & (odd_peak ? beyond[1] : beyond[0]);
+  assign tag3_live = tag3[13] & ~enter & ~band;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      band <= 1'b0;
+    end else if (enter) begin
+      band <= 1'b1;
+    end else if (phase[2]) begin
+      band <= 1'b0;
+    end
+  end
+
+  assign divided = band & phase[0] & (divide_step == 3'd7);
+  assign drain   = candidate_h == 4'd11;
+  assign next_h  = candidate_h + 4'd1;
+
+  // ---------------------------------------------------------------- ratio
+  // R = floor((2^31 - 1) / S), one quotient bit a cycle, for each row of
+  // the scan and for each list place that is interpolated.
+  logic        dividing;
+  logic [3:0]  step;
+  logic [16:0] remainder;
+  logic [15:0] divisor;
+  logic [15:0] ratio;
+  logic [17:0] trial;
+  logic        fits;
+
+  assign trial = {1'b0, remainder} - {2'b0, divisor};
+  assign fits  = ~trial[17];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      dividing <= 1'b0;
+      step     <= '0;
+    end else if (dividing) begin
+      step <= step + 4'd1;
+      if (step == 4'd15) begin
+        dividing <= 1'b0;
+      end
+    end else if (tag3_live && (tag3[12] ? tag3[6:0] == 7'd0 : !tag3[11])) begin
+      dividing <= 1'b1;
+      step     <= '0;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (dividing) begin
+      remainder <= {fits ? trial[15:0] : remainder[15:0], 1'b1};
+      ratio     <= {ratio[14:0], fits};
+    end else begin
+      remainder <= {1'b0, 16'hFFFF};
+      divisor   <= scale_now;
+    end
+  end
+
+  // ---------------------------------------------------------------- refined lag
+  // A band cell lies past the span's end by (256 k - R + D - 192) / 256
+  // lag, where D is -128 for a saturated cell.
+  logic signed [8:0]  offset;
+  logic signed [17:0] past_end;
+
+  assign offset   = offset_sign[1] ? -9'sd128
+                  : offset_sign[0] ? -$signed({1'b0, quotient}) : $signed({1'b0, quotient});
+  assign past_end = $signed({2'b0, candidate_k, 8'd0}) - $signed({2'b0, ratio}) + 18'(offset);
+  assign accepted = past_end <= 18'sd192;
+
+  // ---------------------------------------------------------------- flags
+  // Upper: the cell lies at or past 256 input samples (256 k > R). Lower:
+  // lag 1, or lag 2 for a saturated cell, whose plateau may begin at lag 1.
+  logic upper_flag [4];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      for (int j = 0; j < 4; j++) begin
+        upper_flag[j] <= 1'b0;
+      end
+    end else if (start) begin
+      for (int j = 0; j < 4; j++) begin
+        upper_flag[j] <= 1'b0;
+      end
+    end else if (phase[1] && axis) begin
+      upper_flag[slot] <= entry_k[8 * slot +: 8] > ratio[15:8];
+    end
+  end
+
+  always_comb begin
+    for (int j = 0; j < 4; j++) begin
+      flags[2 * j + 1] = upper_flag[j];
+      flags[2 * j]     = (entry_k[8 * j +: 8] == 8'd1) | (entry_k[8 * j +: 8] == 8'd2) & entry_saturated[j];
+    end
+  end
+
+endmodule
