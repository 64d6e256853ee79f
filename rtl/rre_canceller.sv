// ===========================================================================
// rre_canceller.sv : crosstalk canceller on the three neighbor reads
// ===========================================================================

module rre_canceller #(
  parameter int TAPS = 3
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    retry_start,
  input  logic                    pass_start,
  input  logic [2:0]              cancel_enable,
  input  logic [3:0]              cancel_shift,
  input  logic                    slot_take,
  input  logic                    slot_out,
  input  logic                    slot_past_end,
  input  logic [15:0]             slot_phase,
  input  logic signed [7:0]       slot_target,
  input  logic signed [7:0]       slot_inner,
  input  logic signed [7:0]       slot_outer,
  input  logic signed [7:0]       slot_layer,
  output logic                    cancel_take,
  output logic                    cancel_out,
  output logic                    cancel_past_end,
  output logic [15:0]             cancel_phase,
  output logic signed [7:0]       cancel_sample,
  output logic [3*TAPS*8-1:0]     cancel_vector,
  input  logic                    update_valid,
  input  logic                    update_sign,
  input  logic [3*TAPS*8-1:0]     update_vector,
  output logic [12*8-1:0]         cancel_coef
);

  localparam int NEIGHBORS = 3;
  localparam int DEPTH     = TAPS + 5;
  localparam int LAG       = 5;
  localparam int PRODUCTS  = NEIGHBORS * TAPS;
  localparam int TERMS     = PRODUCTS + 1;
  localparam int NODES     = 3 * TERMS - 4;
  localparam int SUM_WIDTH = 19;

  function automatic logic signed [17:0] saturate(input logic signed [18:0] value);
    if (value[18] != value[17]) begin
      return value[18] ? 18'sh20000 : 18'sh1ffff;
    end
    return value[17:0];
  endfunction

  logic signed [7:0] slot_neighbor [NEIGHBORS];

  assign slot_neighbor[0] = slot_inner;
  assign slot_neighbor[1] = slot_outer;
  assign slot_neighbor[2] = slot_layer;

  // ---------------------------------------------------------------------------
  // Coefficient accumulators
  // ---------------------------------------------------------------------------

  logic signed [7:0] coefficient [NEIGHBORS][TAPS];

  for (genvar j = 0; j < NEIGHBORS; j++) begin : g_coefficient
    logic               coefficient_clk;
    logic signed [17:0] accumulator [TAPS];

    // closed for a disabled neighbor
    rre_clock_gate u_coefficient_gate (
      .clk       (clk),
      .enable    (retry_start | (update_valid & cancel_enable[j] & (cancel_shift != 4'd15))),
      .scan_en   (scan_en),
      .gated_clk (coefficient_clk)
    );

    for (genvar i = 0; i < TAPS; i++) begin : g_tap
      logic signed [7:0]  update_sample;
      logic signed [17:0] scaled;
      logic signed [17:0] step;
      logic signed [18:0] plus;
      logic signed [18:0] minus;

      assign update_sample = update_vector[(j*TAPS+i)*8 +: 8];
      assign scaled        = {update_sample, 10'b0};
      assign step          = scaled >>> cancel_shift;
      assign plus          = 19'(accumulator[i]) + 19'(step);
      assign minus         = 19'(accumulator[i]) - 19'(step);

      always_ff @(posedge coefficient_clk or negedge rst_n) begin
        if (!rst_n) begin
          accumulator[i] <= '0;
        end else if (retry_start) begin
          accumulator[i] <= '0;
        end else if (update_sign) begin
          accumulator[i] <= saturate(minus);
        end else begin
          accumulator[i] <= saturate(plus);
        end
      end

      assign coefficient[j][i] = accumulator[i][17:10];
    end
  end

  // readback, unused taps read 0
  always_comb begin
    cancel_coef = '0;
    for (int j = 0; j < NEIGHBORS; j++) begin
      for (int i = 0; i < TAPS; i++) begin
        cancel_coef[(4*j+i)*8 +: 8] = coefficient[j][i];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Cycle 1 neighbor delay lines and products
  // ---------------------------------------------------------------------------

  logic signed [7:0]  delay [NEIGHBORS][DEPTH];
  logic signed [15:0] product [NEIGHBORS][TAPS];

  for (genvar j = 0; j < NEIGHBORS; j++) begin : g_neighbor
    logic               neighbor_clk;
    logic signed [7:0]  line [DEPTH];
    logic signed [7:0]  tap_sample [TAPS];
    logic signed [15:0] neighbor_product [TAPS];

    rre_clock_gate u_neighbor_gate (
      .clk       (clk),
      .enable    (cancel_enable[j] & (slot_take | pass_start)),
      .scan_en   (scan_en),
      .gated_clk (neighbor_clk)
    );

    assign tap_sample[0] = slot_neighbor[j];

    for (genvar i = 1; i < TAPS; i++) begin : g_tap
      assign tap_sample[i] = line[i-1];
    end

    always_ff @(posedge neighbor_clk or negedge rst_n) begin
      if (!rst_n) begin
        line             <= '{default: '0};
        neighbor_product <= '{default: '0};
      end else if (pass_start) begin
        line             <= '{default: '0};
        neighbor_product <= '{default: '0};
      end else begin
        line[0] <= slot_neighbor[j];
        for (int k = 1; k < DEPTH; k++) begin
          line[k] <= line[k-1];
        end
        for (int i = 0; i < TAPS; i++) begin
          neighbor_product[i] <= coefficient[j][i] * tap_sample[i];
        end
      end
    end

    assign delay[j]   = line;
    assign product[j] = neighbor_product;
  end

  // R1 target
  logic              target_clk;
  logic signed [7:0] product_target;
  logic              product_past_end;

  rre_clock_gate u_target_gate (
    .clk       (clk),
    .enable    (slot_take | pass_start),
    .scan_en   (scan_en),
    .gated_clk (target_clk)
  );

  always_ff @(posedge target_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_target   <= '0;
      product_past_end <= 1'b0;
    end else if (pass_start) begin
      product_target   <= '0;
      product_past_end <= 1'b0;
    end else begin
      product_target   <= slot_target;
      product_past_end <= slot_past_end;
    end
  end

  // R1 slot kind and phase
  logic        product_take;
  logic        product_out;
  logic [15:0] product_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_take  <= 1'b0;
      product_out   <= 1'b0;
      product_phase <= '0;
    end else begin
      product_take  <= slot_take;
      product_out   <= slot_out;
      product_phase <= slot_phase;
    end
  end

  // ---------------------------------------------------------------------------
  // Cycle 2 sum
  // ---------------------------------------------------------------------------

  logic [SUM_WIDTH-1:0] operand [NODES];
  logic signed [7:0]    cancelled;

  // Each product is subtracted as its complement. The ones that complete the
  // negations sit in the low bits of the target term, which are free.
  assign operand[0] = SUM_WIDTH'(signed'({product_target, 7'(PRODUCTS)}));

  for (genvar j = 0; j < NEIGHBORS; j++) begin : g_operand
    for (genvar i = 0; i < TAPS; i++) begin : g_tap
      logic signed [15:0] enabled_product;

      // A disabled neighbor's product register still holds its last value.
      assign enabled_product         = cancel_enable[j] ? product[j][i] : '0;
      assign operand[1 + j*TAPS + i] = ~SUM_WIDTH'(enabled_product);
    end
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
    .FRACTION (7),
    .OUTPUT   (8)
  ) u_round (
    .operand_a (operand[NODES-2]),
    .operand_b (operand[NODES-1]),
    .result    (cancelled)
  );

  // In cycle 2 the delay lines have shifted in x_j[n+1], so x_j[n-i-4] sits
  // at i + 5 and the update vector needs no copy in cycle 1.
  logic output_clk;

  rre_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (product_take),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      cancel_sample   <= '0;
      cancel_past_end <= 1'b0;
      cancel_vector   <= '0;
    end else begin
      cancel_sample   <= cancelled;
      cancel_past_end <= product_past_end;
      for (int j = 0; j < NEIGHBORS; j++) begin
        for (int i = 0; i < TAPS; i++) begin
          cancel_vector[(j*TAPS+i)*8 +: 8] <= delay[j][i+LAG];
        end
      end
    end
  end

  // R2 slot kind and phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cancel_take  <= 1'b0;
      cancel_out   <= 1'b0;
      cancel_phase <= '0;
    end else begin
      cancel_take  <= product_take;
      cancel_out   <= product_out;
      cancel_phase <= product_phase;
    end
  end

endmodule
