// Reset synchronizer

module csic_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic [2:0] stages;

  // Assert at once, release on the third edge
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n)
      stages <= 3'b000;
    else
      stages <= {stages[1:0], 1'b1};
  end

  // Bypass in test mode
  assign rst_out_n = test_mode ? rst_in_n : stages[2];

endmodule
