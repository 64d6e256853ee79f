// ===========================================================================
// rre_capture.sv : sample pair packing and record writes
// ===========================================================================

module rre_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cap_valid,
  input  logic        cap_first,
  input  logic [1:0]  cap_record,
  input  logic [15:0] cap_data,
  input  logic        closed,
  output logic [3:0]  write_enable,
  output logic [8:0]  write_address,
  output logic [63:0] write_data,
  output logic [3:0]  complete,
  output logic        refused,
  output logic        lost_first
);

  // -------------------------------------------------------------------------
  // Port registers
  // -------------------------------------------------------------------------

  // The west inputs arrive late in the cycle, so they go straight into flops
  logic        pair_valid;
  logic        pair_first;
  logic [1:0]  pair_record;
  logic [15:0] pair_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid  <= 1'b0;
      pair_first  <= 1'b0;
      pair_record <= 2'd0;
      pair_data   <= 16'd0;
    end else begin
      pair_valid  <= cap_valid;
      pair_first  <= cap_first;
      pair_record <= cap_record;
      pair_data   <= cap_data;
    end
  end

  // -------------------------------------------------------------------------
  // Read state
  // -------------------------------------------------------------------------

  logic        armed;
  logic [1:0]  record;
  logic [10:0] pair_count;
  logic        accept;
  logic        last_pair;
  logic [1:0]  lane;

  // closed is registered like the pair, so both refer to the same port cycle
  assign refused    = pair_valid & closed;
  assign lost_first = pair_valid & ~closed & ~pair_first & ~armed;
  assign accept     = pair_valid & ~closed & (pair_first | armed);
  assign last_pair  = &pair_count;
  assign lane       = pair_first ? 2'd0 : pair_count[1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed      <= 1'b0;
      record     <= 2'd0;
      pair_count <= 11'd0;
      complete   <= 4'b0000;
    end else if (closed) begin
      armed <= 1'b0;
    end else if (accept && pair_first) begin
      armed                 <= 1'b1;
      record                <= pair_record;
      pair_count            <= 11'd1;
      complete[pair_record] <= 1'b0;
    end else if (accept) begin
      pair_count <= pair_count + 11'd1;
      if (last_pair) begin
        armed            <= 1'b0;
        complete[record] <= 1'b1;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Word packing
  // -------------------------------------------------------------------------

  logic [3:0] lane_clk;

  for (genvar index = 0; index < 4; index++) begin : g_lane
    logic [15:0] pair_held;

    rre_clock_gate u_gate (
      .clk       (clk),
      .enable    (accept && lane == index),
      .scan_en   (scan_en),
      .gated_clk (lane_clk[index])
    );

    always_ff @(posedge lane_clk[index] or negedge rst_n) begin
      if (!rst_n) begin
        pair_held <= 16'd0;
      end else begin
        pair_held <= pair_data;
      end
    end

    assign write_data[16*index +: 16] = pair_held;
  end

  // -------------------------------------------------------------------------
  // Record write
  // -------------------------------------------------------------------------

  // Only the fourth pair writes, which leaves the partial word of a refused
  // or cut read unwritten
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable  <= 4'b0000;
      write_address <= 9'd0;
    end else begin
      write_enable  <= 4'b0000;
      write_address <= pair_count[10:2];
      if (accept && lane == 2'd3) begin
        write_enable[record] <= 1'b1;
      end
    end
  end

endmodule
