// Group selector

module csic_beam_select
  import csic_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          stall,
  input  logic          test_en,
  input  cfg_t          cfg,
  input  logic          start,
  output logic          rd_req,
  output logic [7:0]    rd_addr,
  input  logic [31:0]   rd_data,
  output logic          done,
  output logic [3:0]    group,
  output logic [1:0]    q1,
  output logic [1:0]    q2,
  output logic [23:0]   beam
);

  typedef struct packed {
    logic        ok;
    logic [3:0]  index;
    logic [31:0] power;
  } node_t;

  typedef enum logic [3:0] {
    IDLE,
    READ,
    WAIT,
    ROUND1,
    ROUND2,
    ROUND3,
    ROUND4,
    TAKE,
    JUDGE
  } state_t;

  state_t        state;
  logic [3:0]    index;
  logic [3:0]    current;
  logic          wait_more;
  logic [1:0]    fill_valid;
  logic [3:0]    fill_index [2];
  logic          clk_leaf;
  logic [31:0]   leaf [16];
  logic [15:0]   open_leaf;
  logic [2:0]    pass;
  logic [5:0][3:0] rank;
  logic [33:0]   metric;
  logic          have_best;
  logic [33:0]   best_metric;
  logic [3:0]    best_group;
  logic [5:0][3:0] best_rank;
  node_t         leaf_node [16];
  node_t         level1 [8];
  node_t         level2 [4];
  node_t         level3 [2];
  node_t         level4;
  node_t         round1 [8];
  node_t         round2 [4];
  node_t         round3 [2];
  node_t         win;
  logic          last_pass;
  logic          better;
  logic [3:0]    winner;
  logic          tree_enable;
  logic          clk_select;

  // Keep the lower index on equal power
  function automatic node_t stronger(input node_t lower, input node_t upper);
    return (lower.ok && (!upper.ok || lower.power >= upper.power)) ? lower : upper;
  endfunction

  // Tournament tree, one level a cycle
  // Two levels of 32-bit compares and their selects do not fit one cycle.
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      leaf_node[i].ok = open_leaf[i];
      leaf_node[i].index = 4'(i);
      leaf_node[i].power = leaf[i];
    end
    for (int i = 0; i < 8; i++) begin
      level1[i] = stronger(leaf_node[2*i], leaf_node[2*i+1]);
    end
    for (int i = 0; i < 4; i++) begin
      level2[i] = stronger(round1[2*i], round1[2*i+1]);
    end
    for (int i = 0; i < 2; i++) begin
      level3[i] = stronger(round2[2*i], round2[2*i+1]);
    end
    level4 = stronger(round3[0], round3[1]);
  end

  assign last_pass = pass == cfg.beams_l - 3'd1;
  assign better = !have_best || metric > best_metric;
  assign winner = better ? current : best_group;

  // Stop the selector's tree from its done to the next start
  assign tree_enable = rst | start | done | (state != IDLE);

  csic_clock_gate u_tree_gate (
    .clk     (clk),
    .en      (tree_enable),
    .test_en (test_en),
    .gclk    (clk_select)
  );

  // Check that the closed tree gate hides no step, read or leaf write
  always @(posedge clk)
    select_quiet: assert ($isunknown(rst) || tree_enable || (!rst && !start && state == IDLE && !done && !rd_req && fill_valid == '0
      && fill_index[0] == index && fill_index[1] == fill_index[0]));

  // Read one group's powers, then take its L strongest in turn
  always_ff @(posedge clk_select) begin
    if (rst) begin
      state <= IDLE;
      index <= '0;
      current <= '0;
      wait_more <= 1'b0;
      rd_req <= 1'b0;
      rd_addr <= '0;
      open_leaf <= '0;
      pass <= '0;
      rank <= '0;
      metric <= '0;
      have_best <= 1'b0;
      best_metric <= '0;
      best_group <= '0;
      best_rank <= '0;
      round1 <= '{default: '0};
      round2 <= '{default: '0};
      round3 <= '{default: '0};
      win <= '0;
      done <= 1'b0;
      group <= '0;
      q1 <= '0;
      q2 <= '0;
      beam <= '0;
    end else if (!stall) begin
      rd_req <= 1'b0;
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            current <= '0;
            index <= '0;
            rd_addr <= '0;
            rd_req <= 1'b1;
            have_best <= 1'b0;
            state <= READ;
          end
        end
        READ: begin
          index <= index + 4'd1;
          if (5'(index) == cfg.n1n2 - 5'd1) begin
            wait_more <= 1'b1;
            state <= WAIT;
          end else begin
            rd_req <= 1'b1;
            rd_addr <= rd_addr + 8'd1;
          end
        end
        WAIT: begin
          wait_more <= 1'b0;
          if (!wait_more) begin
            for (int i = 0; i < 16; i++) begin
              open_leaf[i] <= 5'(i) < cfg.n1n2;
            end
            pass <= '0;
            rank <= '0;
            state <= ROUND1;
          end
        end
        ROUND1: begin
          round1 <= level1;
          state <= ROUND2;
        end
        ROUND2: begin
          round2 <= level2;
          state <= ROUND3;
        end
        ROUND3: begin
          round3 <= level3;
          state <= ROUND4;
        end
        ROUND4: begin
          win <= level4;
          state <= TAKE;
        end
        TAKE: begin
          open_leaf[win.index] <= 1'b0;
          rank[pass] <= win.index;
          pass <= pass + 3'd1;
          if (pass == 3'd0) begin
            metric <= 34'(win.power);
          end else if (5'(cfg.beams_l) != cfg.n1n2) begin
            metric <= metric + 34'(win.power);
          end
          state <= last_pass ? JUDGE : ROUND1;
        end
        default: begin
          if (better) begin
            have_best <= 1'b1;
            best_metric <= metric;
            best_group <= current;
            best_rank <= rank;
          end
          if (5'(current) == cfg.groups - 5'd1) begin
            done <= 1'b1;
            group <= winner;
            q1 <= cfg.o2 == 3'd1 ? winner[1:0] : winner[3:2];
            q2 <= cfg.o2 == 3'd1 ? 2'd0 : winner[1:0];
            beam <= better ? rank : best_rank;
            state <= IDLE;
          end else begin
            current <= current + 4'd1;
            index <= '0;
            rd_req <= 1'b1;
            rd_addr <= rd_addr + 8'd1;
            state <= READ;
          end
        end
      endcase
    end
  end

  // Capture the powers two cycles after each read
  always_ff @(posedge clk_select) begin
    if (rst) begin
      fill_valid <= '0;
      fill_index <= '{default: '0};
    end else if (!stall) begin
      fill_valid <= {fill_valid[0], rd_req};
      fill_index[0] <= index;
      fill_index[1] <= fill_index[0];
    end
  end

  // Gate the leaf registers
  csic_clock_gate u_gate_leaf (
    .clk     (clk_select),
    .en      (rst | (fill_valid[1] & !stall)),
    .test_en (test_en),
    .gclk    (clk_leaf)
  );

  always_ff @(posedge clk_leaf) begin
    if (rst) begin
      leaf <= '{default: '0};
    end else if (!stall && fill_valid[1]) begin
      leaf[fill_index[1]] <= rd_data;
    end
  end

endmodule
