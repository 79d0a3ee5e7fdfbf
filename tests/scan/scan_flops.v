// Scan flops with a clock-to-output delay, for zero-delay netlist runs.
`timescale 1ns/1ps
// The kit's models change Q in the same step as the clock, so a flop behind
// a deeper branch of the tree can take its neighbour's new value. A small
// clock-to-output delay keeps each shift to one flop, as in silicon.
module sg13g2_sdfrbpq_1 (Q, CLK, D, RESET_B, SCD, SCE);
  output reg Q;
  input CLK;
  input D;
  input RESET_B;
  input SCD;
  input SCE;

  always @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) Q <= #0.1 1'b0;
    else Q <= #0.1 (SCE ? SCD : D);
  end
endmodule

module sg13g2_sdfrbpq_2 (Q, CLK, D, RESET_B, SCD, SCE);
  output reg Q;
  input CLK;
  input D;
  input RESET_B;
  input SCD;
  input SCE;

  always @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) Q <= #0.1 1'b0;
    else Q <= #0.1 (SCE ? SCD : D);
  end
endmodule
