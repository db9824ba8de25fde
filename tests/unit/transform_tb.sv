// Transform unit bench

`timescale 1ns/1ps

module transform_tb;

  localparam int DEPTH = 16384;
  localparam int TAIL = 11;

  logic           clk;
  logic           rst;
  logic           stall;
  csic_pkg::cfg_t cfg;
  logic           tw_wr_en;
  logic [5:0]     tw_wr_addr;
  logic [27:0]    tw_wr_data;
  logic           proj_wr_en;
  logic [1:0]     proj_wr_bank;
  logic [6:0]     proj_wr_addr;
  logic [63:0]    proj_wr_data;
  logic           xform_start;
  logic [1:0]     xform_layer;
  logic           xform_done;
  logic [199:0]   basis;
  logic           coef_rd_req;
  logic [1:0]     coef_rd_layer;
  logic [7:0]     coef_rd_addr;
  logic [63:0]    coef_rd_data;

  csic_transform dut (
    .clk           (clk),
    .rst           (rst),
    .stall         (stall),
    .test_en       (1'b0),
    .cfg           (cfg),
    .tw_wr_en      (tw_wr_en),
    .tw_wr_addr    (tw_wr_addr),
    .tw_wr_data    (tw_wr_data),
    .proj_wr_en    (proj_wr_en),
    .proj_wr_bank  (proj_wr_bank),
    .proj_wr_addr  (proj_wr_addr),
    .proj_wr_data  (proj_wr_data),
    .xform_start   (xform_start),
    .xform_layer   (xform_layer),
    .xform_done    (xform_done),
    .basis         (basis),
    .coef_rd_req   (coef_rd_req),
    .coef_rd_layer (coef_rd_layer),
    .coef_rd_addr  (coef_rd_addr),
    .coef_rd_data  (coef_rd_data)
  );

  logic [63:0] vectors [DEPTH];
  logic [63:0] expected [$];
  int          due [$];
  string       path;
  int          position;
  int          stall_percent;
  int          burst;
  logic        after_reset;
  int          unit_time;
  int          wall_time;
  int          errors;
  int          checked;
  int          cases;

  int n3;
  int pairs;
  int mv;
  int rank;
  int size;
  int twiddle_base;
  int proj_base;
  int coef_base;
  int basis_base;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // Fail one comparison
  task automatic mismatch(input string what, input logic [63:0] got, input logic [63:0] want);
    errors++;
    if (errors <= 10)
      $display("FAIL %s: got %h, expected %h", what, got, want);
  endtask

  // Move to the next unstalled cycle and drop the one-cycle inputs
  task automatic next_cycle();
    if (after_reset)
      after_reset = 1'b0;
    else do begin
      @(negedge clk);
      wall_time++;
      if (burst > 0) begin
        burst--;
        stall = 1'b1;
      end else if (stall_percent > 0 && $urandom_range(999) < 4) begin
        burst = $urandom_range(24, 4);
        stall = 1'b1;
      end else
        stall = ($urandom_range(99) < stall_percent);
      if (wall_time > 400000) begin
        $error("FAIL transform_tb: watchdog after %0d cycles", wall_time);
        $finish;
      end
    end while (stall);
    unit_time++;
    tw_wr_en = 1'b0;
    proj_wr_en = 1'b0;
    xform_start = 1'b0;
    coef_rd_req = 1'b0;

    // Check read words due in this cycle
    while (due.size() > 0 && due[0] == unit_time) begin
      if (coef_rd_data !== expected[0])
        mismatch($sformatf("coefficient word %0d", checked), coef_rd_data, expected[0]);
      checked++;
      void'(due.pop_front());
      void'(expected.pop_front());
    end
  endtask

  task automatic reset_dut();
    stall = 1'b0;
    rst = 1'b1;
    repeat (2) @(negedge clk);
    rst = 1'b0;
    after_reset = 1'b1;
  endtask

  // Write projection e of a layer to its bank pair
  task automatic write_projection(input int layer, input int e);
    int r;
    int t;
    r = e / n3;
    t = e % n3;
    proj_wr_en = 1'b1;
    proj_wr_bank = 2'(2 * (layer % 2) + r % 2);
    proj_wr_addr = 7'((r / 2) * n3 + t);
    proj_wr_data = vectors[proj_base + layer * size + e];
  endtask

  // Run one layer while the next one's projections are written
  task automatic run_layer(input int layer, input int abort_after);
    int start_time;
    int cycles;
    int e;
    next_cycle();
    xform_start = 1'b1;
    xform_layer = 2'(layer);
    start_time = unit_time;
    e = 0;
    forever begin
      next_cycle();
      if (abort_after > 0 && unit_time - start_time == abort_after) begin
        $display("  reset in layer %0d after %0d cycles", layer, abort_after);
        reset_dut();
        return;
      end
      if (xform_done)
        break;
      if (layer + 1 < rank && e < size) begin
        write_projection(layer + 1, e);
        e++;
      end
    end
    cycles = unit_time - start_time;
    $display("  layer %0d: %0d cycles", layer, cycles);
    if (cycles != pairs * n3 * n3 + TAIL + 4 * mv)
      mismatch($sformatf("layer %0d cycle count", layer), 64'(cycles), 64'(pairs * n3 * n3 + TAIL + 4 * mv));
    next_cycle();
    if (xform_done)
      mismatch("done pulse length", 64'd2, 64'd1);
    while (layer + 1 < rank && e < size) begin
      write_projection(layer + 1, e);
      e++;
      next_cycle();
    end
  endtask

  task automatic run_case();
    logic [63:0] header;
    logic [49:0] want;
    int start_wall;
    header = vectors[position];
    n3 = int'(header[4:0]);
    pairs = int'(header[10:8]);
    mv = int'(header[15:12]);
    rank = int'(header[18:16]);
    stall_percent = int'(header[31:24]);
    size = 2 * pairs * n3;
    twiddle_base = position + 1;
    proj_base = twiddle_base + n3;
    coef_base = proj_base + rank * size;
    basis_base = coef_base + rank * size;
    position = basis_base + rank;
    cfg = '0;
    cfg.n3 = 5'(n3);
    cfg.beams_l = 3'(pairs);
    cfg.mv = 4'(mv);
    cfg.rank = 3'(rank);
    $display("case %0d: N3 %0d, %0d rows, rank %0d, Mv %0d, stall %0d%%", cases, n3, 2 * pairs, rank, mv, stall_percent);
    start_wall = wall_time;
    reset_dut();

    // Load twiddles and the first layer
    for (int k = 0; k < n3; k++) begin
      next_cycle();
      tw_wr_en = 1'b1;
      tw_wr_addr = 6'(k);
      tw_wr_data = vectors[twiddle_base + k][27:0];
    end
    for (int e = 0; e < size; e++) begin
      next_cycle();
      write_projection(0, e);
    end

    // Reset once in mid-layer when asked, then start again at once
    if (header[32])
      run_layer(0, 200 + $urandom_range(300));
    for (int layer = 0; layer < rank; layer++)
      run_layer(layer, 0);

    // Compare the basis lists
    for (int layer = 0; layer < rank; layer++) begin
      want = vectors[basis_base + layer][49:0];
      if (basis[50 * layer +: 50] !== want)
        mismatch($sformatf("basis of layer %0d", layer), 64'(basis[50 * layer +: 50]), 64'(want));
    end

    // Read back every coefficient word
    for (int layer = 0; layer < rank; layer++) begin
      for (int a = 0; a < size; a++) begin
        next_cycle();
        coef_rd_req = 1'b1;
        coef_rd_layer = 2'(layer);
        coef_rd_addr = 8'(a);
        due.push_back(unit_time + 2);
        expected.push_back(vectors[coef_base + layer * size + a]);
      end
    end
    repeat (2) next_cycle();
    $display("  %0d wall cycles, %0d errors so far", wall_time - start_wall, errors);
  endtask

  initial begin
    rst = 1'b1;
    stall = 1'b0;
    cfg = '0;
    tw_wr_en = 1'b0;
    tw_wr_addr = '0;
    tw_wr_data = '0;
    proj_wr_en = 1'b0;
    proj_wr_bank = '0;
    proj_wr_addr = '0;
    proj_wr_data = '0;
    xform_start = 1'b0;
    xform_layer = '0;
    coef_rd_req = 1'b0;
    coef_rd_layer = '0;
    coef_rd_addr = '0;
    burst = 0;
    after_reset = 1'b0;
    unit_time = 0;
    wall_time = 0;
    errors = 0;
    checked = 0;
    cases = 0;
    if (!$value$plusargs("vectors=%s", path)) begin
      $error("FAIL transform_tb: no +vectors=FILE");
      $finish;
    end
    $readmemh(path, vectors);
    position = 0;
    while (vectors[position][63]) begin
      run_case();
      cases++;
    end
    if (errors == 0 && cases > 0)
      $display("PASS transform_tb: %0d cases, %0d coefficient words checked", cases, checked);
    else
      $error("FAIL transform_tb: %0d errors in %0d cases", errors, cases);
    $finish;
  end

endmodule
