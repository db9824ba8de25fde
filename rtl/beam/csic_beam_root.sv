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
