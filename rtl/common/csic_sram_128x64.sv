// 128x64 SRAM wrapper

module csic_sram_128x64 (
  input  logic        clk,
  input  logic        rst,
  input  logic        stall,
  input  logic        test_en,
  input  logic        req,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic        enable;
  logic        gclk;
  logic        read;
  logic [63:0] macro_data;

  // Issue requests only in unstalled cycles out of reset
  assign enable = req & ~stall & ~rst;
  assign read = enable & ~we;

  // Check that a write never loads the landing register
  // A word landed after a write is replaced before anything uses it, so the
  // testbench alone would not see a read enable that also fires on writes.
  always @(posedge clk)
    write_not_read: assert ($isunknown(rst) || !(read && we));

  // Clock the macro only in cycles that access it
  csic_clock_gate u_gate (
    .clk     (clk),
    .en      (rst | enable),
    .test_en (test_en),
    .gclk    (gclk)
  );

  fakeram7_128x64 u_macro (
    .clk     (gclk),
    .ce_in   (enable),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (macro_data)
  );

  csic_sram_landing #(
    .WIDTH(64)
  ) u_landing (
    .clk        (clk),
    .rst        (rst),
    .stall      (stall),
    .read       (read),
    .macro_data (macro_data),
    .rdata      (rdata)
  );

endmodule
