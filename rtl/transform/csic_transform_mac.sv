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
  logic signed [13:0] twiddle_i;
  logic signed [13:0] twiddle_q;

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

  logic               sum_valid;
  logic               sum_first;
  logic               sum_last;
  logic signed [28:0] re_high;
  logic signed [28:0] re_low;
  logic signed [28:0] im_high;
  logic signed [28:0] im_low;
  logic signed [28:0] re_join;
  logic signed [28:0] im_join;

  logic               term_valid;
  logic               term_first;
  logic               term_last;
  logic signed [35:0] term_re;
  logic signed [35:0] term_im;
  logic        [39:0] wide_re;
  logic        [39:0] wide_im;

  logic               acc_done;
  logic        [19:0] acc_re_low;
  logic        [19:0] acc_re_high;
  logic               acc_re_carry;
  logic        [19:0] acc_im_low;
  logic        [19:0] acc_im_high;
  logic               acc_im_carry;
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

  always_ff @(posedge gclk) begin
    if (!stall && in_valid) begin
      proj_i <= in_proj[20:0];
      proj_q <= in_proj[52:32];
      twiddle <= in_twiddle;
    end
  end

  assign twiddle_i = twiddle[13:0];
  assign twiddle_q = twiddle[27:14];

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
      pq_wq_high <= proj_q * $signed(twiddle_q[13:7]);
      pq_wq_low <= proj_q * $signed({1'b0, twiddle_q[6:0]});
      pi_wq_high <= proj_i * $signed(twiddle_q[13:7]);
      pi_wq_low <= proj_i * $signed({1'b0, twiddle_q[6:0]});
      pq_wi_high <= proj_q * $signed(twiddle_i[13:7]);
      pq_wi_low <= proj_q * $signed({1'b0, twiddle_i[6:0]});
    end
  end

  // Form the real and imaginary halves
  always_ff @(posedge gclk) begin
    if (rst) begin
      sum_valid <= 1'b0;
      sum_first <= 1'b0;
      sum_last <= 1'b0;
    end else if (!stall) begin
      sum_valid <= part_valid;
      sum_first <= part_first;
      sum_last <= part_last;
    end
  end

  always_ff @(posedge gclk) begin
    if (!stall && part_valid) begin
      re_high <= pi_wi_high - pq_wq_high;
      re_low <= pi_wi_low - pq_wq_low;
      im_high <= pi_wq_high + pq_wi_high;
      im_low <= pi_wq_low + pq_wi_low;
    end
  end

  // Join the halves into one product term
  assign re_join = re_high + (re_low >>> 7);
  assign im_join = im_high + (im_low >>> 7);

  always_ff @(posedge gclk) begin
    if (rst) begin
      term_valid <= 1'b0;
      term_first <= 1'b0;
      term_last <= 1'b0;
    end else if (!stall) begin
      term_valid <= sum_valid;
      term_first <= sum_first;
      term_last <= sum_last;
    end
  end

  always_ff @(posedge gclk) begin
    if (!stall && sum_valid) begin
      term_re <= {re_join, re_low[6:0]};
      term_im <= {im_join, im_low[6:0]};
    end
  end

  assign wide_re = {{4{term_re[35]}}, term_re};
  assign wide_im = {{4{term_im[35]}}, term_im};

  // Accumulate in two 20-bit halves with the carry one cycle late
  always_ff @(posedge gclk) begin
    if (rst)
      acc_done <= 1'b0;
    else if (!stall)
      acc_done <= term_valid & term_last;
  end

  // The rounding constant of rnd(acc, 12) is loaded with the first term, so the result needs no adder of its own.
  always_ff @(posedge gclk) begin
    if (!stall && term_valid) begin
      if (term_first) begin
        {acc_re_carry, acc_re_low} <= {1'b0, wide_re[19:0]} + 21'd2048;
        acc_re_high <= wide_re[39:20];
        {acc_im_carry, acc_im_low} <= {1'b0, wide_im[19:0]} + 21'd2048;
        acc_im_high <= wide_im[39:20];
      end else begin
        {acc_re_carry, acc_re_low} <= {1'b0, acc_re_low} + {1'b0, wide_re[19:0]};
        acc_re_high <= acc_re_high + wide_re[39:20] + 20'(acc_re_carry);
        {acc_im_carry, acc_im_low} <= {1'b0, acc_im_low} + {1'b0, wide_im[19:0]};
        acc_im_high <= acc_im_high + wide_im[39:20] + 20'(acc_im_carry);
      end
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
