// ===========================================================================
// rre.sv : Unzha-RRE read retry engine top level
// ===========================================================================

module rre #(
  parameter int CANCEL_TAPS = 4
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        cap_valid,
  input  logic        cap_first,
  input  logic [1:0]  cap_record,
  input  logic [15:0] cap_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  output logic        out_last,
  input  logic        seq_start,
  input  logic [11:0] seq_window_first,
  input  logic [12:0] seq_window_len,
  input  logic [1:0]  seq_passes,
  output logic        seq_busy,
  output logic        seq_done,
  input  logic        ring_in,
  input  logic        ring_shift,
  input  logic        ring_capture,
  input  logic        ring_update,
  output logic        ring_out,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int VECTOR = 3 * CANCEL_TAPS * 8;

  // -------------------------------------------------------------------------
  // Resets
  // -------------------------------------------------------------------------

  logic core_reset_n;
  logic ring_reset_n;

  rre_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .reset_n   (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (core_reset_n)
  );

  rre_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .reset_n   (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (ring_reset_n)
  );

  // Chains are stitched after placement
  assign scan_out = 8'd0;

  // -------------------------------------------------------------------------
  // Signals
  // -------------------------------------------------------------------------

  // Sequencing
  logic        retry_start;
  logic        pass_start;
  logic        last_pass;
  logic        closed;
  logic [11:0] window_first;
  logic [12:0] window_len;
  logic        slots_done;
  logic        written;
  logic        drained;
  logic        start_refused;
  logic        window_refused;

  // Records
  logic [3:0]  record_write;
  logic [8:0]  record_write_address;
  logic [63:0] record_write_data;
  logic        record_read;
  logic [8:0]  record_read_address;
  logic [63:0] target_word;
  logic [63:0] inner_word;
  logic [63:0] outer_word;
  logic [63:0] layer_word;
  logic [3:0]  complete;
  logic        cap_refused;
  logic        cap_lost_first;

  // Slot register R0
  logic              slot_take;
  logic              slot_out;
  logic              slot_past_end;
  logic [15:0]       slot_phase;
  logic signed [7:0] slot_target;
  logic signed [7:0] slot_inner;
  logic signed [7:0] slot_outer;
  logic signed [7:0] slot_layer;

  // Canceller output R2
  logic              cancel_take;
  logic              cancel_out;
  logic              cancel_past_end;
  logic [15:0]       cancel_phase;
  logic signed [7:0] cancel_sample;
  logic [VECTOR-1:0] cancel_vector;
  logic [12*8-1:0]   cancel_coef;

  // Timing recovery
  logic [15:0]        phase;
  logic               skip_pending;
  logic               stall_pending;
  logic               slip_taken;
  logic               interp_valid;
  logic               interp_past_end;
  logic signed [9:0]  interp_sample;
  logic [VECTOR-1:0]  interp_vector;
  logic signed [14:0] integral;

  // Equalizer output R6
  logic              eq_valid;
  logic              eq_past_end;
  logic signed [9:0] eq_sample;
  logic [VECTOR-1:0] eq_cancel_vector;
  logic [69:0]       eq_vector;
  logic [7*12-1:0]   eq_coef;

  // Detector
  logic              update_valid;
  logic              update_sign;
  logic [VECTOR-1:0] update_cancel_vector;
  logic [69:0]       update_eq_vector;
  logic              bit_valid;
  logic              bit_value;
  logic [2:0]        bit_reliability;
  logic [9:0]        t0;

  // Output record
  logic        result_write;
  logic [8:0]  result_write_address;
  logic [31:0] result_write_data;
  logic        result_read;
  logic [8:0]  result_read_address;
  logic [31:0] result_read_data;

  // Register access
  logic        execute;
  logic        register_write;
  logic [6:0]  register_address;
  logic [15:0] register_write_data;
  logic [15:0] register_read_data;

  // Configuration
  logic [2:0]  cancel_enable;
  logic [3:0]  cancel_shift;
  logic [3:0]  eq_shift;
  logic [11:0] eq_main;
  logic [9:0]  t1;
  logic [9:0]  t0_init;
  logic [3:0]  target_shift;
  logic [3:0]  rel_shift;
  logic [11:0] erase_threshold;
  logic [3:0]  kp;
  logic [3:0]  ki;
  logic [15:0] phase_init;

  // -------------------------------------------------------------------------
  // Capture and records
  // -------------------------------------------------------------------------

  rre_capture u_capture (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .cap_valid     (cap_valid),
    .cap_first     (cap_first),
    .cap_record    (cap_record),
    .cap_data      (cap_data),
    .closed        (closed),
    .write_enable  (record_write),
    .write_address (record_write_address),
    .write_data    (record_write_data),
    .complete      (complete),
    .refused       (cap_refused),
    .lost_first    (cap_lost_first)
  );

  rre_record u_rec_target (
    .clk           (core_clk),
    .scan_mode     (scan_mode),
    .write_enable  (record_write[0]),
    .write_address (record_write_address),
    .write_data    (record_write_data),
    .read_enable   (record_read),
    .read_address  (record_read_address),
    .read_data     (target_word)
  );

  rre_record u_rec_inner (
    .clk           (core_clk),
    .scan_mode     (scan_mode),
    .write_enable  (record_write[1]),
    .write_address (record_write_address),
    .write_data    (record_write_data),
    .read_enable   (record_read),
    .read_address  (record_read_address),
    .read_data     (inner_word)
  );

  rre_record u_rec_outer (
    .clk           (core_clk),
    .scan_mode     (scan_mode),
    .write_enable  (record_write[2]),
    .write_address (record_write_address),
    .write_data    (record_write_data),
    .read_enable   (record_read),
    .read_address  (record_read_address),
    .read_data     (outer_word)
  );

  rre_record u_rec_layer (
    .clk           (core_clk),
    .scan_mode     (scan_mode),
    .write_enable  (record_write[3]),
    .write_address (record_write_address),
    .write_data    (record_write_data),
    .read_enable   (record_read),
    .read_address  (record_read_address),
    .read_data     (layer_word)
  );

  // -------------------------------------------------------------------------
  // Replay
  // -------------------------------------------------------------------------

  rre_replay u_replay (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .pass_start    (pass_start),
    .window_first  (window_first),
    .window_len    (window_len),
    .phase         (phase),
    .skip_pending  (skip_pending),
    .stall_pending (stall_pending),
    .slip_taken    (slip_taken),
    .read_enable   (record_read),
    .read_address  (record_read_address),
    .target_word   (target_word),
    .inner_word    (inner_word),
    .outer_word    (outer_word),
    .layer_word    (layer_word),
    .slot_take     (slot_take),
    .slot_out      (slot_out),
    .slot_past_end (slot_past_end),
    .slot_phase    (slot_phase),
    .slot_target   (slot_target),
    .slot_inner    (slot_inner),
    .slot_outer    (slot_outer),
    .slot_layer    (slot_layer),
    .slots_done    (slots_done)
  );

  // -------------------------------------------------------------------------
  // Datapath
  // -------------------------------------------------------------------------

  rre_canceller #(
    .TAPS (CANCEL_TAPS)
  ) u_canceller (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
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
    .update_sign     (update_sign),
    .update_vector   (update_cancel_vector),
    .cancel_coef     (cancel_coef)
  );

  rre_timing #(
    .VECTOR (VECTOR)
  ) u_timing (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .retry_start     (retry_start),
    .pass_start      (pass_start),
    .kp              (kp),
    .ki              (ki),
    .phase_init      (phase_init),
    .cancel_take     (cancel_take),
    .cancel_out      (cancel_out),
    .cancel_past_end (cancel_past_end),
    .cancel_phase    (cancel_phase),
    .cancel_sample   (cancel_sample),
    .cancel_vector   (cancel_vector),
    .phase           (phase),
    .skip_pending    (skip_pending),
    .stall_pending   (stall_pending),
    .slip_taken      (slip_taken),
    .interp_valid    (interp_valid),
    .interp_past_end (interp_past_end),
    .interp_sample   (interp_sample),
    .interp_vector   (interp_vector),
    .integral        (integral)
  );

  rre_equalizer #(
    .VECTOR (VECTOR)
  ) u_equalizer (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .retry_start      (retry_start),
    .pass_start       (pass_start),
    .eq_shift         (eq_shift),
    .eq_main          (eq_main),
    .interp_valid     (interp_valid),
    .interp_past_end  (interp_past_end),
    .interp_sample    (interp_sample),
    .interp_vector    (interp_vector),
    .eq_valid         (eq_valid),
    .eq_past_end      (eq_past_end),
    .eq_sample        (eq_sample),
    .eq_cancel_vector (eq_cancel_vector),
    .eq_vector        (eq_vector),
    .update_valid     (update_valid),
    .update_sign      (update_sign),
    .update_vector    (update_eq_vector),
    .eq_coef          (eq_coef)
  );

  rre_detector #(
    .VECTOR (VECTOR)
  ) u_detector (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .scan_en              (scan_en),
    .retry_start          (retry_start),
    .pass_start           (pass_start),
    .t1                   (t1),
    .t0_init              (t0_init),
    .target_shift         (target_shift),
    .rel_shift            (rel_shift),
    .erase_threshold      (erase_threshold),
    .eq_valid             (eq_valid),
    .eq_past_end          (eq_past_end),
    .eq_sample            (eq_sample),
    .eq_cancel_vector     (eq_cancel_vector),
    .eq_vector            (eq_vector),
    .update_valid         (update_valid),
    .update_sign          (update_sign),
    .update_cancel_vector (update_cancel_vector),
    .update_eq_vector     (update_eq_vector),
    .bit_valid            (bit_valid),
    .bit_value            (bit_value),
    .bit_reliability      (bit_reliability),
    .t0                   (t0)
  );

  // -------------------------------------------------------------------------
  // Output
  // -------------------------------------------------------------------------

  rre_output u_output (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .retry_start     (retry_start),
    .last_pass       (last_pass),
    .window_len      (window_len),
    .bit_valid       (bit_valid),
    .bit_value       (bit_value),
    .bit_reliability (bit_reliability),
    .write_enable    (result_write),
    .write_address   (result_write_address),
    .write_data      (result_write_data),
    .read_enable     (result_read),
    .read_address    (result_read_address),
    .read_data       (result_read_data),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_data        (out_data),
    .out_last        (out_last),
    .written         (written),
    .drained         (drained)
  );

  rre_result u_result (
    .clk           (core_clk),
    .scan_mode     (scan_mode),
    .write_enable  (result_write),
    .write_address (result_write_address),
    .write_data    (result_write_data),
    .read_enable   (result_read),
    .read_address  (result_read_address),
    .read_data     (result_read_data)
  );

  // -------------------------------------------------------------------------
  // Sequencing
  // -------------------------------------------------------------------------

  rre_control u_control (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .seq_start        (seq_start),
    .seq_window_first (seq_window_first),
    .seq_window_len   (seq_window_len),
    .seq_passes       (seq_passes),
    .seq_busy         (seq_busy),
    .seq_done         (seq_done),
    .slots_done       (slots_done),
    .written          (written),
    .drained          (drained),
    .retry_start      (retry_start),
    .pass_start       (pass_start),
    .last_pass        (last_pass),
    .window_first     (window_first),
    .window_len       (window_len),
    .closed           (closed),
    .start_refused    (start_refused),
    .window_refused   (window_refused)
  );

  // -------------------------------------------------------------------------
  // Registers and ring
  // -------------------------------------------------------------------------

  rre_regs u_regs (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .execute         (execute),
    .write           (register_write),
    .address         (register_address),
    .write_data      (register_write_data),
    .read_data       (register_read_data),
    .busy            (seq_busy),
    .running         (closed),
    .complete        (complete),
    .start_refused   (start_refused),
    .window_refused  (window_refused),
    .cap_refused     (cap_refused),
    .cap_lost_first  (cap_lost_first),
    .cancel_enable   (cancel_enable),
    .cancel_shift    (cancel_shift),
    .eq_shift        (eq_shift),
    .eq_main         (eq_main),
    .t1              (t1),
    .t0_init         (t0_init),
    .target_shift    (target_shift),
    .rel_shift       (rel_shift),
    .erase_threshold (erase_threshold),
    .kp              (kp),
    .ki              (ki),
    .phase_init      (phase_init),
    .cancel_coef     (cancel_coef),
    .eq_coef         (eq_coef),
    .t0              (t0),
    .integral        (integral)
  );

  rre_ring u_ring (
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_reset_n),
    .ring_in      (ring_in),
    .ring_shift   (ring_shift),
    .ring_capture (ring_capture),
    .ring_update  (ring_update),
    .ring_out     (ring_out),
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .execute      (execute),
    .write        (register_write),
    .address      (register_address),
    .write_data   (register_write_data),
    .read_data    (register_read_data)
  );

  // Single-port memories
  a_record_access : assert property (@(posedge core_clk) disable iff (!core_reset_n) !((|record_write) && record_read));
  a_result_access : assert property (@(posedge core_clk) disable iff (!core_reset_n) !(result_write && result_read));

endmodule
