// Broadcast root

module csic_beam_root
  import csic_beam_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              stall,
  input  logic              test_en,
  input  logic              ctl_busy,
  input  logic [4:0][63:0]  bank_data,
  input  logic [2:0]        bank_land,
  input  beam_ctl_t         ctl_land,
  output logic [63:0]       word,
  output beam_ctl_t         ctl
);

  logic clk_ctl;

  // Gate the control copy with the sequencer's own
  csic_clock_gate u_gate_ctl (
    .clk     (clk),
    .en      (rst | (ctl_busy & !stall)),
    .test_en (test_en),
    .gclk    (clk_ctl)
  );

  always @(posedge clk)
    ctl_quiet: assert ($isunknown(rst) || rst || stall || ctl_busy || ctl == ctl_land);

  always_ff @(posedge clk_ctl) begin
    if (rst)
      ctl <= '0;
    else if (!stall && ctl_busy)
      ctl <= ctl_land;
  end

  // Select the landed bank into the root register
  always_ff @(posedge clk) begin
    if (rst) begin
      word <= '0;
    end else if (!stall) begin
      if (ctl_land.valid && !ctl_land.half) begin
        case (bank_land)
          3'd0: word <= bank_data[0];
          3'd1: word <= bank_data[1];
          3'd2: word <= bank_data[2];
          3'd3: word <= bank_data[3];
          default: word <= bank_data[4];
        endcase
      end
    end
  end

endmodule
