// ===========================================================================
// vector_chains.sv : release 1.2 and low-power vector chains
// ===========================================================================

// The equalizer input and the update sign come from the miter in place of
// the interpolator's sample and the detector's sign, so that both chains see
// every value.

// ---------------------------------------------------------------------------
// Release 1.2
// ---------------------------------------------------------------------------

module release_chain (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  retry_start,
  input  logic                  pass_start,
  input  logic [2:0]            cancel_enable,
  input  logic [3:0]            cancel_shift,
  input  logic [3:0]            eq_shift,
  input  logic                  slot_take,
  input  logic                  slot_out,
  input  logic                  slot_past_end,
  input  logic [15:0]           slot_phase,
  input  logic [7:0]            slot_target,
  input  logic [7:0]            slot_inner,
  input  logic [7:0]            slot_outer,
  input  logic [7:0]            slot_layer,
  input  logic [9:0]            eq_input,
  input  logic                  sign_input,
  output logic                  update_valid,
  output logic [95:0]           cancel_update,
  output logic [69:0]           eq_update,
  output logic [2:0][3:0][17:0] cancel_accumulator,
  output logic [6:0][17:0]      eq_accumulator,
  output logic [2:0][8:0][7:0]  line,
  output logic [95:0]           window_vector,
  output logic [6:0][9:0]       eq_window
);

  localparam int TAPS   = 4;
  localparam int VECTOR = 3 * TAPS * 8;

  // canceller
  logic              cancel_take;
  logic              cancel_out;
  logic              cancel_past_end;
  logic [15:0]       cancel_phase;
  logic signed [7:0] cancel_sample;
  logic [VECTOR-1:0] cancel_vector;
  logic [95:0]       cancel_coef;

  // timing
  logic               interp_valid;
  logic               interp_past_end;
  logic signed [9:0]  interp_sample;
  logic [VECTOR-1:0]  interp_vector;
  logic [15:0]        phase;
  logic               skip_pending;
  logic               stall_pending;
  logic signed [14:0] integral;

  // equalizer
  logic              eq_valid;
  logic              eq_past_end;
  logic signed [9:0] eq_sample;
  logic [VECTOR-1:0] eq_cancel_vector;
  logic [69:0]       eq_vector;
  logic [83:0]       eq_coef;

  // detector
  logic       detector_sign;
  logic       bit_valid;
  logic       bit_value;
  logic [2:0] bit_reliability;
  logic [9:0] t0;

  rre_canceller #(
    .TAPS (TAPS)
  ) u_canceller (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .retry_start     (retry_start),
    .pass_start      (pass_start),
    .cancel_enable   (cancel_enable),
    .cancel_shift    (cancel_shift),
    .slot_take       (slot_take),
    .slot_out        (slot_out),
    .slot_past_end   (slot_past_end),
    .slot_phase      (slot_phase),
    .slot_target     (slot_target),
    .slot_inner      (slot_inner),
    .slot_outer      (slot_outer),
    .slot_layer      (slot_layer),
    .cancel_take     (cancel_take),
    .cancel_out      (cancel_out),
    .cancel_past_end (cancel_past_end),
    .cancel_phase    (cancel_phase),
    .cancel_sample   (cancel_sample),
    .cancel_vector   (cancel_vector),
    .update_valid    (update_valid),
    .update_sign     (sign_input),
    .update_vector   (cancel_update),
    .cancel_coef     (cancel_coef)
  );

  rre_timing #(
    .VECTOR (VECTOR)
  ) u_timing (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .retry_start     (retry_start),
    .pass_start      (pass_start),
    .kp              (4'd3),
    .ki              (4'd5),
    .phase_init      (16'd0),
    .window_len      (13'd0),
    .cancel_take     (cancel_take),
    .cancel_out      (cancel_out),
    .cancel_past_end (cancel_past_end),
    .cancel_phase    (cancel_phase),
    .cancel_sample   (cancel_sample),
    .cancel_vector   (cancel_vector),
    .phase           (phase),
    .skip_pending    (skip_pending),
    .stall_pending   (stall_pending),
    .slip_taken      (1'b0),
    .interp_valid    (interp_valid),
    .interp_past_end (interp_past_end),
    .interp_sample   (interp_sample),
    .interp_vector   (interp_vector),
    .integral        (integral)
  );

  rre_equalizer #(
    .VECTOR (VECTOR)
  ) u_equalizer (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .retry_start      (retry_start),
    .pass_start       (pass_start),
    .eq_shift         (eq_shift),
    .eq_main          (12'h400),
    .interp_valid     (interp_valid),
    .interp_past_end  (interp_past_end),
    .interp_sample    (eq_input),
    .interp_vector    (interp_vector),
    .eq_valid         (eq_valid),
    .eq_past_end      (eq_past_end),
    .eq_sample        (eq_sample),
    .eq_cancel_vector (eq_cancel_vector),
    .eq_vector        (eq_vector),
    .update_valid     (update_valid),
    .update_sign      (sign_input),
    .update_vector    (eq_update),
    .eq_coef          (eq_coef)
  );

  rre_detector #(
    .VECTOR (VECTOR)
  ) u_detector (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .retry_start          (retry_start),
    .pass_start           (pass_start),
    .t1                   (10'd64),
    .t0_init              (10'd32),
    .target_shift         (4'd4),
    .rel_shift            (4'd4),
    .erase_threshold      (12'd4),
    .eq_valid             (eq_valid),
    .eq_past_end          (eq_past_end),
    .eq_sample            (eq_sample),
    .eq_cancel_vector     (eq_cancel_vector),
    .eq_vector            (eq_vector),
    .update_valid         (update_valid),
    .update_sign          (detector_sign),
    .update_cancel_vector (cancel_update),
    .update_eq_vector     (eq_update),
    .bit_valid            (bit_valid),
    .bit_value            (bit_value),
    .bit_reliability      (bit_reliability),
    .t0                   (t0)
  );

  // probes
  for (genvar j = 0; j < 3; j++) begin : g_neighbor
    for (genvar i = 0; i < TAPS; i++) begin : g_tap
      assign cancel_accumulator[j][i] = u_canceller.g_coefficient[j].accumulator[i];
    end
    for (genvar p = 0; p < 9; p++) begin : g_line
      assign line[j][p] = u_canceller.g_neighbor[j].line[p];
    end
  end

  for (genvar k = 0; k < 7; k++) begin : g_eq_tap
    assign eq_accumulator[k] = u_equalizer.accumulator[k];
    assign eq_window[k]      = u_equalizer.window[k];
  end

  assign window_vector = u_timing.window_vector;

endmodule

// ---------------------------------------------------------------------------
// Low-power build, modules renamed with the prefix lp_
// ---------------------------------------------------------------------------

module lp_chain (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  retry_start,
  input  logic                  pass_start,
  input  logic [2:0]            cancel_enable,
  input  logic [3:0]            cancel_shift,
  input  logic [3:0]            eq_shift,
  input  logic                  slot_take,
  input  logic                  slot_out,
  input  logic                  slot_past_end,
  input  logic [15:0]           slot_phase,
  input  logic [7:0]            slot_target,
  input  logic [7:0]            slot_inner,
  input  logic [7:0]            slot_outer,
  input  logic [7:0]            slot_layer,
  input  logic [9:0]            eq_input,
  input  logic                  sign_input,
  output logic                  update_valid,
  output logic [95:0]           cancel_update,
  output logic [69:0]           eq_update,
  output logic [2:0][3:0][17:0] cancel_accumulator,
  output logic [6:0][17:0]      eq_accumulator,
  output logic [2:0][14:0][7:0] line,
  output logic                  product_take,
  output logic                  cancel_take,
  output logic [8:0][9:0]       eq_window
);

  localparam int TAPS = 4;

  // canceller
  logic              cancel_out;
  logic              cancel_past_end;
  logic [15:0]       cancel_phase;
  logic signed [7:0] cancel_sample;
  logic [95:0]       cancel_coef;

  // timing
  logic               interp_valid;
  logic               interp_past_end;
  logic signed [9:0]  interp_sample;
  logic [15:0]        phase;
  logic               skip_pending;
  logic               stall_pending;
  logic signed [14:0] integral;

  // equalizer
  logic              eq_valid;
  logic              eq_past_end;
  logic signed [9:0] eq_sample;
  logic [83:0]       eq_coef;

  // detector
  logic       update_load;
  logic       detector_sign;
  logic       bit_valid;
  logic       bit_value;
  logic [2:0] bit_reliability;
  logic [9:0] t0;

  lp_rre_canceller #(
    .TAPS (TAPS)
  ) u_canceller (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .retry_start     (retry_start),
    .pass_start      (pass_start),
    .cancel_enable   (cancel_enable),
    .cancel_shift    (cancel_shift),
    .slot_take       (slot_take),
    .slot_out        (slot_out),
    .slot_past_end   (slot_past_end),
    .slot_phase      (slot_phase),
    .slot_target     (slot_target),
    .slot_inner      (slot_inner),
    .slot_outer      (slot_outer),
    .slot_layer      (slot_layer),
    .cancel_take     (cancel_take),
    .cancel_out      (cancel_out),
    .cancel_past_end (cancel_past_end),
    .cancel_phase    (cancel_phase),
    .cancel_sample   (cancel_sample),
    .update_load     (update_load),
    .update_valid    (update_valid),
    .update_sign     (sign_input),
    .cancel_coef     (cancel_coef)
  );

  lp_rre_timing u_timing (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .retry_start     (retry_start),
    .pass_start      (pass_start),
    .kp              (4'd3),
    .ki              (4'd5),
    .phase_init      (16'd0),
    .window_len      (13'd0),
    .cancel_take     (cancel_take),
    .cancel_out      (cancel_out),
    .cancel_past_end (cancel_past_end),
    .cancel_phase    (cancel_phase),
    .cancel_sample   (cancel_sample),
    .phase           (phase),
    .skip_pending    (skip_pending),
    .stall_pending   (stall_pending),
    .slip_taken      (1'b0),
    .interp_valid    (interp_valid),
    .interp_past_end (interp_past_end),
    .interp_sample   (interp_sample),
    .integral        (integral)
  );

  lp_rre_equalizer u_equalizer (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .retry_start     (retry_start),
    .pass_start      (pass_start),
    .eq_shift        (eq_shift),
    .eq_main         (12'h400),
    .interp_valid    (interp_valid),
    .interp_past_end (interp_past_end),
    .interp_sample   (eq_input),
    .eq_valid        (eq_valid),
    .eq_past_end     (eq_past_end),
    .eq_sample       (eq_sample),
    .update_load     (update_load),
    .update_valid    (update_valid),
    .update_sign     (sign_input),
    .eq_coef         (eq_coef)
  );

  lp_rre_detector u_detector (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .retry_start     (retry_start),
    .pass_start      (pass_start),
    .t1              (10'd64),
    .t0_init         (10'd32),
    .target_shift    (4'd4),
    .rel_shift       (4'd4),
    .erase_threshold (12'd4),
    .eq_valid        (eq_valid),
    .eq_past_end     (eq_past_end),
    .eq_sample       (eq_sample),
    .update_load     (update_load),
    .update_valid    (update_valid),
    .update_sign     (detector_sign),
    .bit_valid       (bit_valid),
    .bit_value       (bit_value),
    .bit_reliability (bit_reliability),
    .t0              (t0)
  );

  // probes
  assign cancel_update = u_canceller.update_vector;
  assign eq_update     = u_equalizer.update_vector;
  assign product_take  = u_canceller.product_take;

  for (genvar j = 0; j < 3; j++) begin : g_neighbor
    for (genvar i = 0; i < TAPS; i++) begin : g_tap
      assign cancel_accumulator[j][i] = u_canceller.g_coefficient[j].accumulator[i];
    end
    for (genvar p = 0; p < 15; p++) begin : g_line
      assign line[j][p] = u_canceller.g_neighbor[j].line[p];
    end
  end

  for (genvar k = 0; k < 7; k++) begin : g_eq_tap
    assign eq_accumulator[k] = u_equalizer.accumulator[k];
  end

  for (genvar k = 0; k < 9; k++) begin : g_eq_window
    assign eq_window[k] = u_equalizer.window[k];
  end

endmodule
