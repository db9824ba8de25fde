// 16-PSK phase

module csic_select_phase (
  input  logic               clk,
  input  logic               rst,
  input  logic               stall,
  input  logic               capture,
  input  logic [63:0]        data,
  output logic [3:0]         phase
);

  localparam logic [15:0] TAN_1 = 16'd13036;
  localparam logic [15:0] TAN_3 = 16'd43790;

  logic               sample_valid;
  logic signed [23:0] sample_i;
  logic signed [23:0] sample_q;

  logic        first;
  logic        second;
  logic [23:0] scaled;
  logic [23:0] against;
  logic        negative_i;
  logic        negative_q;

  logic [31:0] lower_1;
  logic [31:0] lower_3;
  logic [31:0] upper_1;
  logic [31:0] upper_3;

  logic        test_first;
  logic        test_second;
  logic [31:0] part_lower_1;
  logic [31:0] part_lower_3;
  logic [31:0] part_upper_1;
  logic [31:0] part_upper_3;
  logic [23:0] level;
  logic [1:0]  quadrant;

  logic        exact;
  logic [40:0] compare_1;
  logic [40:0] compare_3;
  logic        inside_1;
  logic        inside_3;
  logic        narrow;
  logic        middle;
  logic        steep;
  logic        outer;
  logic        sector_valid;
  logic [1:0]  sector_quadrant;
  logic [2:0]  sector;

  // Keep an own copy of the word, which halves the load on the power unit's copy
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

  // Take magnitudes and signs
  always_ff @(posedge clk) begin
    if (rst) begin
      first <= 1'b0;
      second <= 1'b0;
    end else if (!stall) begin
      first <= sample_valid;
      second <= first;
    end
  end

  // Scale a by tan(pi/16) and tan(3pi/16) first, then b, sharing the two constant
  // multipliers over two cycles. Candidates reach this unit at most every other cycle.
  always_ff @(posedge clk) begin
    if (!stall && sample_valid) begin
      scaled <= sample_i[23] ? 24'(-sample_i) : 24'(sample_i);
      against <= sample_q[23] ? 24'(-sample_q) : 24'(sample_q);
      negative_i <= sample_i[23];
      negative_q <= sample_q[23];
    end else if (!stall && first) begin
      scaled <= against;
      against <= scaled;
    end
  end

  // Multiply by each byte of the constant, leaving the sum of the two to the test
  assign lower_1 = scaled * TAN_1[7:0];
  assign upper_1 = scaled * TAN_1[15:8];
  assign lower_3 = scaled * TAN_3[7:0];
  assign upper_3 = scaled * TAN_3[15:8];

  always_ff @(posedge clk) begin
    if (rst) begin
      test_first <= 1'b0;
      test_second <= 1'b0;
    end else if (!stall) begin
      test_first <= first;
      test_second <= second;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall && (first || second)) begin
      part_lower_1 <= lower_1;
      part_lower_3 <= lower_3;
      part_upper_1 <= upper_1;
      part_upper_3 <= upper_3;
      level <= against;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall && second)
      quadrant <= {negative_i, negative_q};
  end

  // In the first cycle b 65536 <= a K is floor(a K / 65536) >= b, and in the second
  // b K <= a 65536 is ceil(b K / 65536) <= a. Both compare the whole product P with
  // level * 65536: P >= level * 65536 in the first, P > level * 65536 in the second.
  // The carry out of P - level * 65536 - 1 + exact decides, with exact set in the first.
  assign exact = !test_second;
  assign compare_1 = {1'b0, part_upper_1, 8'd0} + {9'd0, part_lower_1} + {1'b0, ~level, 16'hFFFF} + 41'(exact);
  assign compare_3 = {1'b0, part_upper_3, 8'd0} + {9'd0, part_lower_3} + {1'b0, ~level, 16'hFFFF} + 41'(exact);
  assign inside_1 = compare_1[40];
  assign inside_3 = compare_3[40];

  always_ff @(posedge clk) begin
    if (!stall && test_first) begin
      narrow <= inside_1;
      middle <= inside_3;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall && test_second) begin
      steep <= ~inside_3;
      outer <= ~inside_1;
      sector_quadrant <= quadrant;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      sector_valid <= 1'b0;
    else if (!stall)
      sector_valid <= test_second;
  end

  // Pick the sector within the quadrant
  always_comb begin
    if (narrow)
      sector = 3'd0;
    else if (middle)
      sector = 3'd1;
    else if (steep)
      sector = 3'd2;
    else if (outer)
      sector = 3'd3;
    else
      sector = 3'd4;
  end

  // Map the sector to the quadrant, xi < 0 then xq < 0
  always_ff @(posedge clk) begin
    if (!stall && sector_valid) begin
      case (sector_quadrant)
        2'b00: phase <= {1'b0, sector};
        2'b10: phase <= 4'd8 - {1'b0, sector};
        2'b11: phase <= 4'd8 + {1'b0, sector};
        default: phase <= 4'(5'd16 - {2'b0, sector});
      endcase
    end
  end

endmodule
