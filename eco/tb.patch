--- a/tb/rre_tb.sv
+++ b/tb/rre_tb.sv
@@ -371,6 +371,7 @@
   bit          busy_reported     = 1'b0;
   bit          holding           = 1'b0;
   logic [31:0] held_data         = 32'h0;
+  logic [31:0] stream_words [0:511];
   logic        held_last         = 1'b0;
   bit          previous_done     = 1'b0;
   int          reset_negedges    = 0;
@@ -451,6 +452,7 @@
         if (words_seen == expect_total - 1 && retry_length % 8 != 0 &&
             (out_data >> (4 * (retry_length % 8))) != 0)
           fail($sformatf("nibbles past the window's last bit not 0 (%08h)", out_data));
+        stream_words[words_seen] = out_data;
         words_seen++;
         if (words_seen == expect_total)
           last_accept_cycle = cycle;
@@ -940,8 +942,9 @@
     ready_mode = mode;
     retry_begin(case_first, case_length, case_passes, 1'b1);
 
-    // RUNNING while a long retry runs
-    if (case_length * (case_passes + 1) >= 2048)
+    // RUNNING while a long retry runs. STATUS is read about 2,600 cycles
+    // after seq_start.
+    if (case_length * (case_passes + 1) >= 3000)
       fork
         retry_finish();
         begin
@@ -1230,6 +1233,33 @@
 
     $display("STEP resets case after the resets");
     run_case("resets", READY_RANDOM, 10, 1'b1);
+    cut_retry();
+  endtask
+
+  // Pass 1 of cut_first keeps its timing, and the reset comes 6,000 cycles
+  // after seq_start, in pass 2 (about 4,145 to 8,270), while that timing is
+  // in use. The next retry runs on the records that the reset left, with
+  // the reset values, and must match the model.
+  task automatic cut_retry();
+    $display("STEP retry cut by a core reset in its second pass, then a retry on the same records");
+    load_case("cut_first", 1'b1);
+    prepare_case(0);
+    @(negedge core_clk);
+    wait_idle();
+    ready_mode = READY_HIGH;
+    retry_begin(case_first, case_length, case_passes, 1'b1);
+    repeat (6000) @(negedge core_clk);
+    if (retry_done_cycle >= 0 || words_seen != 0)
+      fail("cut_first: retry ended before its second pass was cut");
+    pulse_resets(1'b1, 1'b0);
+    ready_mode = READY_LOW;
+    wait_idle();
+
+    load_case("cut_after", 1'b0);
+    check_case_config();
+    run_retry(READY_RANDOM);
+    check_coefficients();
+    check_status(0, 0, "retry after the cut retry");
   endtask
 
   // -------------------------------------------------------------------------
@@ -1623,6 +1653,11 @@
     // outer neighbor off, every register changed, six bits in the last word
     $display("STEP settings: three passes with the outer neighbor off and every register changed");
     run_case("settings", READY_RANDOM, 5, 1'b1);
+
+    $display("STEP keep_ki15: three passes at ki 15, which keep an integral of 0");
+    run_case("keep_ki15", READY_RANDOM, 5, 1'b1);
+    $display("STEP keep_ki14: two passes at ki 14 and an equalizer step of 14, next to the frozen setting");
+    run_case("keep_ki14", READY_HIGH, 0, 1'b1);
   endtask
 
   task automatic test_norm();
@@ -1667,10 +1702,166 @@
   endtask
 
   // -------------------------------------------------------------------------
+  // Framing of every pass
+  // -------------------------------------------------------------------------
+
+  // Only the last pass of a retry is written, so the same retry runs once
+  // for each seq_passes and pass p is read from the retry that ends on it.
+  // Each pass is aligned with the channel's own bits as the lock range
+  // criterion aligns pass 1, over outputs 1,024 to the end less 64.
+  localparam int FRAME_FROM   = 1024;
+  localparam int FRAME_MARGIN = 64;
+  localparam int FRAME_SPAN   = 64;
+
+  int          framing_shifts   = 0;
+  int          channel_estimate = 0;
+  int          channel_count    = 0;
+  logic [31:0] channel_words [0:255];
+  logic [31:0] pass_words [0:3][0:511];
+  logic [31:0] pass_expect [0:3][0:511];
+  logic [15:0] pass_coef [0:3][0:20];
+  logic [15:0] pass_readback [0:3][0:20];
+  int          pass_length [0:3];
+
+  task automatic load_bits(input string name);
+    int count;
+    count = read_hex({case_dir, "/", name, "/bits.hex"}, 258);
+    if (count < 3 || count > 258 || count - 2 != (int'(scratch[1]) + 31) / 32) begin
+      fail($sformatf("case %s: bits.hex gave %0d values for %0d bits", name, count,
+                     count >= 2 ? int'(scratch[1]) : 0));
+      channel_count = 0;
+      return;
+    end
+    channel_estimate = int'(scratch[0]);
+    channel_count    = int'(scratch[1]);
+    for (int i = 0; i < count - 2; i++)
+      channel_words[i] = scratch[i + 2];
+  endtask
+
+  function automatic bit channel_bit(input int index);
+    return channel_words[index / 32][index % 32];
+  endfunction
+
+  function automatic bit pass_bit(input int number, input int index);
+    return pass_words[number][index / 8][4 * (index % 8)];
+  endfunction
+
+  // Offset from output index to channel bit index with the fewest errors,
+  // the lowest offset on a tie. errors stays -1 if no offset fits.
+  function automatic void frame_pass(input int number, output int offset, output int errors,
+                                     output int compared);
+    int count;
+    compared = pass_length[number] - FRAME_MARGIN - FRAME_FROM;
+    offset   = 0;
+    errors   = -1;
+    for (int lag = channel_estimate - FRAME_SPAN; lag < channel_estimate + FRAME_SPAN; lag++) begin
+      if (lag < 0 || lag + compared > channel_count)
+        continue;
+      count = 0;
+      for (int k = 0; k < compared; k++)
+        if (pass_bit(number, FRAME_FROM + k) != channel_bit(lag + k))
+          count++;
+      if (errors < 0 || count < errors) begin
+        errors = count;
+        offset = lag - FRAME_FROM;
+      end
+    end
+  endfunction
+
+  task automatic read_coefficients(input int number);
+    logic [15:0] data;
+    for (int i = 0; i < 21; i++) begin
+      register_read(i < 12 ? ADDR_CANCEL_COEF + 7'(i) : ADDR_EQ_COEF + 7'(i - 12), data);
+      pass_readback[number][i] = data;
+    end
+  endtask
+
+  // Words and readback are compared with the model after the framing, so
+  // that a framing fault is reported first.
+  task automatic test_framing(input string group, input int passes);
+    string name;
+    int    offset [0:3];
+    int    errors;
+    int    compared;
+    int    mismatches;
+
+    for (int p = 0; p < passes; p++) begin
+      name = $sformatf("%s_%0d", group, p);
+      $display("STEP %s: the retry ends on pass %0d", name, p + 1);
+      load_case(name, p == 0);
+      if (case_passes != p || case_first != 0 || case_length != 4096)
+        fail($sformatf("case %s: window %0d+%0d with seq_passes %0d, a full window with %0d expected",
+                       name, case_first, case_length, case_passes, p));
+      if (p == 0) begin
+        prepare_case(0);
+        load_bits(name);
+      end else begin
+        check_case_config();
+      end
+      for (int i = 0; i < (case_length + 7) / 8; i++)
+        pass_expect[p][i] = expect_words[i];
+      for (int i = 0; i < 21; i++)
+        pass_coef[p][i] = coef_count == 21 ? coef_words[i] : 16'hXXXX;
+
+      @(negedge core_clk);
+      wait_idle();
+      ready_mode = READY_HIGH;
+      retry_begin(case_first, case_length, case_passes, 1'b0);
+      retry_finish();
+      ready_mode = READY_LOW;
+      if (words_seen != (case_length + 7) / 8)
+        fail($sformatf("case %s: %0d words streamed", name, words_seen));
+      for (int i = 0; i < (case_length + 7) / 8; i++)
+        pass_words[p][i] = stream_words[i];
+      pass_length[p] = case_length;
+      read_coefficients(p);
+    end
+
+    // against the channel and pass 1
+    for (int p = 0; p < passes; p++) begin
+      frame_pass(p, offset[p], errors, compared);
+      $display("FRAMING %s pass %0d: channel bit offset %0d, %0d errors in %0d outputs",
+               group, p + 1, offset[p], errors, compared);
+      if (errors < 0)
+        fail($sformatf("%s pass %0d: no alignment with the channel bits fits", group, p + 1));
+      else if (errors * 100 > compared)
+        fail($sformatf("%s pass %0d: %0d errors in %0d outputs at the best alignment, over 1%%",
+                       group, p + 1, errors, compared));
+      if (p > 0 && offset[p] != offset[0]) begin
+        framing_shifts++;
+        fail($sformatf("%s pass %0d: framed at channel bit offset %0d, pass 1 at %0d",
+                       group, p + 1, offset[p], offset[0]));
+      end
+    end
+
+    // against the model
+    for (int p = 0; p < passes; p++) begin
+      name = $sformatf("%s_%0d", group, p);
+      mismatches = 0;
+      for (int i = 0; i < (pass_length[p] + 7) / 8; i++)
+        if (pass_words[p][i] !== pass_expect[p][i]) begin
+          fail($sformatf("case %s word %0d: %08h, model %08h", name, i, pass_words[p][i],
+                         pass_expect[p][i]));
+          mismatches++;
+        end
+      for (int i = 0; i < 21; i++)
+        if (pass_readback[p][i] !== pass_coef[p][i]) begin
+          fail($sformatf("case %s: coefficient register %02h reads %04h, model %04h", name,
+                         i < 12 ? ADDR_CANCEL_COEF + 7'(i) : ADDR_EQ_COEF + 7'(i - 12),
+                         pass_readback[p][i], pass_coef[p][i]));
+          mismatches++;
+        end
+      $display("MODEL %s: %0d mismatches in %0d words and 21 readbacks", name, mismatches,
+               (pass_length[p] + 7) / 8);
+    end
+  endtask
+
+  // -------------------------------------------------------------------------
   // Run
   // -------------------------------------------------------------------------
 
   string test_name = "";
+  string info_lines [$];
 
   // Every wait above has its own limit, so the watchdog only catches a
   // stalled clock or a task that never returns.
@@ -1721,22 +1912,46 @@
         run_case("lock_p286", READY_HIGH, 0, 1'b1);
       end
       "offset_m64": begin
-        $display("RUN offset_m64: throughput at a frequency offset of -1/64, beyond the loop's lock range, then locked at its -1/286 edge");
+        $display("RUN offset_m64: throughput at a frequency offset of -1/64, beyond the loop's lock range, then the framing of passes 1 to 4 and a locked retry at its -1/286 edge");
         run_case("offset_m64", READY_HIGH, 0, 1'b1);
+        test_framing("framing", 4);
         run_case("lock_m286", READY_HIGH, 0, 1'b1);
       end
       "wrap": begin
-        $display("RUN wrap: throughput with the phase held at the wrap point");
+        $display("RUN wrap: throughput with the phase held at the wrap point, then second passes that start with a skip and with a stall pending");
         run_case("wrap", READY_HIGH, 0, 1'b1);
+        run_case("start_skip", READY_HIGH, 0, 1'b1);
+        run_case("start_stall", READY_RANDOM, 5, 1'b1);
       end
       "full_p128", "full_m128": begin
         $display("RUN %s: full window at %s1/128 with the integral driven to its rail and out_ready low until seq_done, then a window ending at sample 4095",
                  test_name, pick(test_name == "full_p128", "+", "-"));
         run_case(test_name, READY_AFTER_DONE, 0, 1'b1);
         run_case("end_skip", READY_RANDOM, 5, 1'b1);
+        if (test_name == "full_p128") begin
+          $display("STEP swinging timing at ki 0: the most skips in a pass, and the integral read on its top rail");
+          run_case("slips_ki0", READY_HIGH, 0, 1'b1);
+          print_info("slips_ki0", "pass0_s", info_lines);
+          run_case("rail_ki0", READY_HIGH, 0, 1'b1);
+          print_info("rail_ki0", "final_integral", info_lines);
+          $display("STEP window of 497 bits at the record's end, the shortest that keeps pass 1's timing");
+          run_case("keep_497", READY_RANDOM, 5, 1'b1);
+          $display("STEP kept line saturated at its low end");
+          run_case("keep_low", READY_HIGH, 0, 1'b1);
+        end else begin
+          $display("STEP swinging timing at ki 1, and the integral read on its bottom rail");
+          run_case("rail_ki1", READY_HIGH, 0, 1'b1);
+          print_info("rail_ki1", "final_integral", info_lines);
+          $display("STEP window of 496 bits at the record's end, too short to keep pass 1's timing");
+          run_case("keep_496", READY_RANDOM, 5, 1'b1);
+          $display("STEP kept line saturated at its high end, its bend just inside the limit");
+          run_case("keep_high", READY_HIGH, 0, 1'b1);
+          $display("STEP bend just outside the limit, so the second pass starts as the first");
+          run_case("keep_bent", READY_HIGH, 0, 1'b1);
+        end
       end
       "resets": begin
-        $display("RUN resets: core, ring and both resets at minimum length during capture, retry and drain, then in scan mode");
+        $display("RUN resets: core, ring and both resets at minimum length during capture, retry and drain, then in scan mode, then a retry after one cut by a core reset");
         test_resets();
       end
       "ring_resets": begin
@@ -1748,7 +1963,7 @@
         test_race();
       end
       "crosstalk": begin
-        $display("RUN crosstalk: crosstalk from one neighbor, then three passes under changed settings");
+        $display("RUN crosstalk: crosstalk from one neighbor, then three passes under changed settings, and passes at ki 15 and ki 14");
         test_crosstalk();
       end
       "refusals": begin
@@ -1764,8 +1979,10 @@
     endcase
 
     repeat (10) @(negedge core_clk);
-    if (made_pass)
+    if (made_pass) begin
       $display("FIGURE pass_cycles %0d", max_pass_cycles);
+      $display("FIGURE framing_shifts %0d", framing_shifts);
+    end
     if (failures == 0)
       $display("BENCH PASS");
     else
