// ===========================================================================
// rre_equalizer.sv : 7-tap adaptive equalizer
// ===========================================================================

module rre_equalizer #(
  parameter int VECTOR = 72
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    retry_start,
  input  logic                    pass_start,
  input  logic [3:0]              eq_shift,
  input  logic [11:0]             eq_main,
  input  logic                    interp_valid,
  input  logic                    interp_past_end,
  input  logic signed [9:0]       interp_sample,
  input  logic [VECTOR-1:0]       interp_vector,
  output logic                    eq_valid,
  output logic                    eq_past_end,
  output logic signed [9:0]       eq_sample,
  output logic [VECTOR-1:0]       eq_cancel_vector,
  output logic [69:0]             eq_vector,
  input  logic                    update_valid,
  input  logic                    update_sign,
  input  logic [69:0]             update_vector,
  output logic [7*12-1:0]         eq_coef
);

  localparam int TAPS      = 7;
  localparam int MAIN      = 3;
  localparam int SUM_WIDTH = 24;

  function automatic logic signed [17:0] saturate(input logic signed [18:0] value);
    if (value[18] != value[17]) begin
      return value[18] ? 18'sh20000 : 18'sh1ffff;
    end
    return value[17:0];
  endfunction

  // ---------------------------------------------------------------------------
  // Coefficient accumulators
  // ---------------------------------------------------------------------------

  logic               coefficient_clk;
  logic signed [17:0] accumulator [TAPS];
  logic signed [11:0] weight [TAPS];

  rre_clock_gate u_coefficient_gate (
    .clk       (clk),
    .enable    (retry_start | (update_valid & (eq_shift != 4'd15))),
    .scan_en   (scan_en),
    .gated_clk (coefficient_clk)
  );

  for (genvar i = 0; i < TAPS; i++) begin : g_tap
    logic signed [9:0]  update_sample;
    logic signed [17:0] scaled;
    logic signed [17:0] step;
    logic signed [18:0] plus;
    logic signed [18:0] minus;

    assign update_sample = update_vector[i*10 +: 10];
    assign scaled        = {update_sample[9], update_sample[9], update_sample, 6'b0};
    assign step          = scaled >>> eq_shift;
    assign plus          = 19'(accumulator[i]) + 19'(step);
    assign minus         = 19'(accumulator[i]) - 19'(step);

    // The equalizer moves against the error, so a positive error subtracts.
    always_ff @(posedge coefficient_clk or negedge rst_n) begin
      if (!rst_n) begin
        accumulator[i] <= '0;
      end else if (retry_start) begin
        accumulator[i] <= (i == MAIN) ? {eq_main, 6'b0} : '0;
      end else if (update_sign) begin
        accumulator[i] <= saturate(plus);
      end else begin
        accumulator[i] <= saturate(minus);
      end
    end

    assign weight[i]           = accumulator[i][17:6];
    assign eq_coef[i*12 +: 12] = weight[i];
  end

  // ---------------------------------------------------------------------------
  // Cycle 5 window and products
  // ---------------------------------------------------------------------------

  logic               window_clk;
  logic signed [9:0]  window [TAPS];
  logic signed [9:0]  shifted [TAPS];
  logic               product_valid;
  logic signed [21:0] product [TAPS];
  logic               product_past_end;
  logic [VECTOR-1:0]  product_vector;

  assign shifted[0] = interp_sample;

  for (genvar i = 1; i < TAPS; i++) begin : g_shift
    assign shifted[i] = window[i-1];
  end

  // window and R5 products, emptied at a pass start
  rre_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (interp_valid | pass_start),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window           <= '{default: '0};
      product          <= '{default: '0};
      product_past_end <= 1'b0;
      product_vector   <= '0;
    end else if (pass_start) begin
      window           <= '{default: '0};
      product          <= '{default: '0};
      product_past_end <= 1'b0;
      product_vector   <= '0;
    end else begin
      window <= shifted;
      for (int i = 0; i < TAPS; i++) begin
        product[i] <= weight[i] * shifted[i];
      end
      product_past_end <= interp_past_end;
      product_vector   <= interp_vector;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= interp_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Cycle 6 sum
  // ---------------------------------------------------------------------------

  localparam int NODES = 3 * TAPS - 4;

  logic [SUM_WIDTH-1:0] operand [NODES];
  logic signed [9:0]    equalized;

  for (genvar i = 0; i < TAPS; i++) begin : g_term
    assign operand[i] = SUM_WIDTH'(product[i]);
  end

  // carry-save rows, each taking the three oldest operands
  for (genvar row = 0; row < TAPS - 2; row++) begin : g_row
    logic [SUM_WIDTH-1:0] a;
    logic [SUM_WIDTH-1:0] b;
    logic [SUM_WIDTH-1:0] c;
    logic [SUM_WIDTH-2:0] majority;

    assign a = operand[3*row];
    assign b = operand[3*row+1];
    assign c = operand[3*row+2];

    assign majority = (SUM_WIDTH-1)'((a & b) | (a & c) | (b & c));

    assign operand[TAPS + 2*row]     = a ^ b ^ c;
    assign operand[TAPS + 2*row + 1] = {majority, 1'b0};
  end

  rre_round #(
    .WIDTH    (SUM_WIDTH),
    .FRACTION (10),
    .OUTPUT   (10)
  ) u_round (
    .operand_a (operand[NODES-2]),
    .operand_b (operand[NODES-1]),
    .result    (equalized)
  );

  // R6 output
  logic output_clk;

  rre_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (product_valid),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  // In cycle 6 the window holds this output's Z', which becomes its update
  // vector without a copy in cycle 5.
  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_sample        <= '0;
      eq_past_end      <= 1'b0;
      eq_cancel_vector <= '0;
      eq_vector        <= '0;
    end else begin
      eq_sample        <= equalized;
      eq_past_end      <= product_past_end;
      eq_cancel_vector <= product_vector;
      for (int i = 0; i < TAPS; i++) begin
        eq_vector[i*10 +: 10] <= window[i];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_valid <= 1'b0;
    end else begin
      eq_valid <= product_valid;
    end
  end

endmodule
