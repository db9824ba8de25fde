// Beam search

module csic_beam_search
  import csic_pkg::*;
  import csic_beam_pkg::*;
#(
  parameter int LANES = 32
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          stall_hub,
  input  logic          stall_west,
  input  logic          stall_south,
  input  logic          test_en,
  input  cfg_t          cfg,
  input  logic          ev_wr_en,
  input  logic [10:0]   ev_wr_addr,
  input  logic [63:0]   ev_wr_data,
  input  logic          search_start,
  output logic          search_done,
  output logic [1:0]    gsel_q1,
  output logic [1:0]    gsel_q2,
  output logic [23:0]   gsel_beam,
  input  logic          pass2_start,
  input  logic [1:0]    pass2_layer,
  output logic          pass2_done,
  output logic          proj_wr_en,
  output logic [1:0]    proj_wr_bank,
  output logic [6:0]    proj_wr_addr,
  output logic [63:0]   proj_wr_data
);

  // West takes the lower half of the lanes, and the odd one
  localparam int LANES_WEST = (LANES + 1) / 2;
  localparam int LANES_SOUTH = LANES / 2;

  logic                     ev_rd_req;
  logic [10:0]              ev_rd_addr;
  logic [4:0]               ev_req;
  logic [7:0]               ev_addr;
  logic [4:0][63:0]         ev_data;
  logic [2:0]               bank_land;
  beam_ctl_t                ctl_land;
  logic [63:0]              root_word;
  beam_ctl_t                root_ctl;
  logic                     west_valid;
  logic [2*PROJ_BITS-1:0]   west_data;
  logic                     south_valid;
  logic [2*PROJ_BITS-1:0]   south_data;
  logic                     power_wr;
  logic [7:0]               power_addr;
  logic [31:0]              power_data;
  logic                     select_start;
  logic                     select_rd;
  logic [7:0]               select_addr;
  logic [31:0]              select_data;
  logic [3:0]               select_group;
  logic                     arm_busy;
  logic                     ctl_busy;

  // Eigenvector banks, written by ingress and read by the broadcast
  assign ev_addr = ev_wr_en ? ev_wr_addr[7:0] : ev_rd_addr[7:0];

  for (genvar b = 0; b < 5; b++) begin : g_ev_req
    assign ev_req[b] = (ev_wr_en && ev_wr_addr[10:8] == 3'(b)) || (ev_rd_req && ev_rd_addr[10:8] == 3'(b));
  end

  csic_sram_256x64 u_ev_bank0 (
    .clk     (clk),
    .rst     (rst),
    .stall   (stall_hub),
    .test_en (test_en),
    .req     (ev_req[0]),
    .we      (ev_wr_en),
    .addr    (ev_addr),
    .wdata   (ev_wr_data),
    .rdata   (ev_data[0])
  );

  csic_sram_256x64 u_ev_bank1 (
    .clk     (clk),
    .rst     (rst),
    .stall   (stall_hub),
    .test_en (test_en),
    .req     (ev_req[1]),
    .we      (ev_wr_en),
    .addr    (ev_addr),
    .wdata   (ev_wr_data),
    .rdata   (ev_data[1])
  );

  csic_sram_256x64 u_ev_bank2 (
    .clk     (clk),
    .rst     (rst),
    .stall   (stall_hub),
    .test_en (test_en),
    .req     (ev_req[2]),
    .we      (ev_wr_en),
    .addr    (ev_addr),
    .wdata   (ev_wr_data),
    .rdata   (ev_data[2])
  );

  csic_sram_256x64 u_ev_bank3 (
    .clk     (clk),
    .rst     (rst),
    .stall   (stall_hub),
    .test_en (test_en),
    .req     (ev_req[3]),
    .we      (ev_wr_en),
    .addr    (ev_addr),
    .wdata   (ev_wr_data),
    .rdata   (ev_data[3])
  );

  csic_sram_256x64 u_ev_bank4 (
    .clk     (clk),
    .rst     (rst),
    .stall   (stall_hub),
    .test_en (test_en),
    .req     (ev_req[4]),
    .we      (ev_wr_en),
    .addr    (ev_addr),
    .wdata   (ev_wr_data),
    .rdata   (ev_data[4])
  );

  csic_beam_control #(
    .LANES (LANES)
  ) u_control (
    .clk          (clk),
    .rst          (rst),
    .stall        (stall_hub),
    .test_en      (test_en),
    .cfg          (cfg),
    .search_start (search_start),
    .pass2_start  (pass2_start),
    .pass2_layer  (pass2_layer),
    .pass2_done   (pass2_done),
    .arm_busy     (arm_busy),
    .ctl_busy     (ctl_busy),
    .select_start (select_start),
    .select_done  (search_done),
    .select_group (select_group),
    .select_beam  (gsel_beam),
    .ev_rd_req    (ev_rd_req),
    .ev_rd_addr   (ev_rd_addr),
    .bank_land    (bank_land),
    .ctl_land     (ctl_land),
    .west_valid   (west_valid),
    .west_data    (west_data),
    .south_valid  (south_valid),
    .south_data   (south_data),
    .power_wr     (power_wr),
    .power_addr   (power_addr),
    .power_data   (power_data),
    .proj_wr_en   (proj_wr_en),
    .proj_wr_bank (proj_wr_bank),
    .proj_wr_addr (proj_wr_addr),
    .proj_wr_data (proj_wr_data)
  );

  csic_beam_root u_root (
    .clk       (clk),
    .rst       (rst),
    .stall     (stall_hub),
    .test_en   (test_en),
    .ctl_busy  (ctl_busy),
    .bank_data (ev_data),
    .bank_land (bank_land),
    .ctl_land  (ctl_land),
    .word      (root_word),
    .ctl       (root_ctl)
  );

  csic_beam_arm #(
    .LANES      (LANES_WEST),
    .FIRST_LANE (0)
  ) u_arm_west (
    .clk       (clk),
    .rst       (rst),
    .stall     (stall_west),
    .busy      (arm_busy),
    .test_en   (test_en),
    .word_in   (root_word),
    .ctl_in    (root_ctl),
    .result_valid (west_valid),
    .result_data  (west_data)
  );

  csic_beam_arm #(
    .LANES      (LANES_SOUTH),
    .FIRST_LANE (LANES_WEST)
  ) u_arm_south (
    .clk       (clk),
    .rst       (rst),
    .stall     (stall_south),
    .busy      (arm_busy),
    .test_en   (test_en),
    .word_in   (root_word),
    .ctl_in    (root_ctl),
    .result_valid (south_valid),
    .result_data  (south_data)
  );

  // Beam-power memory, written during pass 1 and read by the selector
  csic_sram_256x32 u_power_mem (
    .clk     (clk),
    .rst     (rst),
    .stall   (stall_hub),
    .test_en (test_en),
    .req     (power_wr | select_rd),
    .we      (power_wr),
    .addr    (power_wr ? power_addr : select_addr),
    .wdata   (power_data),
    .rdata   (select_data)
  );

  csic_beam_select u_select (
    .clk     (clk),
    .rst     (rst),
    .stall   (stall_hub),
    .test_en (test_en),
    .cfg     (cfg),
    .start   (select_start),
    .rd_req  (select_rd),
    .rd_addr (select_addr),
    .rd_data (select_data),
    .done    (search_done),
    .group   (select_group),
    .q1      (gsel_q1),
    .q2      (gsel_q2),
    .beam    (gsel_beam)
  );

endmodule
