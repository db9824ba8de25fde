// Frequency transform unit

module csic_transform (
  input  logic               clk,
  input  logic               rst,
  input  logic               stall,
  input  logic               test_en,
  input  csic_pkg::cfg_t     cfg,
  input  logic               tw_wr_en,
  input  logic [5:0]         tw_wr_addr,
  input  logic [27:0]        tw_wr_data,
  input  logic               proj_wr_en,
  input  logic [1:0]         proj_wr_bank,
  input  logic [6:0]         proj_wr_addr,
  input  logic [63:0]        proj_wr_data,
  input  logic               xform_start,
  input  logic [1:0]         xform_layer,
  output logic               xform_done,
  output logic [199:0]       basis,
  input  logic               coef_rd_req,
  input  logic [1:0]         coef_rd_layer,
  input  logic [7:0]         coef_rd_addr,
  output logic [63:0]        coef_rd_data
);

  logic       busy;
  logic       active;
  logic [1:0] layer;
  logic       tree_enable;
  logic       clk_layer;

  logic       issue;
  logic       issue_first;
  logic       issue_last;
  logic [6:0] issue_addr;
  logic [5:0] twiddle_addr;
  logic       odd_read;
  logic [6:0] odd_addr;
  logic [2:0] read_valid;
  logic [2:0] read_first;
  logic [2:0] read_last;

  logic [3:0]  proj_write;
  logic [3:0]  proj_read;
  logic [3:0]  proj_req;
  logic [6:0]  proj_addr [4];
  logic [63:0] proj_data [4];

  logic [27:0] twiddle_data;
  logic [27:0] even_twiddle;
  logic [63:0] even_proj;
  logic [63:0] odd_proj;

  logic        even_valid;
  logic [23:0] even_i;
  logic [23:0] even_q;
  logic        odd_valid;
  logic [23:0] odd_i;
  logic [23:0] odd_q;
  logic        power_valid;
  logic [31:0] power;

  logic [2:0]  coef_pair;
  logic [4:0]  coef_column;
  logic [7:0]  coef_even_addr;
  logic [7:0]  coef_odd_addr;
  logic        coef_write;
  logic [7:0]  coef_write_addr;
  logic [63:0] coef_write_data;
  logic [3:0]  coef_bank_write;
  logic [3:0]  coef_req;
  logic [7:0]  coef_addr [4];
  logic [63:0] coef_data [4];
  logic [1:0]  coef_layer [2];

  // Stop the tree of the MACs, the basis selection and their counters between layers
  // The coefficient read return and the memories stay on the free clock, because
  // pass 2, the twiddle packets and selection use them while no layer runs.
  assign tree_enable = rst | active;

  csic_clock_gate u_tree_gate (
    .clk     (clk),
    .en      (tree_enable),
    .test_en (test_en),
    .gclk    (clk_layer)
  );

  // Hold the layer while it runs
  always_ff @(posedge clk_layer) begin
    if (rst) begin
      busy <= 1'b0;
      layer <= '0;
    end else if (!stall) begin
      if (xform_start) begin
        busy <= 1'b1;
        layer <= xform_layer;
      end else if (xform_done)
        busy <= 1'b0;
    end
  end

  assign active = busy | xform_start;

  csic_transform_seq u_seq (
    .clk          (clk_layer),
    .rst          (rst),
    .stall        (stall),
    .start        (xform_start),
    .n3           (cfg.n3),
    .pairs        (cfg.beams_l),
    .issue        (issue),
    .first        (issue_first),
    .last         (issue_last),
    .proj_addr    (issue_addr),
    .twiddle_addr (twiddle_addr)
  );

  // Check that the closed tree gate hides no issue, read or coefficient count
  always @(posedge clk)
    layer_quiet: assert ($isunknown(rst) || tree_enable || (!rst && !xform_start && !busy && !u_seq.running && !odd_read && odd_addr == issue_addr && read_valid == '0
      && read_first == '0 && read_last == '0 && !even_valid && !odd_valid && !xform_done));

  // Read odd rows one cycle later and follow both reads to the MACs
  // The first and last marks go down the line only with a read, so that the line
  // stands still between layers.
  always_ff @(posedge clk_layer) begin
    if (rst) begin
      odd_read <= 1'b0;
      odd_addr <= '0;
      read_valid <= '0;
      read_first <= '0;
      read_last <= '0;
    end else if (!stall) begin
      odd_read <= issue;
      odd_addr <= issue_addr;
      read_valid <= {read_valid[1:0], issue};
      read_first <= {read_first[1:0], issue & issue_first};
      read_last <= {read_last[1:0], issue & issue_last};
    end
  end

  // Share each projection bank between pass 2 writes and transform reads
  // Pass 2 fills only the other bank pair while a layer runs, so a write never meets a read.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      proj_write[b] = proj_wr_en && proj_wr_bank == 2'(b);
      if (b % 2 == 0)
        proj_read[b] = issue && layer[0] == 1'(b / 2);
      else
        proj_read[b] = odd_read && layer[0] == 1'(b / 2);
      proj_req[b] = proj_write[b] | proj_read[b];
      if (proj_write[b])
        proj_addr[b] = proj_wr_addr;
      else if (b % 2 == 0)
        proj_addr[b] = issue_addr;
      else
        proj_addr[b] = odd_addr;
    end
  end

  csic_sram_128x64 u_proj_bank0 (
    .clk     (clk),
    .rst     (rst),
    .stall   (stall),
    .test_en (test_en),
    .req     (proj_req[0]),
    .we      (proj_write[0]),
    .addr    (proj_addr[0]),
    .wdata   (proj_wr_data),
    .rdata   (proj_data[0])
  );

  csic_sram_128x64 u_proj_bank1 (
    .clk     (clk),
    .rst     (rst),
    .stall   (stall),
    .test_en (test_en),
    .req     (proj_req[1]),
    .we      (proj_write[1]),
    .addr    (proj_addr[1]),
    .wdata   (proj_wr_data),
    .rdata   (proj_data[1])
  );

  csic_sram_128x64 u_proj_bank2 (
    .clk     (clk),
    .rst     (rst),
    .stall   (stall),
    .test_en (test_en),
    .req     (proj_req[2]),
    .we      (proj_write[2]),
    .addr    (proj_addr[2]),
    .wdata   (proj_wr_data),
    .rdata   (proj_data[2])
  );

  csic_sram_128x64 u_proj_bank3 (
    .clk     (clk),
    .rst     (rst),
    .stall   (stall),
    .test_en (test_en),
    .req     (proj_req[3]),
    .we      (proj_write[3]),
    .addr    (proj_addr[3]),
    .wdata   (proj_wr_data),
    .rdata   (proj_data[3])
  );

  csic_sram_64x28 u_twiddle_mem (
    .clk     (clk),
    .rst     (rst),
    .stall   (stall),
    .test_en (test_en),
    .req     (tw_wr_en | issue),
    .we      (tw_wr_en),
    .addr    (tw_wr_en ? tw_wr_addr : twiddle_addr),
    .wdata   (tw_wr_data),
    .rdata   (twiddle_data)
  );

  // Select the bank pair of the layer for the MAC operand registers
  assign even_proj = layer[0] ? proj_data[2] : proj_data[0];
  assign odd_proj = layer[0] ? proj_data[3] : proj_data[1];

  csic_transform_mac u_mac0 (
    .clk        (clk_layer),
    .rst        (rst),
    .stall      (stall),
    .test_en    (test_en),
    .active     (active),
    .in_valid   (read_valid[1]),
    .in_first   (read_first[1]),
    .in_last    (read_last[1]),
    .in_proj    (even_proj),
    .in_twiddle (twiddle_data),
    .twiddle    (even_twiddle),
    .x_valid    (even_valid),
    .x_i        (even_i),
    .x_q        (even_q)
  );

  csic_transform_mac u_mac1 (
    .clk        (clk_layer),
    .rst        (rst),
    .stall      (stall),
    .test_en    (test_en),
    .active     (active),
    .in_valid   (read_valid[2]),
    .in_first   (read_first[2]),
    .in_last    (read_last[2]),
    .in_proj    (odd_proj),
    .in_twiddle (even_twiddle),
    .twiddle    (),
    .x_valid    (odd_valid),
    .x_i        (odd_i),
    .x_q        (odd_q)
  );

  // Count coefficient addresses r*N3 + f in MAC 0 order
  always_ff @(posedge clk_layer) begin
    if (rst) begin
      coef_pair <= '0;
      coef_column <= '0;
      coef_even_addr <= '0;
      coef_odd_addr <= '0;
    end else if (!stall) begin
      if (xform_start) begin
        coef_pair <= '0;
        coef_column <= '0;
        coef_even_addr <= '0;
      end else if (even_valid) begin
        coef_odd_addr <= coef_even_addr + 8'(cfg.n3);
        if (coef_pair == cfg.beams_l - 3'd1) begin
          coef_pair <= '0;
          coef_column <= coef_column + 5'd1;
          coef_even_addr <= 8'(coef_column) + 8'd1;
        end else begin
          coef_pair <= coef_pair + 3'd1;
          coef_even_addr <= coef_even_addr + {2'b0, cfg.n3, 1'b0};
        end
      end
    end
  end

  // Write X of whichever MAC finished
  // MAC 1 runs one cycle behind MAC 0, so the two never write in the same cycle.
  assign coef_write = even_valid | odd_valid;
  assign coef_write_addr = even_valid ? coef_even_addr : coef_odd_addr;
  assign coef_write_data = even_valid ? {{8{even_q[23]}}, even_q, {8{even_i[23]}}, even_i} : {{8{odd_q[23]}}, odd_q, {8{odd_i[23]}}, odd_i};

  // Share each coefficient bank with the selection unit, which reads only after the last layer
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      coef_bank_write[b] = coef_write && layer == 2'(b);
      coef_req[b] = coef_bank_write[b] | (coef_rd_req && coef_rd_layer == 2'(b));
      coef_addr[b] = coef_bank_write[b] ? coef_write_addr : coef_rd_addr;
    end
  end

  csic_sram_256x64 u_coef_bank0 (
    .clk     (clk),
    .rst     (rst),
    .stall   (stall),
    .test_en (test_en),
    .req     (coef_req[0]),
    .we      (coef_bank_write[0]),
    .addr    (coef_addr[0]),
    .wdata   (coef_write_data),
    .rdata   (coef_data[0])
  );

  csic_sram_256x64 u_coef_bank1 (
    .clk     (clk),
    .rst     (rst),
    .stall   (stall),
    .test_en (test_en),
    .req     (coef_req[1]),
    .we      (coef_bank_write[1]),
    .addr    (coef_addr[1]),
    .wdata   (coef_write_data),
    .rdata   (coef_data[1])
  );

  csic_sram_256x64 u_coef_bank2 (
    .clk     (clk),
    .rst     (rst),
    .stall   (stall),
    .test_en (test_en),
    .req     (coef_req[2]),
    .we      (coef_bank_write[2]),
    .addr    (coef_addr[2]),
    .wdata   (coef_write_data),
    .rdata   (coef_data[2])
  );

  csic_sram_256x64 u_coef_bank3 (
    .clk     (clk),
    .rst     (rst),
    .stall   (stall),
    .test_en (test_en),
    .req     (coef_req[3]),
    .we      (coef_bank_write[3]),
    .addr    (coef_addr[3]),
    .wdata   (coef_write_data),
    .rdata   (coef_data[3])
  );

  // Return the read word of the requested layer two cycles later
  always_ff @(posedge clk) begin
    if (rst) begin
      coef_layer[0] <= '0;
      coef_layer[1] <= '0;
    end else if (!stall) begin
      coef_layer[0] <= coef_rd_layer;
      coef_layer[1] <= coef_layer[0];
    end
  end

  assign coef_rd_data = coef_data[coef_layer[1]];

  csic_transform_power u_power (
    .clk         (clk_layer),
    .rst         (rst),
    .stall       (stall),
    .test_en     (test_en),
    .active      (active),
    .even_valid  (even_valid),
    .even_i      (even_i),
    .even_q      (even_q),
    .odd_valid   (odd_valid),
    .odd_i       (odd_i),
    .odd_q       (odd_q),
    .power_valid (power_valid),
    .power       (power)
  );

  csic_transform_basis u_basis (
    .clk         (clk_layer),
    .rst         (rst),
    .stall       (stall),
    .test_en     (test_en),
    .active      (active),
    .start       (xform_start),
    .layer       (layer),
    .n3          (cfg.n3),
    .pairs       (cfg.beams_l),
    .mv          (cfg.mv),
    .power_valid (power_valid),
    .power       (power),
    .done        (xform_done),
    .basis       (basis)
  );

endmodule
