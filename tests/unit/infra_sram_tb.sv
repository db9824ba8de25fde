// SRAM wrapper stall bench

`timescale 1ns/1ps

module infra_sram_tb;

  localparam int CYCLES = 20000;

  logic        clk;
  logic        rst;
  logic        stall;
  logic        req;
  logic        we;
  logic [6:0]  addr;
  logic [63:0] wdata;
  logic [63:0] rdata;

  csic_sram_128x64 dut (
    .clk   (clk),
    .rst   (rst),
    .stall (stall),
    .req   (req),
    .we    (we),
    .addr  (addr),
    .wdata (wdata),
    .rdata (rdata)
  );

  logic [63:0] reference [128];
  logic [63:0] expected [$];
  int          due [$];
  int          unit_time;
  int          reads;
  int          checked;
  int          errors;
  int          stall_percent;
  int          seed;
  int          rates [4] = '{0, 10, 40, 80};

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // Compare words that are due in this unstalled cycle
  task automatic check_due();
    while (due.size() > 0 && due[0] == unit_time) begin
      if (rdata !== expected[0]) begin
        errors++;
        if (errors < 10)
          $display("FAIL unit cycle %0d: rdata %h, expected %h", unit_time, rdata, expected[0]);
      end
      checked++;
      void'(due.pop_front());
      void'(expected.pop_front());
    end
  endtask

  // Move to just after the next rising edge
  task automatic step();
    @(posedge clk);
    #0.1;
  endtask

  // Drive a new request, as a unit would, only after an unstalled edge
  task automatic next_request();
    req = ($urandom_range(99) < 70);
    we = ($urandom_range(99) < 30);
    addr = 7'($urandom_range(127));
    wdata = {$urandom, $urandom};
  endtask

  task automatic run_cycles(input int count);
    for (int cycle = 0; cycle < count; cycle++) begin
      @(negedge clk);
      if (!stall) begin
        check_due();
        if (req && we)
          reference[addr] = wdata;
        if (req && !we) begin
          reads++;
          due.push_back(unit_time + 2);
          expected.push_back(reference[addr]);
        end
      end
      step();
      if (!stall) begin
        unit_time++;
        next_request();
      end
      stall = ($urandom_range(99) < stall_percent);
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    rst = 1'b1;
    stall = 1'b0;
    req = 1'b0;
    we = 1'b0;
    addr = '0;
    wdata = '0;
    unit_time = 0;
    reads = 0;
    checked = 0;
    errors = 0;

    // Fill the memory
    repeat (3) step();
    rst = 1'b0;
    for (int word = 0; word < 128; word++) begin
      step();
      req = 1'b1;
      we = 1'b1;
      addr = 7'(word);
      wdata = {$urandom, $urandom};
      @(negedge clk);
      reference[word] = wdata;
    end
    step();
    req = 1'b0;
    $display("memory filled");

    // Sweep the stall rate
    foreach (rates[index]) begin
      stall_percent = rates[index];
      run_cycles(CYCLES / 4);
      $display("stall %0d%%: %0d reads issued, %0d checked, %0d errors", stall_percent, reads, checked, errors);
    end

    // Reset mid-stream, then read in the first cycle after it
    stall_percent = 30;
    step();
    rst = 1'b1;
    stall = 1'b0;
    req = 1'b0;
    repeat (2) step();
    due.delete();
    expected.delete();
    rst = 1'b0;
    req = 1'b1;
    we = 1'b0;
    addr = 7'd5;
    @(negedge clk);
    due.push_back(unit_time + 2);
    expected.push_back(reference[5]);
    reads++;
    step();
    unit_time++;
    next_request();
    stall = 1'b1;
    run_cycles(2000);
    $display("after reset: %0d reads issued, %0d checked, %0d errors", reads, checked, errors);

    if (errors == 0 && checked > 1000)
      $display("PASS infra_sram_tb: %0d reads checked", checked);
    else
      $error("FAIL infra_sram_tb: %0d errors in %0d reads", errors, checked);
    $finish;
  end

endmodule
