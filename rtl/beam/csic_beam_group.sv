// Lane group

module csic_beam_group
  import csic_beam_pkg::*;
#(
  parameter int LANES = 8,
  parameter int FIRST_LANE = 0
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             stall,
  input  logic                             test_en,
  input  logic [63:0]                      word_in,
  input  beam_ctl_t                        ctl_in,
  output beam_ctl_t                        ctl_out,
  output logic [2*PROJ_BITS*LANES-1:0]     hold
);

  localparam logic signed [15:0] COS [4] = '{16'sd16384, 16'sd15137, 16'sd11585, 16'sd6270};

  logic [63:0]              word;
  beam_ctl_t                ctl0;
  beam_ctl_t                ctl1;
  beam_ctl_t                ctl2;
  beam_ctl_t                ctl3;
  logic [31:0]              element;
  logic signed [15:0]       element_i;
  logic signed [15:0]       element_q;
  logic signed [31:0]       wide_i [1:3];
  logic signed [31:0]       wide_q [1:3];
  logic signed [15:0]       product_i [4];
  logic signed [15:0]       product_q [4];
  logic [3:0][16:0]         rotated_i;
  logic [3:0][16:0]         rotated_q;
  logic                     clk_beam;
  logic                     clk_acc;
  logic                     clk_hold;

  // Hold each word for its two elements
  always_ff @(posedge clk) begin
    if (rst) begin
      word <= '0;
      ctl0 <= '0;
    end else if (!stall) begin
      ctl0 <= ctl_in;
      if (ctl_in.valid && !ctl_in.half) begin
        word <= word_in;
      end
    end
  end

  // Pick element 0, then element 1
  always_ff @(posedge clk) begin
    if (rst) begin
      element <= '0;
      ctl1 <= '0;
    end else if (!stall) begin
      ctl1 <= ctl0;
      if (ctl0.valid) begin
        element <= ctl0.half ? word[63:32] : word[31:0];
      end
    end
  end

  assign element_i = element[15:0];
  assign element_q = element[31:16];

  // Form the rounded products R(x, k) shared by the lanes
  for (genvar k = 1; k < 4; k++) begin : g_product
    assign wide_i[k] = element_i * COS[k] + 32'sd8192;
    assign wide_q[k] = element_q * COS[k] + 32'sd8192;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      product_i <= '{default: '0};
      product_q <= '{default: '0};
      ctl2 <= '0;
    end else if (!stall) begin
      ctl2 <= ctl1;
      if (ctl1.valid) begin
        product_i[0] <= element_i;
        product_q[0] <= element_q;
        for (int k = 1; k < 4; k++) begin
          product_i[k] <= wide_i[k][29:14];
          product_q[k] <= wide_q[k][29:14];
        end
      end
    end
  end

  // Combine into the four octant rotations
  always_ff @(posedge clk) begin
    if (rst) begin
      rotated_i <= '0;
      rotated_q <= '0;
      ctl3 <= '0;
    end else if (!stall) begin
      ctl3 <= ctl2;
      if (ctl2.valid) begin
        rotated_i[0] <= 17'(product_i[0]);
        rotated_q[0] <= 17'(product_q[0]);
        for (int s = 1; s < 4; s++) begin
          rotated_i[s] <= 17'(product_i[s]) + 17'(product_q[4 - s]);
          rotated_q[s] <= 17'(product_q[s]) - 17'(product_i[4 - s]);
        end
      end
    end
  end

  assign ctl_out = ctl3;

  // Gate the lanes' beams, the accumulators and holding registers
  csic_clock_gate u_gate_beam (
    .clk     (clk),
    .en      (rst | ((ctl1.start | ctl1.load) & !stall)),
    .test_en (test_en),
    .gclk    (clk_beam)
  );

  csic_clock_gate u_gate_acc (
    .clk     (clk),
    .en      (rst | (ctl3.valid & !stall)),
    .test_en (test_en),
    .gclk    (clk_acc)
  );

  csic_clock_gate u_gate_hold (
    .clk     (clk),
    .en      (rst | (ctl3.valid & ctl3.last & !stall)),
    .test_en (test_en),
    .gclk    (clk_hold)
  );

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    csic_beam_lane #(
      .LANE (FIRST_LANE + k)
    ) u_lane (
      .clk      (clk),
      .clk_beam (clk_beam),
      .clk_acc  (clk_acc),
      .clk_hold (clk_hold),
      .rst      (rst),
      .stall    (stall),
      .ctl1     (ctl1),
      .valid2    (ctl2.valid),
      .valid3    (ctl3.valid),
      .first3   (ctl3.first),
      .last3    (ctl3.last),
      .rotated_i    (rotated_i),
      .rotated_q    (rotated_q),
      .hold     (hold[2*PROJ_BITS*k +: 2*PROJ_BITS])
    );
  end

endmodule
