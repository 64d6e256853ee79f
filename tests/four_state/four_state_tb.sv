// ===========================================================================
// four_state_tb.sv : unknown control outputs after reset
// ===========================================================================

`timescale 1ns / 1ps

module four_state_tb;

  localparam real CORE_PERIOD   = 8.47;
  localparam real RING_PERIOD   = 50.0;
  localparam int  RECORD_PAIRS  = 2048;
  localparam int  WINDOW_FIRST  = 100;
  localparam int  WINDOW_LENGTH = 200;
  localparam int  PASSES        = 2;
  localparam int  WORDS         = (WINDOW_LENGTH + 7) / 8;
  localparam int  RETRY_LIMIT   = 20000;
  localparam int  SHOWN         = 10;

  // -------------------------------------------------------------------------
  // Ports
  // -------------------------------------------------------------------------

  logic        core_clk         = 1'b0;
  logic        ring_clk         = 1'b0;
  logic        core_rst_n       = 1'b1;
  logic        ring_rst_n       = 1'b1;
  logic        cap_valid        = 1'b0;
  logic        cap_first        = 1'b0;
  logic [1:0]  cap_record       = 2'd0;
  logic [15:0] cap_data         = 16'd0;
  logic        out_ready        = 1'b0;
  logic        seq_start        = 1'b0;
  logic [11:0] seq_window_first = 12'd0;
  logic [12:0] seq_window_len   = 13'd0;
  logic [1:0]  seq_passes       = 2'd0;
  logic        ring_in          = 1'b0;
  logic        ring_shift       = 1'b0;
  logic        ring_capture     = 1'b0;
  logic        ring_update      = 1'b0;
  wire         out_valid;
  wire  [31:0] out_data;
  wire         out_last;
  wire         seq_busy;
  wire         seq_done;
  wire         ring_out;
  wire  [7:0]  scan_out;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;

  rre dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .cap_valid        (cap_valid),
    .cap_first        (cap_first),
    .cap_record       (cap_record),
    .cap_data         (cap_data),
    .out_valid        (out_valid),
    .out_ready        (out_ready),
    .out_data         (out_data),
    .out_last         (out_last),
    .seq_start        (seq_start),
    .seq_window_first (seq_window_first),
    .seq_window_len   (seq_window_len),
    .seq_passes       (seq_passes),
    .seq_busy         (seq_busy),
    .seq_done         (seq_done),
    .ring_in          (ring_in),
    .ring_shift       (ring_shift),
    .ring_capture     (ring_capture),
    .ring_update      (ring_update),
    .ring_out         (ring_out),
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
    .scan_in          (8'd0),
    .scan_out         (scan_out)
  );

  // -------------------------------------------------------------------------
  // Unknown outputs
  // -------------------------------------------------------------------------

  bit checking      = 1'b0;
  int unknown       = 0;
  bit unknown_start = 1'b0;

  task automatic note_unknown(input string clock_name, input string values);
    unknown++;
    if (unknown <= SHOWN) begin
      $display("UNKNOWN %0.2f ns %s %s", $realtime, clock_name, values);
    end
  endtask

  always @(negedge core_clk) begin
    if (checking && $isunknown({seq_busy, seq_done, out_valid, out_last})) begin
      note_unknown("core_clk", $sformatf("seq_busy=%b seq_done=%b out_valid=%b out_last=%b",
                                         seq_busy, seq_done, out_valid, out_last));
    end
  end

  always @(negedge ring_clk) begin
    if (checking && $isunknown(ring_out)) begin
      note_unknown("ring_clk", $sformatf("ring_out=%b", ring_out));
    end
  end

  // -------------------------------------------------------------------------
  // Stream, done and ring figures
  // -------------------------------------------------------------------------

  logic [23:0] frame       = '0;
  logic [15:0] data_lfsr   = 16'h1d0b;
  logic [15:0] ready_lfsr  = 16'h7a35;
  int          words       = 0;
  int          last_word   = 0;
  int          done_pulses = 0;
  bit          draining    = 1'b0;

  function automatic logic [15:0] lfsr_next(input logic [15:0] value);
    return {value[14:0], value[15] ^ value[13] ^ value[12] ^ value[10]};
  endfunction

  always @(posedge core_clk) begin
    if (checking && out_valid === 1'b1 && out_ready === 1'b1) begin
      words++;
      if (out_last === 1'b1) begin
        last_word = words;
      end
    end
    if (checking && seq_done === 1'b1) begin
      done_pulses++;
    end
  end

  // random back-pressure once the retry runs
  always @(negedge core_clk) begin
    ready_lfsr = lfsr_next(ready_lfsr);
    out_ready  = draining & ready_lfsr[0];
  end

  // -------------------------------------------------------------------------
  // Steps
  // -------------------------------------------------------------------------

  task automatic wait_idle(input string step, input int limit);
    for (int i = 0; i < limit; i++) begin
      @(negedge core_clk);
      if (seq_busy === 1'b0) begin
        return;
      end
    end
    $display("TIMEOUT %s", step);
    finish_run();
  endtask

  task automatic ring_cycle(input logic shift, input logic data, input logic capture, input logic update);
    ring_shift   = shift;
    ring_in      = data;
    ring_capture = capture;
    ring_update  = update;
    @(negedge ring_clk);
  endtask

  // Ring read: command in, update, capture, status frame out
  task automatic ring_read(input logic [6:0] address, output logic [23:0] status);
    logic [23:0] command;

    command = {1'b0, address, 16'd0};
    for (int i = 0; i < 24; i++) begin
      ring_cycle(1'b1, command[i], 1'b0, 1'b0);
    end
    ring_cycle(1'b0, 1'b0, 1'b0, 1'b1);
    repeat (12) begin
      ring_cycle(1'b0, 1'b0, 1'b0, 1'b0);
    end
    ring_cycle(1'b0, 1'b0, 1'b1, 1'b0);
    for (int i = 0; i < 24; i++) begin
      status[i] = ring_out;
      ring_cycle(1'b1, 1'b0, 1'b0, 1'b0);
    end
    ring_cycle(1'b0, 1'b0, 1'b0, 1'b0);
  endtask

  task automatic capture_read(input int record);
    for (int pair = 0; pair < RECORD_PAIRS; pair++) begin
      data_lfsr  = lfsr_next(data_lfsr);
      cap_valid  = 1'b1;
      cap_first  = (pair == 0);
      cap_record = 2'(record);
      cap_data   = data_lfsr;
      @(negedge core_clk);
    end
    cap_valid = 1'b0;
    cap_first = 1'b0;
  endtask

  task automatic finish_run();
    $display("SUMMARY start %0d unknown %0d words %0d last %0d done %0d id %04h valid %0d",
             unknown_start, unknown, words, last_word, done_pulses, frame[15:0], frame[16]);
    $display("EXPECT start 1 unknown 0 words %0d last %0d done 1 id 5252 valid 1", WORDS, WORDS);
    $display("DONE");
    $finish;
  endtask

  // -------------------------------------------------------------------------
  // Run
  // -------------------------------------------------------------------------

  initial begin
    // The outputs must start unknown, or the simulation is not four-state
    #1.0;
    unknown_start = $isunknown({seq_busy, seq_done, out_valid, out_last, ring_out});

    // both resets, at the core reset's minimum length
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(4.0 * RING_PERIOD + 3.0 * CORE_PERIOD);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    checking   = 1'b1;
    wait_idle("reset", 100);

    // ring read of ID
    @(negedge ring_clk);
    ring_read(7'h00, frame);

    // four records and one retry of two passes
    @(negedge core_clk);
    for (int record = 0; record < 4; record++) begin
      capture_read(record);
    end
    seq_window_first = 12'(WINDOW_FIRST);
    seq_window_len   = 13'(WINDOW_LENGTH);
    seq_passes       = 2'(PASSES - 1);
    seq_start        = 1'b1;
    @(negedge core_clk);
    seq_start = 1'b0;
    draining  = 1'b1;
    repeat (4) @(negedge core_clk);
    wait_idle("retry", RETRY_LIMIT);
    repeat (8) @(negedge core_clk);
    finish_run();
  end

endmodule
