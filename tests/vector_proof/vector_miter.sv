// ===========================================================================
// vector_miter.sv : update vectors of release 1.2 against the build
// ===========================================================================

// QUIET counts cycles from the last slot flag, whose own cycle is 0, to the
// pass start. 7 is the spacing that a_pass_start_quiet in rre.sv asserts.
// With ACCUMULATORS set, the valid flags and the reads are assumed to agree,
// as the other tasks prove, and the accumulators are proved equal from them.
// This keeps their arithmetic out of the long induction.
module vector_miter #(
  parameter int QUIET        = 7,
  parameter bit ACCUMULATORS = 1'b0
) (
  input logic        next_take,
  input logic        next_out,
  input logic        next_pass_start,
  input logic        next_retry_start,
  input logic        next_past_end,
  input logic [15:0] next_phase,
  input logic [7:0]  next_target,
  input logic [7:0]  next_inner,
  input logic [7:0]  next_outer,
  input logic [7:0]  next_layer,
  input logic [9:0]  next_eq_input,
  input logic        next_sign
);

  // ---------------------------------------------------------------------------
  // Clock, reset and inputs
  // ---------------------------------------------------------------------------

  // Registers cannot be written while busy, so the configuration is held
  (* anyconst *) logic [2:0] cancel_enable;
  (* anyconst *) logic [3:0] cancel_shift;
  (* anyconst *) logic [3:0] eq_shift;

  logic clk = 1'b0;

  always @($global_clock) clk <= !clk;

  // Every input changes on the rising edge alone, and reset holds for the
  // first cycle.
  logic        rst_n         = 1'b0;
  logic        slot_take     = 1'b0;
  logic        slot_out      = 1'b0;
  logic        pass_start    = 1'b0;
  logic        retry_start   = 1'b0;
  logic        slot_past_end = 1'b0;
  logic [15:0] slot_phase    = '0;
  logic [7:0]  slot_target   = '0;
  logic [7:0]  slot_inner    = '0;
  logic [7:0]  slot_outer    = '0;
  logic [7:0]  slot_layer    = '0;
  logic [9:0]  eq_input      = '0;
  logic        sign_input    = 1'b0;

  // A retry always starts with a pass
  always @(posedge clk) begin
    rst_n         <= 1'b1;
    slot_take     <= next_take;
    slot_out      <= next_out;
    pass_start    <= next_pass_start | next_retry_start;
    retry_start   <= next_retry_start;
    slot_past_end <= next_past_end;
    slot_phase    <= next_phase;
    slot_target   <= next_target;
    slot_inner    <= next_inner;
    slot_outer    <= next_outer;
    slot_layer    <= next_layer;
    eq_input      <= next_eq_input;
    sign_input    <= next_sign;
  end

  // ---------------------------------------------------------------------------
  // Pass start spacing
  // ---------------------------------------------------------------------------

  // No slot before the first one, so the count starts full
  logic       slot_flag;
  logic [3:0] since_slot = 4'd15;
  logic [3:0] slot_age;

  assign slot_flag = slot_take | slot_out;
  assign slot_age  = slot_flag ? 4'd0 : since_slot;

  always @(posedge clk) begin
    if (slot_flag) begin
      since_slot <= 4'd1;
    end else if (since_slot != 4'd15) begin
      since_slot <= since_slot + 4'd1;
    end
  end

  always @* begin
    if (pass_start) begin
      assume_quiet : assume (slot_age >= QUIET);
    end
  end

  // ---------------------------------------------------------------------------
  // Chains
  // ---------------------------------------------------------------------------

  logic                  release_valid;
  logic [95:0]           release_cancel_update;
  logic [69:0]           release_eq_update;
  logic [2:0][3:0][17:0] release_cancel_accumulator;
  logic [6:0][17:0]      release_eq_accumulator;
  logic [2:0][8:0][7:0]  release_line;
  logic [95:0]           release_window_vector;
  logic [6:0][9:0]       release_eq_window;

  logic                  lp_valid;
  logic [95:0]           lp_cancel_update;
  logic [69:0]           lp_eq_update;
  logic [2:0][3:0][17:0] lp_cancel_accumulator;
  logic [6:0][17:0]      lp_eq_accumulator;
  logic [2:0][14:0][7:0] lp_line;
  logic                  lp_product_take;
  logic                  lp_cancel_take;
  logic [8:0][9:0]       lp_eq_window;

  release_chain u_release (
    .clk                (clk),
    .rst_n              (rst_n),
    .retry_start        (retry_start),
    .pass_start         (pass_start),
    .cancel_enable      (cancel_enable),
    .cancel_shift       (cancel_shift),
    .eq_shift           (eq_shift),
    .slot_take          (slot_take),
    .slot_out           (slot_out),
    .slot_past_end      (slot_past_end),
    .slot_phase         (slot_phase),
    .slot_target        (slot_target),
    .slot_inner         (slot_inner),
    .slot_outer         (slot_outer),
    .slot_layer         (slot_layer),
    .eq_input           (eq_input),
    .sign_input         (sign_input),
    .update_valid       (release_valid),
    .cancel_update      (release_cancel_update),
    .eq_update          (release_eq_update),
    .cancel_accumulator (release_cancel_accumulator),
    .eq_accumulator     (release_eq_accumulator),
    .line               (release_line),
    .window_vector      (release_window_vector),
    .eq_window          (release_eq_window)
  );

  lp_chain u_lp (
    .clk                (clk),
    .rst_n              (rst_n),
    .retry_start        (retry_start),
    .pass_start         (pass_start),
    .cancel_enable      (cancel_enable),
    .cancel_shift       (cancel_shift),
    .eq_shift           (eq_shift),
    .slot_take          (slot_take),
    .slot_out           (slot_out),
    .slot_past_end      (slot_past_end),
    .slot_phase         (slot_phase),
    .slot_target        (slot_target),
    .slot_inner         (slot_inner),
    .slot_outer         (slot_outer),
    .slot_layer         (slot_layer),
    .eq_input           (eq_input),
    .sign_input         (sign_input),
    .update_valid       (lp_valid),
    .cancel_update      (lp_cancel_update),
    .eq_update          (lp_eq_update),
    .cancel_accumulator (lp_cancel_accumulator),
    .eq_accumulator     (lp_eq_accumulator),
    .line               (lp_line),
    .product_take       (lp_product_take),
    .cancel_take        (lp_cancel_take),
    .eq_window          (lp_eq_window)
  );

  // ---------------------------------------------------------------------------
  // Accumulator reads and accumulators
  // ---------------------------------------------------------------------------

  // A disabled neighbor's slice differs, because its line holds while the
  // take count runs. Its accumulator never reads it.
  logic [2:0] cancel_read;
  logic [2:0] cancel_match;
  logic       eq_read;

  always @* begin
    for (int j = 0; j < 3; j++) begin
      cancel_read[j]  = release_valid & ~retry_start & cancel_enable[j] & (cancel_shift != 4'd15);
      cancel_match[j] = release_cancel_update[j*32 +: 32] == lp_cancel_update[j*32 +: 32];
    end
    eq_read = release_valid & ~retry_start & (eq_shift != 4'd15);
  end

  always @* begin
    if (rst_n) begin
      if (ACCUMULATORS) begin
        assume_valid         : assume (release_valid == lp_valid);
        assume_cancel_read   : assume (&(cancel_match | ~cancel_read));
        assume_eq_read       : assume (!eq_read || release_eq_update == lp_eq_update);
        a_cancel_accumulator : assert (release_cancel_accumulator == lp_cancel_accumulator);
        a_eq_accumulator     : assert (release_eq_accumulator == lp_eq_accumulator);
      end else begin
        a_valid       : assert (release_valid == lp_valid);
        a_cancel_read : assert (&(cancel_match | ~cancel_read));
        a_eq_read     : assert (!eq_read || release_eq_update == lp_eq_update);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Invariants for the induction
  // ---------------------------------------------------------------------------

  // Release 1.2 copies line position i + 5 into its vector in cycle 2, and
  // the build's line has shifted once for each take since.
  logic [1:0] held_takes;
  logic [2:0] line_match;
  logic [2:0] window_match;

  assign held_takes = 2'(lp_product_take) + 2'(lp_cancel_take);

  always @* begin
    for (int j = 0; j < 3; j++) begin
      line_match[j]   = release_line[j] == lp_line[j][8:0];
      window_match[j] = 1'b1;
      for (int i = 0; i < 4; i++) begin
        window_match[j] &= release_window_vector[(j*4+i)*8 +: 8] == lp_line[j][5+i+held_takes];
      end
    end
  end

  always @* begin
    if (rst_n && !ACCUMULATORS) begin
      a_line          : assert (&(line_match | ~cancel_enable));
      a_window_vector : assert (&(window_match | ~cancel_enable));
      a_eq_window     : assert (release_eq_window == lp_eq_window[6:0]);
    end
  end

  // ---------------------------------------------------------------------------
  // Reach
  // ---------------------------------------------------------------------------

  // A read in the cycle after a pass start at the closest spacing, and eight
  // reads in one run
  logic       tight_pass = 1'b0;
  logic [3:0] reads      = '0;

  always @(posedge clk) begin
    tight_pass <= pass_start & ~retry_start & (slot_age == QUIET);
    if (release_valid && reads != 4'd15) begin
      reads <= reads + 4'd1;
    end
  end

  always @* begin
    c_tight_read : cover (tight_pass && (|cancel_read) && eq_read && release_cancel_update != '0);
    c_reads      : cover (reads == 4'd8);
  end

endmodule
