// ===========================================================================
// rre_timing.sv : interpolator, timing error detector and phase loop
// ===========================================================================

module rre_timing #(
  parameter int VECTOR = 72
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    retry_start,
  input  logic                    pass_start,
  input  logic [3:0]              kp,
  input  logic [3:0]              ki,
  input  logic [15:0]             phase_init,
  input  logic                    cancel_take,
  input  logic                    cancel_out,
  input  logic                    cancel_past_end,
  input  logic [15:0]             cancel_phase,
  input  logic signed [7:0]       cancel_sample,
  input  logic [VECTOR-1:0]       cancel_vector,
  output logic [15:0]             phase,
  output logic                    skip_pending,
  output logic                    stall_pending,
  input  logic                    slip_taken,
  output logic                    interp_valid,
  output logic                    interp_past_end,
  output logic signed [9:0]       interp_sample,
  output logic [VECTOR-1:0]       interp_vector,
  output logic signed [14:0]      integral
);

  localparam int SUM_WIDTH = 19;
  localparam int TERMS     = 4;
  localparam int NODES     = 3 * TERMS - 4;

  // ---------------------------------------------------------------------------
  // Interpolator window
  // ---------------------------------------------------------------------------

  logic              window_clk;
  logic signed [7:0] window [4];
  logic              window_past_end;
  logic [VECTOR-1:0] window_vector;
  logic signed [7:0] shifted [4];

  rre_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (cancel_take | pass_start),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  always_comb begin
    if (cancel_take) begin
      shifted[0] = window[1];
      shifted[1] = window[2];
      shifted[2] = window[3];
      shifted[3] = cancel_sample;
    end else begin
      shifted = window;
    end
  end

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window          <= '{default: '0};
      window_past_end <= 1'b0;
      window_vector   <= '0;
    end else if (pass_start) begin
      window          <= '{default: '0};
      window_past_end <= 1'b0;
      window_vector   <= '0;
    end else begin
      window          <= shifted;
      window_past_end <= cancel_past_end;
      window_vector   <= cancel_vector;
    end
  end

  // ---------------------------------------------------------------------------
  // Cycle 3 coefficient look-up and products
  // ---------------------------------------------------------------------------

  logic signed [16:0] phase_offset;
  logic signed [7:0]  phase_index;
  logic [35:0]        table_row;
  logic signed [8:0]  coefficient [4];

  assign phase_offset = signed'({cancel_phase[15], cancel_phase}) + 17'sd256;
  assign phase_index  = 8'(phase_offset >>> 9);

  // rows are the cubic Lagrange coefficients (read retry engine datasheet, section 5.2)
  // An index outside -4 to 36 only comes from a PHASE_INIT outside the phase
  // range, and it gives zeros.
  always_comb begin
    case (phase_index)
      -8'sd4  : table_row = { 9'sd6,    9'sd134, -9'sd15,   9'sd3};
      -8'sd3  : table_row = { 9'sd5,    9'sd133, -9'sd11,   9'sd2};
      -8'sd2  : table_row = { 9'sd3,    9'sd131, -9'sd8,    9'sd1};
      -8'sd1  : table_row = { 9'sd1,    9'sd130, -9'sd4,    9'sd1};
       8'sd0  : table_row = { 9'sd0,    9'sd128,  9'sd0,    9'sd0};
       8'sd1  : table_row = {-9'sd1,    9'sd126,  9'sd4,   -9'sd1};
       8'sd2  : table_row = {-9'sd2,    9'sd124,  9'sd8,   -9'sd1};
       8'sd3  : table_row = {-9'sd3,    9'sd121,  9'sd13,  -9'sd2};
       8'sd4  : table_row = {-9'sd4,    9'sd118,  9'sd17,  -9'sd3};
       8'sd5  : table_row = {-9'sd5,    9'sd115,  9'sd21,  -9'sd3};
       8'sd6  : table_row = {-9'sd6,    9'sd112,  9'sd26,  -9'sd4};
       8'sd7  : table_row = {-9'sd6,    9'sd109,  9'sd30,  -9'sd4};
       8'sd8  : table_row = {-9'sd7,    9'sd105,  9'sd35,  -9'sd5};
       8'sd9  : table_row = {-9'sd7,    9'sd101,  9'sd40,  -9'sd6};
       8'sd10 : table_row = {-9'sd8,    9'sd97,   9'sd44,  -9'sd6};
       8'sd11 : table_row = {-9'sd8,    9'sd93,   9'sd49,  -9'sd6};
       8'sd12 : table_row = {-9'sd8,    9'sd89,   9'sd54,  -9'sd7};
       8'sd13 : table_row = {-9'sd8,    9'sd85,   9'sd58,  -9'sd7};
       8'sd14 : table_row = {-9'sd8,    9'sd81,   9'sd63,  -9'sd8};
       8'sd15 : table_row = {-9'sd8,    9'sd76,   9'sd67,  -9'sd8};
       8'sd16 : table_row = {-9'sd8,    9'sd72,   9'sd72,  -9'sd8};
       8'sd17 : table_row = {-9'sd8,    9'sd67,   9'sd76,  -9'sd8};
       8'sd18 : table_row = {-9'sd8,    9'sd63,   9'sd81,  -9'sd8};
       8'sd19 : table_row = {-9'sd7,    9'sd58,   9'sd85,  -9'sd8};
       8'sd20 : table_row = {-9'sd7,    9'sd54,   9'sd89,  -9'sd8};
       8'sd21 : table_row = {-9'sd6,    9'sd49,   9'sd93,  -9'sd8};
       8'sd22 : table_row = {-9'sd6,    9'sd44,   9'sd97,  -9'sd8};
       8'sd23 : table_row = {-9'sd6,    9'sd40,   9'sd101, -9'sd7};
       8'sd24 : table_row = {-9'sd5,    9'sd35,   9'sd105, -9'sd7};
       8'sd25 : table_row = {-9'sd4,    9'sd30,   9'sd109, -9'sd6};
       8'sd26 : table_row = {-9'sd4,    9'sd26,   9'sd112, -9'sd6};
       8'sd27 : table_row = {-9'sd3,    9'sd21,   9'sd115, -9'sd5};
       8'sd28 : table_row = {-9'sd3,    9'sd17,   9'sd118, -9'sd4};
       8'sd29 : table_row = {-9'sd2,    9'sd13,   9'sd121, -9'sd3};
       8'sd30 : table_row = {-9'sd1,    9'sd8,    9'sd124, -9'sd2};
       8'sd31 : table_row = {-9'sd1,    9'sd4,    9'sd126, -9'sd1};
       8'sd32 : table_row = { 9'sd0,    9'sd0,    9'sd128,  9'sd0};
       8'sd33 : table_row = { 9'sd1,   -9'sd4,    9'sd130,  9'sd1};
       8'sd34 : table_row = { 9'sd1,   -9'sd8,    9'sd131,  9'sd3};
       8'sd35 : table_row = { 9'sd2,   -9'sd11,   9'sd133,  9'sd5};
       8'sd36 : table_row = { 9'sd3,   -9'sd15,   9'sd134,  9'sd6};
      default  : table_row = '0;
    endcase
  end

  assign coefficient[0] = table_row[35:27];
  assign coefficient[1] = table_row[26:18];
  assign coefficient[2] = table_row[17:9];
  assign coefficient[3] = table_row[8:0];

  // R3 products
  logic               product_clk;
  logic               product_valid;
  logic signed [15:0] product [4];

  rre_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (cancel_out),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '{default: '0};
    end else begin
      for (int k = 0; k < 4; k++) begin
        product[k] <= coefficient[k] * shifted[k];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= cancel_out;
    end
  end

  // ---------------------------------------------------------------------------
  // Cycle 4 interpolator sum
  // ---------------------------------------------------------------------------

  logic [SUM_WIDTH-1:0] operand [NODES];
  logic signed [9:0]    interpolated;

  for (genvar k = 0; k < TERMS; k++) begin : g_term
    assign operand[k] = SUM_WIDTH'(product[k]);
  end

  // carry-save rows, each taking the three oldest operands
  for (genvar row = 0; row < TERMS - 2; row++) begin : g_row
    logic [SUM_WIDTH-1:0] a;
    logic [SUM_WIDTH-1:0] b;
    logic [SUM_WIDTH-1:0] c;
    logic [SUM_WIDTH-2:0] majority;

    assign a = operand[3*row];
    assign b = operand[3*row+1];
    assign c = operand[3*row+2];

    assign majority = (SUM_WIDTH-1)'((a & b) | (a & c) | (b & c));

    assign operand[TERMS + 2*row]     = a ^ b ^ c;
    assign operand[TERMS + 2*row + 1] = {majority, 1'b0};
  end

  rre_round #(
    .WIDTH    (SUM_WIDTH),
    .FRACTION (6),
    .OUTPUT   (10)
  ) u_round (
    .operand_a (operand[NODES-2]),
    .operand_b (operand[NODES-1]),
    .result    (interpolated)
  );

  // R4 output
  logic output_clk;

  rre_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (product_valid),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  // The window already holds this slot's newest entry in cycle 4. Its flag and
  // vector are taken from there rather than copied through cycle 3.
  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      interp_sample   <= '0;
      interp_past_end <= 1'b0;
      interp_vector   <= '0;
    end else begin
      interp_sample   <= interpolated;
      interp_past_end <= window_past_end;
      interp_vector   <= window_vector;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interp_valid <= 1'b0;
    end else begin
      interp_valid <= product_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Cycle 5 timing error detector
  // ---------------------------------------------------------------------------

  logic               error_clk;
  logic signed [9:0]  previous;
  logic               previous_valid;
  logic signed [10:0] error_previous;
  logic signed [10:0] error_current;
  logic signed [10:0] timing_error;
  logic signed [16:0] error_scaled;
  logic signed [16:0] integral_input;
  logic signed [10:0] proportional_input;
  logic signed [16:0] integral_term;
  logic signed [10:0] proportional_term;
  logic               loop_valid;

  // e_t lies within -512 to 512 and is formed in 11 bits.
  assign error_previous = interp_sample[9] ? -11'(previous) : 11'(previous);
  assign error_current  = previous[9] ? 11'(interp_sample) : -11'(interp_sample);
  assign timing_error   = error_previous + error_current;

  // R5 keeps e_t already shifted by ki and kp, which are fixed for a retry,
  // to take the shifters out of the loop cycle. A shift of 15 turns its term
  // off, where a plain shift would leave -1.
  assign error_scaled       = {timing_error, 6'b0};
  assign integral_input     = (ki == 4'd15) ? 17'sd0 : error_scaled >>> ki;
  assign proportional_input = (kp == 4'd15) ? 11'sd0 : timing_error >>> kp;

  rre_clock_gate u_error_gate (
    .clk       (clk),
    .enable    (interp_valid | pass_start),
    .scan_en   (scan_en),
    .gated_clk (error_clk)
  );

  always_ff @(posedge error_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous          <= '0;
      previous_valid    <= 1'b0;
      integral_term     <= '0;
      proportional_term <= '0;
    end else if (pass_start) begin
      previous          <= '0;
      previous_valid    <= 1'b0;
      integral_term     <= '0;
      proportional_term <= '0;
    end else begin
      previous          <= interp_sample;
      previous_valid    <= 1'b1;
      integral_term     <= integral_input;
      proportional_term <= proportional_input;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_valid <= 1'b0;
    end else begin
      loop_valid <= interp_valid & previous_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Cycle 6 phase loop
  // ---------------------------------------------------------------------------

  localparam logic signed [18:0] INTEGRAL_MAXIMUM = 19'sd8191;
  localparam logic signed [18:0] INTEGRAL_MINIMUM = -19'sd8192;
  localparam logic signed [12:0] STEP_MAXIMUM     = 13'sd128;
  localparam logic signed [12:0] STEP_MINIMUM     = -13'sd128;
  localparam logic signed [16:0] WRAP_HIGH        = 17'sd18432;
  localparam logic signed [16:0] WRAP_LOW         = -17'sd2048;
  localparam logic signed [16:0] ONE_SAMPLE       = 17'sd16384;

  // The integral saturates within 14 bits and is sign-extended to the port.
  logic signed [13:0] integral_value;
  logic signed [18:0] integral_sum;
  logic               integral_high;
  logic               integral_low;
  logic signed [13:0] integral_next;

  assign integral = 15'(integral_value);

  assign integral_sum  = 19'(integral_value) + 19'(integral_term);
  assign integral_high = integral_sum > INTEGRAL_MAXIMUM;
  assign integral_low  = integral_sum < INTEGRAL_MINIMUM;

  always_comb begin
    if (integral_high) begin
      integral_next = 14'(INTEGRAL_MAXIMUM);
    end else if (integral_low) begin
      integral_next = 14'(INTEGRAL_MINIMUM);
    end else begin
      integral_next = integral_sum[13:0];
    end
  end

  // The step is formed from 64 * proportional + integral + integral term in
  // carry-save form, so it does not wait for the integral to saturate. A
  // saturated integral contributes 127 or -128 instead.
  logic [18:0]        step_a;
  logic [18:0]        step_b;
  logic [18:0]        step_c;
  logic [18:0]        step_row_sum;
  logic [17:0]        step_majority;
  logic [18:0]        step_row_carry;
  logic signed [18:0] step_scaled;
  logic signed [12:0] step_raw;
  logic signed [8:0]  step;

  assign step_a         = {proportional_term[10], proportional_term[10], proportional_term, 6'b0};
  assign step_b         = 19'(integral_value);
  assign step_c         = 19'(integral_term);
  assign step_row_sum   = step_a ^ step_b ^ step_c;
  assign step_majority  = 18'((step_a & step_b) | (step_a & step_c) | (step_b & step_c));
  assign step_row_carry = {step_majority, 1'b0};
  assign step_scaled    = signed'(step_row_sum + step_row_carry);

  always_comb begin
    if (integral_high) begin
      step_raw = 13'(proportional_term) + 13'sd127;
    end else if (integral_low) begin
      step_raw = 13'(proportional_term) - 13'sd128;
    end else begin
      step_raw = 13'(step_scaled >>> 6);
    end
  end

  always_comb begin
    if (step_raw > STEP_MAXIMUM) begin
      step = 9'(STEP_MAXIMUM);
    end else if (step_raw < STEP_MINIMUM) begin
      step = 9'(STEP_MINIMUM);
    end else begin
      step = 9'(step_raw);
    end
  end

  // phase accumulate and wrap
  logic signed [16:0] phase_sum;
  logic               wrap_high;
  logic               wrap_low;
  logic signed [15:0] phase_wrapped;

  assign phase_sum = signed'({phase[15], phase}) + 17'(step);
  assign wrap_high = phase_sum > WRAP_HIGH;
  assign wrap_low  = phase_sum < WRAP_LOW;

  always_comb begin
    if (wrap_high) begin
      phase_wrapped = 16'(phase_sum - ONE_SAMPLE);
    end else if (wrap_low) begin
      phase_wrapped = 16'(phase_sum + ONE_SAMPLE);
    end else begin
      phase_wrapped = 16'(phase_sum);
    end
  end

  logic integral_clk;
  logic phase_clk;

  rre_clock_gate u_integral_gate (
    .clk       (clk),
    .enable    (loop_valid | retry_start),
    .scan_en   (scan_en),
    .gated_clk (integral_clk)
  );

  always_ff @(posedge integral_clk or negedge rst_n) begin
    if (!rst_n) begin
      integral_value <= '0;
    end else if (retry_start) begin
      integral_value <= '0;
    end else begin
      integral_value <= integral_next;
    end
  end

  rre_clock_gate u_phase_gate (
    .clk       (clk),
    .enable    (loop_valid | pass_start),
    .scan_en   (scan_en),
    .gated_clk (phase_clk)
  );

  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (pass_start) begin
      phase <= phase_init;
    end else begin
      phase <= phase_wrapped;
    end
  end

  // slip requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skip_pending  <= 1'b0;
      stall_pending <= 1'b0;
    end else if (pass_start) begin
      skip_pending  <= 1'b0;
      stall_pending <= 1'b0;
    end else begin
      if (loop_valid && wrap_high) begin
        skip_pending <= 1'b1;
      end else if (slip_taken) begin
        skip_pending <= 1'b0;
      end
      if (loop_valid && wrap_low) begin
        stall_pending <= 1'b1;
      end else if (slip_taken) begin
        stall_pending <= 1'b0;
      end
    end
  end

endmodule
