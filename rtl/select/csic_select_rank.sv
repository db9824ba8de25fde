// Candidate ranking

module csic_select_rank #(
  parameter int SLOTS = 40
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             stall,
  input  logic             test_en,
  input  logic             merging,
  input  logic             load,
  input  logic [5:0]       load_slot,
  input  logic             load_flag,
  input  logic             load_star,
  input  logic [6:0]       limit,
  input  logic             step,
  input  logic             counted,
  input  logic             first,
  input  logic [31:0]      power,
  output logic [SLOTS-1:0] kept
);

  logic gclk;

  logic [31:0]      value [SLOTS];
  logic [6:0]       room [SLOTS];
  logic [SLOTS-1:0] flag;
  logic [SLOTS-1:0] star;
  logic [SLOTS-1:0] seen;
  logic [SLOTS-1:0] reached;
  logic [SLOTS-1:0] stronger;
  logic [32:0]      difference [SLOTS];

  csic_clock_gate u_gate (
    .clk     (clk),
    .en      (rst | ((load | step) & ~stall)),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // Mark the slots whose own candidate the count stream has reached
  assign reached = {seen[SLOTS-2:0], first | seen[0]};

  always_ff @(posedge gclk) begin
    if (rst)
      seen <= '0;
    else if (!stall && load)
      seen <= '0;
    else if (!stall && step)
      seen <= reached;
  end

  // A streamed candidate ahead of the slot's own wins ties, so compare with a carry-in.
  // Carry out of p + ~v + 1 is p >= v, and of p + ~v is p > v.
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    assign difference[s] = {1'b0, power} + {1'b0, ~value[s]} + {32'd0, !reached[s]};
    assign stronger[s] = difference[s][32];

    // Load the slot from its own candidate, clearing the rest with slot 0
    always_ff @(posedge gclk) begin
      if (!stall && load && load_slot == 6'(s)) begin
        value[s] <= power;
        room[s] <= limit;
      end else if (!stall && step && counted && stronger[s] && room[s] != 7'd0) begin
        room[s] <= room[s] - 7'd1;
      end
    end

    always_ff @(posedge gclk) begin
      if (rst) begin
        flag[s] <= 1'b0;
        star[s] <= 1'b0;
      end else if (!stall && load && load_slot == 6'(s)) begin
        flag[s] <= load_flag;
        star[s] <= load_star;
      end else if (!stall && load && load_slot == 6'd0) begin
        flag[s] <= 1'b0;
        star[s] <= 1'b0;
      end
    end

    // Keep a member while fewer than the limit are stronger, and always keep the strongest
    assign kept[s] = merging ? (star[s] | (flag[s] & (room[s] != 7'd0))) : (flag[s] & (room[s] != 7'd0));
  end

endmodule
