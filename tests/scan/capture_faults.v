// Planted faults of the scan capture check

// latch output stuck at 0
module capture_latch_stuck0 (Q, D, CLK);
  output Q;
  input  D;
  input  CLK;

  assign Q = 1'b0;

endmodule

// latch output stuck at 1
module capture_latch_stuck1 (Q, D, CLK);
  output Q;
  input  D;
  input  CLK;

  assign Q = 1'b1;

endmodule

// clock gate with its functional enable stuck at 0
// The test enable still opens it, so shift behaves as in the sound netlist.
module capture_gate_enable_low (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  ICGx1_ASAP7_75t_R u_icg (
    .GCLK (GCLK),
    .ENA  (1'b0),
    .SE   (SE),
    .CLK  (CLK)
  );

endmodule

// scan flop that shifts but ignores its functional input
// A capture, and so a reset that a capture edge loads, leaves it unchanged.
module capture_flop_holds (QN, D, SE, SI, CLK);
  output QN;
  input  D;
  input  SE;
  input  SI;
  input  CLK;

  reg state;

  always @(posedge CLK)
    if (SE)
      state <= SI;

  assign QN = ~state;

endmodule
