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

  // Park a word that lands during a stall
  always_ff @(posedge clk) begin
    if (rst)
      skid_full <= 1'b0;
    else if (stall && arriving)
      skid_full <= 1'b1;
    else if (!stall)
      skid_full <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (stall && arriving)
      skid <= macro_data;
  end

  // Hand words over in order once the stall ends
  always_ff @(posedge clk) begin
    if (!stall && skid_full)
      landing <= skid;
    else if (!stall && arriving)
      landing <= macro_data;
  end

  assign rdata = landing;

endmodule
