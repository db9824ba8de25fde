// Complex multiply-accumulate

module csic_transform_mac (
  input  logic        clk,
  input  logic        rst,
  input  logic        stall,
  input  logic        test_en,
  input  logic        active,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [63:0] in_proj,
  input  logic [27:0] in_twiddle,
  output logic [27:0] twiddle,
  output logic        x_valid,
  output logic [23:0] x_i,
  output logic [23:0] x_q
);

  logic gclk;

  logic               op_valid;
  logic               op_first;
  logic               op_last;
  logic signed [20:0] proj_i;
  logic signed [20:0] proj_q;
  logic        [27:0] twiddle_copy;
  logic signed [13:0] twiddle_i;
  logic signed [13:0] twiddle_q;
  logic signed [13:0] copy_i;
  logic signed [13:0] copy_q;

  logic               part_valid;
  logic               part_first;
  logic               part_last;
  logic signed [27:0] pi_wi_high;
  logic signed [27:0] pi_wi_low;
  logic signed [27:0] pq_wq_high;
  logic signed [27:0] pq_wq_low;
  logic signed [27:0] pi_wq_high;
  logic signed [27:0] pi_wq_low;
  logic signed [27:0] pq_wi_high;
  logic signed [27:0] pq_wi_low;

  logic        [39:0] re_rows [4];
  logic        [39:0] im_rows [4];
  logic        [19:0] re_base_low;
  logic        [19:0] re_base_high;
  logic        [2:0]  re_base_carry;
  logic        [19:0] im_base_low;
  logic        [19:0] im_base_high;
  logic        [2:0]  im_base_carry;

  logic               acc_done;
  logic        [19:0] acc_re_low;
  logic        [19:0] acc_re_high;
  logic        [2:0]  acc_re_carry;
  logic        [19:0] acc_im_low;
  logic        [19:0] acc_im_high;
  logic        [2:0]  acc_im_carry;
  logic        [19:0] total_re_high;
  logic        [19:0] total_im_high;

  function automatic logic [23:0] saturate(input logic [27:0] value);
    if (value[27:23] == {5{value[23]}})
      return value[23:0];
    else if (value[27])
      return 24'h800000;
    else
      return 24'h7fffff;
  endfunction

  csic_clock_gate u_gate (
    .clk     (clk),
    .en      (rst | (active & ~stall)),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // Take the operands beside the MAC
  always_ff @(posedge gclk) begin
    if (rst) begin
      op_valid <= 1'b0;
      op_first <= 1'b0;
      op_last <= 1'b0;
    end else if (!stall) begin
      op_valid <= in_valid;
      op_first <= in_first;
      op_last <= in_last;
    end
  end

  // Keep a second copy of the twiddle for the products of proj_q
  // One register and its digit decoders feeding all eight half products are too slow.
  always_ff @(posedge gclk) begin
    if (!stall && in_valid) begin
      proj_i <= in_proj[20:0];
      proj_q <= in_proj[52:32];
      twiddle <= in_twiddle;
      twiddle_copy <= in_twiddle;
    end
  end

  assign twiddle_i = twiddle[13:0];
  assign twiddle_q = twiddle[27:14];
  assign copy_i = twiddle_copy[13:0];
  assign copy_q = twiddle_copy[27:14];

  // Multiply by the upper and lower seven twiddle bits
  always_ff @(posedge gclk) begin
    if (rst) begin
      part_valid <= 1'b0;
      part_first <= 1'b0;
      part_last <= 1'b0;
    end else if (!stall) begin
      part_valid <= op_valid;
      part_first <= op_first;
      part_last <= op_last;
    end
  end

  always_ff @(posedge gclk) begin
    if (!stall && op_valid) begin
      pi_wi_high <= proj_i * $signed(twiddle_i[13:7]);
      pi_wi_low <= proj_i * $signed({1'b0, twiddle_i[6:0]});
      pq_wq_high <= proj_q * $signed(copy_q[13:7]);
      pq_wq_low <= proj_q * $signed({1'b0, copy_q[6:0]});
      pi_wq_high <= proj_i * $signed(twiddle_q[13:7]);
      pi_wq_low <= proj_i * $signed({1'b0, twiddle_q[6:0]});
      pq_wi_high <= proj_q * $signed(copy_i[13:7]);
      pq_wi_low <= proj_q * $signed({1'b0, copy_i[6:0]});
    end
  end

  // Line up the half products on 40 bits
  // Q times Q is subtracted as its complement, and the two missing ones are added to the lower real half.
  assign re_rows[0] = {{12{pi_wi_low[27]}}, pi_wi_low};
  assign re_rows[1] = {{5{pi_wi_high[27]}}, pi_wi_high, 7'd0};
  assign re_rows[2] = ~{{12{pq_wq_low[27]}}, pq_wq_low};
  assign re_rows[3] = ~{{5{pq_wq_high[27]}}, pq_wq_high, 7'd0};
  assign im_rows[0] = {{12{pi_wq_low[27]}}, pi_wq_low};
  assign im_rows[1] = {{5{pi_wq_high[27]}}, pi_wq_high, 7'd0};
  assign im_rows[2] = {{12{pq_wi_low[27]}}, pq_wi_low};
  assign im_rows[3] = {{5{pq_wi_high[27]}}, pq_wi_high, 7'd0};

  // Start each sum from its first term
  // The first term comes with the rounding constant of rnd(acc, 12), so the result needs no adder of its own.
  assign re_base_low = part_first ? 20'd2048 : acc_re_low;
  assign re_base_high = part_first ? 20'd0 : acc_re_high;
  assign re_base_carry = part_first ? 3'd0 : acc_re_carry;
  assign im_base_low = part_first ? 20'd2048 : acc_im_low;
  assign im_base_high = part_first ? 20'd0 : acc_im_high;
  assign im_base_carry = part_first ? 3'd0 : acc_im_carry;

  // Accumulate in two 20-bit halves with the carry one cycle late
  always_ff @(posedge gclk) begin
    if (rst)
      acc_done <= 1'b0;
    else if (!stall)
      acc_done <= part_valid & part_last;
  end

  always_ff @(posedge gclk) begin
    if (!stall && part_valid) begin
      {acc_re_carry, acc_re_low} <= 23'(re_base_low) + 23'(re_rows[0][19:0]) + 23'(re_rows[1][19:0]) + 23'(re_rows[2][19:0]) + 23'(re_rows[3][19:0]) + 23'd2;
      acc_re_high <= re_base_high + re_rows[0][39:20] + re_rows[1][39:20] + re_rows[2][39:20] + re_rows[3][39:20] + 20'(re_base_carry);
      {acc_im_carry, acc_im_low} <= 23'(im_base_low) + 23'(im_rows[0][19:0]) + 23'(im_rows[1][19:0]) + 23'(im_rows[2][19:0]) + 23'(im_rows[3][19:0]);
      acc_im_high <= im_base_high + im_rows[0][39:20] + im_rows[1][39:20] + im_rows[2][39:20] + im_rows[3][39:20] + 20'(im_base_carry);
    end
  end

  // Round and saturate the finished sum
  assign total_re_high = acc_re_high + 20'(acc_re_carry);
  assign total_im_high = acc_im_high + 20'(acc_im_carry);

  always_ff @(posedge gclk) begin
    if (rst)
      x_valid <= 1'b0;
    else if (!stall)
      x_valid <= acc_done;
  end

  always_ff @(posedge gclk) begin
    if (!stall && acc_done) begin
      x_i <= saturate({total_re_high, acc_re_low[19:12]});
      x_q <= saturate({total_im_high, acc_im_low[19:12]});
    end
  end

endmodule
