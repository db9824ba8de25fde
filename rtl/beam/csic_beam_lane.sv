// Projection lane

module csic_beam_lane
  import csic_beam_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                         clk,
  input  logic                         clk_beam,
  input  logic                         clk_acc,
  input  logic                         clk_hold,
  input  logic                         rst,
  input  logic                         stall,
  input  beam_ctl_t                    ctl1,
  input  logic                         valid2,
  input  logic                         valid3,
  input  logic                         first3,
  input  logic                         last3,
  input  logic [3:0][16:0]             rotated_i,
  input  logic [3:0][16:0]             rotated_q,
  output logic [2*PROJ_BITS-1:0]       hold
);

  localparam int LOW_BITS = 11;
  localparam int HIGH_BITS = PROJ_BITS - LOW_BITS;

  beam_t       beam_next;
  beam_t       beam_current;
  beam_t       beam_in_use;
  logic [3:0]  phase;
  logic [3:0]  row_phase;
  logic [3:0]  row_step;
  logic        active2;
  logic [7:0]  pick;
  logic        negate_i;
  logic        negate_q;
  logic        active3;
  logic [16:0] term_i;
  logic [16:0] term_q;
  logic [16:0] flip_i;
  logic [16:0] flip_q;
  logic [PROJ_BITS-1:0] wide_i;
  logic [PROJ_BITS-1:0] wide_q;
  logic [LOW_BITS-1:0]  low_i;
  logic [LOW_BITS-1:0]  low_q;
  logic [HIGH_BITS-1:0] high_i;
  logic [HIGH_BITS-1:0] high_q;
  logic                 carry_i;
  logic                 carry_q;
  logic [LOW_BITS:0]    low_sum_i;
  logic [LOW_BITS:0]    low_sum_q;
  logic [HIGH_BITS-1:0] high_sum_i;
  logic [HIGH_BITS-1:0] high_sum_q;
  logic [LOW_BITS-1:0]  hold_low_i;
  logic [LOW_BITS-1:0]  hold_low_q;
  logic [HIGH_BITS-1:0] hold_high_i;
  logic [HIGH_BITS-1:0] hold_high_q;
  logic                 hold_carry_i;
  logic                 hold_carry_q;
  logic        update;

  // Take the next block's beam with its first element
  always_ff @(posedge clk_beam) begin
    if (rst) begin
      beam_next <= '0;
      beam_current <= '0;
    end else if (!stall) begin
      if (ctl1.start) begin
        beam_current <= beam_next;
      end
      if (ctl1.load && ctl1.load_lane == 6'(LANE)) begin
        beam_next <= ctl1.load_beam;
      end else if (ctl1.start) begin
        beam_next <= '0;
      end
    end
  end

  // Step the phase along n2, and along n1 at each row start
  assign beam_in_use = ctl1.start ? beam_next : beam_current;
  assign row_step = row_phase + beam_in_use.step_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
      row_phase <= '0;
      active2 <= 1'b0;
    end else if (!stall && ctl1.valid) begin
      active2 <= beam_in_use.active;
      if (ctl1.first) begin
        phase <= '0;
        row_phase <= '0;
      end else if (ctl1.row) begin
        phase <= row_step;
        row_phase <= row_step;
      end else begin
        phase <= phase + beam_in_use.step_col;
      end
    end
  end

  // Decode the phase, bits 2:0 picking the rotated value and 3:2 its signs
  always_ff @(posedge clk) begin
    if (rst) begin
      pick <= '0;
      negate_i <= 1'b0;
      negate_q <= 1'b0;
      active3 <= 1'b0;
    end else if (!stall && valid2) begin
      pick <= 8'd1 << phase[2:0];
      negate_i <= phase[3];
      negate_q <= phase[3] ^ phase[2];
      active3 <= active2;
    end
  end

  // Select the rotated element
  always_comb begin
    term_i = '0;
    term_q = '0;
    for (int s = 0; s < 4; s++) begin
      term_i = term_i | ({17{pick[s]}} & rotated_i[s]) | ({17{pick[4 + s]}} & rotated_q[s]);
      term_q = term_q | ({17{pick[s]}} & rotated_q[s]) | ({17{pick[4 + s]}} & rotated_i[s]);
    end
  end

  // Negate as inverse plus one, the one entering as carry
  assign flip_i = term_i ^ {17{negate_i}};
  assign flip_q = term_q ^ {17{negate_q}};
  assign wide_i = {{(PROJ_BITS - 17){flip_i[16]}}, flip_i};
  assign wide_q = {{(PROJ_BITS - 17){flip_q[16]}}, flip_q};
  assign update = valid3 && active3;

  // Add in two halves
  // The carry out of the low half is registered and enters the high half one element
  // later, so the accumulate loop holds an 11-bit add instead of the whole 21-bit one.
  // The value is high * 2^11 + carry * 2^11 + low, resolved at the lane's output.
  assign low_sum_i = (first3 ? (LOW_BITS + 1)'(0) : {1'b0, low_i}) + {1'b0, wide_i[LOW_BITS-1:0]} + (LOW_BITS + 1)'(negate_i);
  assign low_sum_q = (first3 ? (LOW_BITS + 1)'(0) : {1'b0, low_q}) + {1'b0, wide_q[LOW_BITS-1:0]} + (LOW_BITS + 1)'(negate_q);
  assign high_sum_i = (first3 ? HIGH_BITS'(0) : high_i + HIGH_BITS'(carry_i)) + wide_i[PROJ_BITS-1:LOW_BITS];
  assign high_sum_q = (first3 ? HIGH_BITS'(0) : high_q + HIGH_BITS'(carry_q)) + wide_q[PROJ_BITS-1:LOW_BITS];

  // Accumulate
  always_ff @(posedge clk_acc) begin
    if (rst) begin
      low_i <= '0;
      low_q <= '0;
      high_i <= '0;
      high_q <= '0;
      carry_i <= 1'b0;
      carry_q <= 1'b0;
    end else if (!stall && update) begin
      low_i <= low_sum_i[LOW_BITS-1:0];
      low_q <= low_sum_q[LOW_BITS-1:0];
      high_i <= high_sum_i;
      high_q <= high_sum_q;
      carry_i <= low_sum_i[LOW_BITS];
      carry_q <= low_sum_q[LOW_BITS];
    end
  end

  // Hand over the finished projection, still in two halves
  always_ff @(posedge clk_hold) begin
    if (rst) begin
      hold_low_i <= '0;
      hold_low_q <= '0;
      hold_high_i <= '0;
      hold_high_q <= '0;
      hold_carry_i <= 1'b0;
      hold_carry_q <= 1'b0;
    end else if (!stall && update && last3) begin
      hold_low_i <= low_sum_i[LOW_BITS-1:0];
      hold_low_q <= low_sum_q[LOW_BITS-1:0];
      hold_high_i <= high_sum_i;
      hold_high_q <= high_sum_q;
      hold_carry_i <= low_sum_i[LOW_BITS];
      hold_carry_q <= low_sum_q[LOW_BITS];
    end
  end

  // Resolve the last carry
  assign hold = {hold_high_q + HIGH_BITS'(hold_carry_q), hold_low_q, hold_high_i + HIGH_BITS'(hold_carry_i), hold_low_i};

endmodule
