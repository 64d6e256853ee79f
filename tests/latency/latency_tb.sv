// ===========================================================================
// latency_tb.sv : adaptation latency bench with two copies of rre
// ===========================================================================

`timescale 1ns / 1ps

module latency_tb;

  localparam int  CANCEL_TAPS  = 4;
  localparam int  ACCUMULATORS = 3 * CANCEL_TAPS + 7 + 1;
  localparam real CORE_PERIOD  = 8.47;
  localparam real RING_PERIOD  = 50.0;
  localparam int  SETTLE       = 40;
  localparam int  PASS_LIMIT   = 4400;

  localparam logic [6:0] EQUALIZER_ADDRESS = 7'h03;
  localparam int         TARGET_RECORD     = 0;

  // -------------------------------------------------------------------------
  // Ports, shared by both copies
  // -------------------------------------------------------------------------

  logic        core_clk         = 1'b0;
  logic        ring_clk         = 1'b0;
  logic        core_rst_n       = 1'b1;
  logic        ring_rst_n       = 1'b1;
  logic        seq_start        = 1'b0;
  logic [11:0] seq_window_first = 12'd0;
  logic [12:0] seq_window_len   = 13'd0;
  logic [1:0]  seq_passes       = 2'd0;
  logic        seq_done_a;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;

  rre #(
    .CANCEL_TAPS (CANCEL_TAPS)
  ) copy_a (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .cap_valid        (1'b0),
    .cap_first        (1'b0),
    .cap_record       (2'd0),
    .cap_data         (16'd0),
    .out_valid        (),
    .out_ready        (1'b1),
    .out_data         (),
    .out_last         (),
    .seq_start        (seq_start),
    .seq_window_first (seq_window_first),
    .seq_window_len   (seq_window_len),
    .seq_passes       (seq_passes),
    .seq_busy         (),
    .seq_done         (seq_done_a),
    .ring_in          (1'b0),
    .ring_shift       (1'b0),
    .ring_capture     (1'b0),
    .ring_update      (1'b0),
    .ring_out         (),
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
    .scan_in          (8'd0),
    .scan_out         ()
  );

  rre #(
    .CANCEL_TAPS (CANCEL_TAPS)
  ) copy_b (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .cap_valid        (1'b0),
    .cap_first        (1'b0),
    .cap_record       (2'd0),
    .cap_data         (16'd0),
    .out_valid        (),
    .out_ready        (1'b1),
    .out_data         (),
    .out_last         (),
    .seq_start        (seq_start),
    .seq_window_first (seq_window_first),
    .seq_window_len   (seq_window_len),
    .seq_passes       (seq_passes),
    .seq_busy         (),
    .seq_done         (),
    .ring_in          (1'b0),
    .ring_shift       (1'b0),
    .ring_capture     (1'b0),
    .ring_update      (1'b0),
    .ring_out         (),
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
    .scan_in          (8'd0),
    .scan_out         ()
  );

  // -------------------------------------------------------------------------
  // Signals inside both copies
  // -------------------------------------------------------------------------

  logic                           pass_start;
  logic                           slot_take;
  logic                           slot_out;
  logic [12:0]                    slot_index;
  logic [3:0][7:0]                slot_samples_a;
  logic [3:0][7:0]                slot_samples_b;
  logic                           output_cycle;
  logic [3:0][7:0]                window_a;
  logic [3:0][7:0]                window_b;
  logic [3:0][8:0]                weights;
  logic [ACCUMULATORS-1:0][17:0]  accumulators_a;
  logic [ACCUMULATORS-1:0][17:0]  accumulators_b;
  logic [6:0]                     write_address;
  logic [15:0]                    write_data;

  `include "latency_names.svh"

  // -------------------------------------------------------------------------
  // Case files
  // -------------------------------------------------------------------------

  string       case_dir;
  logic [15:0] record_pairs [8192];
  logic [23:0] config_words [64];
  logic [15:0] seq_values   [3];

  // A missing file is only a warning to $readmemh
  task automatic read_case_file(input string name);
    int handle;
    handle = $fopen({case_dir, "/", name}, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s/%s", case_dir, name);
    end
    $fclose(handle);
  endtask

  function automatic logic [63:0] record_word(input int record, input int word);
    logic [63:0] value;
    for (int k = 0; k < 4; k++) begin
      value[16*k +: 16] = record_pairs[2048*record + 4*word + k];
    end
    return value;
  endfunction

  // -------------------------------------------------------------------------
  // Measurement state
  // -------------------------------------------------------------------------

  int    cycle          = 0;
  int    pass           = -1;
  int    measured_pass  = -1;
  int    sample         = -1;
  bit    armed          = 1'b0;
  int    arrival        = -1;
  int    arrival_index  = -1;
  string arrival_kind   = "";
  string next_kind      = "";
  int    window_cycle   = -1;
  bit    weighted       = 1'b0;
  string window_weights = "";
  bit    issuing        = 1'b0;
  int    slots          = 0;
  int    skips          = 0;
  int    stalls         = 0;
  int    first_index    = -1;
  int    last_index     = -1;
  int    pass_end       = -1;
  string previous_kind  = "idle";
  int    previous_index = -1;

  function automatic string slot_kind(input logic take, input logic out);
    if (take && out) begin
      return "sample";
    end
    if (take) begin
      return "skip";
    end
    if (out) begin
      return "stall";
    end
    return "idle";
  endfunction

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // -------------------------------------------------------------------------
  // Observation, mid-cycle
  // -------------------------------------------------------------------------

  // Values seen at the falling edge are those of the current cycle. A
  // register that first differs here was loaded at the end of cycle - 1.
  always @(negedge core_clk) begin
    logic [63:0] word;

    // pass start and perturbation
    if (pass_start) begin
      pass = pass + 1;
      slots  = 0;
      skips  = 0;
      stalls = 0;
      first_index = -1;
      pass_end    = -1;
      if (pass == measured_pass) begin
        word = record_word(TARGET_RECORD, sample / 8);
        word[8*(sample % 8) + 7] = ~word[8*(sample % 8) + 7];
        record_write(1'b1, TARGET_RECORD, sample / 8, word);
        armed = 1'b1;
      end
    end

    // arrival, one cycle after cycle 0 of the slot
    if (armed && arrival < 0 && slot_samples_a != slot_samples_b) begin
      arrival       = cycle - 1;
      arrival_kind  = previous_kind;
      arrival_index = previous_index;
      next_kind     = slot_kind(slot_take, slot_out);
      if (next_kind == "idle") begin
        next_kind = "none";
      end
    end

    // slots
    if (slot_take || slot_out) begin
      issuing = 1'b1;
      slots   = slots + 1;
      if (slot_take && first_index < 0) begin
        first_index = int'(slot_index);
      end
      if (slot_take) begin
        last_index = int'(slot_index);
      end
      if (slot_take && !slot_out) begin
        skips = skips + 1;
      end
      if (slot_out && !slot_take) begin
        stalls = stalls + 1;
      end
      if (measured_pass < 0 && !(slot_take && slot_out)) begin
        $display("SLIP %0d %0d %s %0d", pass, cycle, slot_kind(slot_take, slot_out), slot_index);
      end
    end else if (issuing) begin
      issuing  = 1'b0;
      pass_end = cycle;
      $display("PASS %0d %0d %0d %0d %0d %0d", pass, slots, skips, stalls, first_index, last_index);
    end
    previous_kind  = slot_kind(slot_take, slot_out);
    previous_index = int'(slot_index);

    // first output whose window holds the sample
    if (output_cycle && window_a != window_b && window_cycle < 0) begin
      if (arrival < 0) begin
        $display("EARLY %0d %0d window %0d", pass, sample, cycle);
        $finish;
      end
      window_cycle = cycle;
      for (int k = 0; k < 4; k++) begin
        if (window_a[k] != window_b[k]) begin
          if (window_weights != "") begin
            window_weights = {window_weights, ","};
          end
          window_weights = {window_weights, $sformatf("H%0d=%0d", k, $signed(weights[k]))};
          if (weights[k] != '0) begin
            weighted = 1'b1;
          end
        end
      end
    end

    // first accumulator difference
    if (accumulators_a != accumulators_b) begin
      if (window_cycle < 0) begin
        $display("EARLY %0d %0d update %0d", pass, sample, cycle - 1);
        $finish;
      end
      $display("MEASURE %0d %0d %s %s %0d %0d %0d %0d %0d %s", pass, sample, arrival_kind, next_kind,
               arrival_index, arrival, window_cycle, weighted, cycle - 1, window_weights);
      $finish;
    end

    // no effect within the settling time
    if (arrival >= 0 && cycle > arrival + SETTLE) begin
      if (window_cycle < 0) begin
        $display("UNUSED %0d %0d %s %0d %0d", pass, sample, arrival_kind, arrival_index, arrival);
      end else begin
        $display("MEASURE %0d %0d %s %s %0d %0d %0d %0d -1 %s", pass, sample, arrival_kind, next_kind,
                 arrival_index, arrival, window_cycle, weighted, window_weights);
      end
      $finish;
    end
    if (armed && arrival < 0 && pass_end > 0 && cycle > pass_end) begin
      $display("NOTSEEN %0d %0d", pass, sample);
      $finish;
    end
  end

  // -------------------------------------------------------------------------
  // Run
  // -------------------------------------------------------------------------

  initial begin
    int writes;
    int eq_shift;

    if (!$value$plusargs("case=%s", case_dir)) begin
      $fatal(1, "no +case given");
    end
    void'($value$plusargs("pass=%d", measured_pass));
    void'($value$plusargs("sample=%d", sample));
    if (measured_pass >= 0 && (sample < 0 || sample > 4095)) begin
      $fatal(1, "sample %0d cannot be perturbed", sample);
    end

    // records, configuration and window
    for (int i = 0; i < 64; i++) begin
      config_words[i] = 24'd0;
    end
    read_case_file("records.hex");
    read_case_file("config.hex");
    read_case_file("seq.hex");
    $readmemh({case_dir, "/records.hex"}, record_pairs);
    $readmemh({case_dir, "/config.hex"}, config_words);
    $readmemh({case_dir, "/seq.hex"}, seq_values);
    for (int r = 0; r < 4; r++) begin
      for (int w = 0; w < 512; w++) begin
        record_write(1'b0, r, w, record_word(r, w));
        record_write(1'b1, r, w, record_word(r, w));
      end
    end

    // resets, longer than their minimum
    #1.0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(4.0 * RING_PERIOD);
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (8) @(negedge core_clk);

    // configuration
    writes = 0;
    for (int i = 0; i < 64; i++) begin
      if (config_words[i][23]) begin
        register_write(config_words[i][22:16], config_words[i][15:0]);
        writes = writes + 1;
      end
    end
    if ($value$plusargs("eq_shift=%d", eq_shift)) begin
      register_write(EQUALIZER_ADDRESS, 16'(eq_shift));
      writes = writes + 1;
    end
    repeat (2) @(negedge core_clk);

    // retry
    seq_window_first = seq_values[0][11:0];
    seq_window_len   = seq_values[1][12:0];
    seq_passes       = seq_values[2][1:0];
    $display("CASE %0d %0d %0d %0d", seq_window_first, seq_window_len, seq_passes + 1, writes);
    seq_start = 1'b1;
    @(negedge core_clk);
    seq_start = 1'b0;

    fork
      begin
        wait (seq_done_a);
        $display("DONE %0d", cycle);
      end
      begin
        repeat (PASS_LIMIT * (int'(seq_passes) + 1)) @(negedge core_clk);
        $display("TIMEOUT %0d", cycle);
      end
    join_any

    // A sample near the end of the last pass can still be in flight at done
    if (armed) begin
      repeat (SETTLE + 1) @(negedge core_clk);
      $display("UNFINISHED %0d %0d", pass, sample);
    end
    $finish;
  end

endmodule
