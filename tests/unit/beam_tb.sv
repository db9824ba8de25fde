// Beam search unit bench

`timescale 1ns/1ps

module beam_tb;

  parameter int LANES = 32;
  localparam int DEPTH = 16384;

  logic           clk;
  logic           rst;
  logic           stall;
  csic_pkg::cfg_t cfg;
  logic           ev_wr_en;
  logic [10:0]    ev_wr_addr;
  logic [63:0]    ev_wr_data;
  logic           search_start;
  logic           search_done;
  logic [1:0]     gsel_q1;
  logic [1:0]     gsel_q2;
  logic [23:0]    gsel_beam;
  logic           pass2_start;
  logic [1:0]     pass2_layer;
  logic           pass2_done;
  logic           proj_wr_en;
  logic [1:0]     proj_wr_bank;
  logic [6:0]     proj_wr_addr;
  logic [63:0]    proj_wr_data;

  csic_beam_search #(
    .LANES (LANES)
  ) dut (
    .clk          (clk),
    .rst          (rst),
    .stall_hub    (stall),
    .stall_west   (stall),
    .stall_south  (stall),
    .test_en      (1'b0),
    .cfg          (cfg),
    .ev_wr_en     (ev_wr_en),
    .ev_wr_addr   (ev_wr_addr),
    .ev_wr_data   (ev_wr_data),
    .search_start (search_start),
    .search_done  (search_done),
    .gsel_q1      (gsel_q1),
    .gsel_q2      (gsel_q2),
    .gsel_beam    (gsel_beam),
    .pass2_start  (pass2_start),
    .pass2_layer  (pass2_layer),
    .pass2_done   (pass2_done),
    .proj_wr_en   (proj_wr_en),
    .proj_wr_bank (proj_wr_bank),
    .proj_wr_addr (proj_wr_addr),
    .proj_wr_data (proj_wr_data)
  );

  logic [63:0] vectors [DEPTH];
  string       path;
  int          position;
  int          stall_percent;
  int          burst;
  logic        after_reset;
  int          unit_time;
  int          wall_time;
  int          errors;
  int          cases;
  int          power_seen;
  int          power_time;
  int          proj_seen;
  int          done_seen;
  int          power_base;
  int          proj_base;
  int          checked;

  int units;
  int words;
  int beams;
  int pairs;
  int n3;
  int rank;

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

  // Check the writes of an unstalled cycle
  task automatic watch_outputs();
    logic [63:0] want;
    if (dut.u_power_mem.req && dut.u_power_mem.we) begin
      if (power_seen >= beams)
        mismatch("extra beam-power write", 64'(dut.u_power_mem.addr), 64'(beams));
      else begin
        if (dut.u_power_mem.addr !== 8'(power_seen))
          mismatch($sformatf("beam-power address %0d", power_seen), 64'(dut.u_power_mem.addr), 64'(power_seen));
        want = vectors[power_base + power_seen];
        if (dut.u_power_mem.wdata !== want[31:0])
          mismatch($sformatf("power of beam %0d", power_seen), 64'(dut.u_power_mem.wdata), want);
      end
      power_seen++;
      power_time = unit_time;
      checked++;
    end
    if (proj_wr_en) begin
      want = vectors[proj_base + 2 * proj_seen];
      if ({proj_wr_bank, 1'b0, proj_wr_addr} !== want[9:0])
        mismatch($sformatf("projection %0d bank and address", proj_seen), 64'({proj_wr_bank, 1'b0, proj_wr_addr}), want);
      want = vectors[proj_base + 2 * proj_seen + 1];
      if (proj_wr_data !== want)
        mismatch($sformatf("projection %0d", proj_seen), proj_wr_data, want);
      proj_seen++;
      checked++;
    end
    if (search_done || pass2_done)
      done_seen++;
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
        burst = $urandom_range(30, 4);
        stall = 1'b1;
      end else
        stall = ($urandom_range(99) < stall_percent);
      if (wall_time > 2000000) begin
        $error("FAIL beam_tb: watchdog after %0d cycles", wall_time);
        $finish;
      end
    end while (stall);
    unit_time++;
    ev_wr_en = 1'b0;
    search_start = 1'b0;
    pass2_start = 1'b0;
    watch_outputs();
  endtask

  task automatic reset_dut();
    stall = 1'b0;
    rst = 1'b1;
    repeat (2) @(negedge clk);
    rst = 1'b0;
    after_reset = 1'b1;
  endtask

  // Run pass 1 and the group selection, optionally cut short by a reset
  task automatic run_search(input int abort_after);
    int start_time;
    logic [63:0] want;
    power_seen = 0;
    done_seen = 0;
    next_cycle();
    search_start = 1'b1;
    start_time = unit_time;
    forever begin
      next_cycle();
      if (abort_after > 0 && unit_time - start_time == abort_after) begin
        $display("  reset in pass 1 after %0d cycles", abort_after);
        reset_dut();
        return;
      end
      if (done_seen > 0)
        break;
    end
    $display("  pass 1: %0d cycles, group selection: %0d cycles", power_time - start_time, unit_time - power_time);
    if (power_seen != beams)
      mismatch("beam-power writes", 64'(power_seen), 64'(beams));
    want = vectors[power_base + beams];
    if ({gsel_q1, gsel_q2, gsel_beam} !== want[27:0])
      mismatch("group choice", 64'({gsel_q1, gsel_q2, gsel_beam}), want);
    next_cycle();
    if (done_seen != 1)
      mismatch("search_done pulses", 64'(done_seen), 64'd1);
  endtask

  // Run pass 2 of one layer, optionally cut short by a reset
  task automatic run_layer(input int layer, input int abort_after);
    int start_time;
    int first;
    first = proj_seen;
    done_seen = 0;
    next_cycle();
    pass2_start = 1'b1;
    pass2_layer = 2'(layer);
    start_time = unit_time;
    forever begin
      next_cycle();
      if (abort_after > 0 && unit_time - start_time == abort_after) begin
        $display("  reset in pass 2 of layer %0d after %0d cycles", layer, abort_after);
        reset_dut();
        proj_seen = first;
        return;
      end
      if (done_seen > 0)
        break;
    end
    $display("  pass 2 of layer %0d: %0d cycles", layer, unit_time - start_time);
    if (proj_seen - first != 2 * pairs * n3)
      mismatch($sformatf("projection writes of layer %0d", layer), 64'(proj_seen - first), 64'(2 * pairs * n3));
    next_cycle();
    if (done_seen != 1)
      mismatch("pass2_done pulses", 64'(done_seen), 64'd1);
  endtask

  task automatic run_case();
    logic [63:0] header;
    logic [63:0] sizes;
    int ev_base;
    int start_wall;
    header = vectors[position];
    sizes = vectors[position + 1];
    rank = int'(header[6:4]);
    n3 = int'(header[12:8]);
    pairs = int'(header[26:24]);
    stall_percent = int'(header[39:32]);
    units = int'(sizes[54:48]);
    beams = int'(sizes[36:28]);
    words = int'(sizes[25:20]) / 2;
    cfg = '0;
    cfg.geometry = header[2:0];
    cfg.rank = header[6:4];
    cfg.n3 = header[12:8];
    cfg.pc = header[19:16];
    cfg.beams_l = header[26:24];
    cfg.n1 = sizes[2:0];
    cfg.n2 = sizes[6:4];
    cfg.o2 = sizes[10:8];
    cfg.n1n2 = sizes[16:12];
    cfg.ports = sizes[25:20];
    cfg.beams = sizes[36:28];
    cfg.groups = sizes[44:40];
    cfg.units = sizes[54:48];
    ev_base = position + 2;
    power_base = ev_base + units * words;
    proj_base = power_base + beams + 1;
    position = proj_base + 2 * rank * 2 * pairs * n3;
    $display("case %0d: %0d ports, rank %0d, N3 %0d, L %0d, stall %0d%%, %0d lanes",
             cases, 2 * cfg.n1n2, rank, n3, pairs, stall_percent, LANES);
    start_wall = wall_time;
    proj_seen = 0;
    reset_dut();

    // Write the eigenvectors, word 16 s + w
    for (int s = 0; s < units; s++) begin
      for (int w = 0; w < words; w++) begin
        next_cycle();
        ev_wr_en = 1'b1;
        ev_wr_addr = 11'(16 * s + w);
        ev_wr_data = vectors[ev_base + s * words + w];
      end
    end

    if (header[40])
      run_search(3000 + $urandom_range(2000));
    run_search(0);

    // After a reset in pass 2 the search runs again on the same banks
    if (header[41]) begin
      run_layer(0, 20 + $urandom_range(60));
      run_search(0);
    end
    for (int layer = 0; layer < rank; layer++)
      run_layer(layer, 0);
    $display("  %0d wall cycles, %0d errors so far", wall_time - start_wall, errors);
  endtask

  initial begin
    rst = 1'b1;
    stall = 1'b0;
    cfg = '0;
    ev_wr_en = 1'b0;
    ev_wr_addr = '0;
    ev_wr_data = '0;
    search_start = 1'b0;
    pass2_start = 1'b0;
    pass2_layer = '0;
    burst = 0;
    after_reset = 1'b0;
    unit_time = 0;
    wall_time = 0;
    errors = 0;
    cases = 0;
    checked = 0;
    if (!$value$plusargs("vectors=%s", path)) begin
      $error("FAIL beam_tb: no +vectors=FILE");
      $finish;
    end
    $readmemh(path, vectors);
    position = 0;
    while (vectors[position][63]) begin
      run_case();
      cases++;
    end
    if (errors == 0 && cases > 0)
      $display("PASS beam_tb: %0d cases, %0d writes checked", cases, checked);
    else
      $error("FAIL beam_tb: %0d errors in %0d cases", errors, cases);
    $finish;
  end

endmodule
