// SRAM access and phase counts

module csic_access_probe #(
  parameter int MACROS  = 16,
  parameter int REPORTS = 4
) (
  input logic              clk_core,
  input logic              clk_fab,
  input logic              rst_core_n,
  input logic              rst_fab_n,
  input logic              beat,
  input logic              last_word,
  input logic [2:0]        state,
  input logic              stall,
  input logic [MACROS-1:0] enable,
  input logic              fifo_write,
  input logic              fifo_read
);

  // Phases, with the sequencer's states in the order of its sequence_t
  localparam int INGRESS = 0;
  localparam int PHASES  = 7;
  localparam logic [2:0] STATE_IDLE = 3'd0;

  function automatic string phase_name(int phase);
    case (phase)
      0: return "ingress";
      1: return "search";
      2: return "first_pass2";
      3: return "layers";
      4: return "select";
      5: return "pack";
      default: return "idle_after_start";
    endcase
  endfunction

  // Wrapper of each enable bit, as bound below
  function automatic string macro_name(int index);
    case (index)
      0: return "u_beam.u_ev_bank0";
      1: return "u_beam.u_ev_bank1";
      2: return "u_beam.u_ev_bank2";
      3: return "u_beam.u_ev_bank3";
      4: return "u_beam.u_ev_bank4";
      5: return "u_beam.u_power_mem";
      6: return "u_transform.u_proj_bank0";
      7: return "u_transform.u_proj_bank1";
      8: return "u_transform.u_proj_bank2";
      9: return "u_transform.u_proj_bank3";
      10: return "u_transform.u_twiddle_mem";
      11: return "u_transform.u_coef_bank0";
      12: return "u_transform.u_coef_bank1";
      13: return "u_transform.u_coef_bank2";
      14: return "u_transform.u_coef_bank3";
      15: return "u_packer.u_report";
      default: return "unknown";
    endcase
  endfunction

  // Whole run, out of reset
  int run_core = 0;
  int run_fab = 0;
  int run_stall = 0;
  int run_access [MACROS];
  int run_write = 0;
  int run_read = 0;

  // Report windows, from the first beat taken to the last word taken at the port
  int opened = 0;
  int closed = 0;
  bit started [REPORTS];
  int window_core [REPORTS];
  int window_fab [REPORTS];
  int window_stall [REPORTS];
  int phase_cycles [REPORTS][PHASES];
  int access [REPORTS][MACROS];
  int write_cycles [REPORTS];
  int read_edges [REPORTS];
  int too_many = 0;

  initial begin
    for (int m = 0; m < MACROS; m++)
      run_access[m] = 0;
    for (int r = 0; r < REPORTS; r++) begin
      started[r] = 1'b0;
      window_core[r] = 0;
      window_fab[r] = 0;
      window_stall[r] = 0;
      write_cycles[r] = 0;
      read_edges[r] = 0;
      for (int p = 0; p < PHASES; p++)
        phase_cycles[r][p] = 0;
      for (int m = 0; m < MACROS; m++)
        access[r][m] = 0;
    end
  end

  // Count core cycles. The enables are read before the edge updates them,
  // which is the value that the macro samples at that edge.
  always @(posedge clk_core) begin
    int report;
    int phase;

    if (rst_core_n) begin
      run_core++;
      if (stall)
        run_stall++;
      for (int m = 0; m < MACROS; m++)
        if (enable[m])
          run_access[m]++;
      if (fifo_write)
        run_write++;
    end

    // Open a window on the first beat after the last one closed
    if (opened == closed && beat && rst_core_n) begin
      if (opened < REPORTS)
        opened++;
      else
        too_many++;
    end

    if (opened != closed) begin
      report = opened - 1;
      if (state != STATE_IDLE)
        started[report] = 1'b1;
      if (!started[report])
        phase = INGRESS;
      else if (state == STATE_IDLE)
        phase = PHASES - 1;
      else
        phase = int'(state);
      window_core[report]++;
      phase_cycles[report][phase]++;
      if (stall)
        window_stall[report]++;
      for (int m = 0; m < MACROS; m++)
        if (enable[m])
          access[report][m]++;
      if (fifo_write)
        write_cycles[report]++;
    end
  end

  // Count fabric edges and close a window on its last word
  always @(posedge clk_fab) begin
    int report;

    if (rst_fab_n) begin
      run_fab++;
      if (fifo_read)
        run_read++;
    end

    if (opened != closed) begin
      report = opened - 1;
      window_fab[report]++;
      if (fifo_read)
        read_edges[report]++;
      if (last_word)
        closed++;
    end
  end

  // Print the counts, one per line
  final begin
    $display("access-probe: %0d reports closed of %0d opened, %0d beyond the table", closed, opened, too_many);
    for (int r = 0; r < closed; r++) begin
      $display("WINDOW report=%0d clk_core=%0d clk_fab=%0d stall=%0d", r + 1, window_core[r], window_fab[r],
               window_stall[r]);
      for (int p = 0; p < PHASES; p++)
        $display("PHASE report=%0d phase=%s cycles=%0d", r + 1, phase_name(p), phase_cycles[r][p]);
      for (int m = 0; m < MACROS; m++)
        $display("ACCESS report=%0d macro=%s clock=clk_core cycles=%0d", r + 1, macro_name(m), access[r][m]);
      $display("ACCESS report=%0d macro=u_fifo.write clock=clk_core cycles=%0d", r + 1, write_cycles[r]);
      $display("ACCESS report=%0d macro=u_fifo.read clock=clk_fab cycles=%0d", r + 1, read_edges[r]);
    end
    $display("WINDOW report=run clk_core=%0d clk_fab=%0d stall=%0d", run_core, run_fab, run_stall);
    for (int m = 0; m < MACROS; m++)
      $display("ACCESS report=run macro=%s clock=clk_core cycles=%0d", macro_name(m), run_access[m]);
    $display("ACCESS report=run macro=u_fifo.write clock=clk_core cycles=%0d", run_write);
    $display("ACCESS report=run macro=u_fifo.read clock=clk_fab cycles=%0d", run_read);
  end

endmodule

// Attach to the bench's top
bind csic_tb csic_access_probe u_access_probe (
  .clk_core   (clk_core),
  .clk_fab    (clk_fab),
  .rst_core_n (rst_core_n),
  .rst_fab_n  (rst_fab_n),
  .beat       (ev_valid & ev_ready),
  .last_word  (rpt_valid & rpt_ready & rpt_last),
  .state      (dut.u_sequencer.state),
  .stall      (dut.stall_hub),
  .enable     ({dut.u_packer.u_report.enable,
                dut.u_transform.u_coef_bank3.enable,
                dut.u_transform.u_coef_bank2.enable,
                dut.u_transform.u_coef_bank1.enable,
                dut.u_transform.u_coef_bank0.enable,
                dut.u_transform.u_twiddle_mem.enable,
                dut.u_transform.u_proj_bank3.enable,
                dut.u_transform.u_proj_bank2.enable,
                dut.u_transform.u_proj_bank1.enable,
                dut.u_transform.u_proj_bank0.enable,
                dut.u_beam.u_power_mem.enable,
                dut.u_beam.u_ev_bank4.enable,
                dut.u_beam.u_ev_bank3.enable,
                dut.u_beam.u_ev_bank2.enable,
                dut.u_beam.u_ev_bank1.enable,
                dut.u_beam.u_ev_bank0.enable}),
  .fifo_write (dut.u_fifo.wen),
  .fifo_read  (dut.u_fifo.ren)
);
