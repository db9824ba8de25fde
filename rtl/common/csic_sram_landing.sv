// SRAM landing and skid registers

module csic_sram_landing #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             stall,
  input  logic             read,
  input  logic [WIDTH-1:0] macro_data,
  output logic [WIDTH-1:0] rdata
);

  logic             arriving;
  logic             park;
  logic             take;
  logic             skid_full;
  logic [WIDTH-1:0] skid;
  logic [WIDTH-1:0] landing;

  // Follow the read on the macro output
  always_ff @(posedge clk) begin
    if (rst)
      arriving <= 1'b0;
    else
      arriving <= read;
  end

  // Take the macro output only in the cycle after its read
  assign park = stall & arriving;
  assign take = ~stall & ~skid_full & arriving;

  // Check that no word is taken from a macro that was not read in the cycle before
  // The gated macro holds its last word where the model would give X, so the testbench
  // alone no longer shows a late capture.
  always @(posedge clk)
    read_data_taken: assert ($isunknown(rst) || rst || !(park || take) || $past(read));

  // Park a word that lands during a stall
  always_ff @(posedge clk) begin
    if (rst)
      skid_full <= 1'b0;
    else if (park)
      skid_full <= 1'b1;
    else if (!stall)
      skid_full <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (park)
      skid <= macro_data;
  end

  // Hand words over in order once the stall ends
  always_ff @(posedge clk) begin
    if (!stall && skid_full)
      landing <= skid;
    else if (take)
      landing <= macro_data;
  end

  assign rdata = landing;

endmodule
