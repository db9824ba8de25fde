// Nikawiy-CSIC top level

module csic
  import csic_pkg::*;
#(
  parameter int LANES = 29
) (
  input  logic        clk_core,
  input  logic        clk_fab,
  input  logic        rst_core_n,
  input  logic        rst_fab_n,
  input  logic        ev_valid,
  input  logic [63:0] ev_data,
  input  logic        ev_last,
  output logic        ev_ready,
  input  logic        slot_hold,
  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic [31:0] rpt_data,
  output logic        rpt_last,
  output logic        rpt_part,
  output logic [5:0]  rpt_bits,
  output logic [5:0]  rpt_tag,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [16:0] scan_in,
  output logic [16:0] scan_out
);

  logic         rst_core_sync_n;
  logic         rst_fab_sync_n;
  logic         rst_core;
  logic         rst_fab;
  logic         stall_hub;
  logic         stall_west;
  logic         stall_south;
  logic         stall_corner;
  logic         almost_full;
  cfg_t         cfg;
  logic         report_start;
  logic         error_start;
  logic [1:0]   error_status;
  logic         report_done;
  logic         ev_wr_en;
  logic [10:0]  ev_wr_addr;
  logic [63:0]  ev_wr_data;
  logic         tw_wr_en;
  logic [5:0]   tw_wr_addr;
  logic [27:0]  tw_wr_data;
  logic         search_start;
  logic         search_done;
  logic [1:0]   gsel_q1;
  logic [1:0]   gsel_q2;
  logic [23:0]  gsel_beam;
  logic         pass2_start;
  logic [1:0]   pass2_layer;
  logic         pass2_done;
  logic         proj_wr_en;
  logic [1:0]   proj_wr_bank;
  logic [6:0]   proj_wr_addr;
  logic [63:0]  proj_wr_data;
  logic         xform_start;
  logic [1:0]   xform_layer;
  logic         xform_done;
  logic [199:0] basis;
  logic         coef_rd_req;
  logic [1:0]   coef_rd_layer;
  logic [7:0]   coef_rd_addr;
  logic [63:0]  coef_rd_data;
  logic         sel_start;
  logic         sel_done;
  logic         fld_valid;
  logic [4:0]   fld_width;
  logic [15:0]  fld_value;
  logic [7:0]   knz;
  logic [9:0]   part2_bits;
  logic         pack_start;
  logic         pack_error;
  logic [1:0]   pack_status;
  logic         fifo_wen;
  logic [4:0]   fifo_waddr;
  fifo_word_t   fifo_wdata;
  logic         fifo_ren;
  logic [4:0]   fifo_raddr;
  fifo_word_t   fifo_rdata;
  logic [5:0]   wr_gray;
  logic [5:0]   rd_gray;
  logic         core_req;
  logic         core_ack;
  logic         confirm_ack;
  logic         fab_req;
  logic         fab_ack;
  logic         confirm;

  // Tie the scan outputs until the chains are stitched after placement
  assign scan_out = 17'd0;

  // Synchronize the resets
  csic_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_sync_n)
  );

  csic_reset_sync u_fab_reset (
    .clk       (clk_fab),
    .rst_in_n  (rst_fab_n),
    .test_mode (test_mode),
    .rst_out_n (rst_fab_sync_n)
  );

  assign rst_core = ~rst_core_sync_n;
  assign rst_fab = ~rst_fab_sync_n;

  // Register the stall causes
  csic_stall u_stall (
    .clk          (clk_core),
    .slot_hold    (slot_hold),
    .almost_full  (almost_full),
    .stall_hub    (stall_hub),
    .stall_west   (stall_west),
    .stall_south  (stall_south),
    .stall_corner (stall_corner)
  );

  csic_ingress u_ingress (
    .clk          (clk_core),
    .rst          (rst_core),
    .stall        (stall_hub),
    .test_en      (scan_en),
    .slot_hold    (slot_hold),
    .almost_full  (almost_full),
    .ev_valid     (ev_valid),
    .ev_data      (ev_data),
    .ev_last      (ev_last),
    .ev_ready     (ev_ready),
    .cfg          (cfg),
    .report_start (report_start),
    .error_start  (error_start),
    .error_status (error_status),
    .report_done  (report_done),
    .ev_wr_en     (ev_wr_en),
    .ev_wr_addr   (ev_wr_addr),
    .ev_wr_data   (ev_wr_data),
    .tw_wr_en     (tw_wr_en),
    .tw_wr_addr   (tw_wr_addr),
    .tw_wr_data   (tw_wr_data)
  );

  csic_sequencer u_sequencer (
    .clk          (clk_core),
    .rst          (rst_core),
    .stall        (stall_hub),
    .cfg          (cfg),
    .report_start (report_start),
    .error_start  (error_start),
    .error_status (error_status),
    .search_start (search_start),
    .search_done  (search_done),
    .pass2_start  (pass2_start),
    .pass2_layer  (pass2_layer),
    .pass2_done   (pass2_done),
    .xform_start  (xform_start),
    .xform_layer  (xform_layer),
    .xform_done   (xform_done),
    .sel_start    (sel_start),
    .sel_done     (sel_done),
    .pack_start   (pack_start),
    .pack_error   (pack_error),
    .pack_status  (pack_status),
    .report_done  (report_done)
  );

  csic_beam_search #(
    .LANES(LANES)
  ) u_beam (
    .clk          (clk_core),
    .rst          (rst_core),
    .stall_hub    (stall_hub),
    .stall_west   (stall_west),
    .stall_south  (stall_south),
    .test_en      (scan_en),
    .cfg          (cfg),
    .ev_wr_en     (ev_wr_en),
    .ev_wr_addr   (ev_wr_addr),
    .ev_wr_data   (ev_wr_data),
    .search_start (search_start),
    .search_done  (search_done),
    .gsel_q1      (gsel_q1),
    .gsel_q2      (gsel_q2),
    .gsel_beam    (gsel_beam),
    .pass2_start  (pass2_start),
    .pass2_layer  (pass2_layer),
    .pass2_done   (pass2_done),
    .proj_wr_en   (proj_wr_en),
    .proj_wr_bank (proj_wr_bank),
    .proj_wr_addr (proj_wr_addr),
    .proj_wr_data (proj_wr_data)
  );

  csic_transform u_transform (
    .clk           (clk_core),
    .rst           (rst_core),
    .stall         (stall_corner),
    .test_en       (scan_en),
    .cfg           (cfg),
    .tw_wr_en      (tw_wr_en),
    .tw_wr_addr    (tw_wr_addr),
    .tw_wr_data    (tw_wr_data),
    .proj_wr_en    (proj_wr_en),
    .proj_wr_bank  (proj_wr_bank),
    .proj_wr_addr  (proj_wr_addr),
    .proj_wr_data  (proj_wr_data),
    .xform_start   (xform_start),
    .xform_layer   (xform_layer),
    .xform_done    (xform_done),
    .basis         (basis),
    .coef_rd_req   (coef_rd_req),
    .coef_rd_layer (coef_rd_layer),
    .coef_rd_addr  (coef_rd_addr),
    .coef_rd_data  (coef_rd_data)
  );

  csic_select u_select (
    .clk           (clk_core),
    .rst           (rst_core),
    .stall         (stall_south),
    .test_en       (scan_en),
    .cfg           (cfg),
    .sel_start     (sel_start),
    .sel_done      (sel_done),
    .gsel_q1       (gsel_q1),
    .gsel_q2       (gsel_q2),
    .gsel_beam     (gsel_beam),
    .basis         (basis),
    .coef_rd_req   (coef_rd_req),
    .coef_rd_layer (coef_rd_layer),
    .coef_rd_addr  (coef_rd_addr),
    .coef_rd_data  (coef_rd_data),
    .fld_valid     (fld_valid),
    .fld_width     (fld_width),
    .fld_value     (fld_value),
    .knz           (knz),
    .part2_bits    (part2_bits)
  );

  csic_packer u_packer (
    .clk         (clk_core),
    .rst         (rst_core),
    .stall       (stall_south),
    .test_en     (scan_en),
    .cfg         (cfg),
    .fld_valid   (fld_valid),
    .fld_width   (fld_width),
    .fld_value   (fld_value),
    .knz         (knz),
    .part2_bits  (part2_bits),
    .pack_start  (pack_start),
    .pack_error  (pack_error),
    .pack_status (pack_status),
    .report_done (report_done),
    .almost_full (almost_full),
    .fifo_wen    (fifo_wen),
    .fifo_waddr  (fifo_waddr),
    .fifo_wdata  (fifo_wdata),
    .wr_gray     (wr_gray),
    .rd_gray     (rd_gray),
    .core_req    (core_req),
    .core_ack    (core_ack),
    .confirm_ack (confirm_ack),
    .fab_req     (fab_req),
    .fab_ack     (fab_ack),
    .confirm     (confirm)
  );

  // Cross the report words in the egress FIFO
  csic_regfile_32x46 u_fifo (
    .wclk    (clk_core),
    .wrst    (rst_core),
    .wen     (fifo_wen),
    .waddr   (fifo_waddr),
    .wdata   (fifo_wdata),
    .rclk    (clk_fab),
    .rrst    (rst_fab),
    .ren     (fifo_ren),
    .raddr   (fifo_raddr),
    .rdata   (fifo_rdata),
    .test_en (scan_en)
  );

  csic_egress u_egress (
    .clk         (clk_fab),
    .rst         (rst_fab),
    .rpt_ready   (rpt_ready),
    .rpt_valid   (rpt_valid),
    .rpt_data    (rpt_data),
    .rpt_last    (rpt_last),
    .rpt_part    (rpt_part),
    .rpt_bits    (rpt_bits),
    .rpt_tag     (rpt_tag),
    .fifo_ren    (fifo_ren),
    .fifo_raddr  (fifo_raddr),
    .fifo_rdata  (fifo_rdata),
    .rd_gray     (rd_gray),
    .wr_gray     (wr_gray),
    .fab_req     (fab_req),
    .fab_ack     (fab_ack),
    .confirm     (confirm),
    .core_req    (core_req),
    .core_ack    (core_ack),
    .confirm_ack (confirm_ack)
  );

endmodule
