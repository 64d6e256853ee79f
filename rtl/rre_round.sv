// ===========================================================================
// rre_round.sv : round half up with a compound adder, then saturate
// ===========================================================================

module rre_round #(
  parameter int WIDTH    = 19,
  parameter int FRACTION = 7,
  parameter int OUTPUT   = 8
) (
  input  logic [WIDTH-1:0]         operand_a,
  input  logic [WIDTH-1:0]         operand_b,
  output logic signed [OUTPUT-1:0] result
);

  localparam int KEPT = WIDTH - FRACTION;

  localparam logic [WIDTH-1:0] HALF = WIDTH'(1) << (FRACTION - 1);

  // The operands are a carry-save pair whose sum is only correct modulo
  // 2^WIDTH. The caller sizes WIDTH to hold the rounded sum.

  // ---------------------------------------------------------------------------
  // Half folded into the pair
  // ---------------------------------------------------------------------------

  // The half goes through one row of half adders first. The carry out of the
  // discarded bits is then a single bit.
  logic [WIDTH-1:0] partial_sum;
  logic [WIDTH-2:0] partial_majority;
  logic [WIDTH-1:0] partial_carry;
  logic [WIDTH-2:0] low_a;
  logic [WIDTH-2:0] low_b;
  logic [WIDTH-2:0] low_half;

  assign low_a    = operand_a[WIDTH-2:0];
  assign low_b    = operand_b[WIDTH-2:0];
  assign low_half = HALF[WIDTH-2:0];

  assign partial_sum      = operand_a ^ operand_b ^ HALF;
  assign partial_majority = (low_a & low_b) | (low_a & low_half) | (low_b & low_half);
  assign partial_carry    = {partial_majority, 1'b0};

  // ---------------------------------------------------------------------------
  // Compound adder
  // ---------------------------------------------------------------------------

  logic [FRACTION:0] discarded;
  logic [KEPT-1:0]   kept_a;
  logic [KEPT-1:0]   kept_b;
  logic [KEPT-1:0]   kept_sum;
  logic [KEPT-1:0]   kept_next;
  logic [KEPT-1:0]   rounded;

  assign discarded = {1'b0, partial_sum[FRACTION-1:0]} + {1'b0, partial_carry[FRACTION-1:0]};

  assign kept_a    = partial_sum[WIDTH-1:FRACTION];
  assign kept_b    = partial_carry[WIDTH-1:FRACTION];
  assign kept_sum  = kept_a + kept_b;
  assign kept_next = kept_a + kept_b + KEPT'(1);

  assign rounded = discarded[FRACTION] ? kept_next : kept_sum;

  // ---------------------------------------------------------------------------
  // Saturation
  // ---------------------------------------------------------------------------

  if (KEPT > OUTPUT) begin : g_saturate
    localparam logic [OUTPUT-1:0] MAXIMUM = {1'b0, {(OUTPUT - 1){1'b1}}};
    localparam logic [OUTPUT-1:0] MINIMUM = {1'b1, {(OUTPUT - 1){1'b0}}};

    logic [KEPT-OUTPUT:0] upper;
    logic                 overflow;

    assign upper    = rounded[KEPT-1:OUTPUT-1];
    assign overflow = (upper != '0) && (upper != '1);

    always_comb begin
      if (!overflow) begin
        result = rounded[OUTPUT-1:0];
      end else if (rounded[KEPT-1]) begin
        result = MINIMUM;
      end else begin
        result = MAXIMUM;
      end
    end
  end else begin : g_extend
    assign result = OUTPUT'(signed'(rounded));
  end

endmodule
