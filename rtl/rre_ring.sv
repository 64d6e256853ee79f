// ===========================================================================
// rre_ring.sv : register ring segment and core handshake
// ===========================================================================

module rre_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in,
  input  logic        ring_shift,
  input  logic        ring_capture,
  input  logic        ring_update,
  output logic        ring_out,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        execute,
  output logic        write,
  output logic [6:0]  address,
  output logic [15:0] write_data,
  input  logic [15:0] read_data
);

  // The holding registers have no reset, so that a reset of one domain cannot
  // change a command or read data that the other domain is still taking
  logic [23:0] command;
  logic [15:0] core_read_data;

  // Handshake levels as driven in their own domain
  logic request;
  logic acknowledge;
  logic core_up;

  // -------------------------------------------------------------------------
  // Ring domain (ring_clk)
  // -------------------------------------------------------------------------

  logic        acknowledge_seen;
  logic        core_up_seen;
  logic        in_progress;
  logic        accept;
  logic        refuse_reset;
  logic        refuse_busy;
  logic        complete;
  logic        dropped;
  logic [23:0] segment;
  logic [23:0] status_frame;
  logic [15:0] read_value;
  logic        read_valid;
  logic        refused_reset;
  logic        refused_busy;

  rre_sync u_sync_acknowledge (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  rre_sync u_sync_core_up (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (core_up),
    .data_out (core_up_seen)
  );

  // A transfer lasts until the acknowledge has fallen, so an update is
  // refused while either level is high
  assign in_progress  = request | acknowledge_seen;
  assign accept       = ring_update & core_up_seen & ~in_progress;
  assign refuse_reset = ring_update & ~core_up_seen;
  assign refuse_busy  = ring_update & core_up_seen & in_progress;
  assign complete     = request & acknowledge_seen;
  assign dropped      = request & ~acknowledge_seen & ~core_up_seen;

  // Command and request
  always_ff @(posedge ring_clk) begin
    if (accept) begin
      command <= segment;
    end
  end

  // The request is dropped when the ring sees the core go into reset before
  // it acknowledged
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
    end else if (accept) begin
      request <= 1'b1;
    end else if (complete || dropped) begin
      request <= 1'b0;
    end
  end

  // The core holds its read data while the acknowledge is high
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      read_value <= 16'd0;
    end else if (complete && !command[23]) begin
      read_value <= core_read_data;
    end
  end

  // A flag that sets in the cycle of a capture stays set for the next frame
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      read_valid    <= 1'b0;
      refused_reset <= 1'b0;
      refused_busy  <= 1'b0;
    end else begin
      read_valid    <= (read_valid & ~ring_capture) | (complete & ~command[23]);
      refused_reset <= (refused_reset & ~ring_capture) | refuse_reset | dropped;
      refused_busy  <= (refused_busy & ~ring_capture) | refuse_busy;
    end
  end

  // Segment
  assign status_frame = {3'd0, in_progress, core_up_seen, refused_busy, refused_reset, read_valid, read_value};
  assign ring_out     = segment[0];

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      segment <= 24'd0;
    end else if (ring_capture) begin
      segment <= status_frame;
    end else if (ring_shift) begin
      segment <= {ring_in, segment[23:1]};
    end
  end

  // -------------------------------------------------------------------------
  // Core domain (core_clk)
  // -------------------------------------------------------------------------

  logic request_seen;

  rre_sync u_sync_request (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .data_in  (request),
    .data_out (request_seen)
  );

  // The command is stable from before the request rises until the
  // acknowledge falls
  assign execute    = request_seen & ~acknowledge;
  assign write      = command[23];
  assign address    = command[22:16];
  assign write_data = command[15:0];

  // core_up tells the ring that the core has left reset
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      acknowledge <= 1'b0;
      core_up     <= 1'b0;
    end else begin
      acknowledge <= request_seen;
      core_up     <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (execute && !command[23]) begin
      core_read_data <= read_data;
    end
  end

endmodule
