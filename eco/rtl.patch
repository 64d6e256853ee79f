--- a/rtl/rre_timing.sv
+++ b/rtl/rre_timing.sv
@@ -261,6 +261,7 @@
   logic signed [16:0] integral_term;
   logic signed [10:0] proportional_term;
   logic               loop_valid;
+  logic               integral_hold;
 
   // e_t lies within -512 to 512 and is formed in 11 bits.
   assign error_previous = interp_sample[9] ? -11'(previous) : 11'(previous);
@@ -271,7 +272,7 @@
   // to take the shifters out of the loop cycle. A shift of 15 turns its term
   // off, where a plain shift would leave -1.
   assign error_scaled       = {timing_error, 6'b0};
-  assign integral_input     = (ki == 4'd15) ? 17'sd0 : error_scaled >>> ki;
+  assign integral_input     = (ki == 4'd15 || integral_hold) ? 17'sd0 : error_scaled >>> ki;
   assign proportional_input = (kp == 4'd15) ? 11'sd0 : timing_error >>> kp;
 
   rre_clock_gate u_error_gate (
@@ -404,12 +405,124 @@
     end
   end
 
+  // ---------------------------------------------------------------------------
+  // Timing kept from pass 1
+  // ---------------------------------------------------------------------------
+
+  localparam int            KEEP_BLOCK   = 256;
+  localparam int            SUM_BITS     = 27;
+  localparam logic [9:0]    KEEP_UPDATE  = 10'd767;
+  localparam logic signed [29:0] KEPT_HIGH = 30'sd34816;
+  localparam logic signed [29:0] KEPT_LOW  = -30'sd18432;
+
+  logic                        first_pass;
+  logic                        kept_valid;
+  logic [9:0]                  updates;
+  logic signed [4:0]           wraps;
+  logic signed [4:0]           wraps_next;
+  logic signed [18:0]          excess;
+  logic signed [SUM_BITS-1:0]  sum_first;
+  logic signed [SUM_BITS-1:0]  sum_second;
+  logic                        keep_update;
+  logic signed [29:0]          line_raw;
+  logic signed [16:0]          kept_line;
+  logic signed [SUM_BITS-1:0]  slope_raw;
+  logic signed [13:0]          kept_integral;
+  logic                        start_kept;
+  logic                        start_high;
+  logic                        start_low;
+  logic signed [15:0]          start_phase;
+
+  assign keep_update = first_pass && loop_valid;
+  assign wraps_next  = wraps + 5'(signed'({1'b0, wrap_high})) - 5'(signed'({1'b0, wrap_low}));
+  assign excess      = signed'({wraps_next, 14'b0}) + 19'(phase_wrapped);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      first_pass <= 1'b0;
+      kept_valid <= 1'b0;
+      updates    <= '0;
+      wraps      <= '0;
+      sum_first  <= '0;
+      sum_second <= '0;
+    end else if (retry_start) begin
+      first_pass <= 1'b1;
+      kept_valid <= 1'b0;
+      updates    <= '0;
+      wraps      <= '0;
+      sum_first  <= '0;
+      sum_second <= '0;
+    end else if (pass_start) begin
+      first_pass <= 1'b0;
+    end else if (keep_update && !kept_valid) begin
+      updates <= updates + 10'd1;
+      wraps   <= wraps_next;
+      if (updates >= 10'(KEEP_BLOCK - 1) && updates < 10'(2 * KEEP_BLOCK - 1)) begin
+        sum_first <= sum_first + SUM_BITS'(excess);
+      end
+      if (updates >= 10'(2 * KEEP_BLOCK - 1)) begin
+        sum_second <= sum_second + SUM_BITS'(excess);
+      end
+      if (updates == KEEP_UPDATE - 10'd1) begin
+        kept_valid <= 1'b1;
+      end
+    end
+  end
+
+  // line back to the pass start and its slope as an integral
+  assign line_raw  = (30'(sum_first) <<< 2) + 30'(sum_first) - (30'(sum_second) <<< 1) - 30'(sum_second);
+  assign slope_raw = sum_second - sum_first;
+
+  always_comb begin
+    if ((line_raw >>> 9) > KEPT_HIGH) begin
+      kept_line = 17'(KEPT_HIGH);
+    end else if ((line_raw >>> 9) < KEPT_LOW) begin
+      kept_line = 17'(KEPT_LOW);
+    end else begin
+      kept_line = 17'(line_raw >>> 9);
+    end
+  end
+
+  always_comb begin
+    if (ki == 4'd15) begin
+      kept_integral = '0;
+    end else if ((slope_raw >>> 10) > SUM_BITS'(INTEGRAL_MAXIMUM)) begin
+      kept_integral = 14'(INTEGRAL_MAXIMUM);
+    end else if ((slope_raw >>> 10) < SUM_BITS'(INTEGRAL_MINIMUM)) begin
+      kept_integral = 14'(INTEGRAL_MINIMUM);
+    end else begin
+      kept_integral = 14'(slope_raw >>> 10);
+    end
+  end
+
+  assign start_kept  = pass_start & ~retry_start & kept_valid;
+  assign start_high  = kept_line > 17'(WRAP_HIGH);
+  assign start_low   = kept_line < 17'(WRAP_LOW);
+
+  always_comb begin
+    if (start_high) begin
+      start_phase = 16'(kept_line - 17'(ONE_SAMPLE));
+    end else if (start_low) begin
+      start_phase = 16'(kept_line + 17'(ONE_SAMPLE));
+    end else begin
+      start_phase = 16'(kept_line);
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      integral_hold <= 1'b0;
+    end else if (pass_start) begin
+      integral_hold <= start_kept;
+    end
+  end
+
   logic integral_clk;
   logic phase_clk;
 
   rre_clock_gate u_integral_gate (
     .clk       (clk),
-    .enable    (loop_valid | retry_start),
+    .enable    (loop_valid | retry_start | start_kept),
     .scan_en   (scan_en),
     .gated_clk (integral_clk)
   );
@@ -419,6 +532,8 @@
       integral_value <= '0;
     end else if (retry_start) begin
       integral_value <= '0;
+    end else if (start_kept) begin
+      integral_value <= kept_integral;
     end else begin
       integral_value <= integral_next;
     end
@@ -434,6 +549,8 @@
   always_ff @(posedge phase_clk or negedge rst_n) begin
     if (!rst_n) begin
       phase <= '0;
+    end else if (start_kept) begin
+      phase <= start_phase;
     end else if (pass_start) begin
       phase <= phase_init;
     end else begin
@@ -447,8 +564,8 @@
       skip_pending  <= 1'b0;
       stall_pending <= 1'b0;
     end else if (pass_start) begin
-      skip_pending  <= 1'b0;
-      stall_pending <= 1'b0;
+      skip_pending  <= start_kept & start_high;
+      stall_pending <= start_kept & start_low;
     end else begin
       if (loop_valid && wrap_high) begin
         skip_pending <= 1'b1;
