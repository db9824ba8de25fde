// Reference and differential amplitudes

module csic_select_amplitude (
  input  logic        clk,
  input  logic        rst,
  input  logic        stall,
  input  logic        star_valid,
  input  logic [31:0] star_power,
  input  logic        other_valid,
  input  logic [31:0] other_power,
  input  logic        other_kept,
  input  logic        consume,
  output logic        ready,
  output logic [3:0]  kref,
  input  logic        value_valid,
  input  logic [31:0] value,
  input  logic        same_polarization,
  output logic [2:0]  amplitude
);

  // round(2^16 * 2^(-k/4)) for k = 1, 3 and 2, in the order the products are needed
  localparam logic [15:0] SCALE_1 = 16'd55109;
  localparam logic [15:0] SCALE_3 = 16'd38968;
  localparam logic [15:0] SCALE_2 = 16'd46341;

  logic        busy;
  logic [4:0]  tick;
  logic [31:0] peak;
  logic [33:0] triple;
  logic [31:0] reference;

  logic [1:0]  run;
  logic [2:0]  digit_index;
  logic [15:0] multiplier;
  logic [1:0]  digit;
  logic [33:0] addend;
  logic [33:0] partial;
  logic [31:0] product_high;
  logic [15:0] product_low;

  logic [47:0] scale_source;
  logic [2:0]  scale_shift;
  logic [31:0] shifted;
  logic [31:0] shift_mask;
  logic [31:0] scale_floor;
  logic        scale_sticky;

  logic [31:0] level_star;
  logic        sticky_star;
  logic [31:0] level_other;
  logic        sticky_other;
  logic [3:0]  below_count;

  logic [31:0] subject;
  logic [31:0] level;
  logic        sticky;
  logic [6:0]  below;
  logic [2:0]  count;

  // Start on the strongest coefficient, take the reference a cycle later
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      tick <= 5'd0;
    end else if (!stall && star_valid) begin
      busy <= 1'b1;
      tick <= 5'd0;
    end else if (!stall && busy) begin
      busy <= (tick != 5'd26);
      tick <= tick + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall && star_valid)
      peak <= star_power;
  end

  always_ff @(posedge clk) begin
    if (!stall && other_valid)
      reference <= other_kept ? other_power : 32'd0;
  end

  always_ff @(posedge clk) begin
    if (!stall && busy && tick == 5'd0)
      triple <= {2'b0, peak} + {1'b0, peak, 1'b0};
  end

  // Multiply the peak by three constants, two bits a cycle from the bottom.
  // Runs take ticks 1-8, 9-16 and 17-24, each starting from zero.
  assign run = 2'((tick - 5'd1) >> 3);
  assign digit_index = 3'(tick - 5'd1);

  always_comb begin
    case (run)
      2'd0: multiplier = SCALE_1;
      2'd1: multiplier = SCALE_3;
      default: multiplier = SCALE_2;
    endcase
  end

  assign digit = multiplier[2 * digit_index +: 2];

  always_comb begin
    case (digit)
      2'd0: addend = 34'd0;
      2'd1: addend = {2'b0, peak};
      2'd2: addend = {1'b0, peak, 1'b0};
      default: addend = triple;
    endcase
  end

  assign partial = (digit_index == 3'd0 ? 34'd0 : {2'b0, product_high}) + addend;

  always_ff @(posedge clk) begin
    if (!stall && busy && tick >= 5'd1 && tick <= 5'd24) begin
      product_high <= partial[33:2];
      product_low <= {partial[1:0], product_low[15:2]};
    end
  end

  // Scale a product to ceil(P / 2^(16 + s)), kept as floor and sticky bit
  assign scale_source = (tick == 5'd26 && !kref[0]) ? {peak, 16'd0} : {product_high, product_low};
  assign scale_shift = (tick == 5'd26) ? 3'((5'd16 - {1'b0, kref}) >> 1) : 3'd0;
  assign shifted = scale_source[47:16] >> scale_shift;
  assign shift_mask = ~(32'hffff_ffff << scale_shift);
  assign scale_floor = shifted;
  assign scale_sticky = (scale_source[15:0] != 16'd0) || ((scale_source[47:16] & shift_mask) != 32'd0);

  // Scale P1 and P3 at ticks 9 and 17 for kref, P2 at tick 25 for the strongest
  // polarization, and the other polarization's product at tick 26, once kref is known.
  always_ff @(posedge clk) begin
    if (!stall && busy && (tick == 5'd9 || tick == 5'd17 || tick == 5'd26)) begin
      level_other <= scale_floor;
      sticky_other <= scale_sticky;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall && busy && tick == 5'd25) begin
      level_star <= scale_floor;
      sticky_star <= scale_sticky;
    end
  end

  // Count the thresholds x 2^j < level for j = 0 to 6, with level = floor + sticky
  assign subject = busy ? reference : value;
  assign level = (busy || !same_polarization) ? level_other : level_star;
  assign sticky = (busy || !same_polarization) ? sticky_other : sticky_star;

  for (genvar j = 0; j < 7; j++) begin : g_below
    logic [32:0] margin;
    logic        fraction;
    assign fraction = sticky || ((level & ~(32'hffff_ffff << j)) != 32'd0);
    assign margin = {1'b0, level >> j} + {1'b0, ~subject} + 33'(fraction);
    assign below[j] = margin[32];
  end

  always_comb begin
    count = 3'd0;
    for (int j = 0; j < 7; j++)
      count = count + 3'(below[j]);
  end

  // Register m for the next stage, where the coefficient's fields are handed over
  always_ff @(posedge clk) begin
    if (!stall && value_valid)
      amplitude <= 3'd7 - count;
  end

  // Sum the counts against P1 and P3 for kref
  always_ff @(posedge clk) begin
    if (!stall && busy && tick == 5'd10)
      below_count <= {1'b0, count};
    else if (!stall && busy && tick == 5'd18)
      below_count <= below_count + {1'b0, count};
  end

  assign kref = 4'd15 - below_count;

  always_ff @(posedge clk) begin
    if (rst)
      ready <= 1'b0;
    else if (!stall && (star_valid || consume))
      ready <= 1'b0;
    else if (!stall && busy && tick == 5'd26)
      ready <= 1'b1;
  end

endmodule
