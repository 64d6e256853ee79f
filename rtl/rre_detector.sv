// ===========================================================================
// rre_detector.sv : target levels, 6-state Viterbi detector, reliability
// ===========================================================================

module rre_detector #(
  parameter int VECTOR = 72
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    retry_start,
  input  logic                    pass_start,
  input  logic [9:0]              t1,
  input  logic [9:0]              t0_init,
  input  logic [3:0]              target_shift,
  input  logic [3:0]              rel_shift,
  input  logic [11:0]             erase_threshold,
  input  logic                    eq_valid,
  input  logic                    eq_past_end,
  input  logic signed [9:0]       eq_sample,
  input  logic [VECTOR-1:0]       eq_cancel_vector,
  input  logic [69:0]             eq_vector,
  output logic                    update_valid,
  output logic                    update_sign,
  output logic [VECTOR-1:0]       update_cancel_vector,
  output logic [69:0]             update_eq_vector,
  output logic                    bit_valid,
  output logic                    bit_value,
  output logic [2:0]              bit_reliability,
  output logic [9:0]              t0
);

  localparam int STATES = 6;
  localparam int LEVELS = 7;

  // ---------------------------------------------------------------------------
  // Target accumulator
  // ---------------------------------------------------------------------------

  logic               t0_clk;
  logic signed [17:0] t0_accumulator;
  logic               gradient_up;
  logic               gradient_down;
  logic signed [17:0] t0_up;
  logic signed [17:0] t0_down;
  logic signed [17:0] t0_step;
  logic signed [18:0] t0_plus;
  logic signed [18:0] t0_minus;

  assign t0 = t0_accumulator[17:8];

  // With g at -2, 0 or 2, (g <<< 8) >>> sh_t is one of two shifted constants.
  assign t0_up   = 18'sd512 >>> target_shift;
  assign t0_down = -18'sd512 >>> target_shift;

  always_comb begin
    if (gradient_up) begin
      t0_step = t0_up;
    end else if (gradient_down) begin
      t0_step = t0_down;
    end else begin
      t0_step = '0;
    end
  end

  assign t0_plus  = 19'(t0_accumulator) + 19'(t0_step);
  assign t0_minus = 19'(t0_accumulator) - 19'(t0_step);

  rre_clock_gate u_t0_gate (
    .clk       (clk),
    .enable    (retry_start | (update_valid & (target_shift != 4'd15))),
    .scan_en   (scan_en),
    .gated_clk (t0_clk)
  );

  always_ff @(posedge t0_clk or negedge rst_n) begin
    if (!rst_n) begin
      t0_accumulator <= '0;
    end else if (retry_start) begin
      t0_accumulator <= {t0_init, 8'b0};
    end else if (update_sign) begin
      t0_accumulator <= saturate(t0_minus);
    end else begin
      t0_accumulator <= saturate(t0_plus);
    end
  end

  // ---------------------------------------------------------------------------
  // Cycle 7 levels and branch metrics
  // ---------------------------------------------------------------------------

  logic signed [11:0] level_sum;
  logic signed [11:0] level_difference;
  logic signed [11:0] level_one;
  logic signed [12:0] level [LEVELS];
  logic signed [12:0] error [LEVELS];
  logic signed [12:0] negated [LEVELS];
  logic [12:0]        magnitude [LEVELS];
  logic [9:0]         metric_of [LEVELS];
  logic               error_negative [LEVELS];

  assign level_sum        = 12'(signed'(t0)) + 12'(signed'(t1));
  assign level_difference = 12'(signed'(t0)) - 12'(signed'(t1));
  assign level_one        = 12'(signed'(t1));

  // L0 to L6 for the patterns 0000, 0001, 0110, 0011, 1001, 0111 and 1111
  assign level[0] = -{level_sum[11], level_sum} <<< 1;
  assign level[1] = -{level_one[11], level_one} <<< 1;
  assign level[2] = -{level_difference[11], level_difference} <<< 1;
  assign level[3] = '0;
  assign level[4] = {level_difference[11], level_difference} <<< 1;
  assign level[5] = {level_one[11], level_one} <<< 1;
  assign level[6] = {level_sum[11], level_sum} <<< 1;

  for (genvar j = 0; j < LEVELS; j++) begin : g_level
    assign error[j]          = 13'(eq_sample) - level[j];
    assign negated[j]        = level[j] - 13'(eq_sample);
    assign error_negative[j] = error[j][12];
    assign magnitude[j]      = error_negative[j] ? negated[j] : error[j];
    assign metric_of[j]      = (magnitude[j] > 13'd1023) ? 10'd1023 : magnitude[j][9:0];
  end

  // better outgoing branch of 000, 011, 100 and 111, a tie taking bit 0
  logic [3:0] choice;
  logic [4:0] branch_negative;

  assign choice[0] = metric_of[1] < metric_of[0];
  assign choice[1] = metric_of[5] < metric_of[2];
  assign choice[2] = metric_of[4] < metric_of[1];
  assign choice[3] = metric_of[6] < metric_of[5];

  // States 001 and 110 have the single branches 0011 and 1100, both on L3,
  // and share one sign bit.
  assign branch_negative[0] = choice[0] ? error_negative[1] : error_negative[0];
  assign branch_negative[1] = error_negative[3];
  assign branch_negative[2] = choice[1] ? error_negative[5] : error_negative[2];
  assign branch_negative[3] = choice[2] ? error_negative[4] : error_negative[1];
  assign branch_negative[4] = choice[3] ? error_negative[6] : error_negative[5];

  logic              metric_clk;
  logic              metric_valid;
  logic [9:0]        branch_metric [LEVELS];
  logic [3:0]        state_choice;
  logic [4:0]        outgoing_negative;
  logic              metric_past_end;
  logic [VECTOR-1:0] metric_cancel_vector;
  logic [69:0]       metric_eq_vector;

  rre_clock_gate u_metric_gate (
    .clk       (clk),
    .enable    (eq_valid),
    .scan_en   (scan_en),
    .gated_clk (metric_clk)
  );

  always_ff @(posedge metric_clk or negedge rst_n) begin
    if (!rst_n) begin
      branch_metric        <= '{default: '0};
      state_choice         <= '0;
      outgoing_negative    <= '0;
      metric_past_end      <= 1'b0;
      metric_cancel_vector <= '0;
      metric_eq_vector     <= '0;
    end else begin
      branch_metric        <= metric_of;
      state_choice         <= choice;
      outgoing_negative    <= branch_negative;
      metric_past_end      <= eq_past_end;
      metric_cancel_vector <= eq_cancel_vector;
      metric_eq_vector     <= eq_vector;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      metric_valid <= 1'b0;
    end else begin
      metric_valid <= eq_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Best state of the path metric registers
  // ---------------------------------------------------------------------------

  logic [13:0] path [STATES];
  logic [15:3] survivor [STATES];
  logic [13:0] pair_difference [STATES][STATES];
  logic        later_lower [STATES][STATES];
  logic [STATES-1:0] best;

  // later_lower[a][b] is set when metric b lies below metric a, for a < b
  for (genvar a = 0; a < STATES; a++) begin : g_row
    for (genvar b = 0; b < STATES; b++) begin : g_column
      if (a < b) begin : g_pair
        assign pair_difference[a][b] = path[b] - path[a];
        assign later_lower[a][b]     = pair_difference[a][b][13];
      end else begin : g_none
        assign pair_difference[a][b] = '0;
        assign later_lower[a][b]     = 1'b0;
      end
    end
  end

  // The scan in state order takes a later state only when it lies below the
  // best so far. It runs on the one-hot choice after all 15 compares, which
  // keeps the exact scan result even where the modulo compare is not an order.
  logic scan_lower;

  always_comb begin
    best = STATES'(1);
    for (int k = 1; k < STATES; k++) begin
      scan_lower = 1'b0;
      for (int m = 0; m < k; m++) begin
        scan_lower = scan_lower | (best[m] & later_lower[m][k]);
      end
      if (scan_lower) begin
        best = STATES'(1) << k;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Cycle 8 ACS and tentative decision
  // ---------------------------------------------------------------------------

  logic [13:0] candidate_first [STATES];
  logic [13:0] candidate_second [STATES];
  logic [13:0] candidate_difference [STATES];
  logic        take_second [STATES];
  logic [13:0] path_next [STATES];
  logic [15:3] survivor_next [STATES];

  // predecessors 000 and 100 into 000 and 001, 011 and 111 into 110 and 111
  assign candidate_first[0]  = path[0] + 14'(branch_metric[0]);
  assign candidate_second[0] = path[3] + 14'(branch_metric[1]);
  assign candidate_first[1]  = path[0] + 14'(branch_metric[1]);
  assign candidate_second[1] = path[3] + 14'(branch_metric[4]);
  assign candidate_first[2]  = path[1] + 14'(branch_metric[3]);
  assign candidate_second[2] = '0;
  assign candidate_first[3]  = path[4] + 14'(branch_metric[3]);
  assign candidate_second[3] = '0;
  assign candidate_first[4]  = path[2] + 14'(branch_metric[2]);
  assign candidate_second[4] = path[5] + 14'(branch_metric[5]);
  assign candidate_first[5]  = path[2] + 14'(branch_metric[5]);
  assign candidate_second[5] = path[5] + 14'(branch_metric[6]);

  for (genvar s = 0; s < STATES; s++) begin : g_compare
    assign candidate_difference[s] = candidate_second[s] - candidate_first[s];
  end

  assign take_second[0] = candidate_difference[0][13];
  assign take_second[1] = candidate_difference[1][13];
  assign take_second[2] = 1'b0;
  assign take_second[3] = 1'b0;
  assign take_second[4] = candidate_difference[4][13];
  assign take_second[5] = candidate_difference[5][13];

  for (genvar s = 0; s < STATES; s++) begin : g_select
    assign path_next[s] = take_second[s] ? candidate_second[s] : candidate_first[s];
  end

  // Bits 2 to 0 of a survivor are its state's own bits after the third step,
  // and the cleared values before it never reach bit 15 by the first release.
  // Only bits 15 to 3 are kept, and bit 3 takes the predecessor's oldest bit.
  assign survivor_next[0] = {take_second[0] ? survivor[3][14:3] : survivor[0][14:3], take_second[0]};
  assign survivor_next[1] = {take_second[1] ? survivor[3][14:3] : survivor[0][14:3], take_second[1]};
  assign survivor_next[2] = {survivor[1][14:3], 1'b0};
  assign survivor_next[3] = {survivor[4][14:3], 1'b1};
  assign survivor_next[4] = {take_second[4] ? survivor[5][14:3] : survivor[2][14:3], take_second[4]};
  assign survivor_next[5] = {take_second[5] ? survivor[5][14:3] : survivor[2][14:3], take_second[5]};

  logic path_clk;

  rre_clock_gate u_path_gate (
    .clk       (clk),
    .enable    (metric_valid | pass_start),
    .scan_en   (scan_en),
    .gated_clk (path_clk)
  );

  always_ff @(posedge path_clk or negedge rst_n) begin
    if (!rst_n) begin
      path     <= '{default: '0};
      survivor <= '{default: '0};
    end else if (pass_start) begin
      path     <= '{default: '0};
      survivor <= '{default: '0};
    end else begin
      path     <= path_next;
      survivor <= survivor_next;
    end
  end

  // The metrics as they stood before this update pick the tentative branch.
  logic tentative_negative;
  logic tentative_up;
  logic tentative_down;

  assign tentative_negative = (best[0] & outgoing_negative[0])
                            | ((best[1] | best[4]) & outgoing_negative[1])
                            | (best[2] & outgoing_negative[2])
                            | (best[3] & outgoing_negative[3])
                            | (best[5] & outgoing_negative[4]);

  // gradient -2 on 0000 and 0110, 2 on 1001 and 1111
  assign tentative_up   = (best[3] & state_choice[2]) | (best[5] & state_choice[3]);
  assign tentative_down = (best[0] & !state_choice[0]) | (best[2] & !state_choice[1]);

  logic decision_clk;
  logic decision_past_end;

  rre_clock_gate u_decision_gate (
    .clk       (clk),
    .enable    (metric_valid),
    .scan_en   (scan_en),
    .gated_clk (decision_clk)
  );

  always_ff @(posedge decision_clk or negedge rst_n) begin
    if (!rst_n) begin
      update_sign          <= 1'b0;
      gradient_up          <= 1'b0;
      gradient_down        <= 1'b0;
      decision_past_end    <= 1'b0;
      update_cancel_vector <= '0;
      update_eq_vector     <= '0;
    end else begin
      update_sign          <= tentative_negative;
      gradient_up          <= tentative_up;
      gradient_down        <= tentative_down;
      decision_past_end    <= metric_past_end;
      update_cancel_vector <= metric_cancel_vector;
      update_eq_vector     <= metric_eq_vector;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= metric_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Bit release and metric difference
  // ---------------------------------------------------------------------------

  // This runs in cycle 9, off the loop, on the metrics after the update.
  logic              group_one_is_1;
  logic              group_one_is_2;
  logic              group_zero_is_0;
  logic              group_zero_is_3;
  logic [13:0]       lowest_one;
  logic [13:0]       lowest_zero;
  logic [13:0]       spread;
  logic [13:0]       spread_negated;
  logic [13:0]       spread_magnitude;
  logic [11:0]       distance;
  logic              survivor_bit;

  // newest bit 1 in states 1, 2 and 5, newest bit 0 in states 0, 3 and 4
  assign group_one_is_1  = !later_lower[1][2] && !later_lower[1][5];
  assign group_one_is_2  = later_lower[1][2] && !later_lower[2][5];
  assign group_zero_is_0 = !later_lower[0][3] && !later_lower[0][4];
  assign group_zero_is_3 = later_lower[0][3] && !later_lower[3][4];

  always_comb begin
    if (group_one_is_1) begin
      lowest_one = path[1];
    end else if (group_one_is_2) begin
      lowest_one = path[2];
    end else begin
      lowest_one = path[5];
    end
    if (group_zero_is_0) begin
      lowest_zero = path[0];
    end else if (group_zero_is_3) begin
      lowest_zero = path[3];
    end else begin
      lowest_zero = path[4];
    end
  end

  // -8192 has no positive counterpart and clamps with the rest.
  assign spread           = lowest_one - lowest_zero;
  assign spread_negated   = lowest_zero - lowest_one;
  assign spread_magnitude = spread[13] ? spread_negated : spread;
  assign distance         = (spread_magnitude[13:12] != 2'b00) ? 12'd4095 : spread_magnitude[11:0];

  always_comb begin
    survivor_bit = 1'b0;
    for (int s = 0; s < STATES; s++) begin
      survivor_bit = survivor_bit | (best[s] & survivor[s][15]);
    end
  end

  logic        release_clk;
  logic        release_valid;
  logic [3:0]  release_count;
  logic        release_bit;
  logic        release_ready;
  logic [11:0] release_distance;
  logic        release_past_end;

  rre_clock_gate u_release_gate (
    .clk       (clk),
    .enable    (update_valid | pass_start),
    .scan_en   (scan_en),
    .gated_clk (release_clk)
  );

  always_ff @(posedge release_clk or negedge rst_n) begin
    if (!rst_n) begin
      release_count    <= '0;
      release_bit      <= 1'b0;
      release_ready    <= 1'b0;
      release_distance <= '0;
      release_past_end <= 1'b0;
    end else if (pass_start) begin
      release_count    <= '0;
      release_bit      <= 1'b0;
      release_ready    <= 1'b0;
      release_distance <= '0;
      release_past_end <= 1'b0;
    end else begin
      if (release_count != 4'd15) begin
        release_count <= release_count + 4'd1;
      end
      release_bit      <= survivor_bit;
      release_ready    <= release_count == 4'd15;
      release_distance <= distance;
      release_past_end <= decision_past_end;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= update_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Reliability code and alignment
  // ---------------------------------------------------------------------------

  logic [11:0] distance_shifted;
  logic [2:0]  code;
  logic        erasure;

  assign distance_shifted = release_distance >> rel_shift;
  assign erasure          = release_past_end || (release_distance < erase_threshold);

  always_comb begin
    if (erasure) begin
      code = 3'd0;
    end else if (distance_shifted > 12'd7) begin
      code = 3'd7;
    end else if (distance_shifted == 12'd0) begin
      code = 3'd1;
    end else begin
      code = distance_shifted[2:0];
    end
  end

  // The code of step n waits 15 steps for the bit that step n + 15 releases.
  logic       code_clk;
  logic [2:0] code_delay [15];

  rre_clock_gate u_code_gate (
    .clk       (clk),
    .enable    (release_valid),
    .scan_en   (scan_en),
    .gated_clk (code_clk)
  );

  always_ff @(posedge code_clk or negedge rst_n) begin
    if (!rst_n) begin
      code_delay      <= '{default: '0};
      bit_value       <= 1'b0;
      bit_reliability <= '0;
    end else begin
      code_delay[0] <= code;
      for (int k = 1; k < 15; k++) begin
        code_delay[k] <= code_delay[k-1];
      end
      bit_value       <= release_bit;
      bit_reliability <= code_delay[14];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_valid <= 1'b0;
    end else begin
      bit_valid <= release_valid & release_ready;
    end
  end

  function automatic logic signed [17:0] saturate(input logic signed [18:0] value);
    if (value[18] != value[17]) begin
      return value[18] ? 18'sh20000 : 18'sh1ffff;
    end
    return value[17:0];
  endfunction

endmodule
