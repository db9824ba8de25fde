// Stall cause registers, one per floorplan region

module csic_stall (
  input  logic clk,
  input  logic slot_hold,
  input  logic almost_full,
  output logic stall_hub,
  output logic stall_west,
  output logic stall_south,
  output logic stall_corner
);

  // Keep the copies apart, so that each enable tree stays in its own region
  (* keep = "true" *) logic hub;
  (* keep = "true" *) logic west;
  (* keep = "true" *) logic south;
  (* keep = "true" *) logic corner;

  always_ff @(posedge clk) begin
    hub <= slot_hold | almost_full;
    west <= slot_hold | almost_full;
    south <= slot_hold | almost_full;
    corner <= slot_hold | almost_full;
  end

  assign stall_hub = hub;
  assign stall_west = west;
  assign stall_south = south;
  assign stall_corner = corner;

endmodule
