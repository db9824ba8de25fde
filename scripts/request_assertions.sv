// SRAM request checks

module csic_request_check (
  input logic clk,
  input logic rst,
  input logic stall,
  input logic req,
  input logic enable
);

  // Check that a macro is enabled only by a request in an unstalled cycle
  // A read the consumer did not ask for lands words that nothing uses, so the
  // testbench alone does not see an enable that ignores the request or the stall.
  always @(posedge clk)
    enable_on_request: assert ($isunknown(rst) || rst || !enable || (req && !stall));

endmodule

bind csic_sram_256x64 csic_request_check u_request_check (.clk, .rst, .stall, .req, .enable);
bind csic_sram_256x32 csic_request_check u_request_check (.clk, .rst, .stall, .req, .enable);
bind csic_sram_128x64 csic_request_check u_request_check (.clk, .rst, .stall, .req, .enable);
bind csic_sram_64x28 csic_request_check u_request_check (.clk, .rst, .stall, .req, .enable);
