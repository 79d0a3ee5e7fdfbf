`timescale 1ns/1ps

// The kit's flop changes Q in the same step as its clock, so in a zero-delay
// run a flop on a deeper branch of the tree can take its neighbour's new
// value. Here Q follows the kit's own tables 0.1 ns after the clock, so
// unknown state and reset behave exactly as in the kit's model.
module sg13g2_sdfrbpq_1 (Q, CLK, D, RESET_B, SCD, SCE);
  output Q;
  input CLK;
  input D;
  input RESET_B;
  input SCD;
  input SCE;

  reg notifier;
  wire data;
  wire reset;
  wire state;

  ihp_mux2 u_select (data, D, SCD, SCE);
  not u_reset (reset, RESET_B);
  ihp_dff_r u_state (state, notifier, CLK, data, reset, 1'b0);
  buf #0.1 u_output (Q, state);
endmodule

module sg13g2_sdfrbpq_2 (Q, CLK, D, RESET_B, SCD, SCE);
  output Q;
  input CLK;
  input D;
  input RESET_B;
  input SCD;
  input SCE;

  reg notifier;
  wire data;
  wire reset;
  wire state;

  ihp_mux2 u_select (data, D, SCD, SCE);
  not u_reset (reset, RESET_B);
  ihp_dff_r u_state (state, notifier, CLK, data, reset, 1'b0);
  buf #0.1 u_output (Q, state);
endmodule
