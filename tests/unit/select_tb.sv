// Selection unit bench

`timescale 1ns/1ps

module select_tb;

  localparam int DEPTH = 16384;
  localparam int BUDGET = 1500;

  logic           clk;
  logic           rst;
  logic           stall;
  csic_pkg::cfg_t cfg;
  logic           sel_start;
  logic           sel_done;
  logic [1:0]     gsel_q1;
  logic [1:0]     gsel_q2;
  logic [23:0]    gsel_beam;
  logic [199:0]   basis;
  logic           coef_rd_req;
  logic [1:0]     coef_rd_layer;
  logic [7:0]     coef_rd_addr;
  logic [63:0]    coef_rd_data;
  logic           fld_valid;
  logic [4:0]     fld_width;
  logic [15:0]    fld_value;
  logic [7:0]     knz;
  logic [9:0]     part2_bits;

  csic_select dut (
    .clk           (clk),
    .rst           (rst),
    .stall         (stall),
    .test_en       (1'b0),
    .cfg           (cfg),
    .sel_start     (sel_start),
    .sel_done      (sel_done),
    .gsel_q1       (gsel_q1),
    .gsel_q2       (gsel_q2),
    .gsel_beam     (gsel_beam),
    .basis         (basis),
    .coef_rd_req   (coef_rd_req),
    .coef_rd_layer (coef_rd_layer),
    .coef_rd_addr  (coef_rd_addr),
    .coef_rd_data  (coef_rd_data),
    .fld_valid     (fld_valid),
    .fld_width     (fld_width),
    .fld_value     (fld_value),
    .knz           (knz),
    .part2_bits    (part2_bits)
  );

  logic [63:0] vectors [DEPTH];
  logic [63:0] coef [4][256];
  logic [63:0] landing;
  logic [63:0] arriving;
  logic        landing_valid;
  logic        arriving_valid;
  logic [20:0] expected [$];
  string       path;
  int          position;
  int          stall_percent;
  int          burst;
  int          errors;
  int          cases;
  int          fields;
  int          reads;
  int          unit_time;
  int          wall_time;
  int          longest;
  logic        checking;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // Coefficient banks: a read returns its word two unstalled cycles later and
  // shows a random word otherwise, so that the unit can't rely on held data.
  always @(posedge clk) begin
    if (!stall) begin
      arriving_valid <= coef_rd_req;
      arriving <= coef_rd_req ? coef[coef_rd_layer][coef_rd_addr] : {$urandom, $urandom};
      landing_valid <= arriving_valid;
      landing <= arriving;
    end
  end

  assign coef_rd_data = landing_valid ? landing : {$urandom, $urandom};

  task automatic mismatch(input string what, input int got, input int want);
    errors++;
    if (errors <= 10)
      $display("FAIL %s: got %0d (%h), expected %0d (%h)", what, got, got, want, want);
  endtask

  // Move to the next unstalled cycle, checking the field handed over in it
  task automatic next_cycle();
    logic [20:0] want;
    do begin
      @(negedge clk);
      wall_time++;
      if (burst > 0) begin
        burst--;
        stall = 1'b1;
      end else if (stall_percent > 0 && $urandom_range(999) < 5) begin
        burst = $urandom_range(20, 3);
        stall = 1'b1;
      end else
        stall = ($urandom_range(99) < stall_percent);
      if (wall_time > 2000000) begin
        $error("FAIL select_tb: watchdog after %0d cycles", wall_time);
        $finish;
      end
    end while (stall);
    unit_time++;
    sel_start = 1'b0;
    if (coef_rd_req)
      reads++;
    if (fld_valid && checking) begin
      if (expected.size() == 0) begin
        mismatch($sformatf("field %0d beyond the expected list", fields), int'(fld_value), 0);
      end else begin
        want = expected.pop_front();
        if (fld_width !== want[20:16] || fld_value !== want[15:0]) begin
          mismatch($sformatf("field %0d width", fields), int'(fld_width), int'(want[20:16]));
          mismatch($sformatf("field %0d value", fields), int'(fld_value), int'(want[15:0]));
        end
      end
      fields++;
    end
  endtask

  task automatic reset_dut();
    stall = 1'b0;
    rst = 1'b1;
    repeat (3) @(negedge clk);
    rst = 1'b0;
  endtask

  // Run one selection; return the unstalled cycles to sel_done, or stop after abort_after
  task automatic select(input int abort_after, output int cycles);
    int start;
    next_cycle();
    sel_start = 1'b1;
    start = unit_time;
    cycles = 0;
    forever begin
      next_cycle();
      if (abort_after > 0 && unit_time - start == abort_after) begin
        $display("  reset after %0d cycles", abort_after);
        reset_dut();
        return;
      end
      if (sel_done)
        break;
    end
    cycles = unit_time - start;
  endtask

  task automatic run_case();
    logic [63:0] header;
    logic [63:0] group;
    logic [63:0] summary;
    int n3;
    int beams;
    int mv;
    int rank;
    int size;
    int count;
    int want_knz;
    int want_bits;
    int cycles;
    int start_wall;

    header = vectors[position];
    group = vectors[position + 1];
    n3 = int'(header[4:0]);
    beams = int'(header[10:8]);
    mv = int'(header[15:12]);
    rank = int'(header[18:16]);
    stall_percent = int'(header[43:36]);
    size = 2 * beams * n3;

    cfg = '0;
    cfg.n3 = 5'(n3);
    cfg.beams_l = 3'(beams);
    cfg.mv = 4'(mv);
    cfg.rank = 3'(rank);
    cfg.k0 = header[26:20];
    cfg.budget = header[35:28];
    gsel_q1 = group[1:0];
    gsel_q2 = group[3:2];
    gsel_beam = group[27:4];
    for (int layer = 0; layer < 4; layer++)
      basis[50 * layer +: 50] = vectors[position + 2 + layer][49:0];
    position += 6;
    for (int layer = 0; layer < 4; layer++) begin
      for (int a = 0; a < 256; a++)
        coef[layer][a] = {$urandom, $urandom};
    end
    for (int layer = 0; layer < rank; layer++) begin
      for (int a = 0; a < size; a++)
        coef[layer][a] = vectors[position + layer * size + a];
    end
    position += rank * size;
    summary = vectors[position];
    count = int'(summary[15:0]);
    want_knz = int'(summary[23:16]);
    want_bits = int'(summary[33:24]);
    position++;

    $display("case %0d: N3 %0d, L %0d, Mv %0d, rank %0d, K0 %0d, B %0d, stall %0d%%",
             cases, n3, beams, mv, rank, cfg.k0, cfg.budget, stall_percent);
    start_wall = wall_time;

    // Reset once in mid-selection when asked, then select again at once
    if (header[44]) begin
      checking = 1'b0;
      select(300 + $urandom_range(600), cycles);
      checking = 1'b1;
    end

    for (int f = 0; f < count; f++)
      expected.push_back(vectors[position + f][20:0]);
    position += count;
    fields = 0;
    reads = 0;
    select(0, cycles);
    next_cycle();

    if (expected.size() != 0)
      mismatch("fields missing at sel_done", count - expected.size(), count);
    if (int'(knz) != want_knz)
      mismatch("knz", int'(knz), want_knz);
    if (int'(part2_bits) != want_bits)
      mismatch("part2_bits", int'(part2_bits), want_bits);
    if (cycles > longest)
      longest = cycles;
    $display("  %0d fields, knz %0d, %0d bits, %0d reads, %0d cycles (%0d with stalls), %0d errors so far",
             fields, knz, part2_bits, reads, cycles, wall_time - start_wall, errors);
    if (rank == 4 && mv == 5 && beams == 4 && n3 == 19 && cfg.k0 == 7'd40 && cycles > BUDGET)
      mismatch("full configuration cycles", cycles, BUDGET);
    expected.delete();
  endtask

  initial begin
    rst = 1'b1;
    stall = 1'b0;
    cfg = '0;
    sel_start = 1'b0;
    gsel_q1 = '0;
    gsel_q2 = '0;
    gsel_beam = '0;
    basis = '0;
    burst = 0;
    errors = 0;
    cases = 0;
    fields = 0;
    reads = 0;
    unit_time = 0;
    wall_time = 0;
    longest = 0;
    checking = 1'b1;
    stall_percent = 0;
    if (!$value$plusargs("vectors=%s", path)) begin
      $error("FAIL select_tb: no +vectors=FILE");
      $finish;
    end
    $readmemh(path, vectors);
    reset_dut();
    position = 0;
    while (vectors[position][63]) begin
      run_case();
      cases++;
    end
    if (errors == 0 && cases > 0)
      $display("PASS select_tb: %0d cases, longest selection %0d cycles", cases, longest);
    else
      $error("FAIL select_tb: %0d errors in %0d cases", errors, cases);
    $finish;
  end

endmodule
