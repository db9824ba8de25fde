// Broadcast root

module csic_beam_root
  import csic_beam_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              stall,
  input  logic [4:0][63:0]  bank_data,
  input  logic [2:0]        bank_land,
  input  beam_ctl_t         ctl_land,
  output logic [63:0]       word,
  output beam_ctl_t         ctl
);

  // Select the landed bank into the root register
  always_ff @(posedge clk) begin
    if (rst) begin
      word <= '0;
      ctl <= '0;
    end else if (!stall) begin
      ctl <= ctl_land;
      if (ctl_land.elem && !ctl_land.half) begin
        word <= bank_data[bank_land];
      end
    end
  end

endmodule
