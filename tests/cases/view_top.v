// Test top for the csic views

module csic_view_top (
  clk_core, clk_fab, rst_core_n, rst_fab_n,
  ev_valid, ev_data, ev_last, ev_ready, slot_hold,
  rpt_valid, rpt_ready, rpt_data, rpt_last, rpt_part, rpt_bits, rpt_tag,
  scan_en, test_mode, scan_in, scan_out
);

  input         clk_core;
  input         clk_fab;
  input         rst_core_n;
  input         rst_fab_n;
  input         ev_valid;
  input  [63:0] ev_data;
  input         ev_last;
  output        ev_ready;
  input         slot_hold;
  output        rpt_valid;
  input         rpt_ready;
  output [31:0] rpt_data;
  output        rpt_last;
  output        rpt_part;
  output [5:0]  rpt_bits;
  output [5:0]  rpt_tag;
  input         scan_en;
  input         test_mode;
  input  [16:0] scan_in;
  output [16:0] scan_out;

  csic u_csic (
    .clk_core   (clk_core),
    .clk_fab    (clk_fab),
    .rst_core_n (rst_core_n),
    .rst_fab_n  (rst_fab_n),
    .ev_valid   (ev_valid),
    .ev_data    (ev_data),
    .ev_last    (ev_last),
    .ev_ready   (ev_ready),
    .slot_hold  (slot_hold),
    .rpt_valid  (rpt_valid),
    .rpt_ready  (rpt_ready),
    .rpt_data   (rpt_data),
    .rpt_last   (rpt_last),
    .rpt_part   (rpt_part),
    .rpt_bits   (rpt_bits),
    .rpt_tag    (rpt_tag),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule
