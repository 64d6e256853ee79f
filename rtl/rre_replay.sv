// ===========================================================================
// rre_replay.sv : window reads, record output registers and slots
// ===========================================================================

module rre_replay (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              pass_start,
  input  logic [11:0]       window_first,
  input  logic [12:0]       window_len,
  input  logic [15:0]       phase,
  input  logic              skip_pending,
  input  logic              stall_pending,
  output logic              slip_taken,
  output logic              read_enable,
  output logic [8:0]        read_address,
  input  logic [63:0]       target_word,
  input  logic [63:0]       inner_word,
  input  logic [63:0]       outer_word,
  input  logic [63:0]       layer_word,
  output logic              slot_take,
  output logic              slot_out,
  output logic              slot_past_end,
  output logic [15:0]       slot_phase,
  output logic signed [7:0] slot_target,
  output logic signed [7:0] slot_inner,
  output logic signed [7:0] slot_outer,
  output logic signed [7:0] slot_layer,
  output logic              slots_done
);

  localparam logic [12:0] FLUSH_SLOTS = 13'd15;

  typedef enum logic [2:0] {
    IDLE          = 3'd0,
    FIRST_WORD    = 3'd1,
    SECOND_WORD   = 3'd2,
    NEIGHBOR_WORD = 3'd3,
    ISSUE         = 3'd4
  } state_t;

  state_t      state;
  logic [12:0] sample_index;
  logic [9:0]  read_word;
  logic [12:0] remaining;

  // -------------------------------------------------------------------------
  // Slot kind
  // -------------------------------------------------------------------------

  logic        issue;
  logic        take;
  logic        out;
  logic        last_slot;
  logic [2:0]  lane;
  logic        past_end;
  logic [2:0]  neighbor_lane;
  logic        neighbor_past_end;
  logic        load_target;
  logic        load_neighbor;

  assign issue      = (state == ISSUE);
  assign take       = issue & ~stall_pending;
  assign out        = issue & (stall_pending | ~skip_pending);
  assign slip_taken = issue & (stall_pending | skip_pending);
  assign last_slot  = out & (remaining == 13'd1);
  assign lane       = sample_index[2:0];
  assign past_end   = sample_index[12];

  // neighbor sample n+1 beside target sample n
  assign neighbor_lane     = lane + 3'd1;
  assign neighbor_past_end = past_end | (&sample_index[11:0]);

  // -------------------------------------------------------------------------
  // Record reads
  // -------------------------------------------------------------------------

  // The next word waits at DOUT, which holds until the next read. The
  // neighbor registers take it one slot before the target register, so the
  // read that replaces it waits for the target. Reads stop after word 511,
  // and samples past the record read as zero.
  assign load_target   = (state == SECOND_WORD) | (take & lane == 3'd7);
  assign load_neighbor = (state == SECOND_WORD & lane != 3'd7)
                       | (state == NEIGHBOR_WORD)
                       | (take & neighbor_lane == 3'd7);
  assign read_enable   = (state == FIRST_WORD) | (load_target & ~read_word[9]);
  assign read_address  = read_word[8:0];

  // -------------------------------------------------------------------------
  // Pass state
  // -------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      sample_index <= 13'd0;
      read_word    <= 10'd0;
      remaining    <= 13'd0;
    end else if (pass_start) begin
      state        <= FIRST_WORD;
      sample_index <= {1'b0, window_first};
      read_word    <= {1'b0, window_first[11:3]};
      remaining    <= window_len + FLUSH_SLOTS;
    end else begin
      if (state == FIRST_WORD) begin
        state <= SECOND_WORD;
      end
      // A window that starts at lane 7 waits one more cycle for its first
      // slot, because its first neighbor sample lies in the second word,
      // which reaches DOUT only as the target register loads the first.
      if (state == SECOND_WORD) begin
        state <= (lane == 3'd7) ? NEIGHBOR_WORD : ISSUE;
      end
      if (state == NEIGHBOR_WORD) begin
        state <= ISSUE;
      end
      if (last_slot) begin
        state <= IDLE;
      end
      if (take) begin
        sample_index <= sample_index + 13'd1;
      end
      if (read_enable) begin
        read_word <= read_word + 10'd1;
      end
      if (out) begin
        remaining <= remaining - 13'd1;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Record output registers
  // -------------------------------------------------------------------------

  // Each DOUT bit drives its flop and nothing else, to keep the read path short
  logic [3:0][63:0] record_dout;
  logic [3:0][63:0] record_word;
  logic [3:0]       record_clk;
  logic [3:0]       record_load;

  assign record_dout = {layer_word, outer_word, inner_word, target_word};
  assign record_load = {load_neighbor, load_neighbor, load_neighbor, load_target};

  for (genvar index = 0; index < 4; index++) begin : g_record
    logic [63:0] word_held;

    rre_clock_gate u_gate (
      .clk       (clk),
      .enable    (record_load[index]),
      .scan_en   (scan_en),
      .gated_clk (record_clk[index])
    );

    always_ff @(posedge record_clk[index] or negedge rst_n) begin
      if (!rst_n) begin
        word_held <= 64'd0;
      end else begin
        word_held <= record_dout[index];
      end
    end

    assign record_word[index] = word_held;
  end

  // -------------------------------------------------------------------------
  // Slot register R0
  // -------------------------------------------------------------------------

  logic [3:0][7:0] lane_sample;
  logic            sample_clk;

  assign lane_sample[0] = past_end ? 8'd0 : record_word[0][8*lane +: 8];

  for (genvar index = 1; index < 4; index++) begin : g_lane
    assign lane_sample[index] = neighbor_past_end ? 8'd0 : record_word[index][8*neighbor_lane +: 8];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_take  <= 1'b0;
      slot_out   <= 1'b0;
      slot_phase <= 16'd0;
      slots_done <= 1'b0;
    end else begin
      slot_take  <= take;
      slot_out   <= out;
      slot_phase <= phase;
      slots_done <= last_slot;
    end
  end

  rre_clock_gate u_gate_sample (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_past_end <= 1'b0;
      slot_target   <= 8'sd0;
      slot_inner    <= 8'sd0;
      slot_outer    <= 8'sd0;
      slot_layer    <= 8'sd0;
    end else begin
      slot_past_end <= past_end;
      slot_target   <= lane_sample[0];
      slot_inner    <= lane_sample[1];
      slot_outer    <= lane_sample[2];
      slot_layer    <= lane_sample[3];
    end
  end

  // -------------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------------

  a_pass_start_idle : assert property (@(posedge clk) disable iff (!rst_n) !(pass_start && state != IDLE));
  a_single_slip     : assert property (@(posedge clk) disable iff (!rst_n) !(issue && skip_pending && stall_pending));

endmodule
