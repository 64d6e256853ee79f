// ===========================================================================
// netlist_names.svh : netlist names that the latency bench reaches
// ===========================================================================

// A template: scripts/latency_netlist replaces each $reg(copy, register) by
// the output nets of that register's flops, most significant bit first, and
// each $cell(copy, instance) by the instance. $reg(copy, register, msb, lsb)
// takes only those bits, for a register that synthesis has trimmed.

// ---------------------------------------------------------------------------
// Slots of copy A
// ---------------------------------------------------------------------------

// The slot kind is a decode of the replay state and the pending slips in
// the RTL, which leaves no net of its own.
localparam logic [2:0] REPLAY_ISSUE = 3'd4;

logic replay_issue;
logic stall_pending;
logic skip_pending;

assign replay_issue  = $reg(copy_a, u_replay.state) == REPLAY_ISSUE;
assign stall_pending = $reg(copy_a, u_timing.stall_pending);
assign skip_pending  = $reg(copy_a, u_timing.skip_pending);

assign pass_start = $reg(copy_a, u_control.pass_start);
assign slot_take  = replay_issue & ~stall_pending;
assign slot_out   = replay_issue & (stall_pending | ~skip_pending);
assign slot_index = $reg(copy_a, u_replay.sample_index);

// ---------------------------------------------------------------------------
// Slot register R0
// ---------------------------------------------------------------------------

assign slot_samples_a = {$reg(copy_a, u_replay.slot_layer), $reg(copy_a, u_replay.slot_outer),
                         $reg(copy_a, u_replay.slot_inner), $reg(copy_a, u_replay.slot_target)};
assign slot_samples_b = {$reg(copy_b, u_replay.slot_layer), $reg(copy_b, u_replay.slot_outer),
                         $reg(copy_b, u_replay.slot_inner), $reg(copy_b, u_replay.slot_target)};

// ---------------------------------------------------------------------------
// Interpolator in cycle 3
// ---------------------------------------------------------------------------

// The product inputs W' are formed from the window registers and the
// canceller output register R2, as the interpolator forms them.
logic       take_a;
logic       take_b;
logic [7:0] sample_a;
logic [7:0] sample_b;

assign output_cycle = $reg(copy_a, u_canceller.cancel_out);
assign take_a       = $reg(copy_a, u_canceller.cancel_take);
assign take_b       = $reg(copy_b, u_canceller.cancel_take);
assign sample_a     = $reg(copy_a, u_canceller.cancel_sample);
assign sample_b     = $reg(copy_b, u_canceller.cancel_sample);

logic [3:0][7:0] held_a;
logic [3:0][7:0] held_b;

assign held_a = {$reg(copy_a, u_timing.window[3]), $reg(copy_a, u_timing.window[2]),
                 $reg(copy_a, u_timing.window[1]), $reg(copy_a, u_timing.window[0])};
assign held_b = {$reg(copy_b, u_timing.window[3]), $reg(copy_b, u_timing.window[2]),
                 $reg(copy_b, u_timing.window[1]), $reg(copy_b, u_timing.window[0])};

assign window_a = take_a ? {sample_a, held_a[3:1]} : held_a;
assign window_b = take_b ? {sample_b, held_b[3:1]} : held_b;

// Synthesis keeps only bits 15 to 8 of the slot phase, which are all that
// the phase index q = (PH + 256) >>> 9 depends on.
logic [7:0] phase_high;
logic [7:0] phase_index;

assign phase_high  = $reg(copy_a, u_canceller.cancel_phase, 15, 8);
assign phase_index = 8'((signed'({phase_high[7], phase_high}) + 9'sd1) >>> 1);

// Rows of H_0 to H_3 against q, from -4 to 36
function automatic logic [3:0][8:0] interpolator_row(input logic signed [7:0] q);
  case (q)
    -8'sd4  : return {9'sd3,   -9'sd15,   9'sd134,  9'sd6};
    -8'sd3  : return {9'sd2,   -9'sd11,   9'sd133,  9'sd5};
    -8'sd2  : return {9'sd1,   -9'sd8,    9'sd131,  9'sd3};
    -8'sd1  : return {9'sd1,   -9'sd4,    9'sd130,  9'sd1};
     8'sd0  : return {9'sd0,    9'sd0,    9'sd128,  9'sd0};
     8'sd1  : return {-9'sd1,   9'sd4,    9'sd126, -9'sd1};
     8'sd2  : return {-9'sd1,   9'sd8,    9'sd124, -9'sd2};
     8'sd3  : return {-9'sd2,   9'sd13,   9'sd121, -9'sd3};
     8'sd4  : return {-9'sd3,   9'sd17,   9'sd118, -9'sd4};
     8'sd5  : return {-9'sd3,   9'sd21,   9'sd115, -9'sd5};
     8'sd6  : return {-9'sd4,   9'sd26,   9'sd112, -9'sd6};
     8'sd7  : return {-9'sd4,   9'sd30,   9'sd109, -9'sd6};
     8'sd8  : return {-9'sd5,   9'sd35,   9'sd105, -9'sd7};
     8'sd9  : return {-9'sd6,   9'sd40,   9'sd101, -9'sd7};
     8'sd10 : return {-9'sd6,   9'sd44,   9'sd97,  -9'sd8};
     8'sd11 : return {-9'sd6,   9'sd49,   9'sd93,  -9'sd8};
     8'sd12 : return {-9'sd7,   9'sd54,   9'sd89,  -9'sd8};
     8'sd13 : return {-9'sd7,   9'sd58,   9'sd85,  -9'sd8};
     8'sd14 : return {-9'sd8,   9'sd63,   9'sd81,  -9'sd8};
     8'sd15 : return {-9'sd8,   9'sd67,   9'sd76,  -9'sd8};
     8'sd16 : return {-9'sd8,   9'sd72,   9'sd72,  -9'sd8};
     8'sd17 : return {-9'sd8,   9'sd76,   9'sd67,  -9'sd8};
     8'sd18 : return {-9'sd8,   9'sd81,   9'sd63,  -9'sd8};
     8'sd19 : return {-9'sd8,   9'sd85,   9'sd58,  -9'sd7};
     8'sd20 : return {-9'sd8,   9'sd89,   9'sd54,  -9'sd7};
     8'sd21 : return {-9'sd8,   9'sd93,   9'sd49,  -9'sd6};
     8'sd22 : return {-9'sd8,   9'sd97,   9'sd44,  -9'sd6};
     8'sd23 : return {-9'sd7,   9'sd101,  9'sd40,  -9'sd6};
     8'sd24 : return {-9'sd7,   9'sd105,  9'sd35,  -9'sd5};
     8'sd25 : return {-9'sd6,   9'sd109,  9'sd30,  -9'sd4};
     8'sd26 : return {-9'sd6,   9'sd112,  9'sd26,  -9'sd4};
     8'sd27 : return {-9'sd5,   9'sd115,  9'sd21,  -9'sd3};
     8'sd28 : return {-9'sd4,   9'sd118,  9'sd17,  -9'sd3};
     8'sd29 : return {-9'sd3,   9'sd121,  9'sd13,  -9'sd2};
     8'sd30 : return {-9'sd2,   9'sd124,  9'sd8,   -9'sd1};
     8'sd31 : return {-9'sd1,   9'sd126,  9'sd4,   -9'sd1};
     8'sd32 : return {9'sd0,    9'sd128,  9'sd0,    9'sd0};
     8'sd33 : return {9'sd1,    9'sd130, -9'sd4,    9'sd1};
     8'sd34 : return {9'sd3,    9'sd131, -9'sd8,    9'sd1};
     8'sd35 : return {9'sd5,    9'sd133, -9'sd11,   9'sd2};
     8'sd36 : return {9'sd6,    9'sd134, -9'sd15,   9'sd3};
    default : return '0;
  endcase
endfunction

assign weights = interpolator_row(phase_index);

// ---------------------------------------------------------------------------
// Coefficient accumulators
// ---------------------------------------------------------------------------

assign accumulators_a = {
  $reg(copy_a, u_detector.t0_accumulator),
  $reg(copy_a, u_equalizer.accumulator[6]), $reg(copy_a, u_equalizer.accumulator[5]),
  $reg(copy_a, u_equalizer.accumulator[4]), $reg(copy_a, u_equalizer.accumulator[3]),
  $reg(copy_a, u_equalizer.accumulator[2]), $reg(copy_a, u_equalizer.accumulator[1]),
  $reg(copy_a, u_equalizer.accumulator[0]),
  $reg(copy_a, u_canceller.g_coefficient[2].accumulator[3]), $reg(copy_a, u_canceller.g_coefficient[2].accumulator[2]),
  $reg(copy_a, u_canceller.g_coefficient[2].accumulator[1]), $reg(copy_a, u_canceller.g_coefficient[2].accumulator[0]),
  $reg(copy_a, u_canceller.g_coefficient[1].accumulator[3]), $reg(copy_a, u_canceller.g_coefficient[1].accumulator[2]),
  $reg(copy_a, u_canceller.g_coefficient[1].accumulator[1]), $reg(copy_a, u_canceller.g_coefficient[1].accumulator[0]),
  $reg(copy_a, u_canceller.g_coefficient[0].accumulator[3]), $reg(copy_a, u_canceller.g_coefficient[0].accumulator[2]),
  $reg(copy_a, u_canceller.g_coefficient[0].accumulator[1]), $reg(copy_a, u_canceller.g_coefficient[0].accumulator[0])
};

assign accumulators_b = {
  $reg(copy_b, u_detector.t0_accumulator),
  $reg(copy_b, u_equalizer.accumulator[6]), $reg(copy_b, u_equalizer.accumulator[5]),
  $reg(copy_b, u_equalizer.accumulator[4]), $reg(copy_b, u_equalizer.accumulator[3]),
  $reg(copy_b, u_equalizer.accumulator[2]), $reg(copy_b, u_equalizer.accumulator[1]),
  $reg(copy_b, u_equalizer.accumulator[0]),
  $reg(copy_b, u_canceller.g_coefficient[2].accumulator[3]), $reg(copy_b, u_canceller.g_coefficient[2].accumulator[2]),
  $reg(copy_b, u_canceller.g_coefficient[2].accumulator[1]), $reg(copy_b, u_canceller.g_coefficient[2].accumulator[0]),
  $reg(copy_b, u_canceller.g_coefficient[1].accumulator[3]), $reg(copy_b, u_canceller.g_coefficient[1].accumulator[2]),
  $reg(copy_b, u_canceller.g_coefficient[1].accumulator[1]), $reg(copy_b, u_canceller.g_coefficient[1].accumulator[0]),
  $reg(copy_b, u_canceller.g_coefficient[0].accumulator[3]), $reg(copy_b, u_canceller.g_coefficient[0].accumulator[2]),
  $reg(copy_b, u_canceller.g_coefficient[0].accumulator[1]), $reg(copy_b, u_canceller.g_coefficient[0].accumulator[0])
};

// ---------------------------------------------------------------------------
// Register writes
// ---------------------------------------------------------------------------

// The netlist has no execute net, so the core side of the ring handshake is
// forced at its flops for one cycle: the synchronized request high, the
// acknowledge low and the command holding register. The acknowledge flop
// itself rises behind the force and falls a cycle after the last write,
// which the ring side never sees as a transfer because no request is up.
task automatic register_write(input logic [6:0] address, input logic [15:0] data);
  write_address = address;
  write_data    = data;
  force $reg(copy_a, u_ring.u_sync_request.data_out) = 1'b1;
  force $reg(copy_a, u_ring.acknowledge)             = 1'b0;
  force $reg(copy_a, u_ring.command)                 = {1'b1, write_address, write_data};
  force $reg(copy_b, u_ring.u_sync_request.data_out) = 1'b1;
  force $reg(copy_b, u_ring.acknowledge)             = 1'b0;
  force $reg(copy_b, u_ring.command)                 = {1'b1, write_address, write_data};
  @(negedge core_clk);
  release $reg(copy_a, u_ring.u_sync_request.data_out);
  release $reg(copy_a, u_ring.acknowledge);
  release $reg(copy_a, u_ring.command);
  release $reg(copy_b, u_ring.u_sync_request.data_out);
  release $reg(copy_b, u_ring.acknowledge);
  release $reg(copy_b, u_ring.command);
endtask

// ---------------------------------------------------------------------------
// Record memories
// ---------------------------------------------------------------------------

task automatic record_write(input bit copy, input int record, input int word, input logic [63:0] value);
  case ({copy, 2'(record)})
    3'd0: $cell(copy_a, u_rec_target.u_sram).i_SRAM_1P_behavioral_bm_bist.memory[word] = value;
    3'd1: $cell(copy_a, u_rec_inner.u_sram).i_SRAM_1P_behavioral_bm_bist.memory[word]  = value;
    3'd2: $cell(copy_a, u_rec_outer.u_sram).i_SRAM_1P_behavioral_bm_bist.memory[word]  = value;
    3'd3: $cell(copy_a, u_rec_layer.u_sram).i_SRAM_1P_behavioral_bm_bist.memory[word]  = value;
    3'd4: $cell(copy_b, u_rec_target.u_sram).i_SRAM_1P_behavioral_bm_bist.memory[word] = value;
    3'd5: $cell(copy_b, u_rec_inner.u_sram).i_SRAM_1P_behavioral_bm_bist.memory[word]  = value;
    3'd6: $cell(copy_b, u_rec_outer.u_sram).i_SRAM_1P_behavioral_bm_bist.memory[word]  = value;
    default: $cell(copy_b, u_rec_layer.u_sram).i_SRAM_1P_behavioral_bm_bist.memory[word] = value;
  endcase
endtask
