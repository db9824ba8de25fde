// Coefficient power

module csic_transform_power (
  input  logic        clk,
  input  logic        rst,
  input  logic        stall,
  input  logic        test_en,
  input  logic        active,
  input  logic        even_valid,
  input  logic [23:0] even_i,
  input  logic [23:0] even_q,
  input  logic        odd_valid,
  input  logic [23:0] odd_i,
  input  logic [23:0] odd_q,
  output logic        power_valid,
  output logic [31:0] power
);

  logic gclk;

  logic               pick_valid;
  logic signed [23:0] pick_i;
  logic signed [23:0] pick_q;
  logic               operand_valid;
  logic signed [23:0] operand_i;
  logic signed [23:0] operand_q;
  logic signed [11:0] upper_i;
  logic signed [11:0] upper_q;
  logic        [11:0] lower_i;
  logic        [11:0] lower_q;

  logic               part_valid;
  logic        [22:0] upper_square_i;
  logic        [22:0] upper_square_q;
  logic signed [23:0] cross_i;
  logic signed [23:0] cross_q;
  logic        [23:0] lower_square_i;
  logic        [23:0] lower_square_q;

  logic               sum_valid;
  logic        [31:0] upper_sum;
  logic        [2:0]  lower_carry;

  csic_clock_gate u_gate (
    .clk     (clk),
    .en      (rst | (active & ~stall)),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // Take whichever MAC has finished, since the two never finish together
  assign pick_valid = even_valid | odd_valid;
  assign pick_i = odd_valid ? odd_i : even_i;
  assign pick_q = odd_valid ? odd_q : even_q;

  // Register the pick apart from the squares
  // The MAC's valid bit also steers the coefficient write, so its load and the
  // multiplexer would otherwise sit in front of the squares.
  always_ff @(posedge gclk) begin
    if (rst)
      operand_valid <= 1'b0;
    else if (!stall)
      operand_valid <= pick_valid;
  end

  always_ff @(posedge gclk) begin
    if (!stall && pick_valid) begin
      operand_i <= pick_i;
      operand_q <= pick_q;
    end
  end

  // Square in 12-bit halves (x = 4096 upper + lower)
  assign upper_i = operand_i[23:12];
  assign upper_q = operand_q[23:12];
  assign lower_i = operand_i[11:0];
  assign lower_q = operand_q[11:0];

  always_ff @(posedge gclk) begin
    if (rst)
      part_valid <= 1'b0;
    else if (!stall)
      part_valid <= operand_valid;
  end

  always_ff @(posedge gclk) begin
    if (!stall && operand_valid) begin
      upper_square_i <= 23'(upper_i * upper_i);
      upper_square_q <= 23'(upper_q * upper_q);
      cross_i <= upper_i * $signed({1'b0, lower_i});
      cross_q <= upper_q * $signed({1'b0, lower_q});
      lower_square_i <= lower_i * lower_i;
      lower_square_q <= lower_q * lower_q;
    end
  end

  // Add I and Q above bit 16, and find the carry out of the 16 bits below
  // The lower bits hold the rounding constant of rnd(s, 16), so their carry is the only part of them that matters.
  always_ff @(posedge gclk) begin
    if (rst)
      sum_valid <= 1'b0;
    else if (!stall)
      sum_valid <= part_valid;
  end

  always_ff @(posedge gclk) begin
    if (!stall && part_valid) begin
      upper_sum <= {1'b0, upper_square_i, 8'd0} + {1'b0, upper_square_q, 8'd0} + 32'(cross_i >>> 3) + 32'(cross_q >>> 3) + 32'(lower_square_i[23:16]) + 32'(lower_square_q[23:16]);
      lower_carry <= 3'((19'({cross_i[2:0], 13'd0}) + 19'({cross_q[2:0], 13'd0}) + 19'(lower_square_i[15:0]) + 19'(lower_square_q[15:0]) + 19'd32768) >> 16);
    end
  end

  // Add the carry
  // The sum never exceeds 2^31, so usat(., 32) needs no clamp.
  always_ff @(posedge gclk) begin
    if (rst)
      power_valid <= 1'b0;
    else if (!stall)
      power_valid <= sum_valid;
  end

  always_ff @(posedge gclk) begin
    if (!stall && sum_valid)
      power <= upper_sum + 32'(lower_carry);
  end

endmodule
