// Power squarer

module csic_beam_squarer
  import csic_beam_pkg::*;
#(
  parameter int LANES = 16,
  parameter int FIRST_LANE = 0
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             stall,
  input  logic                             test_en,
  input  beam_ctl_t                        ctl_arm,
  input  beam_ctl_t                        ctl_lane,
  input  logic [2*PROJ_BITS*LANES-1:0]     hold,
  output logic                             result_valid,
  output logic [2*PROJ_BITS-1:0]           result_data
);

  logic [2*PROJ_BITS-1:0]   hold_word [LANES];
  logic [31:0]              power_word [LANES];
  logic [31:0]              shadow_word [LANES];

  logic                     busy;
  logic [3:0]               count;
  logic                     block_first;
  logic                     block_last;
  logic                     read_mine;
  logic [5:0]               read_index;
  logic                     take;
  logic [3:0]               pick;

  logic                     operand_valid;
  logic                     operand_out;
  logic [3:0]               operand_lane;
  logic                     operand_first;
  logic                     operand_last;
  logic signed [20:0]       operand_i;
  logic signed [20:0]       operand_q;

  logic                     square_valid;
  logic [3:0]               square_lane;
  logic                     square_first;
  logic                     square_last;
  logic [19:0]              square_high_i;
  logic [19:0]              square_high_q;
  logic signed [20:0]       square_mid_i;
  logic signed [20:0]       square_mid_q;
  logic [21:0]              square_low_i;
  logic [21:0]              square_low_q;

  logic                     pair_valid;
  logic [3:0]               pair_lane;
  logic                     pair_first;
  logic                     pair_last;
  logic [19:0]              pair_high;
  logic signed [21:0]       pair_mid;
  logic [23:0]              pair_low;

  logic signed [30:0]       total;
  logic                     term_valid;
  logic                     term_first;
  logic                     term_last;
  logic [24:0]              term;
  logic [LANES-1:0]         term_write;
  logic [31:0]              term_power;

  logic [31:0]              power_next;

  logic                     shadow_valid;
  logic [31:0]              shadow_out;
  logic                     shadow_take;
  logic                     clk_shadow;

  for (genvar k = 0; k < LANES; k++) begin : g_hold
    assign hold_word[k] = hold[2*PROJ_BITS*k +: 2*PROJ_BITS];
  end

  // Serve each lane once after a polarization pass
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      count <= '0;
      block_first <= 1'b0;
      block_last <= 1'b0;
    end else if (!stall) begin
      if (ctl_lane.valid && ctl_lane.last && !ctl_lane.pass2) begin
        busy <= 1'b1;
        count <= '0;
        block_first <= ctl_lane.block_first;
        block_last <= ctl_lane.block_last;
      end else if (busy) begin
        count <= count + 4'd1;
        if (count == 4'(LANES - 1)) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // Decode reads of projections and shadows
  assign read_index = ctl_arm.read_lane - 6'(FIRST_LANE);
  assign read_mine = ctl_arm.read && ctl_arm.read_lane >= 6'(FIRST_LANE) && ctl_arm.read_lane < 6'(FIRST_LANE + LANES);
  assign take = busy || (read_mine && !ctl_arm.read_shadow);
  assign pick = busy ? count : read_index[3:0];

  // Check the lane of every projection taken
  // The serve count and a decoded read both stay below this squarer's lanes.
  always @(posedge clk)
    hold_index: assert ($isunknown(rst) || rst || stall || !take || pick < LANES);

  // Fetch the operand
  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
      operand_out <= 1'b0;
      operand_lane <= '0;
      operand_first <= 1'b0;
      operand_last <= 1'b0;
      operand_i <= '0;
      operand_q <= '0;
    end else if (!stall) begin
      operand_valid <= busy;
      operand_out <= read_mine && !ctl_arm.read_shadow;
      if (take) begin
        operand_lane <= pick;
        operand_first <= block_first;
        operand_last <= block_last;
        {operand_q, operand_i} <= hold_word[pick];
      end
    end
  end

  // Square both halves of each value in three partial products
  always_ff @(posedge clk) begin
    if (rst) begin
      square_valid <= 1'b0;
      square_lane <= '0;
      square_first <= 1'b0;
      square_last <= 1'b0;
      square_high_i <= '0;
      square_high_q <= '0;
      square_mid_i <= '0;
      square_mid_q <= '0;
      square_low_i <= '0;
      square_low_q <= '0;
    end else if (!stall) begin
      square_valid <= operand_valid;
      if (operand_valid) begin
        square_lane <= operand_lane;
        square_first <= operand_first;
        square_last <= operand_last;
        square_high_i <= 20'($signed(operand_i[20:11]) * $signed(operand_i[20:11]));
        square_high_q <= 20'($signed(operand_q[20:11]) * $signed(operand_q[20:11]));
        square_mid_i <= $signed(operand_i[20:11]) * $signed({1'b0, operand_i[10:0]});
        square_mid_q <= $signed(operand_q[20:11]) * $signed({1'b0, operand_q[10:0]});
        square_low_i <= operand_i[10:0] * operand_i[10:0];
        square_low_q <= operand_q[10:0] * operand_q[10:0];
      end
    end
  end

  // Add the I and Q products, with the rounding half
  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
      pair_lane <= '0;
      pair_first <= 1'b0;
      pair_last <= 1'b0;
      pair_high <= '0;
      pair_mid <= '0;
      pair_low <= '0;
    end else if (!stall) begin
      pair_valid <= square_valid;
      if (square_valid) begin
        pair_lane <= square_lane;
        pair_first <= square_first;
        pair_last <= square_last;
        pair_high <= square_high_i + square_high_q;
        pair_mid <= 22'(square_mid_i) + 22'(square_mid_q);
        pair_low <= 24'(square_low_i) + 24'(square_low_q) + 24'd32768;
      end
    end
  end

  // Align the products, leaving out the bits below 2^12 that only one of them has
  assign total = $signed({1'b0, pair_high, 10'd0}) + 31'(pair_mid) + $signed({19'd0, pair_low[23:12]});

  always_ff @(posedge clk) begin
    if (rst) begin
      term_valid <= 1'b0;
      term_write <= '0;
      term_power <= '0;
      term_first <= 1'b0;
      term_last <= 1'b0;
      term <= '0;
    end else if (!stall) begin
      term_valid <= pair_valid;
      if (pair_valid) begin
        term_write <= LANES'(1) << pair_lane;
        term_power <= power_word[pair_lane];
        term_first <= pair_first;
        term_last <= pair_last;
        term <= total[28:4];
      end
    end
  end

  // Check the lane of every sum fetched with its term
  always @(posedge clk)
    power_index: assert ($isunknown(rst) || rst || stall || !pair_valid || pair_lane < LANES);

  // Accumulate the lane's sum, fetched with its term. The sum needs no
  // saturation because it stays below 2^31. A projection is under 741,600 in
  // magnitude, so a term is under 8.4 million, and a beam takes 152 terms.
  assign power_next = (term_first ? 32'd0 : term_power) + 32'(term);

  for (genvar k = 0; k < LANES; k++) begin : g_power
    logic        gclk;
    logic        write;
    logic [31:0] power;
    logic [31:0] shadow;

    assign write = term_valid && term_write[k];

    csic_clock_gate u_gate (
      .clk     (clk),
      .en      (rst | (write & !stall)),
      .test_en (test_en),
      .gclk    (gclk)
    );

    // Keep the finished sum for the beam-power memory
    always_ff @(posedge gclk) begin
      if (rst) begin
        power <= '0;
        shadow <= '0;
      end else if (!stall && write) begin
        if (term_last) begin
          shadow <= power_next;
        end else begin
          power <= power_next;
        end
      end
    end

    assign power_word[k] = power;
    assign shadow_word[k] = shadow;
  end

  // Check the lane of every shadow read, on the whole index before its low bits are taken
  always @(posedge clk)
    shadow_index: assert ($isunknown(rst) || rst || stall || !(read_mine && ctl_arm.read_shadow) || read_index < LANES);

  // Return a shadow to the hub
  assign shadow_take = read_mine && ctl_arm.read_shadow;

  always_ff @(posedge clk) begin
    if (rst)
      shadow_valid <= 1'b0;
    else if (!stall)
      shadow_valid <= shadow_take;
  end

  csic_clock_gate u_gate_shadow (
    .clk     (clk),
    .en      (rst | (shadow_take & !stall)),
    .test_en (test_en),
    .gclk    (clk_shadow)
  );

  always_ff @(posedge clk_shadow) begin
    if (rst)
      shadow_out <= '0;
    else if (!stall && shadow_take)
      shadow_out <= shadow_word[read_index[3:0]];
  end

  assign result_valid = operand_out | shadow_valid;
  assign result_data = operand_out ? {operand_q, operand_i} : {10'd0, shadow_out};

endmodule
