// 32x46 two-clock register file wrapper

module csic_regfile_32x46 (
  input  logic        wclk,
  input  logic        wrst,
  input  logic        wen,
  input  logic [4:0]  waddr,
  input  logic [45:0] wdata,
  input  logic        rclk,
  input  logic        rrst,
  input  logic        ren,
  input  logic [4:0]  raddr,
  output logic [45:0] rdata,
  input  logic        test_en
);

  logic write_gclk;
  logic read_gclk;

  // Clock each port only in cycles that access it
  csic_clock_gate u_write_gate (
    .clk     (wclk),
    .en      (wrst | wen),
    .test_en (test_en),
    .gclk    (write_gclk)
  );

  csic_clock_gate u_read_gate (
    .clk     (rclk),
    .en      (rrst | ren),
    .test_en (test_en),
    .gclk    (read_gclk)
  );

  // Write whole words
  fakeregfile_32x46 u_macro (
    .wclk      (write_gclk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({46{1'b1}}),
    .rclk      (read_gclk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
