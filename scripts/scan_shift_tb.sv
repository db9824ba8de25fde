// Scan shift simulation

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS = 17;
  localparam int  PATTERN = 64;
  localparam real PERIOD = 10.0;
  localparam int  MAX_LENGTH = 4096;

  logic        clk_core = 1'b0;
  logic        clk_fab = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;
  logic        ev_ready;
  logic        rpt_valid;
  logic [31:0] rpt_data;
  logic        rpt_last;
  logic        rpt_part;
  logic [5:0]  rpt_bits;
  logic [5:0]  rpt_tag;

  // Shift mode: scan enable and test mode high, resets inactive
  csic dut (
    .clk_core   (clk_core),
    .clk_fab    (clk_fab),
    .rst_core_n (1'b1),
    .rst_fab_n  (1'b1),
    .ev_valid   (1'b0),
    .ev_data    (64'd0),
    .ev_last    (1'b0),
    .ev_ready   (ev_ready),
    .slot_hold  (1'b0),
    .rpt_valid  (rpt_valid),
    .rpt_ready  (1'b0),
    .rpt_data   (rpt_data),
    .rpt_last   (rpt_last),
    .rpt_part   (rpt_part),
    .rpt_bits   (rpt_bits),
    .rpt_tag    (rpt_tag),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  int length [CHAINS];
  bit invert [CHAINS];
  bit fabric [CHAINS];
  bit stream [CHAINS][MAX_LENGTH + PATTERN];
  int errors [CHAINS];
  int first_known [CHAINS];
  int checked [CHAINS];
  int right [CHAINS];
  int total_errors = 0;
  int longest = 0;
  bit [15:0] lfsr;

  // Both clocks at 100 MHz, a quarter period apart
  always #(PERIOD / 2) clk_core = ~clk_core;

  initial begin
    #(PERIOD / 4);
    forever #(PERIOD / 2) clk_fab = ~clk_fab;
  end

  task automatic fail(int chain, string message);
    errors[chain]++;
    if (errors[chain] <= 5)
      $display("scan-check: chain %0d: %s", chain, message);
  endtask

  // Shift one chain, checking scan_out after every edge
  // Its flops start unknown, so scan_out must stay X until exactly length edges.
  task automatic shift(int chain);
    int edges = 0;
    logic expected;
    scan_in[chain] = stream[chain][0];
    while (checked[chain] < PATTERN) begin
      if (fabric[chain])
        @(negedge clk_fab);
      else
        @(negedge clk_core);
      edges++;
      if (edges < length[chain]) begin
        if (!$isunknown(scan_out[chain])) begin
          fail(chain, $sformatf("scan_out is %b after %0d edges, before the first bit can arrive",
                                scan_out[chain], edges));
          if (first_known[chain] < 0)
            first_known[chain] = edges;
        end
      end else begin
        expected = stream[chain][edges - length[chain]] ^ invert[chain];
        checked[chain]++;
        if (edges == length[chain] && scan_out[chain] === expected && first_known[chain] < 0)
          first_known[chain] = edges;
        if (scan_out[chain] === expected)
          right[chain]++;
        else
          fail(chain, $sformatf("bit %0d: scan_out %b, expected %b after %0d edges",
                                edges - length[chain], scan_out[chain], expected, edges));
      end
      scan_in[chain] = stream[chain][edges];
    end
  endtask

  initial begin
    // Read the traced chains
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain]) ||
          !$value$plusargs($sformatf("fabric%0d=%%d", chain), fabric[chain]) ||
          length[chain] < 1 || length[chain] > MAX_LENGTH)
        $fatal(1, "scan-check FAIL: no usable length, polarity or clock for chain %0d", chain);
      errors[chain] = 0;
      first_known[chain] = -1;
      checked[chain] = 0;
      right[chain] = 0;
      if (length[chain] > longest)
        longest = length[chain];
    end

    // Make a different pseudo-random pattern for every chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 16'hACE1 ^ 16'(chain * 16'h1F35);
      for (int index = 0; index < MAX_LENGTH + PATTERN; index++) begin
        stream[chain][index] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
    end
    $display("scan-check: shifting %0d chains, up to %0d edges each", CHAINS, longest + PATTERN);

    // Shift all chains at once
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int index = chain;
      fork
        shift(index);
      join_none
    end
    wait fork;

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan-check: chain %0d on %s: %0d flops, first bit out after %s edges, %0d of %0d bits right",
               chain, fabric[chain] ? "clk_fab" : "clk_core", length[chain],
               first_known[chain] < 0 ? "no" : $sformatf("%0d", first_known[chain]),
               right[chain], checked[chain]);
      total_errors += errors[chain];
    end
    if (total_errors == 0) begin
      $display("scan-check PASS: %0d chains shift %0d bits each, out after exactly their lengths",
               CHAINS, PATTERN);
      $finish;
    end
    $display("scan-check FAIL: %0d wrong bits", total_errors);
    $fatal(1, "scan-check failed");
  end

  // Stop a run that hangs
  initial begin
    #((MAX_LENGTH + PATTERN + 10) * PERIOD);
    $fatal(1, "scan-check FAIL: time-out");
  end

endmodule
