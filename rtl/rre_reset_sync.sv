// ===========================================================================
// rre_reset_sync.sv : reset synchronizer with scan bypass
// ===========================================================================

module rre_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic released;

  // Asserted at once, released on the second edge
  rre_sync #(
    .RESET_VALUE (1'b0)
  ) u_sync_release (
    .clk      (clk),
    .rst_n    (reset_n),
    .data_in  (1'b1),
    .data_out (released)
  );

  // Scan takes the port directly so that the flops stay controllable
  assign rst_n = scan_mode ? reset_n : released;

endmodule
