// Candidate power

module csic_select_power (
  input  logic               clk,
  input  logic               rst,
  input  logic               stall,
  input  logic               capture,
  input  logic [63:0]        data,
  output logic [31:0]        power
);

  logic               sample_valid;
  logic signed [23:0] sample_i;
  logic signed [23:0] sample_q;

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
  logic        [23:0] upper_sum;
  logic signed [24:0] cross_sum;
  logic        [25:0] lower_sum;

  logic               merge_valid;
  logic        [23:0] merge_upper;
  logic signed [25:0] merge_middle;

  // Take the 24-bit I and Q of the coefficient word
  always_ff @(posedge clk) begin
    if (rst)
      sample_valid <= 1'b0;
    else if (!stall)
      sample_valid <= capture;
  end

  always_ff @(posedge clk) begin
    if (!stall && capture) begin
      sample_i <= data[23:0];
      sample_q <= data[55:32];
    end
  end

  // Split each value as 4096 upper + lower, upper signed
  assign upper_i = sample_i[23:12];
  assign upper_q = sample_q[23:12];
  assign lower_i = sample_i[11:0];
  assign lower_q = sample_q[11:0];

  // Form the partial squares
  always_ff @(posedge clk) begin
    if (rst)
      part_valid <= 1'b0;
    else if (!stall)
      part_valid <= sample_valid;
  end

  always_ff @(posedge clk) begin
    if (!stall && sample_valid) begin
      upper_square_i <= 23'(upper_i * upper_i);
      upper_square_q <= 23'(upper_q * upper_q);
      cross_i <= upper_i * $signed({1'b0, lower_i});
      cross_q <= upper_q * $signed({1'b0, lower_q});
      lower_square_i <= lower_i * lower_i;
      lower_square_q <= lower_q * lower_q;
    end
  end

  // Add I and Q at each weight, with the rounding constant of rnd(s, 16)
  always_ff @(posedge clk) begin
    if (rst)
      sum_valid <= 1'b0;
    else if (!stall)
      sum_valid <= part_valid;
  end

  always_ff @(posedge clk) begin
    if (!stall && part_valid) begin
      upper_sum <= 24'(upper_square_i) + 24'(upper_square_q);
      cross_sum <= cross_i + cross_q;
      lower_sum <= 26'(lower_square_i) + 26'(lower_square_q) + 26'd32768;
    end
  end

  // Fold the lower sum into the cross term at weight 2^13
  always_ff @(posedge clk) begin
    if (rst)
      merge_valid <= 1'b0;
    else if (!stall)
      merge_valid <= sum_valid;
  end

  always_ff @(posedge clk) begin
    if (!stall && sum_valid) begin
      merge_upper <= upper_sum;
      merge_middle <= cross_sum + $signed({1'b0, lower_sum[25:13]});
    end
  end

  // Drop the fraction. The sum stays below 2^31 + 2^15, so usat(., 32) never clamps.
  always_ff @(posedge clk) begin
    if (!stall && merge_valid)
      power <= {merge_upper, 8'd0} + 32'(merge_middle >>> 3);
  end

endmodule
