// Lane arm

module csic_beam_arm
  import csic_beam_pkg::*;
#(
  parameter int LANES = 16,
  parameter int FIRST_LANE = 0
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      stall,
  input  logic                      busy,
  input  logic                      test_en,
  input  logic [63:0]               word_in,
  input  beam_ctl_t                 ctl_in,
  output logic                      result_valid,
  output logic [2*PROJ_BITS-1:0]    result_data
);

  // Groups of at most 8 lanes, as even as possible, two to a squarer
  localparam int GROUPS = (LANES + 7) / 8;
  localparam int SQUARERS = (GROUPS + 1) / 2;
  localparam int BASE = LANES / GROUPS;
  localparam int EXTRA = LANES % GROUPS;

  function automatic int group_lanes(int g);
    return BASE + (g < EXTRA ? 1 : 0);
  endfunction

  function automatic int group_first(int g);
    return g * BASE + (g < EXTRA ? g : EXTRA);
  endfunction

  function automatic int squarer_lanes(int s);
    return group_lanes(2 * s) + (2 * s + 1 < GROUPS ? group_lanes(2 * s + 1) : 0);
  endfunction

  logic [63:0]                   word;
  beam_ctl_t                     ctl;
  beam_ctl_t                     group_ctl [GROUPS];
  logic [2*PROJ_BITS*LANES-1:0]  hold;
  logic [SQUARERS-1:0]           out_valid;
  logic [2*PROJ_BITS-1:0]        out_data [SQUARERS];
  logic [2*PROJ_BITS-1:0]        out_merge;
  logic                          tree_enable;
  logic                          clk_arm;
  logic                          clk_result;

  // Stop the arm's tree outside the passes
  // The stall stays out of this enable, since every register below already holds on it.
  assign tree_enable = rst | busy;

  csic_clock_gate u_tree_gate (
    .clk     (clk),
    .en      (tree_enable),
    .test_en (test_en),
    .gclk    (clk_arm)
  );

  // Hold each word for its two elements
  always_ff @(posedge clk_arm) begin
    if (rst) begin
      word <= '0;
      ctl <= '0;
    end else if (!stall) begin
      ctl <= ctl_in;
      if (ctl_in.valid && !ctl_in.half) begin
        word <= word_in;
      end
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    csic_beam_group #(
      .LANES      (group_lanes(g)),
      .FIRST_LANE (FIRST_LANE + group_first(g))
    ) u_group (
      .clk     (clk_arm),
      .rst     (rst),
      .stall   (stall),
      .test_en (test_en),
      .word_in (word),
      .ctl_in  (ctl),
      .ctl_out (group_ctl[g]),
      .hold    (hold[2*PROJ_BITS*group_first(g) +: 2*PROJ_BITS*group_lanes(g)])
    );

    // Check that the closed tree gate hides no step of the group's pipeline
    always @(posedge clk)
      group_quiet: assert ($isunknown(rst) || tree_enable || (!rst && u_group.ctl0 == '0 && u_group.ctl1 == '0 && u_group.ctl2 == '0 && u_group.ctl3 == '0));
  end

  for (genvar s = 0; s < SQUARERS; s++) begin : g_squarer
    csic_beam_squarer #(
      .LANES      (squarer_lanes(s)),
      .FIRST_LANE (FIRST_LANE + group_first(2 * s))
    ) u_squarer (
      .clk       (clk_arm),
      .rst       (rst),
      .stall     (stall),
      .test_en   (test_en),
      .ctl_arm   (ctl),
      .ctl_lane  (group_ctl[2 * s]),
      .hold      (hold[2*PROJ_BITS*group_first(2 * s) +: 2*PROJ_BITS*squarer_lanes(s)]),
      .result_valid (out_valid[s]),
      .result_data  (out_data[s])
    );

    // Check that the closed tree gate hides no squarer step or flush
    always @(posedge clk)
      squarer_quiet: assert ($isunknown(rst) || tree_enable || (!rst && !(u_squarer.busy || u_squarer.operand_valid || u_squarer.operand_out
        || u_squarer.square_valid || u_squarer.pair_valid || u_squarer.term_valid || u_squarer.shadow_valid)));
  end

  // Check that the closed tree gate hides no broadcast word or return
  always @(posedge clk)
    arm_quiet: assert ($isunknown(rst) || tree_enable || (!rst && ctl_in == '0 && ctl == '0 && !result_valid && out_valid == '0));

  // Merge the squarers' returns, of which at most one is valid
  always_comb begin
    out_merge = '0;
    for (int s = 0; s < SQUARERS; s++) begin
      out_merge = out_merge | ({2*PROJ_BITS{out_valid[s]}} & out_data[s]);
    end
  end

  always_ff @(posedge clk_arm) begin
    if (rst)
      result_valid <= 1'b0;
    else if (!stall)
      result_valid <= |out_valid;
  end

  csic_clock_gate u_gate_result (
    .clk     (clk_arm),
    .en      (rst | ((|out_valid) & !stall)),
    .test_en (test_en),
    .gclk    (clk_result)
  );

  always_ff @(posedge clk_result) begin
    if (rst)
      result_data <= '0;
    else if (!stall && |out_valid)
      result_data <= out_merge;
  end

endmodule
