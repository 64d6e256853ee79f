// =============================================================================
// rre_top.v : trial top with one rre and its ports
// =============================================================================

module rre_top (
  cap_data,
  cap_first,
  cap_record,
  cap_valid,
  core_clk,
  core_rst_n,
  out_data,
  out_last,
  out_ready,
  out_valid,
  ring_capture,
  ring_clk,
  ring_in,
  ring_out,
  ring_rst_n,
  ring_shift,
  ring_update,
  scan_en,
  scan_in,
  scan_mode,
  scan_out,
  seq_busy,
  seq_done,
  seq_passes,
  seq_start,
  seq_window_first,
  seq_window_len);

  input  [15:0] cap_data;
  input  cap_first;
  input  [1:0] cap_record;
  input  cap_valid;
  input  core_clk;
  input  core_rst_n;
  output [31:0] out_data;
  output out_last;
  input  out_ready;
  output out_valid;
  input  ring_capture;
  input  ring_clk;
  input  ring_in;
  output ring_out;
  input  ring_rst_n;
  input  ring_shift;
  input  ring_update;
  input  scan_en;
  input  [7:0] scan_in;
  input  scan_mode;
  output [7:0] scan_out;
  output seq_busy;
  output seq_done;
  input  [1:0] seq_passes;
  input  seq_start;
  input  [11:0] seq_window_first;
  input  [12:0] seq_window_len;

  rre u_rre (
    .cap_data(cap_data),
    .cap_first(cap_first),
    .cap_record(cap_record),
    .cap_valid(cap_valid),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .out_data(out_data),
    .out_last(out_last),
    .out_ready(out_ready),
    .out_valid(out_valid),
    .ring_capture(ring_capture),
    .ring_clk(ring_clk),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .ring_rst_n(ring_rst_n),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_mode(scan_mode),
    .scan_out(scan_out),
    .seq_busy(seq_busy),
    .seq_done(seq_done),
    .seq_passes(seq_passes),
    .seq_start(seq_start),
    .seq_window_first(seq_window_first),
    .seq_window_len(seq_window_len));

endmodule
