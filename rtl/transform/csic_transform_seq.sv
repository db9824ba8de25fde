// Transform loop sequencer

module csic_transform_seq (
  input  logic       clk,
  input  logic       rst,
  input  logic       stall,
  input  logic       start,
  input  logic [4:0] n3,
  input  logic [2:0] pairs,
  output logic       issue,
  output logic       first,
  output logic       last,
  output logic [6:0] proj_addr,
  output logic [5:0] twiddle_addr
);

  logic       running;
  logic [4:0] column;
  logic [2:0] pair;
  logic [4:0] term;
  logic [4:0] phase;
  logic [6:0] address;
  logic [5:0] phase_sum;
  logic [4:0] phase_next;
  logic       term_end;
  logic       pair_end;
  logic       column_end;

  assign term_end = term == n3 - 5'd1;
  assign pair_end = pair == pairs - 3'd1;
  assign column_end = column == n3 - 5'd1;

  // Step the twiddle index by f modulo N3
  assign phase_sum = {1'b0, phase} + {1'b0, column};
  assign phase_next = (phase_sum >= {1'b0, n3}) ? 5'(phase_sum - {1'b0, n3}) : phase_sum[4:0];

  // Run from start to the last term
  always_ff @(posedge clk) begin
    if (rst)
      running <= 1'b0;
    else if (!stall) begin
      if (start)
        running <= 1'b1;
      else if (term_end && pair_end && column_end)
        running <= 1'b0;
    end
  end

  // Walk f, then the row pair, then t
  always_ff @(posedge clk) begin
    if (rst) begin
      column <= '0;
      pair <= '0;
      term <= '0;
      phase <= '0;
      address <= '0;
    end else if (!stall) begin
      if (start) begin
        column <= '0;
        pair <= '0;
        term <= '0;
        phase <= '0;
        address <= '0;
      end else if (running) begin
        if (!term_end) begin
          term <= term + 5'd1;
          phase <= phase_next;
          address <= address + 7'd1;
        end else if (!pair_end) begin
          term <= '0;
          phase <= '0;
          pair <= pair + 3'd1;
          address <= address + 7'd1;
        end else begin
          term <= '0;
          phase <= '0;
          pair <= '0;
          address <= '0;
          column <= column + 5'd1;
        end
      end
    end
  end

  assign issue = running;
  assign first = term == 5'd0;
  assign last = term_end;
  assign proj_addr = address;
  assign twiddle_addr = {1'b0, phase};

endmodule
