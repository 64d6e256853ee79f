// ===========================================================================
// rtl_names.svh : RTL names that the latency bench reaches
// ===========================================================================

// Included by latency_tb after both copies. A gate-level run passes a file
// of the same form that names the netlist's flops and memories.

// ---------------------------------------------------------------------------
// Slots of copy A
// ---------------------------------------------------------------------------

assign pass_start = copy_a.pass_start;
assign slot_take  = copy_a.u_replay.take;
assign slot_out   = copy_a.u_replay.out;
assign slot_index = copy_a.u_replay.sample_index;

// ---------------------------------------------------------------------------
// Slot register R0
// ---------------------------------------------------------------------------

assign slot_samples_a = {copy_a.u_replay.slot_layer, copy_a.u_replay.slot_outer,
                         copy_a.u_replay.slot_inner, copy_a.u_replay.slot_target};
assign slot_samples_b = {copy_b.u_replay.slot_layer, copy_b.u_replay.slot_outer,
                         copy_b.u_replay.slot_inner, copy_b.u_replay.slot_target};

// ---------------------------------------------------------------------------
// Interpolator in cycle 3
// ---------------------------------------------------------------------------

// The window is taken as the product inputs W', which already hold the entry
// that a sample slot shifts in. A netlist without these nets can form W' from
// the window registers and the canceller output register.
assign output_cycle = copy_a.u_timing.cancel_out;

for (genvar k = 0; k < 4; k++) begin : g_window
  assign window_a[k] = copy_a.u_timing.shifted[k];
  assign window_b[k] = copy_b.u_timing.shifted[k];
  assign weights[k]  = copy_a.u_timing.coefficient[k];
end

// ---------------------------------------------------------------------------
// Coefficient accumulators
// ---------------------------------------------------------------------------

for (genvar j = 0; j < 3; j++) begin : g_cancel
  for (genvar i = 0; i < CANCEL_TAPS; i++) begin : g_tap
    assign accumulators_a[j*CANCEL_TAPS+i] = copy_a.u_canceller.g_coefficient[j].accumulator[i];
    assign accumulators_b[j*CANCEL_TAPS+i] = copy_b.u_canceller.g_coefficient[j].accumulator[i];
  end
end

for (genvar i = 0; i < 7; i++) begin : g_equalizer
  assign accumulators_a[3*CANCEL_TAPS+i] = copy_a.u_equalizer.accumulator[i];
  assign accumulators_b[3*CANCEL_TAPS+i] = copy_b.u_equalizer.accumulator[i];
end

assign accumulators_a[ACCUMULATORS-1] = copy_a.u_detector.t0_accumulator;
assign accumulators_b[ACCUMULATORS-1] = copy_b.u_detector.t0_accumulator;

// ---------------------------------------------------------------------------
// Register writes
// ---------------------------------------------------------------------------

// The ring is bypassed: the core side of its handshake is forced for one
// cycle a write, which reaches the registers as a ring write would.
task automatic register_write(input logic [6:0] address, input logic [15:0] data);
  write_address = address;
  write_data    = data;
  force copy_a.execute             = 1'b1;
  force copy_a.register_write      = 1'b1;
  force copy_a.register_address    = write_address;
  force copy_a.register_write_data = write_data;
  force copy_b.execute             = 1'b1;
  force copy_b.register_write      = 1'b1;
  force copy_b.register_address    = write_address;
  force copy_b.register_write_data = write_data;
  @(negedge core_clk);
  release copy_a.execute;
  release copy_a.register_write;
  release copy_a.register_address;
  release copy_a.register_write_data;
  release copy_b.execute;
  release copy_b.register_write;
  release copy_b.register_address;
  release copy_b.register_write_data;
endtask

// ---------------------------------------------------------------------------
// Record memories
// ---------------------------------------------------------------------------

task automatic record_write(input bit copy, input int record, input int word, input logic [63:0] value);
  case ({copy, 2'(record)})
    3'd0: copy_a.u_rec_target.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[word] = value;
    3'd1: copy_a.u_rec_inner.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[word]  = value;
    3'd2: copy_a.u_rec_outer.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[word]  = value;
    3'd3: copy_a.u_rec_layer.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[word]  = value;
    3'd4: copy_b.u_rec_target.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[word] = value;
    3'd5: copy_b.u_rec_inner.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[word]  = value;
    3'd6: copy_b.u_rec_outer.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[word]  = value;
    default: copy_b.u_rec_layer.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[word] = value;
  endcase
endtask
