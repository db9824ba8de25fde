// Reset synchronizer

module csic_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic [2:0] stages;
  logic       test_mode_n;
  logic       bypass_n;

  // Assert at once, release on the third edge
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n)
      stages <= 3'b000;
    else
      stages <= {stages[1:0], 1'b1};
  end

  // Bypass in test mode
  // The multiplexer is built from kit cells as two product terms, so that test_mode = 0
  // blocks the only term that holds rst_in_n. Left to synthesis it became an OA222 whose
  // consensus term kept a timing arc from the reset pin past the case analysis.
  INVx1_ASAP7_75t_R u_test_mode_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_in_n),
    .B1 (test_mode_n),
    .B2 (stages[2]),
    .Y  (bypass_n)
  );

  // Register the reset for the logic
  // The ports and the registers behind them all take this copy, so that a port closes at
  // the edge before its registers take the reset, and every path from the copy is timed.
  // Only the clear pins above see the reset port asynchronously.
  always_ff @(posedge clk) begin
    rst_out_n <= bypass_n;
  end

endmodule
