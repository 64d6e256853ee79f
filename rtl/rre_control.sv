// ===========================================================================
// rre_control.sv : retry and pass sequencing
// ===========================================================================

module rre_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        seq_start,
  input  logic [11:0] seq_window_first,
  input  logic [12:0] seq_window_len,
  input  logic [1:0]  seq_passes,
  output logic        seq_busy,
  output logic        seq_done,
  input  logic        slots_done,
  input  logic        written,
  input  logic        drained,
  output logic        retry_start,
  output logic        pass_start,
  output logic        last_pass,
  output logic [11:0] window_first,
  output logic [12:0] window_len,
  output logic        closed,
  output logic        start_refused,
  output logic        window_refused
);

  // The last slot of a pass leaves cycle 9 eight cycles after slots_done,
  // and the gap adds margin for the release of its bit
  localparam logic [3:0]  PASS_GAP      = 4'd12;
  localparam logic [13:0] RECORD_LENGTH = 14'd4096;

  // -------------------------------------------------------------------------
  // Start decision
  // -------------------------------------------------------------------------

  // The decision is made in the port cycle itself, so seq_busy is already
  // high in the next cycle
  logic [13:0] window_end;
  logic        window_valid;
  logic        take;

  assign window_end   = {2'b00, seq_window_first} + {1'b0, seq_window_len};
  assign window_valid = (seq_window_len != 13'd0) & (window_end <= RECORD_LENGTH);
  assign take         = seq_start & ~seq_busy & window_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retry_start    <= 1'b0;
      start_refused  <= 1'b0;
      window_refused <= 1'b0;
    end else begin
      retry_start    <= take;
      start_refused  <= seq_start & seq_busy;
      window_refused <= seq_start & ~seq_busy & ~window_valid;
    end
  end

  // -------------------------------------------------------------------------
  // Window snapshot
  // -------------------------------------------------------------------------

  // The snapshot loads on every seq_start while idle, taken or not, which
  // keeps the window check off the enables. Nothing reads it between retries.
  logic       load;
  logic [1:0] passes_left;

  assign load = seq_start & ~seq_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_first <= 12'd0;
      window_len   <= 13'd0;
    end else if (load) begin
      window_first <= seq_window_first;
      window_len   <= seq_window_len;
    end
  end

  // -------------------------------------------------------------------------
  // Busy
  // -------------------------------------------------------------------------

  // idle resets to 0, which holds seq_busy high through reset. drained still
  // shows the previous retry in the retry_start cycle and is ignored there.
  logic running;
  logic running_next;
  logic idle;

  assign running_next = take | (running & ~(drained & ~retry_start));
  assign seq_busy     = ~idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      idle    <= 1'b0;
    end else begin
      running <= running_next;
      idle    <= ~running_next;
    end
  end

  // -------------------------------------------------------------------------
  // Passes
  // -------------------------------------------------------------------------

  logic       waiting;
  logic [3:0] gap_count;
  logic       gap_end;

  assign gap_end = waiting & (gap_count == 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_start  <= 1'b0;
      passes_left <= 2'd0;
      last_pass   <= 1'b0;
      waiting     <= 1'b0;
      gap_count   <= 4'd0;
    end else begin
      pass_start <= take | gap_end;

      if (load) begin
        passes_left <= seq_passes;
        last_pass   <= (seq_passes == 2'd0);
      end else if (gap_end) begin
        passes_left <= passes_left - 2'd1;
        last_pass   <= (passes_left == 2'd1);
      end else if (seq_done) begin
        last_pass <= 1'b0;
      end

      if (slots_done && !last_pass) begin
        waiting   <= 1'b1;
        gap_count <= PASS_GAP - 4'd2;
      end else if (gap_end) begin
        waiting <= 1'b0;
      end else if (waiting) begin
        gap_count <= gap_count - 4'd1;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Done and capture closure
  // -------------------------------------------------------------------------

  // Capture stays closed one cycle past seq_done, since its pairs are
  // registered one cycle later than the port
  logic done_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_done  <= 1'b0;
      done_seen <= 1'b0;
      closed    <= 1'b0;
    end else begin
      seq_done  <= written;
      done_seen <= seq_done;
      closed    <= take | (closed & ~done_seen);
    end
  end

endmodule
