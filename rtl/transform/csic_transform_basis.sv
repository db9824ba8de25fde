// Basis power and selection

module csic_transform_basis (
  input  logic         clk,
  input  logic         rst,
  input  logic         stall,
  input  logic         test_en,
  input  logic         active,
  input  logic         start,
  input  logic [1:0]   layer,
  input  logic [4:0]   n3,
  input  logic [2:0]   pairs,
  input  logic [3:0]   mv,
  input  logic         power_valid,
  input  logic [31:0]  power,
  output logic         done,
  output logic [199:0] basis
);

  typedef enum logic [1:0] {
    IDLE,
    COLLECT,
    RANK,
    SORT
  } state_t;

  typedef struct packed {
    logic        ok;
    logic [4:0]  index;
    logic [31:0] value;
  } entry_t;

  logic   gclk;
  state_t state;

  logic [3:0]  row;
  logic        row_end;
  logic [4:0]  column;
  logic [32:0] energy_carry;
  logic [31:0] energy_next;
  logic [31:0] energy_sum;
  logic [31:0] energy [19];

  logic [1:0]  phase;
  logic [3:0]  count;
  logic [18:0] chosen;
  entry_t      leaf [19];
  entry_t      level1 [10];
  entry_t      level2 [5];
  entry_t      stage1 [5];
  entry_t      level3 [3];
  entry_t      level4 [2];
  entry_t      stage2 [2];
  entry_t      winner;

  logic [18:0] lowest;
  logic [4:0]  lowest_index;

  // Keep the lower index unless the upper one is strictly stronger
  function automatic entry_t play(input entry_t lower, input entry_t upper);
    if (lower.ok && (!upper.ok || lower.value >= upper.value))
      return lower;
    else
      return upper;
  endfunction

  csic_clock_gate u_gate (
    .clk     (clk),
    .en      (rst | (active & ~stall)),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // Sum the 2L powers of each f with saturation
  assign row_end = row == {3'(pairs - 3'd1), 1'b1};
  assign energy_carry = {1'b0, energy_sum} + {1'b0, power};
  assign energy_next = (row == 4'd0) ? power : (energy_carry[32] ? 32'hffffffff : energy_carry[31:0]);

  always_ff @(posedge gclk) begin
    if (!stall && state == COLLECT && power_valid)
      energy_sum <= energy_next;
  end

  always_ff @(posedge gclk) begin
    for (int f = 0; f < 19; f++) begin
      if (!stall && state == COLLECT && power_valid && row_end && column == 5'(f))
        energy[f] <= energy_next;
    end
  end

  // Build the tournament leaves from the bases not yet chosen
  always_comb begin
    for (int f = 0; f < 19; f++) begin
      leaf[f].ok = (5'(f) < n3) && !chosen[f];
      leaf[f].index = 5'(f);
      leaf[f].value = energy[f];
    end
  end

  // Play two levels per stage, passing the odd entry of a level up
  always_comb begin
    for (int i = 0; i < 9; i++)
      level1[i] = play(leaf[2 * i], leaf[2 * i + 1]);
    level1[9] = leaf[18];
    for (int i = 0; i < 5; i++)
      level2[i] = play(level1[2 * i], level1[2 * i + 1]);
    for (int i = 0; i < 2; i++)
      level3[i] = play(stage1[2 * i], stage1[2 * i + 1]);
    level3[2] = stage1[4];
    level4[0] = play(level3[0], level3[1]);
    level4[1] = level3[2];
    winner = play(stage2[0], stage2[1]);
  end

  always_ff @(posedge gclk) begin
    if (!stall && state == RANK && phase == 2'd0)
      stage1 <= level2;
  end

  always_ff @(posedge gclk) begin
    if (!stall && state == RANK && phase == 2'd1)
      stage2 <= level4;
  end

  // Find the lowest chosen base for the sorted list
  assign lowest = chosen & (~chosen + 19'd1);

  always_comb begin
    lowest_index = '0;
    for (int f = 0; f < 19; f++) begin
      if (lowest[f])
        lowest_index = 5'(f);
    end
  end

  // Step through collection, Mv passes of the tree and the sorted list
  always_ff @(posedge gclk) begin
    if (rst) begin
      state <= IDLE;
      row <= '0;
      column <= '0;
      phase <= '0;
      count <= '0;
      chosen <= '0;
      done <= 1'b0;
    end else if (!stall) begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= COLLECT;
            row <= '0;
            column <= '0;
          end
        end
        COLLECT: begin
          if (power_valid) begin
            if (!row_end)
              row <= row + 4'd1;
            else begin
              row <= '0;
              column <= column + 5'd1;
              if (column == n3 - 5'd1) begin
                state <= RANK;
                phase <= '0;
                count <= '0;
                chosen <= '0;
              end
            end
          end
        end
        RANK: begin
          if (phase != 2'd2)
            phase <= phase + 2'd1;
          else begin
            phase <= '0;
            chosen[winner.index] <= 1'b1;
            count <= count + 4'd1;
            if (count == mv - 4'd1) begin
              state <= SORT;
              count <= '0;
            end
          end
        end
        SORT: begin
          chosen <= chosen & ~lowest;
          count <= count + 4'd1;
          if (count == mv - 4'd1) begin
            state <= IDLE;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  // Publish the layer's list, clearing the slots past Mv.
  // Each slot is written at a constant offset under a layer decode. Yosys turns
  // a write at a variable offset into a select that starts below bit 0, which
  // reads as zero in Verilator.
  always_ff @(posedge gclk) begin
    if (rst)
      basis <= '0;
    else if (!stall) begin
      for (int l = 0; l < 4; l++) begin
        for (int k = 0; k < 10; k++) begin
          if (layer == 2'(l) && state == RANK && count == 4'd0 && phase == 2'd0)
            basis[5 * (10 * l + k) +: 5] <= '0;
          else if (layer == 2'(l) && state == SORT && count == 4'(k))
            basis[5 * (10 * l + k) +: 5] <= lowest_index;
        end
      end
    end
  end

endmodule
