// ===========================================================================
// spacing_check.sv : pass start spacing of the whole block
// ===========================================================================

module spacing_check (
  input logic        clk,
  input logic        core_rst_n,
  input logic        ring_clk,
  input logic        ring_rst_n,
  input logic        ring_in,
  input logic        ring_shift,
  input logic        ring_capture,
  input logic        ring_update,
  input logic [7:0]  scan_in,
  input logic        cap_valid,
  input logic        cap_first,
  input logic [1:0]  cap_record,
  input logic [15:0] cap_data,
  input logic        out_ready,
  input logic        seq_start,
  input logic [11:0] seq_window_first,
  input logic [12:0] seq_window_len,
  input logic [1:0]  seq_passes
);

  logic        out_valid;
  logic [31:0] out_data;
  logic        out_last;
  logic        seq_busy;
  logic        seq_done;
  logic        ring_out;
  logic [7:0]  scan_out;

  // Shift loads the flops from the chains, which the RTL does not model, so
  // the block runs in func
  rre u_rre (
    .core_clk         (clk),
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
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Slot age
  // ---------------------------------------------------------------------------

  // The age counts cycles from the last slot flag, whose own cycle is 0, and
  // stops at 15. A core reset clears every slot in flight, so it sets the
  // age to 15.
  logic       rst_n;
  logic       slot_flag;
  logic [3:0] since_slot;
  logic [3:0] slot_age;

  assign rst_n     = u_rre.core_reset_n;
  assign slot_flag = u_rre.slot_take | u_rre.slot_out;
  assign slot_age  = slot_flag ? 4'd0 : since_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_slot <= 4'd15;
    end else if (slot_flag) begin
      since_slot <= 4'd1;
    end else if (since_slot != 4'd15) begin
      since_slot <= since_slot + 4'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Names in the block
  // ---------------------------------------------------------------------------

  localparam logic [2:0] IDLE  = 3'd0;
  localparam logic [2:0] ISSUE = 3'd4;

  logic        running;
  logic        retry_start;
  logic        pass_start;
  logic        last_pass;
  logic        waiting;
  logic [3:0]  gap_count;
  logic [1:0]  passes_left;
  logic [12:0] window_len;
  logic [2:0]  state;
  logic [12:0] remaining;
  logic [12:0] bits_left;
  logic [2:0]  lane;
  logic [9:0]  write_count;
  logic [9:0]  read_count;
  logic [8:0]  final_word;
  logic [1:0]  fill;
  logic [1:0]  fill_index;
  logic [1:0]  drain_index;
  logic [2:0]  entry_last;
  logic [3:0]  release_count;
  logic        release_ready;
  logic [10:0] stage;

  assign running       = u_rre.u_control.running;
  assign retry_start   = u_rre.retry_start;
  assign pass_start    = u_rre.pass_start;
  assign last_pass     = u_rre.last_pass;
  assign waiting       = u_rre.u_control.waiting;
  assign gap_count     = u_rre.u_control.gap_count;
  assign passes_left   = u_rre.u_control.passes_left;
  assign window_len    = u_rre.window_len;
  assign state         = u_rre.u_replay.state;
  assign remaining     = u_rre.u_replay.remaining;
  assign bits_left     = u_rre.u_output.bits_left;
  assign lane          = u_rre.u_output.lane;
  assign write_count   = u_rre.u_output.write_count;
  assign read_count    = u_rre.u_output.read_count;
  assign final_word    = u_rre.u_output.final_word;
  assign fill          = u_rre.u_output.fill;
  assign fill_index    = u_rre.u_output.fill_index;
  assign drain_index   = u_rre.u_output.drain_index;
  assign entry_last    = {u_rre.u_output.g_entry[2].last, u_rre.u_output.g_entry[1].last,
                          u_rre.u_output.g_entry[0].last};
  assign release_count = u_rre.u_detector.release_count;
  assign release_ready = u_rre.u_detector.release_ready;

  // An output slot's valid flag, stage by stage from R0 to the bit
  assign stage = {u_rre.u_detector.bit_valid,
                  u_rre.u_detector.release_valid,
                  u_rre.u_detector.update_valid,
                  u_rre.u_detector.metric_valid,
                  u_rre.u_equalizer.eq_valid,
                  u_rre.u_equalizer.product_valid,
                  u_rre.u_timing.interp_valid,
                  u_rre.u_timing.product_valid,
                  u_rre.u_canceller.cancel_out,
                  u_rre.u_canceller.product_out,
                  u_rre.slot_out};

  // ---------------------------------------------------------------------------
  // Spacing
  // ---------------------------------------------------------------------------

  // 7 is what the update vectors need and 12 is what the pass gap gives
  always @* begin
    if (rst_n && pass_start) begin
      a_pass_spacing : assert (slot_age >= 4'd7);
      a_pass_gap     : assert (slot_age >= 4'd12);
    end
  end

  // ---------------------------------------------------------------------------
  // Counts
  // ---------------------------------------------------------------------------

  // Outputs of the pass still ahead of the release, bits on their way out,
  // and bits of the window already taken
  logic [13:0] in_flight;
  logic [13:0] released;
  logic [12:0] taken;
  logic [9:0]  words_taken;
  logic        counting;
  logic        clean;
  logic        done;

  always @* begin
    in_flight = 14'd0;
    for (int k = 0; k < 9; k++) begin
      in_flight += 14'(stage[k]);
    end
  end

  assign released    = 14'(stage[9] & release_ready) + 14'(stage[10]);
  assign taken       = window_len - bits_left;
  assign words_taken = 10'(taken >> 3) + 10'((bits_left == 13'd0) && (taken[2:0] != 3'd0));

  // The last pass counts from the cycle after its start, a retry is clean
  // until the last pass takes its first bit, and done once it takes its last
  assign counting = running & last_pass & ~pass_start;
  assign done     = running & ~retry_start & (bits_left == 13'd0);
  assign clean    = (bits_left == window_len) & (lane == 3'd0) & (write_count == 10'd0)
                  & (read_count == 10'd0) & ~u_rre.u_output.write_enable
                  & ~u_rre.u_output.final_write & ~u_rre.u_output.written & ~u_rre.seq_done
                  & (fill == 2'd0) & ~u_rre.u_output.read_pending & ~u_rre.u_output.pending_last
                  & ~u_rre.out_valid & ~u_rre.u_output.drained_held;

  // Entries of the word buffer that hold a word not yet popped
  logic [2:0] held;

  always @* begin
    for (int i = 0; i < 3; i++) begin
      held[i] = (2'((3 + i - drain_index) % 3) < fill);
    end
  end

  // A flag in a stage younger than the last slot, and the entry that took
  // the last read
  logic [10:0] stage_young;
  logic [2:0]  newest;

  always @* begin
    for (int k = 0; k <= 10; k++) begin
      stage_young[k] = stage[k] & (slot_age > 4'(k));
    end
    for (int i = 0; i < 3; i++) begin
      newest[i] = (2'((i + 1) % 3) == fill_index);
    end
  end

  // ---------------------------------------------------------------------------
  // Invariants for the induction
  // ---------------------------------------------------------------------------

  // Each one holds from reset and is proved along with the spacing. The
  // bit count of the last pass is what keeps seq_busy high until its last
  // slot has left the pipeline.
  always @* begin
    if (rst_n) begin

      // pipeline of output slots
      a_stage_age : assert (stage_young == 11'd0);
      if (state != ISSUE && slot_age <= 4'd9) begin
        a_last_slot_stage : assert (stage[slot_age]);
      end

      // replay
      a_state_code : assert (state <= ISSUE);
      if (state != IDLE) begin
        a_replay_running : assert (running && !waiting && !pass_start);
      end
      if (state == ISSUE) begin
        a_remaining : assert (remaining != 13'd0);
      end
      if (u_rre.slots_done) begin
        a_slots_done : assert (state == IDLE && u_rre.slot_out && remaining == 13'd0);
      end

      // control
      a_idle : assert (!(u_rre.u_control.idle && running));
      if (retry_start) begin
        a_retry_pass : assert (pass_start);
      end
      if (pass_start) begin
        a_pass_running : assert (running && !waiting && state == IDLE);
      end
      if (waiting) begin
        a_waiting : assert (running && !last_pass && !u_rre.slots_done
                            && gap_count <= u_rre.u_control.PASS_GAP - 4'd2
                            && since_slot == u_rre.u_control.PASS_GAP - 4'd1 - gap_count);
      end
      if (running) begin
        a_window : assert (window_len != 13'd0 && window_len <= 13'd4096
                           && (final_word == 9'((window_len - 13'd1) >> 3) || retry_start));
      end
      if (running && !done) begin
        a_passes : assert (last_pass == (passes_left == 2'd0));
      end
      if (!running) begin
        a_quiet : assert (state == IDLE && !waiting && !pass_start
                          && since_slot >= 4'd11 && bits_left == 13'd0
                          && read_count == write_count && fill == 2'd0
                          && !u_rre.u_output.read_pending && !u_rre.out_valid
                          && !u_rre.u_output.write_enable && !u_rre.u_output.final_write
                          && !u_rre.u_output.written && !u_rre.seq_done);
      end
      if (retry_start) begin
        a_retry_quiet : assert (state == IDLE && since_slot >= 4'd12 && bits_left == 13'd0
                                && read_count == write_count && fill == 2'd0
                                && !u_rre.u_output.read_pending && !u_rre.out_valid
                                && !u_rre.u_output.write_enable && !u_rre.u_output.written
                                && !u_rre.seq_done);
      end

      // bits of the last pass, whose window_len + 15 outputs lose 15 to the
      // detector's fill
      if (counting) begin
        a_count : assert (14'(bits_left) + 14'd15
                          == 14'(remaining) + in_flight + 14'(release_count) + released);
        if (release_count != 4'd15 || (stage[9] && !release_ready)) begin
          a_fill_up : assert (bits_left == window_len && !stage[10] && !(stage[9] && release_ready));
        end
      end
      if (running && !retry_start && !last_pass) begin
        a_between : assert (clean || done);
      end
      if (done) begin
        a_done : assert (state == IDLE && remaining == 13'd0 && stage == 11'd0 && !waiting
                         && passes_left == 2'd0);
      end

      // output record writes and drain
      a_buffer : assert (fill_index == 2'((drain_index + fill) % 3) && drain_index <= 2'd2
                         && 3'(fill) + 3'(u_rre.u_output.read_pending) <= 3'd3);
      if (running && !retry_start) begin
        a_taken       : assert (bits_left <= window_len);
        a_lane        : assert (lane == taken[2:0]);
        a_words       : assert (write_count + 10'(u_rre.u_output.write_enable) == words_taken);
        a_reads       : assert (read_count <= write_count);
        a_words_held  : assert (10'(fill) + 10'(u_rre.u_output.read_pending) + 10'(u_rre.out_valid)
                                <= read_count);
        a_not_drained : assert (!u_rre.u_output.drained_held);
        if (u_rre.u_output.final_write) begin
          a_final_write : assert (u_rre.u_output.write_enable && bits_left == 13'd0);
        end
        if (u_rre.u_output.written || u_rre.seq_done) begin
          a_written : assert (bits_left == 13'd0 && !u_rre.u_output.write_enable);
        end
        if (u_rre.u_output.pending_last) begin
          a_pending_last : assert (u_rre.u_output.read_pending && read_count == write_count
                                   && read_count == 10'(final_word) + 10'd1);
        end
        if (|(held & entry_last)) begin
          a_entry_last : assert ((held & entry_last) == newest && !u_rre.u_output.read_pending
                                 && read_count == write_count
                                 && read_count == 10'(final_word) + 10'd1);
        end
        if (u_rre.out_valid && u_rre.out_last) begin
          a_out_last : assert (fill == 2'd0 && !u_rre.u_output.read_pending && read_count == write_count
                               && read_count == 10'(final_word) + 10'd1);
        end
      end

    end
  end

  // ---------------------------------------------------------------------------
  // Reach
  // ---------------------------------------------------------------------------

  // A later pass at the gap's own spacing, a window whose first sample is
  // in lane 7, the end of a retry, the next retry's start and a retry
  // after a reset that cut a pass
  logic retry_ended = 1'b0;
  logic issued      = 1'b0;
  logic reset_cut   = 1'b0;

  always_ff @(posedge clk) begin
    if (running && u_rre.u_control.drained && !retry_start) begin
      retry_ended <= 1'b1;
    end
    if (!rst_n && issued) begin
      reset_cut <= 1'b1;
    end
    issued <= (state == ISSUE);
  end

  always @* begin
    if (rst_n) begin
      c_gap_start     : cover (pass_start && !retry_start && slot_age == 4'd12);
      c_neighbor_word : cover (state == 3'd3);
      c_retry_end     : cover (running && u_rre.u_control.drained && !retry_start);
      c_next_retry    : cover (retry_start && retry_ended);
      c_reset_retry   : cover (retry_start && reset_cut);
    end
  end

endmodule
