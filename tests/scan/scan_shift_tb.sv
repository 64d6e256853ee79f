// ===========================================================================
// scan_shift_tb.sv : shift patterns through every scan chain
// ===========================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int  CHAINS       = 8;
  localparam int  MAX_CYCLES   = 4096;
  localparam real SHIFT_PERIOD = 50.0;

  // -------------------------------------------------------------------------
  // Ports
  // -------------------------------------------------------------------------

  logic              core_clk = 1'b0;
  logic              ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in  = '0;
  wire  [CHAINS-1:0] scan_out;

  rre dut (
    .core_clk         (core_clk),
    .core_rst_n       (1'b1),
    .ring_clk         (ring_clk),
    .ring_rst_n       (1'b1),
    .cap_valid        (1'b0),
    .cap_first        (1'b0),
    .cap_record       (2'd0),
    .cap_data         (16'd0),
    .out_valid        (),
    .out_ready        (1'b0),
    .out_data         (),
    .out_last         (),
    .seq_start        (1'b0),
    .seq_window_first (12'd0),
    .seq_window_len   (13'd0),
    .seq_passes       (2'd0),
    .seq_busy         (),
    .seq_done         (),
    .ring_in          (1'b0),
    .ring_shift       (1'b0),
    .ring_capture     (1'b0),
    .ring_update      (1'b0),
    .ring_out         (),
    .scan_en          (1'b1),
    .scan_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // -------------------------------------------------------------------------
  // Patterns
  // -------------------------------------------------------------------------

  // One 16-bit Fibonacci LFSR a chain, each from its own seed
  logic [15:0] lfsr     [CHAINS];
  logic        sent     [CHAINS][1:MAX_CYCLES];
  logic        received [CHAINS][1:MAX_CYCLES];
  logic        held     [CHAINS];
  bit          moved    [CHAINS];
  int          cycles;

  function automatic logic [15:0] lfsr_next(input logic [15:0] value);
    return {value[14:0], value[15] ^ value[13] ^ value[12] ^ value[10]};
  endfunction

  // -------------------------------------------------------------------------
  // Shift on one clock
  // -------------------------------------------------------------------------

  // Chains of the other clock must hold their outputs while this one shifts
  task automatic shift(input bit on_ring, input int first, input int last);
    for (int k = 0; k < CHAINS; k++) begin
      held[k]  = scan_out[k];
      moved[k] = 1'b0;
    end

    for (int i = 1; i <= cycles; i++) begin
      for (int k = first; k <= last; k++) begin
        lfsr[k]    = lfsr_next(lfsr[k]);
        scan_in[k] = lfsr[k][0];
        sent[k][i] = lfsr[k][0];
      end

      #(SHIFT_PERIOD / 4.0);
      if (on_ring) begin
        ring_clk = 1'b1;
      end else begin
        core_clk = 1'b1;
      end
      #(SHIFT_PERIOD / 2.0);
      ring_clk = 1'b0;
      core_clk = 1'b0;
      #(SHIFT_PERIOD / 4.0 - 1.0);

      for (int k = 0; k < CHAINS; k++) begin
        if (k >= first && k <= last) begin
          received[k][i] = scan_out[k];
        end else if (scan_out[k] !== held[k]) begin
          moved[k] = 1'b1;
        end
      end
      #1.0;
    end

    for (int k = 0; k < CHAINS; k++) begin
      if (moved[k]) begin
        $display("MOVED %0d %s", k, on_ring ? "ring_clk" : "core_clk");
      end
    end
  endtask

  // -------------------------------------------------------------------------
  // Length of one chain
  // -------------------------------------------------------------------------

  // The chain starts unknown, so the first known bit at scan_out marks its
  // length. Every later bit must repeat the pattern that length behind.
  task automatic judge(input int k, input string clock_name);
    int length;
    int wrong;

    length = 0;
    for (int i = 1; i <= cycles && length == 0; i++) begin
      if (!$isunknown(received[k][i])) begin
        length = i;
      end
    end
    if (length == 0) begin
      $display("CHAIN %0d %s none", k, clock_name);
      return;
    end

    wrong = 0;
    for (int i = length; i <= cycles; i++) begin
      if (received[k][i] !== sent[k][i - length + 1]) begin
        if (wrong == 0) begin
          $display("CHAIN %0d %s mismatch at cycle %0d", k, clock_name, i);
        end
        wrong++;
      end
    end
    if (wrong == 0) begin
      $display("CHAIN %0d %s length %0d", k, clock_name, length);
    end
  endtask

  // -------------------------------------------------------------------------
  // Run
  // -------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles < 1 || cycles > MAX_CYCLES) begin
      $fatal(1, "+cycles must lie between 1 and %0d", MAX_CYCLES);
    end
    for (int k = 0; k < CHAINS; k++) begin
      lfsr[k] = 16'hace1 + 16'(k * 7919);
    end
    #(SHIFT_PERIOD);

    // chain 0 on ring_clk
    shift(1'b1, 0, 0);
    judge(0, "ring_clk");

    // chains 1 to 7 on core_clk
    shift(1'b0, 1, CHAINS - 1);
    for (int k = 1; k < CHAINS; k++) begin
      judge(k, "core_clk");
    end

    $display("DONE");
    $finish;
  end

endmodule
