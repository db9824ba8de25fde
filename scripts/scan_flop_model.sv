// Scan flop models

`timescale 1ns/1ps

// The output is delayed so that a zero-delay clock tree, deeper on one flop than
// on the next, cannot let a bit run through two flops on one edge.
module scan_flop (
  output logic QN,
  input  logic D,
  input  logic SE,
  input  logic SI,
  input  logic CLK
);

  always @(posedge CLK)
    QN <= #0.05 ~(SE ? SI : D);

endmodule

module SDFHx1_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
  scan_flop u_flop (.QN(QN), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
endmodule

module SDFHx2_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
  scan_flop u_flop (.QN(QN), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
endmodule

module SDFHx3_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
  scan_flop u_flop (.QN(QN), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
endmodule

module SDFHx4_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
  scan_flop u_flop (.QN(QN), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
endmodule
