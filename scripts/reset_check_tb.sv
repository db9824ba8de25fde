// Reset four-state check

`timescale 1ns/1ps

module reset_check_tb;

  localparam real CORE_PERIOD = 0.709;
  localparam real FAB_PERIOD = 1.428;
  localparam int  RESET_CYCLES = 10;
  localparam int  IDLE_CYCLES = 200;
  localparam int  REPORT_CYCLES_MAX = 2000;
  localparam logic [5:0] TAG = 6'd37;

  logic        clk_core = 1'b0;
  logic        clk_fab = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_fab_n = 1'b1;
  logic        ev_valid = 1'b0;
  logic [63:0] ev_data = '0;
  logic        ev_last = 1'b0;
  logic        ev_ready;
  logic        slot_hold = 1'b0;
  logic        rpt_valid;
  logic        rpt_ready = 1'b1;
  logic [31:0] rpt_data;
  logic        rpt_last;
  logic        rpt_part;
  logic [5:0]  rpt_bits;
  logic [5:0]  rpt_tag;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  csic dut (
    .clk_core   (clk_core),
    .clk_fab    (clk_fab),
    .rst_core_n (rst_core_n),
    .rst_fab_n  (rst_fab_n),
    .ev_valid   (ev_valid),
    .ev_data    (ev_data),
    .ev_last    (ev_last),
    .ev_ready   (ev_ready),
    .slot_hold  (slot_hold),
    .rpt_valid  (rpt_valid),
    .rpt_ready  (rpt_ready),
    .rpt_data   (rpt_data),
    .rpt_last   (rpt_last),
    .rpt_part   (rpt_part),
    .rpt_bits   (rpt_bits),
    .rpt_tag    (rpt_tag),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  int  errors = 0;
  int  core_checks = 0;
  int  fab_checks = 0;
  int  words = 0;
  bit  asserted = 1'b0;
  bit  core_released = 1'b0;
  bit  fab_released = 1'b0;
  bit  report_seen = 1'b0;
  bit  core_copy_set = 1'b0;
  bit  fab_copy_set = 1'b0;

  // Run the clocks out of phase
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  initial begin
    #0.31;
    forever #(FAB_PERIOD / 2) clk_fab = ~clk_fab;
  end

  task automatic fail(string message);
    errors++;
    if (errors <= 20)
      $display("reset-check: %0.3f ns: %s", $realtime, message);
  endtask

  // Check ev_ready on both core edges
  // The reset copy takes the reset at the first rising edge after it is asserted, so the
  // port is known to be low from just after that edge.
  always @(clk_core) begin
    if (core_released) begin
      core_checks++;
      if ($isunknown(ev_ready))
        fail($sformatf("ev_ready is %b after the core reset", ev_ready));
    end else if (core_copy_set && ev_ready !== 1'b0) begin
      fail($sformatf("ev_ready is %b during the core reset", ev_ready));
    end
    if (asserted && clk_core)
      core_copy_set = 1'b1;
  end

  // Check rpt_valid on both fabric edges, and the word fields while it is high
  // The fields are payload, qualified by rpt_valid, and the egress word register has no reset.
  always @(clk_fab) begin
    if (fab_released) begin
      fab_checks++;
      if ($isunknown(rpt_valid))
        fail($sformatf("rpt_valid is %b after the fabric reset", rpt_valid));
      if (rpt_valid === 1'b1 && $isunknown({rpt_last, rpt_part, rpt_bits, rpt_tag, rpt_data}))
        fail($sformatf("word fields unknown while rpt_valid is high: last %b part %b bits %b tag %b",
                       rpt_last, rpt_part, rpt_bits, rpt_tag));
    end else if (fab_copy_set && rpt_valid !== 1'b0) begin
      fail($sformatf("rpt_valid is %b during the fabric reset", rpt_valid));
    end
    if (asserted && clk_fab)
      fab_copy_set = 1'b1;
  end

  // Count the report words
  always @(posedge clk_fab) begin
    if (fab_released && rpt_valid === 1'b1 && rpt_ready) begin
      words++;
      $display("reset-check: %0.3f ns: word %h last %b part %b bits %0d tag %0d",
               $realtime, rpt_data, rpt_last, rpt_part, rpt_bits, rpt_tag);
      if (rpt_last === 1'b1)
        report_seen = 1'b1;
    end
  end

  initial begin
    // Assert both resets with the clocks running
    #0.1;
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    #0.01;
    asserted = 1'b1;
    $display("reset-check: both resets asserted with the clocks running");
    repeat (RESET_CYCLES) @(posedge clk_fab);

    // Release the fabric reset, then the core reset, away from either clock edge
    #0.123;
    rst_fab_n = 1'b1;
    fab_released = 1'b1;
    $display("reset-check: %0.3f ns: fabric reset released", $realtime);
    repeat (3) @(posedge clk_core);
    #0.211;
    rst_core_n = 1'b1;
    core_released = 1'b1;
    $display("reset-check: %0.3f ns: core reset released", $realtime);

    // Idle, then offer a configuration packet with an illegal geometry
    repeat (IDLE_CYCLES) @(posedge clk_core);
    $display("reset-check: %0.3f ns: idle for %0d core cycles, sending a rejected configuration",
             $realtime, IDLE_CYCLES);
    #0.05;
    ev_valid = 1'b1;
    ev_last = 1'b1;
    ev_data = '0;
    ev_data[63:60] = 4'd1;
    ev_data[29:24] = TAG;
    ev_data[19:16] = 4'd6;
    ev_data[12:8] = 5'd19;
    ev_data[2:0] = 3'd7;
    for (int cycle = 0; cycle < REPORT_CYCLES_MAX && ev_ready !== 1'b1; cycle++)
      @(negedge clk_core);
    if (ev_ready !== 1'b1)
      fail($sformatf("configuration beat not accepted within %0d core cycles", REPORT_CYCLES_MAX));
    @(posedge clk_core);
    #0.05;
    ev_valid = 1'b0;
    ev_last = 1'b0;

    // Wait for its error report
    for (int cycle = 0; cycle < REPORT_CYCLES_MAX && !report_seen; cycle++)
      @(posedge clk_core);
    if (!report_seen)
      fail($sformatf("no report word with rpt_last within %0d core cycles", REPORT_CYCLES_MAX));
    repeat (IDLE_CYCLES) @(posedge clk_core);

    if (errors == 0) begin
      $display("reset-check PASS: ev_ready known on %0d core edges, rpt_valid on %0d fabric edges, report fields known on %0d words",
               core_checks, fab_checks, words);
      $finish;
    end
    $display("reset-check FAIL: %0d errors over %0d core and %0d fabric edges", errors, core_checks, fab_checks);
    $fatal(1, "reset-check failed");
  end

  // Stop a run that hangs
  initial begin
    #20000;
    $fatal(1, "reset-check FAIL: time-out");
  end

endmodule
