// ===========================================================================
// spacing_proof.sv : clock, inputs and reset for the spacing check
// ===========================================================================

module spacing_proof #(
  parameter FIRST_RESET  = 8,
  parameter RESET_CYCLES = 1
) (
  input        core_rst_n,
  input        ring_clk,
  input        ring_rst_n,
  input        ring_in,
  input        ring_shift,
  input        ring_capture,
  input        ring_update,
  input  [7:0] scan_in,
  input        next_cap_valid,
  input        next_cap_first,
  input  [1:0] next_cap_record,
  input [15:0] next_cap_data,
  input        next_out_ready,
  input        next_seq_start,
  input [11:0] next_seq_window_first,
  input [12:0] next_seq_window_len,
  input  [1:0] next_seq_passes
);

  reg clk = 1'b0;

  always @($global_clock) clk <= !clk;

  // Ports of core_clk change on its rising edge alone. ring_clk, the ring's
  // ports and both resets are free in every step.
  reg        cap_valid        = 1'b0;
  reg        cap_first        = 1'b0;
  reg  [1:0] cap_record       = 2'd0;
  reg [15:0] cap_data         = 16'd0;
  reg        out_ready        = 1'b0;
  reg        seq_start        = 1'b0;
  reg [11:0] seq_window_first = 12'd0;
  reg [12:0] seq_window_len   = 13'd0;
  reg  [1:0] seq_passes       = 2'd0;

  always @(posedge clk) begin
    cap_valid        <= next_cap_valid;
    cap_first        <= next_cap_first;
    cap_record       <= next_cap_record;
    cap_data         <= next_cap_data;
    out_ready        <= next_out_ready;
    seq_start        <= next_seq_start;
    seq_window_first <= next_seq_window_first;
    seq_window_len   <= next_seq_window_len;
    seq_passes       <= next_seq_passes;
  end

  // The core reset opens the run for FIRST_RESET cycles, which also fills
  // the unreset history of a_pass_start_quiet, and is free after it.
  // RESET_CYCLES above 1 holds every later reset low for that many cycles,
  // counted in half cycles from the step in which it falls.
  reg [4:0] reset_steps = 5'd0;
  reg [4:0] reset_hold  = 5'd0;

  always @($global_clock) begin
    if (reset_steps != 5'd31) begin
      reset_steps <= reset_steps + 5'd1;
    end
    if (reset_hold != 5'd0) begin
      reset_hold <= reset_hold - 5'd1;
    end else if (!core_rst_n) begin
      reset_hold <= 2 * RESET_CYCLES - 2;
    end
  end

  always @* begin
    if (reset_steps < 2 * FIRST_RESET) begin
      assume_first_reset : assume (!core_rst_n);
    end
    if (reset_hold != 5'd0) begin
      assume_reset_length : assume (!core_rst_n);
    end
  end

  spacing_check u_check (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in          (ring_in),
    .ring_shift       (ring_shift),
    .ring_capture     (ring_capture),
    .ring_update      (ring_update),
    .scan_in          (scan_in),
    .cap_valid        (cap_valid),
    .cap_first        (cap_first),
    .cap_record       (cap_record),
    .cap_data         (cap_data),
    .out_ready        (out_ready),
    .seq_start        (seq_start),
    .seq_window_first (seq_window_first),
    .seq_window_len   (seq_window_len),
    .seq_passes       (seq_passes)
  );

endmodule
