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
@@ -404,12 +405,125 @@
     end
   end
 
+  // ---------------------------------------------------------------------------
+  // Timing kept from pass 1
+  // ---------------------------------------------------------------------------
+
+  localparam int                 SUM_BITS   = 25;
+  localparam logic [8:0]         KEEP_LAST  = 9'd511;
+  localparam logic signed [26:0] BEND_LIMIT = 27'sd524288;
+  localparam logic signed [27:0] KEPT_HIGH  = 28'sd34816;
+  localparam logic signed [27:0] KEPT_LOW   = -28'sd18432;
+
+  logic                       first_pass;
+  logic [8:0]                 updates;
+  logic [8:0]                 update_number;
+  logic signed [4:0]          wraps;
+  logic signed [4:0]          wraps_next;
+  logic signed [18:0]         excess;
+  logic signed [SUM_BITS-1:0] sums [3];
+  logic signed [26:0]         bend;
+  logic                       straight;
+  logic                       kept_valid;
+  logic signed [27:0]         line_raw;
+  logic signed [27:0]         line_scaled;
+  logic signed [16:0]         kept_line;
+  logic signed [25:0]         slope_raw;
+  logic signed [25:0]         slope_scaled;
+  logic signed [13:0]         kept_integral;
+  logic                       start_kept;
+  logic                       start_high;
+  logic                       start_low;
+  logic signed [15:0]         start_phase;
+
+  assign update_number = updates + 9'd1;
+  assign wraps_next    = wraps + 5'(signed'({1'b0, wrap_high})) - 5'(signed'({1'b0, wrap_low}));
+  assign excess        = signed'({wraps_next, 14'b0}) + 19'(phase_wrapped);
+
+  // updates 128 to 255, 256 to 383 and 384 to 511 fill one sum each
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      first_pass <= 1'b0;
+      updates    <= '0;
+      wraps      <= '0;
+      sums       <= '{default: '0};
+    end else if (retry_start) begin
+      first_pass <= 1'b1;
+      updates    <= '0;
+      wraps      <= '0;
+      sums       <= '{default: '0};
+    end else if (pass_start) begin
+      first_pass <= 1'b0;
+    end else if (first_pass && loop_valid && updates != KEEP_LAST) begin
+      updates <= updates + 9'd1;
+      wraps   <= wraps_next;
+      if (update_number[8:7] != 2'd0) begin
+        sums[update_number[8:7] - 2'd1] <= sums[update_number[8:7] - 2'd1] + SUM_BITS'(excess);
+      end
+    end
+  end
+
+  // The line runs through the first and last block means and is kept only
+  // where the middle mean lies within a quarter sample of it.
+  assign bend       = 27'(sums[0]) - (27'(sums[1]) <<< 1) + 27'(sums[2]);
+  assign straight   = (bend <= BEND_LIMIT) && (bend >= -BEND_LIMIT);
+  assign kept_valid = (updates == KEEP_LAST) && straight;
+
+  assign line_raw     = (28'(sums[0]) <<< 3) - 28'(sums[0]) - (28'(sums[2]) <<< 1) - 28'(sums[2]);
+  assign line_scaled  = line_raw >>> 9;
+  assign slope_raw    = 26'(sums[2]) - 26'(sums[0]);
+  assign slope_scaled = (slope_raw >>> 9) + 26'sd32;
+
+  always_comb begin
+    if (line_scaled > KEPT_HIGH) begin
+      kept_line = 17'(KEPT_HIGH);
+    end else if (line_scaled < KEPT_LOW) begin
+      kept_line = 17'(KEPT_LOW);
+    end else begin
+      kept_line = 17'(line_scaled);
+    end
+  end
+
+  always_comb begin
+    if (ki == 4'd15) begin
+      kept_integral = '0;
+    end else if (slope_scaled > 26'(INTEGRAL_MAXIMUM)) begin
+      kept_integral = 14'(INTEGRAL_MAXIMUM);
+    end else if (slope_scaled < 26'(INTEGRAL_MINIMUM)) begin
+      kept_integral = 14'(INTEGRAL_MINIMUM);
+    end else begin
+      kept_integral = 14'(slope_scaled);
+    end
+  end
+
+  assign start_kept = pass_start & ~retry_start & kept_valid;
+  assign start_high = kept_line > 17'(WRAP_HIGH);
+  assign start_low  = kept_line < 17'(WRAP_LOW);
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
+    .enable    (loop_valid | pass_start),
     .scan_en   (scan_en),
     .gated_clk (integral_clk)
   );
@@ -417,8 +531,8 @@
   always_ff @(posedge integral_clk or negedge rst_n) begin
     if (!rst_n) begin
       integral_value <= '0;
-    end else if (retry_start) begin
-      integral_value <= '0;
+    end else if (pass_start) begin
+      integral_value <= start_kept ? kept_integral : '0;
     end else begin
       integral_value <= integral_next;
     end
@@ -434,6 +548,8 @@
   always_ff @(posedge phase_clk or negedge rst_n) begin
     if (!rst_n) begin
       phase <= '0;
+    end else if (start_kept) begin
+      phase <= start_phase;
     end else if (pass_start) begin
       phase <= phase_init;
     end else begin
@@ -447,8 +563,8 @@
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
